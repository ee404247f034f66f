# Reference model

import copy

# Frame classes
CLASS_OTHER = 0
CLASS_CMND = 1
CLASS_DATA = 2
CLASS_XFER_RDY = 3
CLASS_RSP = 4
CLASS_CONF = 5
CLASS_REC = 6
CLASS_SRR = 7

# Verdicts
DELIVER = 0
DROP = 1
CONSUMED = 2

# Exchange states
IDLE = 0
READ = 1
WRITE = 2
NODATA = 3
RSP_SENT = 4
RSP_HELD = 5
CLOSED = 6

# PORT_STATUS bits
FRAME_ERROR = 1 << 0
DATA_DROPPED = 1 << 1
UNTRACKED = 1 << 2
SRR_REJECT = 1 << 3
REC_MISS = 1 << 4
SLOT_TIMEOUT = 1 << 5
REFETCH = 1 << 6
SRR_OUTSIDE = 1 << 7

# Revisions
BASE = "base"
RESPIN = "respin"
REVISIONS = (BASE, RESPIN)

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x04
REG_PRESCALE = 0x08
REG_TIMEOUT = 0x0C
REG_GLOBAL_STATUS = 0x10
REG_SLOT_BUSY = 0x14
PORT_BASE = (0x40, 0x60)
REG_PORT_ID = 0x00
REG_FRAME_WORDS = 0x04
REG_PORT_STATUS = 0x08
REG_RX_FRAMES = 0x0C
REG_TX_FRAMES = 0x10
REG_SRR_ACCEPTED = 0x14
REG_SRR_REJECTED = 0x18
REG_RESENT_FRAMES = 0x1C

ID_VALUE = 0x45524501
WINDOW_WORDS = 1024
WINDOW_RUNS = 8
INSIDE_MARGIN = 264
FULL_BYTES = 2112
FULL_WORDS = FULL_BYTES // 8
CONTEXTS = 256
RECOVERY_SLOTS = 8
TAGS = 16
UNASSIGNED = 0xFFFF
MASK32 = 0xFFFFFFFF
FULL_MASK = (1 << 64) - 1

# F_CTL bits
END_SEQUENCE = 1 << 19
RELATIVE_OFFSET = 1 << 3


def crc32_fc(data):
    """Fibre Channel CRC-32, reflected 0x04C11DB7, over bytes."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def crc_bytes(value):
    """The CRC's bytes in the order they leave, which is that of the Ethernet FCS."""
    return value.to_bytes(4, "little")


def crc_field(value):
    """The CRC field as it lies in a frame word, first byte in bits 31:24."""
    return int.from_bytes(crc_bytes(value), "big")


# CRC-32 check value, and the residue that a correct CRC leaves when the check runs over it too
CHECK_TEXT = b"123456789"
CHECK_VALUE = 0xCBF43926
CHECK_BYTES = bytes([0x26, 0x39, 0xF4, 0xCB])
RESIDUE = 0x2144DF1C


def check_crc():
    """Fail unless the CRC and the order of its bytes are those of Fibre Channel."""
    value = crc32_fc(CHECK_TEXT)
    if value != CHECK_VALUE:
        raise AssertionError("CRC of %r is %08x, expected %08x" % (CHECK_TEXT, value, CHECK_VALUE))
    sent = crc_bytes(value)
    if sent != CHECK_BYTES:
        raise AssertionError("CRC %08x leaves as %s, expected %s"
                             % (value, sent.hex(" "), CHECK_BYTES.hex(" ")))
    residue = crc32_fc(CHECK_TEXT + crc_field(value).to_bytes(4, "big"))
    if residue != RESIDUE:
        raise AssertionError("CRC over the text and its CRC field is %08x, expected %08x"
                             % (residue, RESIDUE))
    return value, sent


def pattern_tag(host_id, ox_id):
    return (ox_id + 2 * (ox_id >> 8) + 3 * host_id + (host_id >> 8)) & 0xFF


def pattern_field(host_id, ox_id, offset):
    """Payload field of FCP_DATA at a relative offset, a multiple of 4."""
    return (pattern_tag(host_id, ox_id) << 24) | ((offset >> 2) & 0xFFFFFF)


