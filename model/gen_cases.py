#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py: test vectors for the sampler testbench
# ------------------------------------------------------------------------------

import argparse
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from drs_model import (KIND_RANGE, KIND_LOSS, Model, RULES, TIME_MASK, close_word,
                       config_word, field, inject_word, loss_word, move_word, open_word,
                       range_word, send_word)

END, SEND, ACK, RESET, DRAIN, MARK = 0, 1, 2, 3, 4, 5
MARK_OPEN, MARK_CLOSE, MARK_HOLD = 1, 2, 3
TAG_END, TAG_SAMPLE, TAG_RESET = 0, 1, 2
PAIR = 1 << 19

# A record is found by any range accepted this many cycles after its send event.
APPEND_DISTANCE = 48

# Walk cycles are estimated at the narrowest legal LANES, so every case except
# the throughput window is the same for each LANES.
ESTIMATE_LANES = 4
DRAIN_BOUND = 40
SAMPLE_LATENCY = 10

# A case whose samples change under the rule of a later release is written
# beside the locked one, under its name with the release's suffix.
SUFFIXES = {"1.5": "", "1.6": "_eco2"}


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

class Case:
    """Feeds items to the model and keeps the .stim and .exp lines in step.

    Acceptance is tracked two ways: the plain count of items and idle cycles,
    and an estimate that lets a port wait for its previous item to enter the
    slot stream. Ranges are padded with idle cycles until every slot they read
    was last appended at least APPEND_DISTANCE cycles earlier on both counts.
    """

    rule = "1.5"

    def __init__(self, name, seed=1):
        self.name = name
        self.model = Model(self.rule)
        self.random = random.Random(seed)
        self.stim = []
        self.exp = []
        self.count = 0
        self.accept = 0
        self.stream = 0
        self.port_free = {SEND: 0, ACK: 0}
        self.range_end = 0
        self.appends = {}
        self.window = False

    # timing
    def now(self, offset=0):
        return (self.accept * 4 + 4000 + offset) & TIME_MASK

    def advance(self, port, idle, occupancy, same_cycle=False):
        if not same_cycle:
            self.count += 1 + idle
            self.accept += 1 + idle
        self.accept = max(self.accept, self.port_free[port])
        start = max(self.accept + 1, self.stream)
        self.stream = start + occupancy
        self.port_free[port] = start
        return start

    def padding(self, word):
        """Idle cycles a range needs ahead of it."""
        conn = field(word, 2, 8)
        if field(word, 0, 2) != KIND_RANGE or self.model.segments[conn] is None:
            return 0
        first, count = field(word, 30, 16), field(word, 46, 11) + 1
        needed = 0
        for offset in range(count):
            slot = self.model.slot(conn, (first + offset) & 0xFFFF)
            if slot in self.appends:
                plain, start = self.appends[slot]
                needed = max(needed, plain + APPEND_DISTANCE - self.count - 1,
                             start + APPEND_DISTANCE - self.accept - 1)
        return needed

    def occupancy(self, word):
        kind = field(word, 0, 2)
        if kind == KIND_RANGE:
            return -(-(field(word, 46, 11) + 1) // ESTIMATE_LANES)
        if kind == 2 and field(word, 30, 4) in (0, 1) and field(word, 42, 4) <= 8:
            return DRAIN_BOUND + (1 << field(word, 42, 4)) + 2
        return 1

    def line(self, command, argument, payload):
        assert 0 <= argument < 1 << 20 and 0 <= payload < 1 << 112
        self.stim.append(command << 132 | argument << 112 | payload)

    # items
    def send(self, word, idle=0, same_cycle=False, argument_flags=0):
        conn, pn = field(word, 0, 8), field(word, 8, 16)
        dropped = self.model.dropped
        slot = None if self.model.segments[conn] is None else self.model.slot(conn, pn)
        start = self.advance(SEND, idle, 1, same_cycle)
        self.line(SEND, idle | argument_flags, word)
        self.model.send_event(word)
        if self.model.dropped == dropped:
            self.appends[slot] = (self.count, start)
        return start

    def ack(self, word, idle=0, argument_flags=0, exact=False):
        extra = self.padding(word)
        if extra > idle:
            assert not (self.window or exact), f"{self.name}: range would need idle cycles"
            idle = extra
        barrier = field(word, 0, 2) == 2 and self.occupancy(word) > 1
        self.advance(ACK, idle, self.occupancy(word))
        if barrier:
            self.port_free[ACK] = self.stream
        self.line(ACK, idle | argument_flags, word)
        dropped = self.model.dropped
        sample = self.model.ack_item(word)
        if barrier and self.model.dropped == dropped:
            self.appends = {}
        if sample is not None:
            self.exp.append(TAG_SAMPLE << 160 | sample)
            self.range_end = self.stream
        return sample

    def pair(self, ack_word, send_word_, idle=0):
        """ACK item and send event presented in the same cycle."""
        assert field(ack_word, 0, 2) in (KIND_RANGE, KIND_LOSS)
        assert field(ack_word, 2, 8) != field(send_word_, 0, 8)
        swapped = self.model.snapshot()
        dropped = self.model.dropped
        sample = self.ack(ack_word, idle, argument_flags=PAIR)
        start = self.send(send_word_, same_cycle=True)
        swapped.send_event(send_word_)
        assert swapped.ack_item(ack_word) == sample
        assert swapped.dropped == self.model.dropped == dropped
        assert swapped.rows == self.model.rows and swapped.states == self.model.states
        return sample, start

    def reset(self, length=4):
        assert length >= 4
        self.line(RESET, length, 0)
        self.exp.append(TAG_RESET << 160)
        self.model.reset()
        self.count += length + 4
        self.accept = max(self.accept, self.stream) + length + 4
        self.stream = self.accept
        self.port_free = {SEND: 0, ACK: 0}
        self.appends = {}

    def drain(self, idle=0):
        self.line(DRAIN, idle, 0)
        self.count += idle
        self.accept = max(self.accept, self.range_end + SAMPLE_LATENCY) + idle

    def mark(self, argument):
        self.line(MARK, argument, 0)
        if argument == MARK_OPEN:
            self.window = True
        elif argument == MARK_CLOSE:
            self.window = False

    def wait(self, cycles):
        """Let appends settle; a drain is the only way to pass time alone."""
        self.drain(cycles)

    # shorthands
    def open(self, conn, base, size_code, idle=0):
        return self.ack(open_word(conn, base, size_code, self.now()), idle)

    def move(self, conn, base, size_code, idle=0):
        return self.ack(move_word(conn, base, size_code, self.now()), idle)

    def close(self, conn, idle=0):
        return self.ack(close_word(conn, self.now()), idle)

    def packet(self, conn, pn, size, time=None, app_limited=0, restart=0, idle=0):
        time = self.now() if time is None else time
        return self.send(send_word(conn, pn, size, time, app_limited, restart), idle)

    def range(self, conn, first, count, time=None, idle=0, exact=False):
        time = self.now() if time is None else time
        return self.ack(range_word(conn, first, count, time), idle, exact=exact)

    def loss(self, conn, lost, time=None, idle=0):
        time = self.now() if time is None else time
        return self.ack(loss_word(conn, lost, time), idle)

    def write(self, folder):
        stim = [f"{word:034x}" for word in self.stim] + [f"{END << 132:034x}"]
        exp = [f"{word:041x}" for word in self.exp] + [f"{TAG_END << 160:041x}"]
        for suffix, lines in ((".stim", stim), (".exp", exp)):
            with open(os.path.join(folder, self.name + suffix), "w") as handle:
                handle.write("\n".join(lines) + "\n")

    def cycles(self):
        return max(self.accept, self.stream) + SAMPLE_LATENCY


# ------------------------------------------------------------------------------
# Traffic of open connections
# ------------------------------------------------------------------------------

class Flow:
    def __init__(self, conn, base, size_code, first_pn=0):
        self.conn = conn
        self.base = base
        self.size_code = size_code
        self.capacity = 8 << size_code
        self.next_pn = first_pn
        self.in_flight = {}

    def room(self):
        return len(self.in_flight) < self.capacity


def packet_size(rng):
    pick = rng.random()
    if pick < 0.4:
        return rng.randint(1200, 1500)
    if pick < 0.7:
        return rng.randint(64, 200)
    if pick < 0.9:
        return rng.randint(0, 16383)
    return rng.randint(16000, 16383)


class Traffic:
    def __init__(self, case, flows):
        self.case = case
        self.rng = case.random
        self.flows = flows

    def next_send(self, flow):
        return send_word(flow.conn, flow.next_pn, packet_size(self.rng), self.case.now(),
                         int(self.rng.random() < 0.1), int(not flow.in_flight))

    def sent(self, flow, start):
        flow.in_flight[flow.next_pn] = (self.case.count, start)
        flow.next_pn = (flow.next_pn + 1) & 0xFFFF

    def send(self, flow, idle=0):
        self.sent(flow, self.case.send(self.next_send(flow), idle))

    def settled(self, flow, pn, idle=0):
        plain, start = flow.in_flight[pn]
        return (self.case.count + 1 + idle - plain >= APPEND_DISTANCE
                and self.case.accept + 1 + idle - start >= APPEND_DISTANCE)

    def run(self, flow, limit, idle=0, skip=False, settled_only=True):
        """Consecutive packets in flight, oldest first."""
        pending = [pn for pn in flow.in_flight
                   if not settled_only or self.settled(flow, pn, idle)]
        if not pending:
            return None
        first = pending[1] if skip and len(pending) > 1 else pending[0]
        count = 1
        while count < limit and (first + count) & 0xFFFF in flow.in_flight \
                and (not settled_only or self.settled(flow, (first + count) & 0xFFFF, idle)):
            count += 1
        return first, count

    def acknowledge(self, flow, limit, idle=0, skip=False, settled_only=True, emit=True):
        found = self.run(flow, limit, idle, skip, settled_only)
        if found is None:
            return None
        first, count = found
        word = range_word(flow.conn, first, count, self.case.now(1 + idle))
        if emit:
            self.case.ack(word, idle)
        for offset in range(count):
            del flow.in_flight[(first + offset) & 0xFFFF]
        return word

    def declare_lost(self, flow, idle=0):
        if not flow.in_flight:
            return False
        lost = min(len(flow.in_flight), self.rng.randint(1, 3))
        for pn in list(flow.in_flight)[:lost]:
            del flow.in_flight[pn]
        self.case.loss(flow.conn, lost, idle=idle)
        return True

    def step(self, send_weight=0.5, loss_weight=0.03, limit=16, idle=0):
        rng = self.rng
        pick = rng.random()
        if pick < loss_weight:
            flow = rng.choice(self.flows)
            if self.declare_lost(flow, idle):
                return
        if pick < send_weight:
            senders = [flow for flow in self.flows if flow.room()]
            if senders:
                weights = [flow.capacity ** 0.5 for flow in senders]
                self.send(rng.choices(senders, weights)[0], idle)
                return
        ackers = [flow for flow in self.flows if self.run(flow, 1, idle)]
        if ackers:
            flow = rng.choice(ackers)
            self.acknowledge(flow, rng.randint(1, limit), idle, skip=rng.random() < 0.1)
        else:
            senders = [flow for flow in self.flows if flow.room()]
            if senders:
                self.send(rng.choice(senders), idle)

    def settle_all(self, loss_weight=0.1):
        """Acknowledge or declare lost every packet in flight."""
        for flow in self.flows:
            while flow.in_flight:
                if self.rng.random() < loss_weight:
                    self.declare_lost(flow)
                else:
                    self.acknowledge(flow, self.rng.randint(4, 24), settled_only=False)


def allocate(size_codes):
    """Bases for segments placed largest first, so each is aligned."""
    bases, next_row = [], 0
    for size_code in size_codes:
        assert next_row % (1 << size_code) == 0
        bases.append(next_row)
        next_row += 1 << size_code
    assert next_row <= 256
    return bases


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def workload(lanes):
    case = Case("workload", seed=11)
    conns = [3, 17, 42, 64, 77, 99, 128, 130, 150, 171, 200, 201, 222, 240, 254, 255]
    size_codes = [6, 5, 5, 4, 4, 4, 3, 3, 3, 3, 2, 2, 1, 1, 0, 0]
    flows = []
    for conn, size_code, base in zip(conns, size_codes, allocate(size_codes)):
        case.open(conn, base, size_code)
        first_pn = 65500 if conn == 64 else case.random.randint(0, 65535)
        flows.append(Flow(conn, base, size_code, first_pn))
    traffic = Traffic(case, flows)

    # sustained mixed traffic
    for _ in range(5000):
        traffic.step()
    traffic.settle_all()

    # records for the window, then settle the appends
    batch = {}
    for flow in flows:
        batch[flow.conn] = (flow.next_pn, min(flow.capacity, 64))
    for index in range(64):
        for flow in flows:
            if index < batch[flow.conn][1]:
                traffic.send(flow)
    case.drain(APPEND_DISTANCE + 12)

    # append-free window of back-to-back ranges
    # A separate generator keeps the rest of the case the same for every LANES.
    window = random.Random(12)
    case.mark(MARK_OPEN)
    for index in range(1024):
        flow = flows[window.randrange(len(flows))]
        first, length = batch[flow.conn]
        start = window.randrange(length - lanes + 1)
        case.range(flow.conn, (first + start) & 0xFFFF, lanes)
    case.mark(MARK_CLOSE)
    for flow in flows:
        flow.in_flight.clear()

    # traffic with pauses, so connections restart
    for round_index in range(5):
        for _ in range(450):
            traffic.step(send_weight=0.55)
        traffic.settle_all(loss_weight=0.05)
        case.wait(200)
    case.drain()
    return case


def latency():
    case = Case("latency")
    conn = 7
    case.open(conn, 0, 7)
    ranges = []
    for index in range(64):
        bank, count = index % 8, index // 8 + 1
        first = 16 * index + bank
        ranges.append((first, count))
        for pn in range(first, first + count):
            case.packet(conn, pn, 1000 + pn)
    for first, count in ranges:
        case.drain(4)
        case.range(conn, first, count)
    case.drain()
    return case


def reset_case():
    case = Case("reset", seed=3)
    layout = [(30, 0, 4), (31, 16, 3), (32, 24, 3)]
    flows = []
    for conn, base, size_code in layout:
        case.open(conn, base, size_code)
        flows.append(Flow(conn, base, size_code))
    traffic = Traffic(case, flows)
    for _ in range(600):
        traffic.step()

    # reset behind back-to-back ranges and sends
    traffic.acknowledge(flows[0], 8, settled_only=False)
    traffic.acknowledge(flows[1], 8)
    traffic.send(flows[2])
    traffic.send(flows[0])
    early = {flow.conn: list(flow.in_flight) for flow in flows}
    case.reset(4)

    # first items after the reset: nothing is open
    case.packet(30, 1000, 100)
    case.range(31, 0, 1)
    case.loss(32, 1)

    # reopen, then ACK packets sent before the reset
    for conn, base, size_code in layout:
        case.open(conn, base, size_code)
    for flow in flows:
        for pn in early[flow.conn][:12]:
            case.range(flow.conn, pn, 1)
        case.range(flow.conn, early[flow.conn][0], 8)
        flow.in_flight.clear()
        flow.next_pn = (flow.next_pn + 100) & 0xFFFF
    for _ in range(600):
        traffic.step()

    # longer reset, again in mid-traffic
    case.range(32, flows[2].next_pn, 2)
    case.reset(20)
    case.open(31, 0, 5)
    flows = [Flow(31, 0, 5, 500), Flow(30, 32, 3, 9)]
    case.open(30, 32, 3)
    traffic = Traffic(case, flows)
    for _ in range(600):
        traffic.step()
    traffic.settle_all()
    case.drain()
    return case


def distinct_size(number):
    """Size that differs for any two packet numbers less than 16,384 apart."""
    return (number * 97 + 13) & 0x3FFF


def ecc():
    case = Case("ecc")
    conn, other = 5, 6
    case.open(conn, 0, 4)
    case.open(other, 16, 3)
    pn = 0

    def injected(position_a, position_b, flip_a, flip_b, target=conn):
        nonlocal pn
        case.ack(inject_word(position_a, position_b, flip_a, flip_b))
        case.packet(target, pn, 1000 + pn, app_limited=pn & 1)
        pn += 1
        return pn - 1

    singles = [0, 1, 19, 20, 33, 34, 59, 60, 79, 80, 99, 100, 112, 113, 114, 118, 119,
               120, 121, 123, 126, 127]
    single_pns = [injected(position, 0, 1, 0) for position in singles]
    single_pns += [injected(7, position, 0, 1) for position in (2, 64, 122, 127)]
    doubles = [(0, 1), (5, 120), (119, 127), (126, 127), (120, 121), (64, 3), (118, 119)]
    double_pns = [injected(a, b, 1, 1) for a, b in doubles]
    clean_pns = [injected(9, 10, 0, 0)]

    # replaced arm, dropped send, other connection
    case.ack(inject_word(3, 0, 1, 0))
    replaced = injected(4, 0, 1, 0)
    case.ack(inject_word(50, 0, 1, 0))
    case.packet(99, 0, 100)
    kept = pn
    case.packet(conn, pn, 1234)
    pn += 1
    case.ack(inject_word(77, 0, 1, 0))
    case.packet(other, 0, 555)

    for target in single_pns + double_pns + clean_pns + [replaced, kept]:
        case.range(conn, target, 1)
    case.range(other, 0, 1)

    # corrected and mismatched: same slot, other tag
    case.range(conn, single_pns[3] + 128, 1)

    # mixed range
    base_pn = pn
    for offset in range(8):
        if offset == 2:
            injected(30, 0, 1, 0)
        elif offset == 5:
            injected(30, 31, 1, 1)
        else:
            case.packet(conn, pn, 700)
            pn += 1
    case.range(conn, base_pn, 10)

    # saturating counts
    first = pn
    for _ in range(20):
        injected(case.random.randrange(128), 0, 1, 0)
    case.range(conn, first, 20)
    first = pn
    for _ in range(17):
        a = case.random.randrange(64)
        injected(a, a + 64, 1, 1)
    case.range(conn, first, 17)
    assert pn <= 128

    # every row bit of every bank
    # The send times run far ahead of the ack times, so the interval follows the
    # send time and a data bit left uncorrected changes the record's sample.
    sweep, spare = 7, 8
    opened = case.now()
    case.ack(open_word(sweep, 128, 7, opened))
    case.ack(open_word(spare, 64, 6, opened))
    for position in range(128):
        for bank in range(8):
            number = position * 8 + bank
            case.ack(inject_word(position, 0, 1, 0))
            case.packet(sweep, number, distinct_size(number), time=opened + 0x50000 + number,
                        app_limited=bank & 1)
    for number in range(1024):
        case.range(sweep, number, 1, time=opened + 0x100)

    # double errors in every bank
    doubles = [(0, 1), (2, 119), (60, 120), (121, 127), (100, 126), (3, 64)]
    for index, (position_a, position_b) in enumerate(doubles):
        for bank in range(8):
            case.ack(inject_word(position_a, position_b, 1, 1))
            case.packet(spare, index * 8 + bank, 400 + bank)
    for index in range(len(doubles)):
        case.range(spare, index * 8, 8)

    # arm cleared or replaced by the next inject
    number = len(doubles) * 8
    arms = [
        [inject_word(10, 90, 1, 1), inject_word(5, 6, 0, 0)],
        [inject_word(11, 12, 1, 1), inject_word(13, 0, 1, 0)],
        [inject_word(20, 0, 1, 0), inject_word(21, 22, 1, 1)],
        [inject_word(77, 77, 1, 1)],
    ]
    first = number
    for words in arms:
        for word in words:
            case.ack(word)
        case.packet(spare, number, 600)
        case.packet(spare, number + 1, 601)
        number += 2

    # items between an arm and its append
    # The arms name one position twice, so the record must read as corrected.
    # An arm that took either position from a later item would flip two bits.
    between = [
        lambda: case.loss(spare, 1),
        lambda: case.range(spare, 0, 1),
        lambda: case.close(9),
        lambda: case.open(9, 32, 3),
        lambda: case.move(9, 40, 3),
        lambda: case.close(9),
        lambda: case.packet(9, 3, 100),
        lambda: case.ack(config_word(spare, 9, case.now())),
        lambda: case.drain(20),
    ]
    for index, item in enumerate(between):
        case.ack(inject_word(30 + index, 30 + index, 1, 1))
        item()
        case.packet(spare, number, 700 + index)
        number += 1
    for target in range(first, number):
        case.range(spare, target, 1)

    # reset clears the arm
    case.ack(inject_word(0, 1, 1, 1))
    case.reset(4)
    case.open(conn, 0, 4)
    case.packet(conn, 0, 900)
    case.range(conn, 0, 1)
    case.drain()
    if case.model.rule == "1.6":
        uncorrectable_loss(case)
    return case


def index_starts(first, slots):
    """First packet numbers of ranges over a segment filled from ``first``.

    The ranges of 8 tile the segment. The others start at each offset with one
    index bit set or one bit clear, and one starts 3 slots before the wrap.
    """
    starts = [first + step for step in range(0, slots, 8)]
    for bit in range(slots.bit_length() - 1):
        for offset in (1 << bit, slots - 1 - (1 << bit)):
            starts.append(first + (offset - first) % slots)
    starts.append(first + (slots - 3 - first) % slots)
    return [start & 0xFFFF for start in starts]


def config():
    case = Case("config")
    a, b, c = 40, 41, 42

    # send right behind an open
    case.open(a, 0, 2)
    case.packet(a, 0, 1500)
    for pn in range(1, 8):
        case.packet(a, pn, 1000 + pn)
    case.open(b, 8, 3)
    for pn in range(16):
        case.packet(b, pn, 300 + pn)
    case.range(a, 0, 4)
    case.range(b, 0, 8)

    # move: records of the old segment are gone, state stays
    case.move(a, 4, 2)
    case.range(a, 4, 4)
    for pn in range(8, 12):
        case.packet(a, pn, 800)
    case.range(a, 8, 4)

    # move onto a range of slots freed by a close
    case.close(b)
    case.range(b, 8, 8)
    case.packet(b, 16, 100)
    case.loss(b, 2)
    case.move(a, 8, 3)
    case.range(a, 8, 4)
    case.range(a, 13, 3)

    # close of a closed connection, reopen elsewhere
    case.close(b)
    case.open(b, 32, 4)
    case.range(b, 9, 4)
    case.packet(b, 17, 444, restart=1)
    case.range(b, 17, 1)

    # reopen of an open connection, and a move in place
    case.packet(a, 20, 900)
    case.open(a, 8, 3)
    case.range(a, 20, 1)
    case.packet(a, 21, 901)
    case.move(a, 8, 3)
    case.range(a, 21, 1)
    case.open(c, 255, 0)
    case.packet(c, 7, 77)
    case.range(c, 7, 1)

    # malformed items, each seen in the next sample
    time = case.now()
    malformed = [
        (SEND, send_word(a, 30, 100, time, reserved=1)),
        (SEND, send_word(a, 31, 100, time, reserved=1 << 35)),
        (ACK, range_word(a, 21, 1, time, reserved=1)),
        (ACK, range_word(a, 21, 1, time, reserved=1 << 54)),
        (ACK, loss_word(a, 1, time, reserved=1)),
        (ACK, loss_word(a, 1, time, reserved=1 << 68)),
        (ACK, open_word(50, 64, 0, time, reserved=1)),
        (ACK, move_word(a, 64, 0, time, reserved=1 << 65)),
        (ACK, close_word(a, time, reserved=1)),
        (ACK, close_word(a, time, reserved=1 << 77)),
        (ACK, inject_word(0, 1, 1, 0, reserved=1)),
        (ACK, inject_word(0, 1, 1, 0, reserved=1 << 61)),
        (ACK, range_word(a, 21, 1, time) | 3),
        (ACK, loss_word(a, 0, time) | 3),
    ]
    malformed += [(ACK, config_word(a, opcode, time)) for opcode in range(4, 16)]
    malformed += [(ACK, open_word(50, 0, size_code, time)) for size_code in range(9, 16)]
    malformed += [(ACK, open_word(50, 1, 2, time)), (ACK, open_word(50, 128, 8, time)),
                  (ACK, open_word(50, 3, 1, time)), (ACK, move_word(a, 6, 2, time)),
                  (ACK, move_word(51, 64, 0, time)), (SEND, send_word(51, 0, 100, time)),
                  (ACK, loss_word(51, 1, time)), (SEND, send_word(b, 40, 100, time, reserved=8))]
    for port, word in malformed:
        if port == SEND:
            case.send(word)
        else:
            case.ack(word)
        case.range(51, 0, 1)
    case.close(51)
    case.range(51, 0, 3)

    # nothing malformed reached the state of a
    case.packet(a, 22, 1200)
    case.range(a, 22, 1)
    case.range(c, 7, 1)

    # segments of 2,048 and 1,024 slots, the second across packet number 0
    for conn in (a, b, c):
        case.close(conn)
    for conn, base, size_code, first in ((43, 0, 8, 0x3F03), (44, 128, 7, 0xFFF9)):
        case.open(conn, base, size_code)
        slots = 8 << size_code
        for offset in range(slots):
            number = (first + offset) & 0xFFFF
            case.packet(conn, number, distinct_size(number))
        for start in index_starts(first, slots):
            case.range(conn, start, 8)
        case.range(conn, first, slots)
        case.close(conn)
    case.drain()
    return case


def review():
    case = Case("review", seed=5)

    # R1: alternating connections from reset
    for conn, base in ((1, 0), (2, 8), (5, 16), (9, 24)):
        case.open(conn, base, 3)
    for pn in range(16):
        for conn in (1, 2, 5, 9):
            case.packet(conn, pn, 1000 + 10 * conn + pn)
    for index, conn in enumerate((1, 2, 1, 2)):
        case.range(conn, 2 * index, 2)
    for index, conn in enumerate((5, 5, 9, 5)):
        case.range(conn, 8 + 2 * index, 2)

    # R2: round boundary on back-to-back ranges (mark 10,000; snapshots 10,500, 11,000)
    conn = 20
    case.open(conn, 32, 3)
    for pn in range(10):
        case.packet(conn, pn, 1000)
    case.packet(conn, 10, 500)
    case.packet(conn, 12, 500)
    case.range(conn, 0, 10)
    case.range(conn, 10, 1)
    case.packet(conn, 11, 500)
    case.range(conn, 12, 1)
    case.packet(conn, 13, 500)
    case.wait(APPEND_DISTANCE + 12)
    case.range(conn, 11, 1)
    case.range(conn, 13, 1, exact=True)

    # R2: loss boundary, loss round on the first of two, then on the second
    for pn in range(14, 18):
        case.packet(conn, pn, 600)
    case.range(conn, 14, 1)
    case.packet(conn, 18, 600)
    case.packet(conn, 19, 600)
    case.loss(conn, 3)
    case.wait(APPEND_DISTANCE + 12)
    case.range(conn, 18, 1)
    case.range(conn, 19, 1, exact=True)
    case.range(conn, 15, 1)
    case.packet(conn, 20, 600)
    case.loss(conn, 2)
    case.wait(APPEND_DISTANCE + 12)
    case.range(conn, 16, 1)
    case.range(conn, 20, 1, exact=True)

    # R3: send in the slot behind a range of its connection
    conn = 21
    case.open(conn, 40, 3)
    case.packet(conn, 0, 1400, time=case.now())
    case.range(conn, 0, 1, time=case.now() + 300)
    case.packet(conn, 1, 1400, time=case.now() + 300)
    case.range(conn, 1, 1, time=case.now() + 700)

    # R4: sends one per cycle against saturated ranges
    walked, sender = 22, 23
    case.open(walked, 128, 7)
    case.open(sender, 48, 4)
    for pn in range(800):
        case.packet(walked, pn, 64 + pn % 1400)
    case.drain(APPEND_DISTANCE + 12)
    for index in range(100):
        case.pair(range_word(walked, 8 * index, 8, case.now()),
                  send_word(sender, index, 1000 + index, case.now()))
    for index in range(0, 100, 8):
        case.range(sender, index, min(8, 100 - index))

    # R10: sample_ready held low
    conn = 24
    case.open(conn, 64, 3)
    for pn in range(32):
        case.packet(conn, pn, 100 + pn)
    case.drain(APPEND_DISTANCE + 12)
    case.mark(MARK_HOLD)
    for index in range(16):
        case.range(conn, 2 * index, 2, exact=True)
    case.open(25, 80, 2)
    case.ack(inject_word(1, 2, 0, 0))
    case.loss(25, 0)
    case.close(25)
    case.packet(conn, 40, 99)
    case.drain(2)
    case.range(conn, 40, 1)

    # R5: reset in mid-traffic, then a moved segment
    for pn in range(100, 140):
        case.packet(sender, pn, 1300)
    case.range(walked, 100, 8)
    case.range(walked, 108, 8)
    case.reset(4)
    case.open(sender, 48, 4)
    case.range(sender, 100, 16)
    case.range(sender, 116, 8)
    case.open(30, 0, 0)
    for pn in range(8):
        case.packet(30, pn, 900)
    case.move(30, 1, 0)
    case.range(30, 0, 8)
    case.packet(30, 8, 900)
    case.range(30, 8, 1)
    case.drain()
    return case


def hazards():
    case = Case("hazards")

    # 1: idle restart, pauses of 100,000 ticks and of 2^20 - 40 ticks
    conn = 60
    case.open(conn, 0, 0)
    case.packet(conn, 0, 1000, time=900, restart=1)
    case.range(conn, 0, 1, time=1000)
    case.packet(conn, 1, 1000, time=101000)
    case.range(conn, 1, 1, time=101050)
    case.packet(conn, 2, 1000, time=201050, restart=1)
    case.range(conn, 2, 1, time=201100)
    pause = (1 << 20) - 40
    case.packet(conn, 3, 1000, time=(201100 + pause) & TIME_MASK)
    case.range(conn, 3, 1, time=(201150 + pause) & TIME_MASK)
    last = (201150 + pause) & TIME_MASK
    case.packet(conn, 4, 1000, time=(last + pause) & TIME_MASK, restart=1)
    case.range(conn, 4, 1, time=(last + pause + 50) & TIME_MASK)

    # 2: 16-record range across a round boundary (mark 10,000 then 26,000)
    conn = 61
    case.open(conn, 2, 1)
    for pn in range(10):
        case.packet(conn, pn, 1000)
    case.range(conn, 0, 10)
    for pn in range(10, 26):
        case.packet(conn, pn, 1000)
    case.range(conn, 10, 16)
    case.packet(conn, 26, 1000)
    case.range(conn, 26, 1)
    for pn in range(27, 35):
        case.packet(conn, pn, 1000)
    case.range(conn, 27, 16)

    # 3: loss report between ranges 1-4 and 6-10 and a round boundary
    conn = 62
    case.open(conn, 4, 1)
    for pn in range(1, 11):
        case.packet(conn, pn, 1200)
    case.range(conn, 1, 4)
    case.range(conn, 6, 5)
    case.packet(conn, 11, 1200)
    case.loss(conn, 1)
    case.packet(conn, 12, 1200)
    case.range(conn, 11, 1)
    case.range(conn, 12, 1)
    case.packet(conn, 13, 1200)
    case.range(conn, 13, 1)

    # 5: pending append of a closed connection against a move onto its slots
    owner, mover = 63, 64
    case.open(owner, 8, 0)
    case.open(mover, 9, 0)
    case.packet(mover, 5, 1100)
    case.wait(APPEND_DISTANCE + 12)
    case.packet(owner, 5, 1500)
    case.close(owner)
    case.move(mover, 8, 0)
    case.range(mover, 5, 1)
    case.packet(mover, 6, 1100)
    case.range(mover, 6, 1)
    case.drain()

    # 4: send right behind an open of all 2,048 slots
    for conn in (60, 61, 62, 64):
        case.close(conn)
    conn = 65
    case.open(conn, 0, 8)
    case.packet(conn, 0xFFFF, 1300, restart=1)
    case.packet(conn, 0, 1300)
    # The ACK port keeps taking items while the scrub holds both sends, so
    # let the scrub and the appends finish before the acknowledgement.
    case.wait(DRAIN_BOUND + (1 << 8) + APPEND_DISTANCE)
    case.range(conn, 0xFFFF, 2)
    case.range(conn, 2049, 2048)
    case.drain()
    return case


def zero_interval():
    case = Case("zero_interval")

    # 1: one record acknowledged at its send time
    case.ack(open_word(5, 0, 0, 100))
    case.packet(5, 0, 1000, time=110, restart=1)
    case.range(5, 0, 1, time=110)

    # 2: equal ticks at both ends of the tick range
    conn = 6
    case.open(conn, 1, 0)
    case.packet(conn, 0, 1500, time=TIME_MASK, restart=1)
    case.packet(conn, 1, 1500, time=0, restart=1)
    case.range(conn, 0, 1, time=TIME_MASK)
    case.range(conn, 1, 1, time=0)

    # 3: a full 2^20 ticks apart, across the tick wrap
    conn = 7
    case.open(conn, 2, 0)
    start = (1 << 20) - 20
    case.packet(conn, 0, 900, time=start, restart=1)
    case.range(conn, 0, 1, time=start + 50)
    case.packet(conn, 1, 900, time=start + (1 << 20))
    case.range(conn, 1, 1, time=start + 50 + (1 << 20))

    # 4: send_elapsed 0 alone, ack times one bit apart
    conn = 8
    case.open(conn, 8, 3)
    sent = 0xA5A5A
    for bit in range(1, 20):
        case.packet(conn, bit, 1000 + bit, time=sent, restart=1)
    for bit in range(1, 20):
        case.range(conn, bit, 1, time=sent ^ 1 << bit)

    # 5: ack_elapsed 0 alone, send times one bit apart
    conn = 9
    case.open(conn, 16, 3)
    first = 0x5A5A5
    case.packet(conn, 0, 700, time=first, restart=1)
    for bit in range(1, 20):
        case.packet(conn, bit, 700 + bit, time=first ^ 1 << bit)
    for bit in range(1, 20):
        case.range(conn, bit, 1, time=first)

    # 6: ranges of several records
    conn = 10
    case.open(conn, 4, 1)
    for pn, gap in enumerate((0, 10, 20, 30)):
        case.packet(conn, pn, 1200 + pn, time=3000 + gap, restart=int(gap in (0, 30)))
    case.range(conn, 0, 4, time=3030)

    # P the last of 16
    for pn in range(16, 32):
        case.packet(conn, pn, 400 + pn, time=5000 + 7 * pn, restart=int(pn in (16, 31)))
    case.range(conn, 16, 16, time=5000 + 7 * 31)

    # P ahead of four mismatched records
    for pn in range(32, 40):
        case.packet(conn, pn, 600 + pn, time=7000 + pn, restart=int(pn in (32, 39)))
    case.range(conn, 32, 12, time=7039)

    # an older record with both elapsed times 0 is not P
    case.packet(conn, 44, 800, time=9000, restart=1)
    case.packet(conn, 45, 801, time=9006)
    case.range(conn, 44, 2, time=9000)

    # 7: no sample with valid 0 takes the rule
    case.close(5)
    case.range(5, 0, 1, time=110)
    case.range(200, 0, 1, time=0)
    case.ack(open_word(11, 32, 0, 0))
    case.range(11, 0, 8, time=0)
    case.drain()
    return case


def reset_stale():
    case = Case("reset_stale", seed=17)
    layout = [(3, 0, 4), (17, 16, 3), (100, 24, 3), (250, 32, 2)]
    flows = []
    for conn, base, size_code in layout:
        case.open(conn, base, size_code)
        flows.append(Flow(conn, base, size_code, case.random.randint(0, 65535)))
    by_conn = {flow.conn: flow for flow in flows}
    traffic = Traffic(case, flows)

    def place(flow, base, size_code):
        flow.base, flow.size_code, flow.capacity = base, size_code, 8 << size_code
        case.open(flow.conn, base, size_code)

    def reset_in_traffic(length):
        """Packets in flight at a reset behind back-to-back ranges and sends."""
        for flow in flows:
            traffic.acknowledge(flow, 4)
            traffic.send(flow)
        in_flight = {flow.conn: list(flow.in_flight) for flow in flows}
        case.reset(length)
        for flow in flows:
            flow.in_flight.clear()
        return in_flight

    def send_closed(flow, size):
        case.packet(flow.conn, flow.next_pn, size)
        case.range(flow.conn, flow.next_pn, 1)
        flow.next_pn = (flow.next_pn + 1) & 0xFFFF

    def probe_closed(in_flight, loss_conn):
        for flow in flows:
            case.packet(flow.conn, flow.next_pn, 1000)
            case.range(flow.conn, in_flight[flow.conn][0], 4)
        case.loss(loss_conn, 2)
        for flow in flows:
            case.range(flow.conn, flow.next_pn, 1)
            case.range(flow.conn, in_flight[flow.conn][-1], 1)

    def reopen(flow, base, size_code, in_flight):
        place(flow, base, size_code)
        old = in_flight[flow.conn]
        case.range(flow.conn, old[0], len(old))
        for _ in range(4):
            traffic.send(flow)
        # Four packets from before the reset and the four sent after the open
        case.wait(APPEND_DISTANCE)
        case.range(flow.conn, flow.next_pn - 8, 8)
        flow.in_flight.clear()

    def resume(flow, steps, closed):
        traffic.flows = [flow]
        for step in range(steps):
            traffic.step(limit=8)
            if step % 30 == 29:
                send_closed(closed[step // 30 % len(closed)], 700)
        traffic.settle_all()
        traffic.flows = flows

    # traffic in four groups of 16 connections
    for _ in range(300):
        traffic.step(limit=8)

    # minimum reset, then 100 reopened in place
    in_flight = reset_in_traffic(4)
    probe_closed(in_flight, 250)
    reopen(by_conn[100], 24, 3, in_flight)
    resume(by_conn[100], 150, [by_conn[3], by_conn[17], by_conn[250]])

    # all four open again, 250 elsewhere
    place(by_conn[3], 0, 4)
    place(by_conn[17], 16, 3)
    place(by_conn[250], 36, 2)
    for _ in range(300):
        traffic.step(limit=8)

    # longer reset, then 17 reopened elsewhere
    in_flight = reset_in_traffic(7)
    probe_closed(in_flight, 3)
    reopen(by_conn[17], 40, 3, in_flight)
    resume(by_conn[17], 150, [by_conn[3], by_conn[100], by_conn[250]])

    # One connection in every group of 16, each at another offset, with 7 and
    # 103 sharing the low bits of 183, and every entry of group 8. The tables
    # are clocked by group, so a write that reaches the wrong group or entry
    # shows in the samples of these connections.
    conns = sorted({16 * group + (5 * group) % 16 for group in range(16)} | {7, 103} | set(range(128, 144)))
    group_flows = []
    for index, conn in enumerate(conns):
        case.open(conn, 64 + 2 * index, 1)
        group_flows.append(Flow(conn, 64 + 2 * index, 1, case.random.randint(0, 65535)))
    traffic.flows = group_flows + [by_conn[17]]
    for _ in range(600):
        traffic.step(limit=4)
    traffic.settle_all()
    case.drain()
    return case


def random_case():
    case = Case("random", seed=2024)
    rng = case.random
    layout = {}
    conns = [10, 11, 12, 13, 14, 15]

    def free_base(size_code):
        taken = set()
        for base, code in layout.values():
            taken.update(range(base, base + (1 << code)))
        for base in range(0, 256, 1 << size_code):
            if not taken & set(range(base, base + (1 << size_code))):
                return base
        return None

    flows = {}
    for conn in conns:
        size_code = rng.randint(0, 5)
        base = free_base(size_code)
        layout[conn] = (base, size_code)
        case.open(conn, base, size_code, idle=rng.randint(0, 5))
        flows[conn] = Flow(conn, base, size_code, rng.randint(0, 65535))
    traffic = Traffic(case, list(flows.values()))

    for step in range(2200):
        idle = rng.choice([0] * 8 + [1, 2, 3, 7, 16])
        pick = rng.random()
        open_flows = [flow for flow in flows.values() if flow.conn in layout]
        if pick < 0.12 and open_flows:
            # same-cycle pair of a range and a send of another connection
            ackers = [flow for flow in open_flows if traffic.run(flow, 1)]
            if ackers:
                acker = rng.choice(ackers)
                senders = [flow for flow in open_flows if flow is not acker and flow.room()]
                if senders:
                    sender = rng.choice(senders)
                    word = traffic.acknowledge(acker, rng.randint(1, 12), emit=False)
                    _, start = case.pair(word, traffic.next_send(sender), idle)
                    traffic.sent(sender, start)
                    continue
        if pick < 0.13:
            # close, reopen elsewhere or move
            conn = rng.choice(conns)
            action = rng.random()
            if conn in layout and action < 0.4:
                del layout[conn]
                flows[conn].in_flight.clear()
                case.close(conn, idle)
            elif conn in layout and action < 0.7:
                size_code = rng.randint(0, 5)
                old = layout.pop(conn)
                base = free_base(size_code)
                if base is None:
                    layout[conn] = old
                    continue
                layout[conn] = (base, size_code)
                case.move(conn, base, size_code, idle)
                flows[conn].in_flight.clear()
                flows[conn].capacity = 8 << size_code
                flows[conn].next_pn = (flows[conn].next_pn + rng.randint(0, 50)) & 0xFFFF
            elif conn not in layout:
                size_code = rng.randint(0, 5)
                base = free_base(size_code)
                if base is None:
                    continue
                layout[conn] = (base, size_code)
                case.open(conn, base, size_code, idle)
                flows[conn] = Flow(conn, base, size_code, rng.randint(0, 65535))
                traffic.flows = list(flows.values())
            continue
        if pick < 0.145:
            position_a, position_b = rng.sample(range(128), 2)
            case.ack(inject_word(position_a, position_b, rng.randint(0, 1),
                                 rng.randint(0, 1)), idle)
            continue
        if pick < 0.16:
            # items on closed connections and malformed items
            time = case.now()
            closed = list(range(16, 20))
            choices = [
                (SEND, send_word(rng.choice(closed), 1, 10, time)),
                (ACK, range_word(rng.choice(closed), 1, 3, time)),
                (ACK, loss_word(rng.choice(closed), 2, time)),
                (ACK, range_word(10, 0, 1, time, reserved=rng.randint(1, 3))),
                (ACK, config_word(11, rng.randint(4, 15), time)),
                (ACK, open_word(12, rng.randint(0, 255), rng.randint(9, 15), time)),
            ]
            port, word = rng.choice(choices)
            if port == SEND:
                case.send(word, idle)
            else:
                case.ack(word, idle)
            continue
        if pick < 0.17 and open_flows:
            # packets lost or long gone, whatever their slots hold now
            flow = rng.choice(open_flows)
            first = (flow.next_pn - rng.randint(1, 3 * flow.capacity)) & 0xFFFF
            case.range(flow.conn, first, rng.randint(1, 24), idle=idle)
            continue
        if pick < 0.1715:
            case.reset(rng.randint(4, 12))
            layout.clear()
            for flow in flows.values():
                flow.in_flight.clear()
            continue
        if open_flows:
            traffic.flows = open_flows
            traffic.step(limit=20, idle=idle)
            traffic.flows = list(flows.values())
        else:
            case.range(rng.choice(conns), 0, 2, idle=idle)
    case.drain()
    return case


# ------------------------------------------------------------------------------
# Bypass of the connection-state word
# ------------------------------------------------------------------------------

# A slot reads its connection's state word before the two slots ahead of it
# have written theirs, so a reader 1 or 2 slots behind a writer of the same
# connection takes the word from a bypass, and one 3 or more slots behind
# takes it from the store. Each sequence below puts a writer W and a reader R
# of one connection exactly 1, 2 or 3 slots apart, for these reasons:
#
# * A drain and SETTLE idle cycles come first, so no range is walking, no
#   barrier is held, every credit is free and the pending-write queue is empty.
# * W, the fillers and R are presented with no idle cycle, one at a time on
#   either port. Each is accepted at the edge after the one before it and
#   enters S0 a cycle later, so they take consecutive slots in file order.
# * Every range has at most 4 records, one walk cycle at any LANES, so its
#   state access is in its own slot.
# * A record sent inside the sequence reaches the pending-write queue 8 cycles
#   after its issue, behind R, so no write slot is forced between W and R.
# * The fillers are loss reports of 0, send events and ranges of a neighbour
#   whose connection number differs from the subject's in one bit.
#
# An open holds every later item until its scrub ends. Its fillers and R wait
# in the port buffers (two items a port at most, so they use both ports) and
# enter back to back when the barrier ends, and the distance counts from
# there. A segment of one row keeps the barrier short.
#
# Each sequence is replayed with R given the subject's state word from before
# W, and for an open or close writer also the segment entry from before W.
# Every replay must change a sample, of R or of the probe that follows it. A
# close has no reader of its word before the next open rewrites it whole, so
# a close as reader is not replayed, and its sequences show only that the
# close takes effect.

# idle cycles after a drain
SETTLE = APPEND_DISTANCE + 12    # every record sent before is visible
QUIET  = 24                      # every record sent before is in its bank
SPACED = 4                       # the next item is beyond the bypass

READERS = ("range", "send", "loss", "close")


class Packets:
    """Packets of one connection in flight, oldest first."""

    def __init__(self, case, conn, base, size_code):
        self.case = case
        self.conn = conn
        self.base = base
        self.size_code = size_code
        self.next_pn = 0
        self.waiting = []

    def is_open(self):
        return self.case.model.segments[self.conn] is not None

    def open(self, base=None, idle=0):
        self.base = self.base if base is None else base
        self.case.open(self.conn, self.base, self.size_code, idle)
        self.waiting = []

    def close(self, idle=0):
        self.case.close(self.conn, idle)

    def send(self, restart=0, idle=0):
        pn = self.next_pn
        self.next_pn = (pn + 1) & 0xFFFF
        self.case.packet(self.conn, pn, distinct_size(pn), restart=restart, idle=idle)
        if self.is_open():
            self.waiting.append(pn)
        return pn

    def stock(self, count):
        while len(self.waiting) < count:
            self.send()

    def take(self, limit):
        first, count = self.waiting[0], 1
        while (count < min(limit, len(self.waiting))
               and self.waiting[count] == (first + count) & 0xFFFF):
            count += 1
        del self.waiting[:count]
        return first, count

    def range(self, limit=2, idle=0):
        first, count = self.take(limit)
        return self.case.range(self.conn, first, count, idle=idle, exact=True)

    def acknowledge(self, pn):
        self.waiting.remove(pn)
        return self.case.range(self.conn, pn, 1)

    def mismatch(self, idle=0):
        """Range on the slot of the oldest packet, under another tag."""
        pn = (self.waiting[0] + (8 << self.size_code)) & 0xFFFF
        return self.case.range(self.conn, pn, 1, idle=idle, exact=True)

    def loss(self, lost, idle=0):
        return self.case.loss(self.conn, lost, idle=idle)


def replay_lines(model, lines, hook=None):
    """Samples of stimulus lines; hook(model, index, before) runs around each."""
    samples = []
    for index, word in enumerate(lines):
        command, payload = word >> 132, word & (1 << 112) - 1
        if hook:
            hook(model, index, True)
        if command == SEND:
            model.send_event(payload)
        elif command == ACK:
            sample = model.ack_item(payload)
            if sample is not None:
                samples.append(sample)
        if hook:
            hook(model, index, False)
    return samples


def stale_state(conn, line, before):
    """Hook that hands the item on a line the state word of ``before``."""
    def hook(model, index, ahead):
        if index == line and ahead:
            model.states[conn] = replace(before.states[conn])
    return hook


def stale_segment(conn, line, before):
    """Hook that hands the item on a line the segment entry of ``before``."""
    kept = []

    def hook(model, index, ahead):
        if index != line:
            return
        if ahead:
            kept.append(model.segments[conn])
            model.segments[conn] = before.segments[conn]
        else:
            model.segments[conn] = kept.pop()
    return hook


class StaleReplay:
    """Stimulus lines from here on, replayed with one item made stale."""

    def __init__(self, case):
        self.case = case
        self.start = len(case.stim)
        self.samples = len(case.exp)
        self.before = case.model.snapshot()

    def line(self):
        """Index of the next stimulus line, relative to the start."""
        return len(self.case.stim) - self.start

    def differs(self, *hooks):
        lines = self.case.stim[self.start:]
        expected = replay_lines(self.before.snapshot(), lines)
        produced = [word & (1 << 160) - 1 for word in self.case.exp[self.samples:]]
        assert expected == produced, self.case.name
        for hook in hooks:
            stale = replay_lines(self.before.snapshot(), lines, hook)
            assert stale != expected, (self.case.name, len(self.case.stim))


class BypassRun:
    """Writer and reader sequences of one writer type on one connection."""

    def __init__(self, case, subject, neighbour):
        self.case = case
        self.subject = subject
        self.neighbour = neighbour
        self.writer = None
        self.sent = None
        self.count = 0

    # items on the subject
    def item(self, kind, role):
        subject = self.subject
        if kind == "range":
            if role == "writer" or self.writer in ("range", "loss", "close"):
                return subject.range(2)
            if self.writer == "send":
                # A range that retires nothing writes the word back unchanged,
                # and a retiring one would overwrite both restart times.
                return subject.mismatch()

            # every slot of the new segment holds the scrub record
            return subject.case.range(subject.conn, subject.next_pn, 2, exact=True)
        if kind == "send":
            self.sent = subject.send(restart=int(role == "writer"))
            return self.sent
        if kind == "loss":
            return subject.loss(3 if role == "writer" else 2)
        if kind == "close":
            return subject.close()
        return subject.open(base=self.count % 2)

    def filler(self, kind):
        if kind == "loss":
            self.neighbour.loss(0)
        elif kind == "send":
            self.neighbour.send()
        else:
            self.neighbour.range(2)

    def fillers(self, reader, distance):
        if distance == 1:
            return ()
        if self.writer == "open":
            # Every item behind the open waits in a port buffer of two entries.
            if reader == "send":
                return ("loss", "range")[:distance - 1]
            return ("send", "send")[:distance - 1]
        if distance == 2:
            return (("loss",), ("send",), ("range",))[self.count % 3]
        return (("send", "loss"), ("range", "send"), ("loss", "range"))[self.count % 3]

    # set-up before a sequence
    def history(self):
        """Rounds, deliveries and a loss, so an old word differs from a new one."""
        subject = self.subject
        subject.open()
        subject.stock(4)
        self.case.drain(SETTLE)

        # Spaced beyond the bypass, so that only the open's sequence uses it.
        subject.range(2)
        subject.loss(2, idle=SPACED)
        subject.range(2, idle=SPACED)
        subject.close(idle=SPACED)

    def prepare(self):
        subject, neighbour = self.subject, self.neighbour
        if self.writer == "open":
            self.history()
        else:
            subject.open()
            subject.stock(6)
        neighbour.stock(8)
        self.case.drain(SETTLE)

    def probe(self, reader):
        """Shows the state word that the sequence left."""
        subject, case = self.subject, self.case
        case.drain(QUIET)
        if subject.is_open():
            last = subject.send()
            if reader == "send":
                subject.acknowledge(self.sent)
                case.drain(QUIET)
            subject.acknowledge(last)
        else:
            case.range(subject.conn, subject.next_pn, 1)
            subject.send()
            self.neighbour.range(2)

    def sequence(self, reader, distance):
        self.prepare()
        replay = StaleReplay(self.case)
        self.item(self.writer, "writer")
        for kind in self.fillers(reader, distance):
            self.filler(kind)
        line = replay.line()
        self.item(reader, "reader")
        self.probe(reader)
        conn = self.subject.conn
        hooks = []
        if reader != "close":
            if self.writer != "close":
                hooks.append(stale_state(conn, line, replay.before))
            if self.writer in ("open", "close"):
                hooks.append(stale_segment(conn, line, replay.before))
        replay.differs(*hooks)
        self.count += 1

    def run(self, writer):
        self.writer = writer
        for reader in READERS:
            for distance in (1, 2, 3):
                self.sequence(reader, distance)


def bypass(name, writer, conn, neighbour):
    case = Case(name)
    size_code = 0 if writer == "open" else 3
    subject = Packets(case, conn, 0, size_code)
    other = Packets(case, neighbour, 16, 3)
    other.open()
    BypassRun(case, subject, other).run(writer)
    case.drain()
    return case


def bypass_range():
    return bypass("bypass_range", "range", 0x21, 0x20)


def bypass_send():
    return bypass("bypass_send", "send", 0x42, 0x46)


def bypass_loss():
    return bypass("bypass_loss", "loss", 0x84, 0x94)


def bypass_open():
    return bypass("bypass_open", "open", 0x18, 0x58)


def bypass_close():
    return bypass("bypass_close", "close", 0xC3, 0x43)


# ------------------------------------------------------------------------------
# Segment entry of a port-buffer head against an open or a close
# ------------------------------------------------------------------------------

def segment_edge():
    """Items of one connection held in a port buffer behind its open or close.

    Each port-buffer head has its segment entry looked up before it enters the
    slot stream, so an entry taken while an open or close of its connection is
    still ahead must not be used. The connection's own items come behind 0, 1
    or 2 items of the neighbour on their port. The first item after a close is
    presented after 0, 1 or 2 idle cycles, and the first item after an open
    after 0 to 7, which moves its arrival from early in the barrier of a
    one-row segment to past its end. A head is then looked up at every cycle
    around the segment write.
    """
    case = Case("segment_edge")
    subject = Packets(case, 0x93, 0, 0)
    neighbour = Packets(case, 0x92, 16, 3)
    neighbour.open()

    def others(port, count):
        if port == SEND:
            return [lambda idle: neighbour.send(idle=idle)] * count
        return [lambda idle: neighbour.loss(0, idle=idle)] * count

    def present(replay, steps, idle):
        """Runs the steps, the first after the idle cycles; returns their lines."""
        lines = []
        for index, step in enumerate(steps):
            lines.append(replay.line())
            step(idle if index == 0 else 0)
        return lines

    def stale(replay, lines):
        return [stale_segment(subject.conn, line, replay.before) for line in lines]

    # open, then a send and a range of the connection during the barrier
    for idle in range(8):
        for count in (0, 1, 2):
            for send_first in (True, False):
                neighbour.stock(8)
                case.drain(SETTLE)
                replay = StaleReplay(case)
                subject.open(base=count % 2)
                pn = subject.next_pn
                send_item = lambda idle: subject.send(idle=idle)
                range_item = lambda idle: case.range(subject.conn, (pn + 1) & 0xFFFF, 2,
                                                     idle=idle, exact=True)
                mine = [send_item, range_item] if send_first else [range_item, send_item]
                lines = present(replay, others(SEND if send_first else ACK, count) + mine, idle)

                # the send is in its slot and was not dropped
                subject.acknowledge(pn)
                neighbour.range(2)
                replay.differs(*stale(replay, lines[-2:]))
                subject.close()

    # close, then two ranges and a send of the connection
    orders = (("range", "range", "send"), ("send", "range", "range"), ("range", "send", "range"))
    for idle in (0, 1, 2):
        for count in (0, 1, 2):
            for order in orders:
                if not subject.is_open():
                    subject.open()
                subject.stock(2)
                neighbour.stock(8)
                case.drain(SETTLE)
                records = list(subject.waiting)
                mine = []
                for kind in order:
                    if kind == "send":
                        mine.append(lambda idle: subject.send(idle=idle))
                    else:
                        first = records.pop(0)
                        mine.append(lambda idle, first=first:
                                    case.range(subject.conn, first, 1, idle=idle, exact=True))
                replay = StaleReplay(case)
                subject.close()
                port = SEND if order[0] == "send" else ACK
                lines = present(replay, others(port, count) + mine, idle)
                neighbour.range(2)
                replay.differs(*stale(replay, lines[-3:]))

    # close right behind a range of the neighbour that walks several cycles
    for length in (9, 17, 25):
        subject.open()
        subject.stock(2)
        neighbour.stock(length + 2)
        case.drain(SETTLE)
        first, second = subject.waiting[:2]
        replay = StaleReplay(case)
        neighbour.range(length)
        assert field(case.stim[-1], 46, 11) + 1 == length
        subject.close()
        mine = [lambda idle: case.range(subject.conn, first, 1, exact=True),
                lambda idle: subject.send(),
                lambda idle: case.range(subject.conn, second, 1, exact=True)]
        lines = present(replay, mine, 0)
        neighbour.range(2)
        replay.differs(*stale(replay, lines))
    case.drain()
    return case


# ------------------------------------------------------------------------------
# Uncorrectable rows counted as lost (release 1.6)
# ------------------------------------------------------------------------------

# From release 1.6 a range on a valid segment adds its uncorrectable figure U
# to the lost count of its connection and sets the loss-in-round flag, ahead
# of its retired records. U counts slot reads and saturates at 15. These
# sequences follow the ecc case's own under that rule, on rows 16 to 39,
# which its last open leaves free. Every row made uncorrectable takes two
# flipped bits from the injection right ahead of its send event.

def stale_lost(conn, line, before):
    """Hook that hands the item on a line the lost count of ``before``."""
    def hook(model, index, ahead):
        if index == line and ahead:
            model.states[conn].lost = before.states[conn].lost
    return hook


class BadRows(Packets):
    def bad(self):
        position = 3 + self.next_pn % 60
        self.case.ack(inject_word(position, position + 64, 1, 1))
        return self.send()


def uncorrectable_loss(case):
    # Send events of a closed connection are dropped. Every range below then
    # carries a dropped count of 3, which no U of theirs equals.
    for pn in range(3):
        case.packet(0x70, pn, 100)

    # retire some, then none, then a round that counts both
    some = BadRows(case, 0x61, 16, 1)
    some.open()
    some.send()
    some.bad()
    some.send()
    case.drain(SETTLE)
    case.range(some.conn, 0, 3)
    later = some.send()
    bad = some.bad()
    case.drain(SETTLE)
    case.range(some.conn, bad, 1)
    case.range(some.conn, later, 1)

    # 20 uncorrectable rows saturate U at 15
    saturated = BadRows(case, 0x62, 20, 2)
    saturated.open()
    saturated.send()
    for _ in range(20):
        saturated.bad()
    saturated.send()
    case.drain(SETTLE)
    case.range(saturated.conn, 0, 22)

    # A range of 16 on 8 slots reads its bad row twice. The late range then
    # reads the bad row of packet 10 in slot 2, which the range of packet 10
    # reads again.
    short = BadRows(case, 0x63, 18, 0)
    short.open()
    for pn in range(8):
        short.bad() if pn == 2 else short.send()
    case.drain(SETTLE)
    case.range(short.conn, 0, 16)
    for pn in range(8, 12):
        short.bad() if pn == 10 else short.send()
    case.drain(SETTLE)
    case.range(short.conn, 2, 1)
    case.range(short.conn, 8, 4)

    # A loss report, a send event or a range right behind the range, 1, 2 or
    # 3 slots, as in the bypass sequences. The range as reader has a bad row
    # too, so at 1 slot the two ranges are back to back.
    subject = BadRows(case, 0x65, 24, 3)
    neighbour = Packets(case, 0x67, 32, 3)
    subject.open()
    neighbour.open()
    fillers = {"loss": lambda: neighbour.loss(0), "send": neighbour.send,
               "range": lambda: neighbour.range(2)}
    count = 0
    for reader in ("loss", "send", "range"):
        for distance in (1, 2, 3):
            witness = subject.send()
            first = subject.bad()
            retiring = count % 2
            if retiring:
                subject.send()
            if reader == "range":
                second = subject.bad()
            neighbour.stock(8)
            case.drain(SETTLE)

            replay = StaleReplay(case)
            case.range(subject.conn, first, 1 + retiring, exact=True)
            kinds = ((), ("loss", "send", "range")[count % 3:][:1],
                     (("send", "loss"), ("range", "send"), ("loss", "range"))[count % 3])
            for kind in kinds[distance - 1]:
                fillers[kind]()
            line = replay.line()
            if reader == "loss":
                subject.loss(2)
            elif reader == "send":
                sent = subject.send()
            else:
                case.range(subject.conn, second, 1, exact=True)

            case.drain(QUIET)
            if reader == "send":
                subject.acknowledge(sent)
            subject.acknowledge(witness)
            replay.differs(stale_lost(subject.conn, line, replay.before),
                           stale_state(subject.conn, line, replay.before))
            count += 1

    # A range on a closed segment right behind a range with U reads no row
    closed = BadRows(case, 0x66, 19, 0)
    closed.open()
    closed.send()
    closed.bad()
    witness = subject.send()
    first = subject.bad()
    case.drain(SETTLE)
    closed.close()
    case.range(subject.conn, first, 1, exact=True)
    case.range(closed.conn, 0, 2, exact=True)
    subject.loss(1)
    case.drain(QUIET)
    subject.acknowledge(witness)
    case.drain()


def round_mark():
    case = Case("round_mark")
    conn = 55
    size = (1 << 14) - 1

    # A full segment of the largest records, then P
    case.ack(open_word(conn, 0, 8, 1))
    for pn in range(2047):
        case.packet(conn, pn, size)
    case.packet(conn, 2047, 100, time=3000)

    # The first range starts a round and sets the mark
    for first in range(0, 2047, 8):
        case.range(conn, first, min(8, 2047 - first), time=4000)

    # Records sent after the mark, in the freed slots, start the next round
    for pn in range(2048, 2056):
        case.packet(conn, pn, size)
    case.range(conn, 2048, 8, time=6000)

    # P was sent over 2^25 bytes ahead of the new mark: no round starts
    case.range(conn, 2047, 1, time=7000)

    # The next record sent after the mark starts one
    case.packet(conn, 2056, 500)
    case.range(conn, 2056, 1, time=8000)
    case.drain()
    return case


# Retire rate against send events of other connections: back-to-back ranges
# of 8 records with a send event paired to every k-th range, one throughput
# window for each k here (0 for none). A window holds whole periods of k
# ranges from a paired range on, at most WINDOW_RANGES ranges, and the same
# pattern runs for LEAD_RANGES ranges ahead of it, one period of every k up to
# 32, so that the window opens on the steady state.
SEND_PERIODS = (0, 64, 40, 32, 24, 23, 22, 21, 20, 19, 18, 17, 16, 12, 8, 4, 3, 2, 1)
WINDOW_RANGES = 192
LEAD_RANGES = 32


def send_rate():
    case = Case("send_rate", seed=13)

    # Three walked connections hold the 224 ranges of 8 of one window in
    # 1,792 slots, and the sender takes up to 224 send events in the rest.
    conns, size_codes = [5, 21, 37, 90], [7, 6, 5, 5]
    flows = [Flow(conn, base, size_code, case.random.randint(0, 65535))
             for conn, size_code, base in zip(conns, size_codes, allocate(size_codes))]
    for flow in flows:
        case.open(flow.conn, flow.base, flow.size_code)
    walked, sender = flows[:3], flows[3]
    shares = [0, 0, 0, 0, 1, 1, 2]
    traffic = Traffic(case, flows)
    pick = random.Random(14)

    for period in SEND_PERIODS:
        length = WINDOW_RANGES if period == 0 else WINDOW_RANGES // period * period

        # The previous window's send events are acknowledged once each.
        while sender.in_flight:
            traffic.acknowledge(sender, 8, settled_only=False)

        # Records for every range, eight per range, then settle the appends.
        for index in range(LEAD_RANGES + length):
            flow = walked[shares[index % len(shares)]]
            for _ in range(8):
                assert flow.room(), "send_rate: segment over-full"
                traffic.send(flow)
        case.drain(APPEND_DISTANCE + 12)

        for index in range(-LEAD_RANGES, length):
            if index == 0:
                case.mark(MARK_OPEN)
            ready = [flow for flow in walked if len(flow.in_flight) >= 8]
            word = traffic.acknowledge(ready[pick.randrange(len(ready))], 8, emit=False)
            assert field(word, 46, 11) == 7
            if period and index % period == 0:
                assert sender.room(), "send_rate: segment over-full"
                _, start = case.pair(word, traffic.next_send(sender))
                traffic.sent(sender, start)
            else:
                case.ack(word)
        case.mark(MARK_CLOSE)

    while sender.in_flight:
        traffic.acknowledge(sender, 8, settled_only=False)
    case.drain()
    return case


CASES = {
    "workload": None,
    "latency": latency,
    "reset": reset_case,
    "ecc": ecc,
    "config": config,
    "review": review,
    "hazards": hazards,
    "zero_interval": zero_interval,
    "reset_stale": reset_stale,
    "random": random_case,
    "bypass_range": bypass_range,
    "bypass_send": bypass_send,
    "bypass_loss": bypass_loss,
    "bypass_open": bypass_open,
    "bypass_close": bypass_close,
    "segment_edge": segment_edge,
    "round_mark": round_mark,
    "send_rate": send_rate,
}


def build(name, lanes):
    return workload(lanes) if name == "workload" else CASES[name]()


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle]


def changed_samples(case, folder):
    """Samples that differ from the locked case of the same name, and added."""
    stim = read_lines(os.path.join(folder, case.name + ".stim"))[:-1]
    exp = read_lines(os.path.join(folder, case.name + ".exp"))[:-1]
    if stim != case.stim[:len(stim)]:
        sys.exit(f"{case.name}: the stimulus does not extend the locked case's")
    changed = sum(1 for old, new in zip(exp, case.exp) if old != new)
    return changed, len(case.exp) - len(exp)


def main():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the sampler test vectors.")
    parser.add_argument("--lanes", type=int, default=8, help="range length of the throughput window")
    parser.add_argument("--out", default=folder)
    parser.add_argument("--rule", choices=RULES, default="1.5",
                        help="release whose rule gives the samples; a later one writes only "
                             "the cases that differ from the locked ones, under a new name")
    parser.add_argument("--locked", default=folder, help="locked cases of release 1.5")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()
    if not 4 <= options.lanes <= 8:
        parser.error("LANES is 4 to 8")
    os.makedirs(options.out, exist_ok=True)
    Case.rule = options.rule
    for name in options.cases:
        case = build(name, options.lanes)
        samples = sum(1 for word in case.exp if word >> 160 == TAG_SAMPLE)
        line = (f"{name:13s} {len(case.stim):6d} lines {samples:6d} samples "
                f"{case.cycles():7d} cycles (estimate)")
        if SUFFIXES[options.rule]:
            changed, added = changed_samples(case, options.locked)
            if not changed and not added:
                print(f"{line}, as locked")
                continue
            case.name += SUFFIXES[options.rule]
            line += f", {changed} changed and {added} added as {case.name}"
        case.write(options.out)
        print(line)


if __name__ == "__main__":
    main()
