# ------------------------------------------------------------------------------
# drs_model.py: slot-order reference model of the sampler
# ------------------------------------------------------------------------------

from dataclasses import dataclass, replace

from secded import CORRECTED, UNCORRECTABLE, decode, encode

SLOTS = 2048
CONNECTIONS = 256
TIME_MASK = (1 << 20) - 1
DELIVERED_MASK = (1 << 26) - 1
LOST_MASK = (1 << 13) - 1
PN_MASK = 0xFFFF

# Release 1.6 (ECO 2) counts the uncorrectable rows of a range as lost packets.
RULES = ("1.5", "1.6")

KIND_RANGE, KIND_LOSS, KIND_CONFIG = 0, 1, 2
OP_OPEN, OP_MOVE, OP_CLOSE, OP_INJECT = 0, 1, 2, 3


class UnknownContent(Exception):
    """A range read a row or state word whose content the model cannot know."""


def field(word, low, width):
    return word >> low & ((1 << width) - 1)


# ------------------------------------------------------------------------------
# Records and state words
# ------------------------------------------------------------------------------

@dataclass
class Record:
    send_time: int
    size: int
    delivered: int
    delivered_time: int
    first_sent_time: int
    lost: int
    app_limited: int
    tag: int
    tag_valid: int

    def pack(self):
        return (self.send_time | self.size << 20 | self.delivered << 34
                | self.delivered_time << 60 | self.first_sent_time << 80
                | self.lost << 100 | self.app_limited << 113 | self.tag << 114
                | self.tag_valid << 119)

    @classmethod
    def unpack(cls, data):
        return cls(field(data, 0, 20), field(data, 20, 14), field(data, 34, 26),
                   field(data, 60, 20), field(data, 80, 20), field(data, 100, 13),
                   field(data, 113, 1), field(data, 114, 5), field(data, 119, 1))


SCRUB_ROW = encode(0)


@dataclass
class State:
    delivered: int = 0
    delivered_time: int = 0
    first_sent_time: int = 0
    lost: int = 0
    next_round_delivered: int = 0
    round_lost: int = 0
    loss_in_round: int = 0
    open: int = 1
    round_count: int = 0

    def pack(self):
        return (self.delivered | self.delivered_time << 26 | self.first_sent_time << 46
                | self.lost << 66 | self.next_round_delivered << 79
                | self.round_lost << 105 | self.loss_in_round << 118
                | self.open << 119 | self.round_count << 120)


# ------------------------------------------------------------------------------
# Item words
# ------------------------------------------------------------------------------

def send_word(conn, pn, size, time, app_limited=0, restart=0, reserved=0):
    return (conn | (pn & PN_MASK) << 8 | size << 24 | (time & TIME_MASK) << 38
            | app_limited << 58 | restart << 59 | reserved << 60)


def ack_header(kind, conn, time):
    return kind | conn << 2 | (time & TIME_MASK) << 10


def range_word(conn, first, count, time, reserved=0):
    assert 1 <= count <= 2048
    return (ack_header(KIND_RANGE, conn, time) | (first & PN_MASK) << 30
            | (count - 1) << 46 | reserved << 57)


def loss_word(conn, lost, time, reserved=0):
    return ack_header(KIND_LOSS, conn, time) | lost << 30 | reserved << 43


def open_word(conn, base, size_code, time, opcode=OP_OPEN, reserved=0):
    return (ack_header(KIND_CONFIG, conn, time) | opcode << 30 | base << 34
            | size_code << 42 | reserved << 46)


def move_word(conn, base, size_code, time, reserved=0):
    return open_word(conn, base, size_code, time, OP_MOVE, reserved)


def close_word(conn, time, reserved=0):
    return ack_header(KIND_CONFIG, conn, time) | OP_CLOSE << 30 | reserved << 34


def inject_word(position_a, position_b, flip_a, flip_b, conn=0, time=0, reserved=0):
    return (ack_header(KIND_CONFIG, conn, time) | OP_INJECT << 30 | position_a << 34
            | position_b << 41 | flip_a << 48 | flip_b << 49 | reserved << 50)


def config_word(conn, opcode, time, argument=0):
    return ack_header(KIND_CONFIG, conn, time) | opcode << 30 | argument << 34