def exchange_index(s_id, ox_id):
    return (ox_id ^ (ox_id >> 8) ^ s_id) & 0xFF


class Frame:
    """A frame at header and payload level."""

    def __init__(self, r_ctl=0, d_id=0, cs_ctl=0, s_id=0, type_=0, f_ctl=0,
                 seq_id=0, df_ctl=0, seq_cnt=0, ox_id=0, rx_id=UNASSIGNED,
                 param=0, payload=None, pattern_bytes=None, err=False,
                 retx=False, tag=0, raw_words=None, raw_empty=0, raw_open=False,
                 raw_no_sof=False, data_offset=None):
        self.r_ctl = r_ctl
        self.d_id = d_id
        self.cs_ctl = cs_ctl
        self.s_id = s_id
        self.type = type_
        self.f_ctl = f_ctl
        self.seq_id = seq_id
        self.df_ctl = df_ctl
        self.seq_cnt = seq_cnt
        self.ox_id = ox_id
        self.rx_id = rx_id
        self.param = param
        self.payload = list(payload or [])
        self.pattern_bytes = pattern_bytes
        self.err = err
        self.retx = retx
        self.tag = tag
        self.raw_words = raw_words
        self.raw_empty = raw_empty
        self.raw_open = raw_open
        self.raw_no_sof = raw_no_sof
        self.data_offset = data_offset

    def copy(self):
        return copy.deepcopy(self)

    @property
    def pattern(self):
        return self.pattern_bytes is not None

    @property
    def pattern_offset(self):
        """Offset that the payload pattern starts at, which a regenerated header may not show."""
        return self.param if self.data_offset is None else self.data_offset

    @property
    def length(self):
        if self.pattern:
            return self.pattern_bytes
        return 4 * len(self.payload)

    def pattern_host(self, towards_host):
        return self.d_id if towards_host else self.s_id

    def fields(self, towards_host=True):
        """Payload as 32-bit fields."""
        if not self.pattern:
            return list(self.payload)
        host = self.pattern_host(towards_host)
        return [pattern_field(host, self.ox_id, self.pattern_offset + 4 * i)
                for i in range(self.pattern_bytes // 4)]

    def header_words(self):
        word0 = (self.r_ctl << 56) | (self.d_id << 32) | (self.cs_ctl << 24) | self.s_id
        word1 = (self.type << 56) | (self.f_ctl << 32) | (self.seq_id << 24) \
            | (self.df_ctl << 16) | self.seq_cnt
        word2 = (self.ox_id << 48) | (self.rx_id << 32) | self.param
        return [word0, word1, word2]

    def bytes(self, towards_host=True):
        data = b"".join(w.to_bytes(8, "big") for w in self.header_words())
        data += b"".join(f.to_bytes(4, "big") for f in self.fields(towards_host))
        return data

    def crc(self, towards_host=True):
        return crc32_fc(self.bytes(towards_host))

    def crc_field(self, towards_host=True):
        return crc_field(self.crc(towards_host))

    def classify(self):
        first_byte = (self.payload[0] >> 24) if self.payload else None
        return classify_fields(self.r_ctl, self.type, first_byte)

    def raw_class(self):
        """Class of a truncated frame, or None where its words do not tell it."""
        words = self.raw_words
        if len(words) < 2:
            return None
        first_byte = None
        crc_only = not self.raw_open and len(words) == 4 and self.raw_empty == 4
        if len(words) >= 4 and not crc_only:
            first_byte = words[3] >> 56
        frame_class = classify_fields(words[0] >> 56, words[1] >> 56, first_byte)
        if frame_class == CLASS_OTHER and first_byte is None \
                and ((words[0] >> 56, words[1] >> 56) in ((0x22, 0x01), (0x32, 0x08))):
            return None
        return frame_class


def classify_fields(r_ctl, type_, first_byte):
    if type_ == 0x08:
        table = {0x06: CLASS_CMND, 0x01: CLASS_DATA, 0x05: CLASS_XFER_RDY,
                 0x07: CLASS_RSP, 0x03: CLASS_CONF}
        if r_ctl in table:
            return table[r_ctl]
        if r_ctl == 0x32 and first_byte == 0x14:
            return CLASS_SRR
    if type_ == 0x01 and r_ctl == 0x22 and first_byte == 0x13:
        return CLASS_REC
    return CLASS_OTHER


class Context:
    def __init__(self):
        self.state = IDLE
        self.generation = 0
        self.index = 0
        self.s_id = 0
        self.ox_id = 0
        self.offset = 0
        self.seq_id = 0
        self.seq_cnt = 0
        self.burst_end = 0
        self.opened_read = False
        self.refetch_wait = False
        self.tag = None
        self.in_recovery = False

    @property
    def key(self):
        return (self.generation << 8) | self.index


class Run:
    def __init__(self, key, offset, word, ordinal):
        self.key = key
        self.ordinal = ordinal
        self.start_offset = offset
        self.end_offset = offset
        self.start_word = word
        self.end_word = word
        self.filled = True


class Window:
    """Retained window: absolute word numbers, 1,024 held, 8 runs."""

    def __init__(self):
        self.written = 0
        self.runs = []
        self.opened = 0
        self.live_start = None
        self.live_opens = False

    def oldest(self):
        """The oldest of the last 1,024 words written, whether or not a run still holds it."""
        return max(0, self.written - WINDOW_WORDS)

    def exposed(self, run):
        """Whether the next two new runs would drop a run, counting one that a live frame opens.

        A run stays in use until a new run drops it, so the runs opened since rst_n count. A run
        that the live frame's new run drops counts too.
        """
        opened = self.opened + int(self.live_opens)
        return run.ordinal <= opened - WINDOW_RUNS + 1

    def oldest_inside(self):
        """The oldest word for the inside check, counting a live frame as full size."""
        oldest = self.oldest()
        if self.live_start is not None:
            oldest = max(oldest, self.live_start + FULL_WORDS - WINDOW_WORDS)
        return oldest

    def continues(self, key, offset):
        newest = self.runs[-1] if self.runs else None
        return newest is not None and newest.key == key and newest.end_offset == offset \
            and newest.filled and newest.end_word == self.written

    def write(self, key, offset, length):
        words = (length + 7) // 8
        if self.continues(key, offset):
            run = self.runs[-1]
        else:
            if len(self.runs) == WINDOW_RUNS:
                self.runs.pop(0)
            run = Run(key, offset, self.written, self.opened)
            self.opened += 1
            self.runs.append(run)
        self.written += words
        run.end_offset = offset + length
        run.end_word = self.written
        run.filled = length % 8 == 0
        self.trim()

    def trim(self):
        oldest = self.oldest()
        kept = []
        for run in self.runs:
            if run.end_word <= oldest:
                continue
            if run.start_word < oldest:
                run.start_offset += 8 * (oldest - run.start_word)
                run.start_word = oldest
            kept.append(run)
        self.runs = kept

    def find(self, key, offset):
        """Return the run that holds an offset inside the window, or None."""
        for run in reversed(self.runs):
            if run.key != key:
                continue
            if not run.start_offset <= offset < run.end_offset:
                continue
            if (offset - run.start_offset) % 8:
                continue
            word = run.start_word + (offset - run.start_offset) // 8
            if word - self.oldest_inside() < INSIDE_MARGIN:
                continue
            # Frames looked up before the rewind starts can open two runs and drop this one
            if self.exposed(run):
                continue
            return run
        return None


class Port:
    def __init__(self, number):
        self.number = number
        self.contexts = [Context() for _ in range(CONTEXTS)]
        for index, context in enumerate(self.contexts):
            context.index = index
        self.window = Window()
        self.busy_tags = set()
        self.requests = []
        self.readies = []
        self.built_seq_id = 0x80
        self.port_id = 0
        self.frame_words = 256
        self.status = 0
        self.counters = {REG_RX_FRAMES: 0, REG_TX_FRAMES: 0, REG_SRR_ACCEPTED: 0,
                         REG_SRR_REJECTED: 0, REG_RESENT_FRAMES: 0}

    def next_built_seq_id(self):
        value = self.built_seq_id
        self.built_seq_id = 0x80 if value == 0xFF else value + 1
        return value

    def resent_words(self):
        return min(max(self.frame_words, 1), 264)

    def lookup_key(self, key):
        context = self.contexts[key & 0xFF]
        if key & 0x8000 or context.state == IDLE or context.key != key:
            return None
        return context

    def lookup_request(self, s_id, ox_id, rx_id):
        if rx_id == UNASSIGNED:
            context = self.contexts[exchange_index(s_id, ox_id)]
            if context.state != IDLE and context.s_id == s_id and context.ox_id == ox_id:
                return context
            return None
        return self.lookup_key(rx_id)


class Output:
    """One expected output of the block."""

    def __init__(self, stream, port, frame=None, group=0, optional=False,
                 frame_class=0, verdict=0, rx_id=0, refetch=None, masks=None,
                 choice=None, towards_host=True, tag=None):
        self.stream = stream
        self.port = port
        self.frame = frame
        self.group = group
        self.optional = optional
        self.frame_class = frame_class
        self.verdict = verdict
        self.rx_id = rx_id
        self.refetch = refetch
        self.masks = masks or [FULL_MASK] * 3
        self.choice = choice
        self.towards_host = towards_host
        self.tag = tag


# Output groups on link_tx
GROUP_LIVE = 0
GROUP_BUILT = 1
GROUP_RESENT = 2


class Engine:
    """Frame-level model of both ports, the slots and the registers."""

    def __init__(self, slots=RECOVERY_SLOTS, revision=BASE):
        assert revision in REVISIONS
        self.slot_count = slots
        self.revision = revision
        self.reset()

    @property
    def status_bits(self):
        return 0xFF if self.revision == RESPIN else 0x7F

    def reset(self):
        self.ports = [Port(0), Port(1)]
        self.slots = [None] * self.slot_count
        self.control = 0x3
        self.prescale = 0x03FF
        self.timeout = 0x1000
        self.outputs = []
        self.unknown = set()
        self.optional_resend = False
        self.resend_nothing = False
        self.request_held = False
        self.ready_held = False
        self.resent_group = GROUP_BUILT
        self.in_flight = None
        self.last_srr_kind = None
        self.no_slot_ports = set()

    # Registers

    def read_register(self, address):
        """Return (value, error)."""
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_CONTROL:
            return self.control, 0
        if address == REG_PRESCALE:
            return self.prescale, 0
        if address == REG_TIMEOUT:
            return self.timeout, 0
        if address == REG_GLOBAL_STATUS:
            return 1, 0
        if address == REG_SLOT_BUSY:
            value = 0
            for number, slot in enumerate(self.slots):
                if slot is not None:
                    value |= 1 << number
            return value, 0
        for number, base in enumerate(PORT_BASE):
            if base <= address < base + 0x20:
                port = self.ports[number]
                offset = address - base
                if offset == REG_PORT_ID:
                    return port.port_id, 0
                if offset == REG_FRAME_WORDS:
                    return port.frame_words, 0
                if offset == REG_PORT_STATUS:
                    return port.status, 0
                return port.counters[offset] & MASK32, 0
        return 0, 1

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 0x3
        elif address == REG_PRESCALE:
            self.prescale = value & 0xFFFF
        elif address == REG_TIMEOUT:
            self.timeout = value & 0xFFFF
        for number, base in enumerate(PORT_BASE):
            port = self.ports[number]
            if address == base + REG_PORT_ID:
                port.port_id = value & 0xFFFFFF
            elif address == base + REG_FRAME_WORDS:
                port.frame_words = value & 0x1FF
            elif address == base + REG_PORT_STATUS:
                port.status &= ~value & self.status_bits

    # Output helpers

    def emit(self, output):
        self.outputs.append(output)

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs

    def send_link(self, port, frame, group, optional=False, masks=None):
        self.emit(Output("link_tx", port.number, frame, group=group,
                         optional=optional, masks=masks))
        if optional:
            self.unknown.add((port.number, REG_TX_FRAMES))
        else:
            port.counters[REG_TX_FRAMES] += 1

    def built_frame(self, port, r_ctl, type_, f_ctl, d_id, ox_id, rx_id, payload):
        return Frame(r_ctl=r_ctl, d_id=d_id, s_id=port.port_id, type_=type_,
                     f_ctl=f_ctl, seq_id=port.next_built_seq_id(), ox_id=ox_id,
                     rx_id=rx_id, payload=payload)

    # Receive path

    def receive(self, number, frame):
        """A frame from the host on link_rx. Returns its class, verdict and RX_ID."""
        port = self.ports[number]
        verdict = DELIVER
        rx_id = frame.rx_id
        rx_id_masked = False
        truncated = frame.raw_words is not None
        if truncated:
            frame_class = frame.raw_class()
        else:
            frame_class = frame.classify()
        if frame.err or truncated:
            port.status |= FRAME_ERROR
            verdict = DROP
            rx_id_masked = truncated or frame_class in (CLASS_REC, CLASS_SRR)
        else:
            port.counters[REG_RX_FRAMES] += 1
            verdict, rx_id = self.receive_good(port, frame, frame_class)
            rx_id_masked = rx_id is None
        output = Output("dma_rx", number, frame, frame_class=frame_class,
                        verdict=verdict, rx_id=rx_id or 0, towards_host=False)
        output.rx_id_masked = rx_id_masked
        self.emit(output)
        return frame_class, verdict, rx_id

    def stray_word(self, number):
        """A word on link_rx outside a frame."""
        self.ports[number].status |= FRAME_ERROR

    def receive_good(self, port, frame, frame_class):
        """Decide a good frame. Returns its verdict and its RX_ID on dma_rx, None where free."""
        rx_id = frame.rx_id
        if frame_class == CLASS_CMND:
            return DELIVER, self.open_exchange(port, frame)
        if frame_class == CLASS_DATA and not rx_id & 0x8000:
            context = port.lookup_key(rx_id)
            if context and context.state == WRITE and frame.param == context.offset:
                context.offset += frame.length
                return DELIVER, rx_id
            port.status |= DATA_DROPPED
            return DROP, rx_id
        if frame_class == CLASS_CONF and not rx_id & 0x8000:
            context = port.lookup_key(rx_id)
            if context and context.state == RSP_HELD:
                context.state = CLOSED
            return DELIVER, rx_id
        if frame_class == CLASS_REC:
            ox_id = frame.payload[2] >> 16
            exchange_rx_id = frame.payload[2] & 0xFFFF
            if self.control & 1 and (exchange_rx_id == UNASSIGNED or not exchange_rx_id & 0x8000):
                context = self.answer_rec(port, frame, ox_id, exchange_rx_id)
                return CONSUMED, context.key if context else exchange_rx_id
            return DELIVER, None
        if frame_class == CLASS_SRR:
            exchange_rx_id = frame.payload[1] & 0xFFFF
            if self.control & 2 and (exchange_rx_id == UNASSIGNED or not exchange_rx_id & 0x8000):
                context = self.decide_srr(port, frame)
                return CONSUMED, context.key if context else exchange_rx_id
            return DELIVER, None
        return DELIVER, rx_id

    def open_exchange(self, port, frame):
        index = exchange_index(frame.s_id, frame.ox_id)
        context = port.contexts[index]
        flags = (frame.payload[2] & 0x3) if len(frame.payload) > 2 else 0
        if flags == 0x3:
            return UNASSIGNED
        if context.state not in (IDLE, RSP_SENT, CLOSED) or context.in_recovery:
            port.status |= UNTRACKED
            return UNASSIGNED
        context.generation = (context.generation + 1) & 0x7F
        context.state = {0x2: READ, 0x1: WRITE, 0x0: NODATA}[flags]
        context.s_id = frame.s_id
        context.ox_id = frame.ox_id
        context.offset = 0
        context.seq_id = 0
        context.seq_cnt = 0
        context.burst_end = 0
        context.opened_read = flags == 0x2
        context.refetch_wait = False
        context.tag = None
        context.in_recovery = False
        return context.key

    def answer_rec(self, port, frame, ox_id, rx_id):
        context = port.lookup_request(frame.s_id, ox_id, rx_id)
        if context is None:
            port.status |= REC_MISS
            payload = [0x01000000, 0x00031F00]
        else:
            status = 1 << 31
            if self.holds_initiative(context):
                status |= 1 << 30
            if context.state in (CLOSED, RSP_SENT):
                status |= 1 << 29
            payload = [0x02000000, (context.ox_id << 16) | context.key, context.s_id,
                       port.port_id, context.offset & MASK32, status]
        reply = self.built_frame(port, 0x23, 0x01, 0x990000, frame.s_id,
                                 frame.ox_id, frame.rx_id, payload)
        self.send_link(port, reply, GROUP_BUILT)
        return context

    @staticmethod
    def holds_initiative(context):
        """E_STAT bit 30: the drive holds the sequence initiative."""
        if context.state == WRITE:
            return context.offset >= context.burst_end
        return context.state in (READ, NODATA)

    def free_slot(self, number):
        """A free slot for a port, or None."""
        free = [i for i, slot in enumerate(self.slots) if slot is None]
        if not free or number in self.no_slot_ports:
            return None
        return free[0]

    def decide_srr(self, port, frame, slot_available=None):
        """Decide an SRR and return the context that it matched, or None."""
        ox_id = frame.payload[1] >> 16
        rx_id = frame.payload[1] & 0xFFFF
        offset = frame.payload[2]
        r_ctl = frame.payload[3] >> 24
        context = port.lookup_request(frame.s_id, ox_id, rx_id)
        if slot_available is None:
            slot_available = self.free_slot(port.number) is not None
        if self.revision == RESPIN and context is not None \
                and self.outside_window(port, context, offset, r_ctl, rx_id == UNASSIGNED):
            port.status |= SRR_OUTSIDE
        kind = None
        if context is not None and not context.in_recovery and slot_available:
            kind = self.srr_kind(port, context, offset, r_ctl, rx_id == UNASSIGNED)
        self.last_srr_kind = kind
        reply_ox, reply_rx = frame.ox_id, frame.rx_id
        if kind is None:
            port.status |= SRR_REJECT
            port.counters[REG_SRR_REJECTED] += 1
            reply = self.built_frame(port, 0x33, 0x08, 0x990000, frame.s_id,
                                     reply_ox, reply_rx, [0x01000000, 0x00092A00])
            self.send_link(port, reply, GROUP_BUILT)
            return context
        port.counters[REG_SRR_ACCEPTED] += 1
        reply = self.built_frame(port, 0x33, 0x08, 0x990000, frame.s_id,
                                 reply_ox, reply_rx, [0x02000000])
        self.send_link(port, reply, GROUP_BUILT)
        slot = [i for i, slot in enumerate(self.slots) if slot is None][0]
        self.slots[slot] = (port.number, context.key, kind)
        context.in_recovery = True
        self.recover(port, context, kind, offset)
        return context

    @staticmethod
    def outside_window(port, context, offset, r_ctl, unassigned):
        """An SRR for data on a read whose offset the window cannot serve."""
        if r_ctl != 0x01 or context.state != READ or offset == context.offset:
            return False
        if offset > context.offset or unassigned:
            return True
        run = port.window.find(context.key, offset)
        return run is None or run.end_offset != context.offset

    def srr_kind(self, port, context, offset, r_ctl, unassigned=False):
        if r_ctl == 0x01 and context.state == READ:
            if offset == context.offset:
                return "empty"
            if offset > context.offset:
                return None
            # The window is searched by key, so an SRR without one is never served from it
            run = None if unassigned else port.window.find(context.key, offset)
            if run is not None and run.end_offset == context.offset:
                return "window"
            if len(port.busy_tags) < TAGS:
                return "refetch_data"
            return None
        if r_ctl == 0x05 and context.state == WRITE:
            if offset <= context.offset and offset < context.burst_end:
                return "xfer_rdy"
            return None
        # Data lost behind a response is refetched, and the response after it
        if r_ctl == 0x01 and context.state == RSP_SENT and context.opened_read:
            if offset < context.offset and len(port.busy_tags) < TAGS:
                return "refetch_data"
            return None
        held = context.state == RSP_HELD and self.revision == RESPIN
        if r_ctl == 0x07 and (context.state == RSP_SENT or held):
            if len(port.busy_tags) < TAGS:
                return "refetch_status"
        return None

    def free_slots(self, port, context):
        """Free the slot of an exchange, and leave any refetch wait as it is."""
        context.in_recovery = False
        for number, slot in enumerate(self.slots):
            if slot is not None and slot[0] == port.number and slot[1] == context.key:
                self.slots[number] = None

    def end_recovery(self, port, context):
        context.refetch_wait = False
        context.tag = None
        self.free_slots(port, context)

    def recover(self, port, context, kind, offset):
        if kind == "empty":
            context.seq_id = (context.seq_id + 1) & 0xFF
            context.seq_cnt = 0
            self.free_slots(port, context)
        elif kind == "window":
            end = context.offset
            context.offset = offset
            context.seq_id = (context.seq_id + 1) & 0xFF
            context.seq_cnt = 0
            if self.resend_nothing:
                # A rewind stopped before it starts goes on from where it was, in a new sequence
                context.offset = end
                context.seq_id = (context.seq_id + 1) & 0xFF
            else:
                self.resend_window(port, context, offset, end, self.optional_resend)
            self.free_slots(port, context)
        elif kind == "xfer_rdy":
            context.offset = offset
            port.readies.append((context, offset))
            if not self.ready_held:
                self.send_ready(port.number)
        else:
            # The exchange moves and waits for the newest tag from the acceptance on, whenever its
            # request is presented
            tag = min(set(range(TAGS)) - port.busy_tags)
            port.busy_tags.add(tag)
            context.refetch_wait = True
            context.tag = tag
            if kind == "refetch_data":
                context.state = READ
                context.offset = offset
                context.seq_id = (context.seq_id + 1) & 0xFF
                context.seq_cnt = 0
                request = (context.key, 0, offset)
            else:
                request = (context.key, 2, 0)
            port.requests.append((request, tag))
            while port.requests and not self.request_held:
                self.present(port.number)

    def send_ready(self, number):
        """Build the port's oldest FCP_XFER_RDY that waits to leave, which ends its recovery.

        Built replies leave before it, so a reply to a later SRR takes an earlier SEQ_ID while
        link_tx holds the transfer-ready back.
        """
        port = self.ports[number]
        context, offset = port.readies.pop(0)
        ready = self.built_frame(port, 0x05, 0x08, 0x890000, context.s_id, context.ox_id,
                                 context.key, [offset, context.burst_end - offset, 0])
        self.send_link(port, ready, GROUP_BUILT)
        self.end_recovery(port, context)

    def resend_window(self, port, context, start, end, optional=False):
        step = 8 * port.resent_words()
        offset = start
        while offset < end:
            length = min(step, end - offset)
            last = offset + length >= end
            frame = Frame(r_ctl=0x01, d_id=context.s_id, s_id=port.port_id,
                          type_=0x08, f_ctl=0x880008 if last else 0x800008,
                          seq_id=context.seq_id, seq_cnt=context.seq_cnt,
                          ox_id=context.ox_id, rx_id=context.key, param=offset,
                          pattern_bytes=length)
            self.send_link(port, frame, self.resent_group, optional=optional)
            if optional:
                self.unknown.add((port.number, REG_RESENT_FRAMES))
            else:
                port.counters[REG_RESENT_FRAMES] += 1
            self.advance(context, length, last)
            offset += length

    def advance(self, context, length, end_sequence):
        context.offset += length
        context.seq_cnt = (context.seq_cnt + 1) & 0xFFFF
        if end_sequence:
            context.seq_id = (context.seq_id + 1) & 0xFF
            context.seq_cnt = 0

    # Transmit path

    def transmit(self, number, frame, optional=False, in_flight=False, keep_on_err=False):
        """A live frame from dma_tx, taken in transmission order.

        With in_flight, an FCP_DATA frame is only looked up: its context counts it as
        full size until complete() is called for its last word.
        """
        port = self.ports[number]
        frame_class = frame.classify()
        context = None
        if not frame.rx_id & 0x8000 and frame_class in (CLASS_DATA, CLASS_XFER_RDY,
                                                        CLASS_RSP, CLASS_OTHER):
            context = port.lookup_key(frame.rx_id)
        answered = False
        # A marked frame frees its tag, and ends its refetch recovery, when it is looked up here
        if context is not None and context.refetch_wait:
            if frame.retx and frame.tag == context.tag:
                port.busy_tags.discard(frame.tag)
                self.end_recovery(port, context)
                answered = True
            else:
                if frame.retx:
                    port.busy_tags.discard(frame.tag)
                return None
        elif frame.retx:
            port.busy_tags.discard(frame.tag)
            # A marked frame that passes without a lookup is sent like any other
            if not frame.rx_id & 0x8000:
                return None
        out = frame.copy()
        out.retx = False
        out.tag = 0
        masks = None
        applies = not frame.err or keep_on_err
        if context is not None and frame_class == CLASS_DATA and context.state == READ:
            out.data_offset = frame.pattern_offset
            out.seq_id = context.seq_id
            out.seq_cnt = context.seq_cnt
            out.param = context.offset
            out.f_ctl |= RELATIVE_OFFSET
            if frame.err:
                masks = [FULL_MASK, FULL_MASK & ~((0x8 << 32) | (0xFF << 24) | 0xFFFF),
                         MASK32 << 32]
            elif in_flight:
                start = context.offset
                port.window.live_start = port.window.written
                port.window.live_opens = not port.window.continues(context.key, start)
                self.advance(context, FULL_BYTES, bool(frame.f_ctl & END_SEQUENCE))
                self.in_flight = (number, context, start, context.offset, frame.length)
            else:
                port.window.write(context.key, context.offset, frame.length)
                self.advance(context, frame.length, bool(frame.f_ctl & END_SEQUENCE))
        elif context is not None and frame_class == CLASS_XFER_RDY \
                and context.state == WRITE and applies:
            context.burst_end = (frame.payload[0] + frame.payload[1]) & MASK32
        elif context is not None and frame_class == CLASS_RSP and applies \
                and (answered or context.state in (READ, WRITE, NODATA)):
            conf_req = (frame.payload[2] >> 12) & 1 if len(frame.payload) > 2 else 0
            context.state = RSP_HELD if conf_req else RSP_SENT
        self.send_link(port, out, GROUP_LIVE, optional=optional, masks=masks)
        return out

    def complete(self):
        """The last word of the frame looked up in flight has arrived."""
        number, context, start, counted, length = self.in_flight
        self.in_flight = None
        port = self.ports[number]
        port.window.live_start = None
        port.window.live_opens = False
        port.window.write(context.key, start, length)
        if context.offset == counted and not context.in_recovery:
            context.offset = start + length

    def present(self, number):
        """Present the port's oldest accepted refetch request that waits for the channel."""
        port = self.ports[number]
        request, tag = port.requests.pop(0)
        port.status |= REFETCH
        self.emit(Output("refetch", port.number, refetch=request, tag=tag))

    def slot_timeout(self, number, key):
        """A slot timer of this exchange has run out.

        After a refetch the exchange keeps waiting for the marked frame with its newest tag, and a
        request not yet presented is still presented.
        """
        port = self.ports[number]
        context = port.lookup_key(key)
        if context is not None:
            self.free_slots(port, context)
        port.status |= SLOT_TIMEOUT


class DmaPlan:
    """What the DMA resends for an exchange on a refetch request."""

    def __init__(self, port, template, end_offset, frame_bytes, response=None):
        self.port = port
        self.template = template
        self.end_offset = end_offset
        self.frame_bytes = frame_bytes
        self.response = response

    def data_frames(self, offset, tag):
        """Data from an offset, and the response after it where one was sent."""
        frames = []
        while offset < self.end_offset:
            length = min(self.frame_bytes, self.end_offset - offset)
            frame = self.template.copy()
            frame.param = offset
            frame.pattern_bytes = length
            frame.retx = not frames
            frame.tag = tag if not frames else 0
            frames.append(frame)
            offset += length
        if self.response is not None:
            frame = self.response.copy()
            frame.retx = not frames
            frame.tag = tag if not frames else 0
            frames.append(frame)
        return frames

    def status_frame(self, tag):
        frame = self.response.copy()
        frame.retx = True
        frame.tag = tag
        return frame


if __name__ == "__main__":
    check_value, check_bytes = check_crc()
    print("model: CRC of %s is %08x, sent as %s" % (CHECK_TEXT.decode(), check_value,
                                                     check_bytes.hex(" ")))
