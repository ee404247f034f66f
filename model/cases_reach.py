# Bench steps for deep states

import ere_model as m

# link_rx words of the held SRR that are taken before the hold, up to its first payload word
HELD_WORDS = 4

# cycles of the pause before the ring reads, well past the tick on which the timers run out
HOLD_CYCLES = 700


def seven_step(case, cases):
    """Let seven recoveries of one port time out on one tick while that port's transmit lookups
    are held off, so that all seven ends wait in its sequencer at once. Each port takes its turn,
    and the other port's single recovery, taken last, shows that every timer has run out."""
    case.mark("seven")
    for port in (0, 1):
        seven_trial(case, cases, port, choice=20 + port)
    for port in (0, 1):
        case.read_port_registers(port)
        case.clear_status(port)


def seven_trial(case, cases, port, choice):
    other = 1 - port
    host = cases.HOSTS[0]

    # open the exchanges and send a frame of each
    expiring = []
    for i in range(m.RECOVERY_SLOTS - 1):
        ox_id = cases.free_ox(case, port, host, 0x0B01 + 0x40 * port + 4 * i)
        expiring.append(cases.Exchange(case, port, host, ox_id, "read"))
    ox_id = cases.free_ox(case, other, host, 0x0B81 + 0x40 * port)
    witness = cases.Exchange(case, other, host, ox_id, "read")
    ox_id = cases.free_ox(case, port, cases.HOSTS[1], 0x0BC1)
    live = cases.Exchange(case, port, cases.HOSTS[1], ox_id, "read")
    case.wait_idle()
    for exchange in expiring + [witness]:
        exchange.send(64)
    case.wait_idle()
    for exchange in expiring + [witness]:
        case.plan(exchange.port, exchange.key, exchange.template(), exchange.offset, 64, hold=True)

    # Restart the prescaler so that every timer starts between the same two ticks
    case.ring_write(m.REG_TIMEOUT, 2)
    case.ring_write(m.REG_PRESCALE, 0)
    case.ring_write(m.REG_PRESCALE, 255)

    # Take seven slots on the port, then the last one for the witness. Its timer starts last, so
    # once it has run out, so have the seven. The last slot goes to each port in alternate cycles,
    # so of two SRRs an odd number of cycles apart exactly one takes it.
    for exchange in expiring:
        case.rx(port, cases.srr(host, port, cases.els_ox(), exchange.ox_id, exchange.key, 4))
        assert case.model.last_srr_kind == "refetch_data"
    case.wait_count(port, cases.COUNT_REFETCH, case.count(port, cases.COUNT_REFETCH))
    cases.srr_twice(case, witness, 4, choice)
    for p in (0, 1):
        case.wait_count(p, cases.COUNT_REFETCH, case.count(p, cases.COUNT_REFETCH))

    # Hold an SRR after its first payload word, which stops the port's transmit lookups until it ends.
    held = cases.srr(host, port, cases.els_ox(), 0x0FFF, 0x0042, 0)
    case.stimulus.extend(case.frame_records(port, cases.STREAM_LINK_RX, held, 0, HELD_WORDS, False))
    case.count(port, cases.COUNT_LINK_RX_EOF, 1)
    case.wait_cycles(16)

    # Queue a live frame whose lookup then waits ahead of the ends. It must not leave while the SRR
    # is held, or the lookups were not held.
    case.op(cases.OP_HOLD_CHECK, port=port, flags=live.ox_id, value=1)
    live.send(64)
    case.wait_cycles(HOLD_CYCLES)

    # Read the slots while the ends wait. The witness's slot is free, and the seven are busy.
    case.model.slot_timeout(other, witness.key)
    case.ring_read(m.PORT_BASE[other] + m.REG_PORT_STATUS, note=cases.NOTE_TICK)
    case.ring_read(m.REG_SLOT_BUSY, note=cases.NOTE_ENDS)
    case.ring_read(m.PORT_BASE[port] + m.REG_PORT_STATUS)

    # release the SRR, then look up the ends
    case.op(cases.OP_HOLD_CHECK, port=port, flags=live.ox_id, value=0)
    case.release(port, cases.STREAM_LINK_RX)
    case.model.receive(port, held)
    case.collect()
    case.wait_idle()
    for exchange in expiring:
        case.model.slot_timeout(port, exchange.key)
    case.ring_read(m.REG_SLOT_BUSY)
    case.ring_read(m.PORT_BASE[port] + m.REG_PORT_STATUS)

    # answer the refetches late
    cases.set_timer(case, 0x03FF, 0x1000)
    for exchange in expiring + [witness]:
        case.answer(exchange.port, exchange.key)
    case.wait_idle()
    case.ring_read(m.REG_SLOT_BUSY)