@dataclass
class Sample:
    conn: int
    sequence: int
    valid: int = 0
    app_limited: int = 0
    round_start: int = 0
    loss_round: int = 0
    delivered: int = 0
    interval: int = 0
    ack_elapsed: int = 0
    lost: int = 0
    round_lost: int = 0
    round_count: int = 0
    retired: int = 0
    mismatched: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    dropped: int = 0

    def pack(self):
        return (self.conn | self.sequence << 8 | self.valid << 16
                | self.app_limited << 17 | self.round_start << 18
                | self.loss_round << 19 | self.delivered << 20 | self.interval << 46
                | self.ack_elapsed << 66 | self.lost << 86 | self.round_lost << 99
                | self.round_count << 112 | self.retired << 120
                | self.mismatched << 132 | self.corrected << 144
                | self.uncorrectable << 148 | self.dropped << 152)


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class Model:
    def __init__(self, rule="1.5"):
        if rule not in RULES:
            raise ValueError(f"rule {rule}: not one of {', '.join(RULES)}")
        self.rule = rule
        self.reset()

    def reset(self):
        # The macros and state words keep their content through a reset, but no
        # segment is valid afterwards, so nothing from before may be read again.
        self.rows = [None] * SLOTS
        self.segments = [None] * CONNECTIONS
        self.states = [None] * CONNECTIONS
        self.sequence = 0
        self.dropped = 0
        self.injection = 0

    def drop(self):
        self.dropped = (self.dropped + 1) & 0xFF

    def slot(self, conn, pn):
        base, size_code = self.segments[conn]
        return base * 8 + pn % (8 << size_code)

    def state(self, conn):
        if self.states[conn] is None:
            raise UnknownContent(f"state word of connection {conn}")
        return self.states[conn]

    # send events
    def send_event(self, word):
        assert 0 <= word < 1 << 96
        conn, pn = field(word, 0, 8), field(word, 8, 16)
        if field(word, 60, 36) or self.segments[conn] is None:
            self.drop()
            return
        time = field(word, 38, 20)
        state = self.state(conn)
        if field(word, 59, 1):
            state.delivered_time = state.first_sent_time = time
        size_code = self.segments[conn][1]
        record = Record(time, field(word, 24, 14), state.delivered, state.delivered_time,
                        state.first_sent_time, state.lost, field(word, 58, 1),
                        pn >> size_code + 3 & 0x1F, 1)
        self.rows[self.slot(conn, pn)] = encode(record.pack()) ^ self.injection
        self.injection = 0

    # ACK items
    def ack_item(self, word):
        """Apply one ACK item; return the sample word of a range, else None."""
        assert 0 <= word < 1 << 112
        kind, conn, time = field(word, 0, 2), field(word, 2, 8), field(word, 10, 20)
        if kind == KIND_RANGE:
            if field(word, 57, 55):
                self.drop()
                return None
            return self.walk(conn, field(word, 30, 16), field(word, 46, 11) + 1, time)
        if kind == KIND_LOSS:
            if field(word, 43, 69) or self.segments[conn] is None:
                self.drop()
                return None
            lost = field(word, 30, 13)
            state = self.state(conn)
            state.lost = (state.lost + lost) & LOST_MASK
            if lost:
                state.loss_in_round = 1
            return None
        if kind == KIND_CONFIG:
            self.configure(word, conn, time)
            return None
        self.drop()
        return None

    def configure(self, word, conn, time):
        opcode = field(word, 30, 4)
        if opcode in (OP_OPEN, OP_MOVE):
            base, size_code = field(word, 34, 8), field(word, 42, 4)
            if (field(word, 46, 66) or size_code > 8 or base % (1 << size_code)
                    or opcode == OP_MOVE and self.segments[conn] is None):
                self.drop()
                return
            for row in range(base, base + (1 << size_code)):
                for bank in range(8):
                    self.rows[row * 8 + bank] = SCRUB_ROW
            self.segments[conn] = (base, size_code)
            if opcode == OP_OPEN:
                self.states[conn] = State(delivered_time=time, first_sent_time=time)
        elif opcode == OP_CLOSE:
            if field(word, 34, 78):
                self.drop()
            elif self.segments[conn] is not None:
                self.segments[conn] = None
                self.state(conn).open = 0
        elif opcode == OP_INJECT:
            if field(word, 50, 62):
                self.drop()
                return
            self.injection = (field(word, 48, 1) << field(word, 34, 7)
                              | field(word, 49, 1) << field(word, 41, 7))
        else:
            self.drop()

    # range walk
    def walk(self, conn, first, count, time):
        sample = Sample(conn, self.sequence, dropped=self.dropped)
        self.sequence = (self.sequence + 1) & 0xFF
        if self.segments[conn] is None:
            return sample.pack()

        size_code = self.segments[conn][1]
        retired = []
        for offset in range(count):
            pn = (first + offset) & PN_MASK
            slot = self.slot(conn, pn)
            if self.rows[slot] is None:
                raise UnknownContent(f"slot {slot} read by connection {conn} pn {pn}")
            status, data = decode(self.rows[slot])
            if status == UNCORRECTABLE:
                sample.uncorrectable = min(sample.uncorrectable + 1, 15)
                continue
            if status == CORRECTED:
                sample.corrected = min(sample.corrected + 1, 15)
            record = Record.unpack(data)
            if record.tag_valid and record.tag == pn >> size_code + 3 & 0x1F:
                retired.append(record)
            else:
                sample.mismatched += 1

        state = self.state(conn)
        sample.round_count = state.round_count

        # The figure counts slot reads, so a row read twice adds 2.
        if self.rule == "1.6" and sample.uncorrectable:
            state.lost = (state.lost + sample.uncorrectable) & LOST_MASK
            state.loss_in_round = 1
        if not retired:
            return sample.pack()

        newest = retired[-1]

        # Both distances are taken back from the delivered bytes ahead of the
        # range, where each stays below 2^26.
        since_send = (state.delivered - newest.delivered) & DELIVERED_MASK
        since_mark = (state.delivered - state.next_round_delivered) & DELIVERED_MASK
        round_start = since_send <= since_mark

        state.delivered = (state.delivered + sum(r.size for r in retired)) & DELIVERED_MASK
        state.delivered_time = time
        state.first_sent_time = newest.send_time
        if round_start:
            sample.round_lost = (state.lost - state.round_lost) & LOST_MASK
            sample.loss_round = state.loss_in_round
            state.next_round_delivered = state.delivered
            state.round_count = (state.round_count + 1) & 0xFF
            state.round_lost = state.lost
            state.loss_in_round = 0

        send_elapsed = (newest.send_time - newest.first_sent_time) & TIME_MASK
        sample.ack_elapsed = (time - newest.delivered_time) & TIME_MASK
        sample.valid = 1
        sample.app_limited = newest.app_limited
        sample.round_start = int(round_start)
        sample.delivered = (state.delivered - newest.delivered) & DELIVERED_MASK
        # The rate divides by the interval, so from release 1.1 on both elapsed
        # times at 0 give an interval of 1.
        sample.interval = max(send_elapsed, sample.ack_elapsed, 1)
        sample.lost = (state.lost - newest.lost) & LOST_MASK
        sample.round_count = state.round_count
        sample.retired = len(retired)
        return sample.pack()

    def snapshot(self):
        """Copy of the model, for order checks of paired items."""
        other = Model.__new__(Model)
        other.rule = self.rule
        other.rows = list(self.rows)
        other.segments = list(self.segments)
        other.states = [None if s is None else replace(s) for s in self.states]
        other.sequence, other.dropped, other.injection = self.sequence, self.dropped, self.injection
        return other


def unpack_sample(word):
    names = ["conn", "sequence", "valid", "app_limited", "round_start", "loss_round",
             "delivered", "interval", "ack_elapsed", "lost", "round_lost", "round_count",
             "retired", "mismatched", "corrected", "uncorrectable", "dropped"]
    widths = [8, 8, 1, 1, 1, 1, 26, 20, 20, 13, 13, 8, 12, 12, 4, 4, 8]
    values, low = {}, 0
    for name, width in zip(names, widths):
        values[name] = field(word, low, width)
        low += width
    assert low == 160
    return values
