# Bench step for the end-request race

import ere_model as m

# offsets of the first and second SRR, never on a word of the other's run, so that neither is
# served from the window whether or not the marked frame has ended
FIRST_OFFSET = 4
SECOND_OFFSET = 8

# bytes of each refetched frame
MARKED_BYTES = 16

# The DMA answers the first refetch request this many cycles before the slot's timer runs out,
# which puts the stop in the cycles around the marked frame's lookup. From 8 to 11 the stop's end
# request waits behind the marked frame, and a second SRR sent 1 to lead - 5 cycles after the
# answer is decided ahead of that end request.
TRIALS = (
    # port, time-out, lead, gap, effect checked
    (0, 9, 9, 2, "third"),
    (0, 11, 11, 5, "third"),
    (1, 10, 10, 1, "third"),
    (0, 40, 8, 3, "third"),
    (0, 400, 9, 4, "answer"),
    (1, 400, 10, 3, "answer"),
    (0, 400, 11, 6, "answer"),
)


def race_step(case, cases):
    """End a refetch with its marked frame while the slot's stop still queues an end request, and
    take a new SRR of the exchange ahead of that end request. The new recovery must run to its
    own end: a third SRR is rejected, and the new marked frame frees the slot with no time-out."""
    case.mark("race")
    for number, (port, timeout, lead, gap, effect) in enumerate(TRIALS):
        race_trial(case, cases, port, timeout, timeout - lead, gap, effect, 0x0D01 + 8 * number)
    cases.set_timer(case, 0x03FF, 0x1000)
    for port in (0, 1):
        case.read_port_registers(port)


def race_trial(case, cases, port, timeout, wait, gap, effect, ox_id):
    host = cases.HOSTS[0]
    exchange = cases.Exchange(case, port, host, cases.free_ox(case, port, host, ox_id), "read")
    case.wait_idle()
    cases.fill(exchange, 2)
    case.wait_idle()

    # refetch from inside the first frame, and hold the answer
    end_offset = FIRST_OFFSET + MARKED_BYTES
    case.plan(port, exchange.key, exchange.template(), end_offset, MARKED_BYTES, hold=True)
    cases.set_timer(case, 0, timeout)
    send_srr(case, cases, exchange, FIRST_OFFSET)
    assert case.model.last_srr_kind == "refetch_data"
    case.wait_count(port, cases.COUNT_REFETCH, case.count(port, cases.COUNT_REFETCH))

    # answer as the slot's timer runs out
    case.wait_cycles(wait)
    answer_in_flight(case, cases, exchange)
    case.model.slot_timeout(port, exchange.key)

    # ask again while the marked frame is still on dma_tx
    send_srr(case, cases, exchange, SECOND_OFFSET, gap=gap)
    assert case.model.last_srr_kind == "refetch_data"
    case.model.complete()

    if effect == "third":
        # Send a third SRR at once. The exchange holds a slot, so it is rejected.
        case.mark("race rjt")
        send_srr(case, cases, exchange, FIRST_OFFSET)
        assert case.model.last_srr_kind is None
        case.wait_idle()
        case.wait_cycles(timeout + 40)
        case.model.slot_timeout(port, exchange.key)
        case.ring_read(m.REG_SLOT_BUSY)
        case.answer(port, exchange.key)
        case.wait_idle()
    else:
        # Answer the new request well before its timer runs out. The marked frame frees the slot.
        case.mark("raceslot")
        case.wait_count(port, cases.COUNT_REFETCH, case.count(port, cases.COUNT_REFETCH))
        case.clear_status(port)
        case.answer(port, exchange.key)
        case.wait_idle()
        case.ring_read(m.REG_SLOT_BUSY)
        case.wait_cycles(timeout + 40)
        case.ring_read(m.PORT_BASE[port] + m.REG_PORT_STATUS)
    case.clear_status(port)


def send_srr(case, cases, exchange, offset, gap=0):
    frame = cases.srr(exchange.host, exchange.port, cases.els_ox(), exchange.ox_id,
                      exchange.key, offset)
    case.rx(exchange.port, frame, gap=gap)


def answer_in_flight(case, cases, exchange):
    """Let the DMA answer the newest request with one frame, and leave that frame in flight in the
    model, counted as full size, until complete() is called."""
    port, key = exchange.port, exchange.key
    case.op(cases.OP_DMA_ANSWER, port=port, flags=key)
    plan = case.plans[(port, key)][0]
    _, _, offset = case.requests[(port, key)][-1]
    tag = case.model_tags[(port, key)][-1]
    frames = plan.data_frames(offset, tag)
    assert len(frames) == 1
    case.model.transmit(port, frames[0], in_flight=True)
    case.collect()
