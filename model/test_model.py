#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py: unit tests of the reference model
# ------------------------------------------------------------------------------

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest
from dataclasses import replace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import drs_model
import gen_cases
import secded
from drs_model import (Model, SCRUB_ROW, TIME_MASK, UnknownContent, State, Sample,
                       close_word, inject_word, loss_word, move_word, open_word,
                       range_word, send_word, unpack_sample, config_word)


def run(model, items):
    """Feed (port, word) items; return the unpacked samples."""
    samples = []
    for port, word in items:
        if port == "send":
            model.send_event(word)
        else:
            sample = model.ack_item(word)
            if sample is not None:
                samples.append(unpack_sample(sample))
    return samples


def sends(conn, pns, size, time=100, **fields):
    return [("send", send_word(conn, pn, size, time, **fields)) for pn in pns]


def ack(word):
    return [("ack", word)]


# ------------------------------------------------------------------------------
# SEC-DED
# ------------------------------------------------------------------------------

class SecdedTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(7)
        self.words = [0, secded.DATA_MASK, 1 << 119] + [rng.getrandbits(120) for _ in range(6)]

    def test_positions(self):
        self.assertEqual(secded.POSITIONS[0], 3)
        self.assertEqual(secded.POSITIONS[119], 127)
        self.assertEqual(secded.POSITIONS[:4], [3, 5, 6, 7])

    def test_clean(self):
        for data in self.words:
            self.assertEqual(secded.decode(secded.encode(data)), (secded.CLEAN, data))

    def test_every_single_error_corrected(self):
        for data in self.words:
            row = secded.encode(data)
            for bit in range(128):
                self.assertEqual(secded.decode(row ^ 1 << bit), (secded.CORRECTED, data), bit)

    def test_every_double_error_detected(self):
        for data in self.words[:4]:
            row = secded.encode(data)
            for first in range(128):
                for second in range(first + 1, 128):
                    status, _ = secded.decode(row ^ 1 << first ^ 1 << second)
                    self.assertEqual(status, secded.UNCORRECTABLE, (first, second))

    def test_constant_rows_uncorrectable(self):
        self.assertEqual(secded.decode(0)[0], secded.UNCORRECTABLE)
        self.assertEqual(secded.decode((1 << 128) - 1)[0], secded.UNCORRECTABLE)

    def test_scrub_row(self):
        self.assertEqual(SCRUB_ROW, 0xFF << 120)
        self.assertEqual(secded.decode(SCRUB_ROW), (secded.CLEAN, 0))

    def test_check_bits_inverted(self):
        data = 1 << 0
        # d[0] sits at position 3, so check bits 0 and 1 and the overall bit are set
        self.assertEqual(secded.encode(data) >> 120, ~0b10000011 & 0xFF)


# ------------------------------------------------------------------------------
# Model: review cases
# ------------------------------------------------------------------------------

class RoundTest(unittest.TestCase):
    def test_round_boundary_back_to_back(self):
        model = Model()
        conn = 20
        items = ack(open_word(conn, 8, 3, 0))
        items += sends(conn, range(10), 1000) + sends(conn, [10, 12], 500)
        items += ack(range_word(conn, 0, 10, 200))
        samples = run(model, items)
        self.assertEqual(samples[0]["round_start"], 1)
        self.assertEqual(model.states[conn].next_round_delivered, 10000)

        items = ack(range_word(conn, 10, 1, 210)) + sends(conn, [11], 500)
        items += ack(range_word(conn, 12, 1, 220)) + sends(conn, [13], 500)
        items += ack(range_word(conn, 11, 1, 300)) + ack(range_word(conn, 13, 1, 301))
        samples = run(model, items)
        self.assertEqual([s["round_start"] for s in samples], [0, 0, 1, 0])
        self.assertEqual(model.states[conn].next_round_delivered, 11500)
        self.assertEqual(model.states[conn].round_count, 2)
        self.assertEqual(samples[2]["delivered"], 11500 - 10500)
        self.assertEqual(samples[3]["delivered"], 12000 - 11000)

    def test_loss_boundary_back_to_back(self):
        model = Model()
        conn = 21
        items = ack(open_word(conn, 0, 2, 0)) + sends(conn, range(4), 600)
        items += ack(range_word(conn, 0, 1, 50))
        items += sends(conn, [4, 5], 600) + ack(loss_word(conn, 3, 60))
        items += ack(range_word(conn, 4, 1, 70)) + ack(range_word(conn, 5, 1, 71))
        samples = run(model, items)
        self.assertEqual([s["round_start"] for s in samples], [1, 1, 0])
        self.assertEqual([s["loss_round"] for s in samples], [0, 1, 0])
        self.assertEqual([s["round_lost"] for s in samples], [0, 3, 0])
        self.assertEqual(samples[2]["lost"], 3)
        self.assertEqual(model.states[conn].loss_in_round, 0)

    def test_long_range_keeps_round_start(self):
        model = Model()
        conn = 61
        items = ack(open_word(conn, 2, 1, 0)) + sends(conn, range(10), 1000)
        items += ack(range_word(conn, 0, 10, 50)) + sends(conn, range(10, 26), 1000)
        items += ack(range_word(conn, 10, 16, 90))
        samples = run(model, items)
        self.assertEqual(samples[1]["round_start"], 1)
        self.assertEqual(samples[1]["delivered"], 16000)
        self.assertEqual(model.states[conn].next_round_delivered, 26000)

        # nothing retired in the second walk cycle
        items = sends(conn, [26], 1000) + ack(range_word(conn, 26, 1, 95))
        items += sends(conn, range(27, 35), 1000) + ack(range_word(conn, 27, 16, 120))
        samples = run(model, items)
        self.assertEqual(samples[1]["round_start"], 1)
        self.assertEqual((samples[1]["retired"], samples[1]["mismatched"]), (8, 8))
        self.assertEqual(model.states[conn].next_round_delivered, 35000)

    def test_loss_report_between_ranges(self):
        model = Model()
        conn = 62
        items = ack(open_word(conn, 4, 1, 0)) + sends(conn, range(1, 11), 1200)
        items += ack(range_word(conn, 1, 4, 40)) + ack(range_word(conn, 6, 5, 41))
        items += sends(conn, [11], 1200) + ack(loss_word(conn, 1, 50)) + sends(conn, [12], 1200)
        items += ack(range_word(conn, 11, 1, 60)) + ack(range_word(conn, 12, 1, 61))
        samples = run(model, items)
        self.assertEqual([s["round_start"] for s in samples], [1, 0, 1, 0])
        self.assertEqual([s["loss_round"] for s in samples], [0, 0, 1, 0])
        self.assertEqual([s["round_lost"] for s in samples], [0, 0, 1, 0])
        self.assertEqual([s["lost"] for s in samples], [0, 0, 1, 0])


class TimingTest(unittest.TestCase):
    def idle_run(self, pause, restart):
        model = Model()
        conn = 60
        run(model, ack(open_word(conn, 0, 0, 0)) + sends(conn, [0], 1000, 900, restart=1)
            + ack(range_word(conn, 0, 1, 1000)))
        sent = (1000 + pause) & TIME_MASK
        samples = run(model, sends(conn, [1], 1000, sent, restart=restart)
                      + ack(range_word(conn, 1, 1, sent + 50)))
        return samples[0]["interval"]

    def test_idle_restart(self):
        self.assertEqual(self.idle_run(100000, 1), 50)
        self.assertEqual(self.idle_run(100000, 0), 100100)
        self.assertEqual(self.idle_run((1 << 20) - 40, 1), 50)
        self.assertEqual(self.idle_run((1 << 20) - 40, 0), 60)

    def test_send_behind_range(self):
        model = Model()
        conn = 21
        items = ack(open_word(conn, 5, 0, 0)) + sends(conn, [0], 1400, 100)
        items += ack(range_word(conn, 0, 1, 400)) + sends(conn, [1], 1400, 410)
        items += ack(range_word(conn, 1, 1, 800))
        samples = run(model, items)
        self.assertEqual(samples[1]["ack_elapsed"], 400)
        self.assertEqual(samples[1]["interval"], 400)

    def test_newest_retired_record(self):
        model = Model()
        items = ack(open_word(8, 0, 0, 0))
        items += sends(8, [0], 500, 100, app_limited=1) + sends(8, [1], 600, 200)
        samples = run(model, items + ack(range_word(8, 0, 3, 300)))
        self.assertEqual((samples[0]["app_limited"], samples[0]["mismatched"]), (0, 1))
        self.assertEqual(model.states[8].first_sent_time, 200)
        samples = run(model, sends(8, [2], 700, 310) + ack(range_word(8, 2, 1, 400)))
        self.assertEqual(samples[0]["interval"], 110)

    def test_alternating_connections(self):
        model = Model()
        items = ack(open_word(1, 0, 0, 0)) + ack(open_word(2, 1, 0, 0))
        for pn in range(4):
            items += sends(1, [pn], 100 + pn) + sends(2, [pn], 200 + pn)
        items += ack(range_word(1, 0, 2, 50)) + ack(range_word(2, 0, 2, 51))
        items += ack(range_word(1, 2, 2, 52)) + ack(range_word(2, 2, 2, 53))
        samples = run(model, items)
        self.assertEqual([s["delivered"] for s in samples], [201, 401, 406, 806])
        self.assertEqual([s["sequence"] for s in samples], [0, 1, 2, 3])


class IntervalTest(unittest.TestCase):
    def sample(self, send_time, ack_time, restart=1, history=()):
        """Sample of pn 0, after a send and a range for each history pair."""
        model = Model()
        items = ack(open_word(4, 0, 1, 0))
        for pn, (sent, acked) in enumerate(history, 1):
            items += sends(4, [pn], 300, sent, restart=int(pn == 1))
            items += ack(range_word(4, pn, 1, acked))
        items += sends(4, [0], 1000, send_time, restart=restart)
        return run(model, items + ack(range_word(4, 0, 1, ack_time)))[-1]

    def test_both_zero(self):
        model = Model()
        run(model, ack(open_word(5, 0, 0, 100)) + sends(5, [0], 1000, 110, restart=1)
            + sends(5, [1], 500, 120))
        word = model.ack_item(range_word(5, 0, 1, 110))
        self.assertEqual(word, 0x000000000101000000000000000040003E850005)
        release_1_0 = Sample(conn=5, sequence=0, valid=1, round_start=1, delivered=1000,
                             round_count=1, retired=1).pack()
        self.assertEqual(word ^ 1 << 46, release_1_0)

    def test_send_elapsed_zero_alone(self):
        sample = self.sample(5000, 5002)
        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (2, 2))
        self.assertEqual(self.sample(5000, 5001)["interval"], 1)

    def test_ack_elapsed_zero_alone(self):
        sample = self.sample(5002, 5000, restart=0, history=[(5000, 5000)])
        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (2, 0))
        sample = self.sample(4998, 5000, restart=0, history=[(5000, 5000)])
        self.assertEqual(sample["interval"], (1 << 20) - 2)

    def test_wrap_around(self):
        start = (1 << 20) - 20
        sample = self.sample(start + (1 << 20), start + 50 + (1 << 20), restart=0,
                             history=[(start, start + 50)])
        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (1, 0))
        self.assertEqual(sample["delivered"], 1000)

    def test_newest_record_decides(self):
        model = Model()
        items = ack(open_word(3, 0, 1, 0))
        items += sends(3, [0], 100, 900, restart=1) + sends(3, [1], 100, 906)
        items += sends(3, [2], 100, 950, restart=1)
        samples = run(model, items + ack(range_word(3, 0, 2, 900)) + ack(range_word(3, 2, 3, 950)))
        self.assertEqual([s["interval"] for s in samples], [6, 1])
        self.assertEqual([(s["retired"], s["mismatched"]) for s in samples], [(2, 0), (1, 2)])

    def test_not_valid(self):
        model = Model()
        run(model, ack(open_word(5, 0, 0, 0)) + sends(5, [0], 1000, 0, restart=1))
        words = [model.ack_item(range_word(5, 8, 1, 0))]
        run(model, ack(close_word(5, 0)))
        words += [model.ack_item(range_word(5, 0, 1, 0)), model.ack_item(range_word(77, 0, 1, 0))]
        for word in words:
            self.assertEqual(unpack_sample(word)["valid"], 0)
            self.assertEqual(word >> 17 & (1 << 95) - 1, 0)


# ------------------------------------------------------------------------------
# Model: store, configuration, reset
# ------------------------------------------------------------------------------

class StoreTest(unittest.TestCase):
    def test_move_onto_closed_segment(self):
        model = Model()
        owner, mover = 63, 64
        items = ack(open_word(owner, 8, 0, 0)) + ack(open_word(mover, 9, 0, 0))
        items += sends(mover, [5], 1100) + sends(owner, [5], 1500)
        items += ack(close_word(owner, 10)) + ack(move_word(mover, 8, 0, 11))
        items += ack(range_word(mover, 5, 1, 90))
        samples = run(model, items)
        self.assertEqual((samples[0]["valid"], samples[0]["retired"], samples[0]["mismatched"]),
                         (0, 0, 1))

    def test_reset_retires_nothing(self):
        model = Model()
        run(model, ack(open_word(3, 0, 1, 0)) + sends(3, range(8), 700))
        model.reset()
        samples = run(model, sends(3, [9], 700) + ack(range_word(3, 0, 2, 50))
                      + ack(open_word(3, 0, 1, 60)) + ack(range_word(3, 0, 8, 70)))
        self.assertEqual(samples[0]["dropped"], 1)
        self.assertEqual((samples[0]["valid"], samples[0]["mismatched"]), (0, 0))
        self.assertEqual((samples[1]["valid"], samples[1]["mismatched"]), (0, 8))
        self.assertEqual(samples[1]["sequence"], 1)

    def test_unknown_row(self):
        model = Model()
        model.segments[5] = (0, 0)
        model.states[5] = State()
        with self.assertRaises(UnknownContent):
            model.ack_item(range_word(5, 0, 1, 0))

    def test_injection(self):
        model = Model()
        items = ack(open_word(5, 0, 4, 0))
        items += ack(inject_word(3, 0, 1, 0)) + ack(inject_word(17, 0, 1, 0))
        items += sends(99, [0], 10) + sends(5, [0], 1000)
        items += ack(inject_word(121, 0, 1, 0)) + sends(5, [1], 1000)
        items += ack(inject_word(8, 90, 1, 1)) + sends(5, [2], 1000)
        items += sends(5, [3], 1000) + ack(range_word(5, 0, 4, 50))
        samples = run(model, items)
        self.assertEqual(model.rows[0] ^ secded.encode(secded.decode(model.rows[0])[1]), 1 << 17)
        sample = samples[0]
        self.assertEqual((sample["retired"], sample["corrected"], sample["uncorrectable"]),
                         (3, 2, 1))
        self.assertEqual(sample["delivered"], 3000)
        self.assertEqual(sample["dropped"], 1)

    def test_saturation(self):
        model = Model()
        items = ack(open_word(5, 0, 4, 0))
        for pn in range(20):
            items += ack(inject_word(pn, 0, 1, 0)) + sends(5, [pn], 100)
        for pn in range(20, 40):
            items += ack(inject_word(pn, pn + 50, 1, 1)) + sends(5, [pn], 100)
        samples = run(model, items + ack(range_word(5, 0, 40, 60)))
        self.assertEqual((samples[0]["corrected"], samples[0]["uncorrectable"]), (15, 15))
        self.assertEqual(samples[0]["retired"], 20)

    def test_malformed(self):
        model = Model()
        items = ack(open_word(1, 0, 1, 0))
        items += [("send", send_word(1, 0, 10, 0, reserved=1))]
        items += ack(range_word(1, 0, 1, 0, reserved=1))
        items += ack(loss_word(1, 1, 0, reserved=1)) + ack(range_word(1, 0, 1, 0) | 3)
        items += ack(config_word(1, 7, 0)) + ack(open_word(2, 0, 9, 0))
        items += ack(open_word(2, 1, 1, 0)) + ack(move_word(2, 4, 0, 0))
        items += sends(2, [0], 10) + ack(loss_word(2, 1, 0)) + ack(close_word(2, 0))
        items += ack(close_word(1, 0, reserved=1)) + ack(range_word(1, 0, 1, 0))
        samples = run(model, items)
        self.assertEqual(len(samples), 1)
        self.assertEqual((samples[0]["dropped"], samples[0]["sequence"]), (11, 0))
        self.assertEqual(samples[0]["mismatched"], 1)
        self.assertEqual(model.states[1].lost, 0)

    def test_sample_layout(self):
        sample = Sample(conn=0xAB, sequence=0xCD, valid=1, delivered=(1 << 26) - 1,
                        interval=0x12345, ack_elapsed=0xFEDCB, lost=0x1ABC,
                        round_lost=0x0123, round_count=0x45, retired=2048, mismatched=0xFFF,
                        corrected=9, uncorrectable=15, dropped=0x81)
        word = sample.pack()
        self.assertEqual(word >> 152, 0x81)
        self.assertEqual(word >> 20 & (1 << 26) - 1, (1 << 26) - 1)
        self.assertEqual(word >> 120 & 0xFFF, 2048)
        self.assertEqual(unpack_sample(word)["interval"], 0x12345)
        self.assertLess(word, 1 << 160)

    def test_invalid_segment_sample(self):
        model = Model()
        run(model, ack(open_word(1, 0, 0, 0)) + sends(1, [0], 10) + ack(range_word(1, 0, 1, 5)))
        samples = run(model, ack(range_word(1, 9, 1, 6)) + ack(close_word(1, 7))
                      + ack(range_word(1, 0, 1, 8)))
        self.assertEqual(samples[0]["round_count"], 1)
        self.assertEqual(samples[0]["mismatched"], 1)
        word = samples[1]
        self.assertEqual([word[k] for k in ("valid", "round_count", "mismatched", "sequence")],
                         [0, 0, 0, 2])


# ------------------------------------------------------------------------------
# Uncorrectable rows counted as lost (release 1.6)
# ------------------------------------------------------------------------------

def bad(conn, pns, size=1000):
    """Send events whose rows get two flipped bits."""
    items = []
    for pn in pns:
        items += ack(inject_word(4, 70, 1, 1)) + sends(conn, [pn], size)
    return items


class ReleaseRuleTest(unittest.TestCase):
    def test_rules(self):
        self.assertEqual(Model().rule, "1.5")
        self.assertEqual(Model("1.6").snapshot().rule, "1.6")
        with self.assertRaises(ValueError):
            Model("1.7")

    def test_retire_some(self):
        items = ack(open_word(3, 0, 1, 0)) + sends(3, [0], 1000) + bad(3, [1])
        items += sends(3, [2], 1000) + ack(range_word(3, 0, 3, 50))
        for rule, lost in (("1.5", 0), ("1.6", 1)):
            model = Model(rule)
            sample = run(model, items)[0]
            self.assertEqual((sample["retired"], sample["uncorrectable"]), (2, 1))
            self.assertEqual((sample["lost"], model.states[3].lost), (lost, lost), rule)

    def test_retire_none(self):
        model = Model("1.6")
        run(model, ack(open_word(3, 0, 1, 0)) + bad(3, [0, 1]) + sends(3, [2], 500))
        word = model.ack_item(range_word(3, 0, 2, 50))
        sample = unpack_sample(word)
        self.assertEqual((sample["valid"], sample["uncorrectable"]), (0, 2))
        self.assertEqual(word >> 17 & (1 << 95) - 1, 0)
        self.assertEqual((model.states[3].lost, model.states[3].loss_in_round), (2, 1))

        # a later sample counts the rows as lost
        sample = run(model, ack(range_word(3, 2, 1, 60)))[0]
        self.assertEqual((sample["valid"], sample["lost"], sample["loss_round"]), (1, 2, 1))

    def test_slot_reads(self):
        # 20 bad rows saturate at 15
        model = Model("1.6")
        items = ack(open_word(3, 0, 2, 0)) + bad(3, range(20)) + sends(3, [20], 500)
        sample = run(model, items + ack(range_word(3, 0, 21, 50)))[0]
        self.assertEqual((sample["uncorrectable"], sample["lost"]), (15, 15))

        # a range of 16 on 8 slots reads its bad row twice
        items = ack(open_word(4, 8, 0, 0)) + sends(4, range(7), 500) + bad(4, [7])
        sample = run(model, items + ack(range_word(4, 0, 16, 60)))[0]
        self.assertEqual((sample["retired"], sample["mismatched"]), (7, 7))
        self.assertEqual((sample["uncorrectable"], model.states[4].lost), (2, 2))

        # a late range reads the bad row of a reused slot, and so does its own
        items = bad(4, [9]) + ack(range_word(4, 1, 1, 70)) + ack(range_word(4, 9, 1, 71))
        samples = run(model, items)
        self.assertEqual([s["uncorrectable"] for s in samples], [1, 1])
        self.assertEqual(model.states[4].lost, 4)

    def test_round_start(self):
        model = Model("1.6")
        items = ack(open_word(3, 0, 1, 0)) + bad(3, [0]) + sends(3, [1], 1000)
        sample = run(model, items + ack(range_word(3, 0, 2, 50)))[0]
        self.assertEqual([sample[k] for k in ("round_start", "loss_round", "round_lost", "lost")],
                         [1, 1, 1, 1])
        state = model.states[3]
        self.assertEqual((state.round_lost, state.loss_in_round), (1, 0))

        # the next round counts only what came after the first
        items = sends(3, [2], 1000) + bad(3, [3]) + ack(range_word(3, 3, 1, 60))
        items += ack(loss_word(3, 2, 61)) + ack(range_word(3, 2, 1, 62))
        sample = run(model, items)[-1]
        self.assertEqual([sample[k] for k in ("round_start", "loss_round", "round_lost", "lost")],
                         [1, 1, 3, 3])

    def test_invalid_segment(self):
        model = Model("1.6")
        run(model, ack(open_word(3, 0, 0, 0)) + bad(3, [0]) + ack(close_word(3, 10)))
        word = model.ack_item(range_word(3, 0, 1, 20))
        self.assertEqual(word >> 16, 0)
        self.assertEqual((model.states[3].lost, model.states[3].loss_in_round), (0, 0))
        self.assertEqual(model.ack_item(range_word(9, 0, 1, 21)) >> 16, 0)

    def test_ecc_sequences(self):
        locked = gen_cases.ecc()
        gen_cases.Case.rule = "1.6"
        try:
            case = gen_cases.ecc()
        finally:
            gen_cases.Case.rule = "1.5"
        self.assertEqual(case.stim[:len(locked.stim)], locked.stim)
        start = sum(1 for word in locked.exp if word >> 160 == 1)
        new = replay(Model("1.6"), case.stim)
        self.assertEqual(new, [word & (1 << 160) - 1 for word in case.exp if word >> 160 == 1])

        added = [unpack_sample(word) for word in new[start:]]
        figures = {(s["uncorrectable"], bool(s["retired"])) for s in added}
        self.assertLessEqual({(1, True), (1, False), (2, True), (15, True)}, figures)
        self.assertIn((1, 1, 1), {(s["round_start"], s["loss_round"], s["uncorrectable"])
                                  for s in added})

        # the added sequences alone tell the rules apart
        self.assertNotEqual(replay(Model("1.5"), case.stim)[start:], new[start:])


# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

class VectorTest(unittest.TestCase):
    def generate(self, folder, *names):
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder,
                        *names], check=True, stdout=subprocess.DEVNULL)

    def test_deterministic(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            self.generate(first)
            self.generate(second)
            names = sorted(os.listdir(first))
            self.assertEqual(names, sorted(os.listdir(second)))
            self.assertEqual(len(names), 2 * len(gen_cases.CASES))
            match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_committed_vectors_replay(self):
        folder = os.path.join(HERE, "..", "tests", "cases")
        names = [name[:-5] for name in os.listdir(folder) if name.endswith(".stim")]
        rules = {name: "1.5" for name in names}
        for name in names:
            for rule, suffix in gen_cases.SUFFIXES.items():
                if suffix and name.endswith(suffix):
                    self.assertIn(name[:-len(suffix)], gen_cases.CASES, name)
                    rules[name] = rule
        locked = [name for name in names if rules[name] == "1.5"]
        self.assertEqual(sorted(locked), sorted(gen_cases.CASES))
        for name in names:
            with open(os.path.join(folder, name + ".stim")) as handle:
                stim = [int(line, 16) for line in handle]
            with open(os.path.join(folder, name + ".exp")) as handle:
                expected = [int(line, 16) for line in handle]
            model, produced = Model(rules[name]), []
            clock, appended = 0, {}
            for index, word in enumerate(stim):
                command, argument = word >> 132, word >> 112 & 0xFFFFF
                payload = word & (1 << 112) - 1
                if command in (1, 2):
                    paired = index and stim[index - 1] >> 131 & 1
                    clock += 0 if paired else 1 + (argument & 0x7FFFF)
                    if argument >> 19:
                        self.assertEqual(stim[index + 1] >> 132, 3 - command, name)
                        self.assertEqual(stim[index + 1] >> 112 & 0xFFFFF, 0, name)
                if command == 1:
                    dropped = model.dropped
                    model.send_event(payload)
                    if model.dropped == dropped:
                        appended[model.slot(payload & 0xFF, payload >> 8 & 0xFFFF)] = clock
                elif command == 2:
                    self.check_range(model, payload, clock, appended, name)
                    dropped = model.dropped
                    sample = model.ack_item(payload)
                    if payload & 3 == 2 and payload >> 30 & 15 < 2 and model.dropped == dropped:
                        appended = {}
                    if sample is not None:
                        produced.append(1 << 160 | sample)
                        fields = unpack_sample(sample)
                        total = fields["retired"] + fields["mismatched"] + fields["uncorrectable"]
                        count = (payload >> 46 & 0x7FF) + 1
                        if fields["uncorrectable"] == 15:
                            self.assertLessEqual(total, count, name)
                        else:
                            self.assertIn(total, (0, count), name)
                elif command == 3:
                    model.reset()
                    produced.append(2 << 160)
                    clock += argument + 4
                    appended = {}
                elif command == 4:
                    clock += argument
            self.assertEqual(produced + [0], expected, name)

    def test_rules_regenerate_committed_vectors(self):
        folder = os.path.join(HERE, "..", "tests", "cases")
        for rule, suffix in gen_cases.SUFFIXES.items():
            with tempfile.TemporaryDirectory() as out:
                self.generate(out, "--rule", rule)
                names = sorted(os.listdir(out))
                if suffix:
                    self.assertEqual(names, sorted(name for name in os.listdir(folder)
                                                   if name.rsplit(".", 1)[0].endswith(suffix)))
                else:
                    self.assertEqual(len(names), 2 * len(gen_cases.CASES))
                match, mismatch, errors = filecmp.cmpfiles(out, folder, names, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), rule)

    def check_range(self, model, payload, clock, appended, name):
        """Every slot a range reads was appended at least 48 cycles earlier."""
        conn = payload >> 2 & 0xFF
        if payload & 3 or model.segments[conn] is None or payload >> 57:
            return
        first, count = payload >> 30 & 0xFFFF, (payload >> 46 & 0x7FF) + 1
        for offset in range(count):
            slot = model.slot(conn, (first + offset) & 0xFFFF)
            self.assertGreaterEqual(clock - appended.get(slot, -48), 48, (name, hex(payload)))


# ------------------------------------------------------------------------------
# Faults that the vectors must expose
# ------------------------------------------------------------------------------

def replay(model, stim):
    """Sample words of a case's stimulus lines, reset boundaries left out."""
    samples = []
    for word in stim:
        command, payload = word >> 132, word & (1 << 112) - 1
        if command == 1:
            model.send_event(payload)
        elif command == 2:
            sample = model.ack_item(payload)
            if sample is not None:
                samples.append(sample)
        elif command == 3:
            model.reset()
    return samples


class StuckIndexBit(Model):
    """Model whose slot offset loses one packet-number bit."""

    def __init__(self, bit, reads_only):
        self.bit, self.reads_only, self.reading = bit, reads_only, False
        super().__init__()

    def slot(self, conn, pn):
        if self.reading or not self.reads_only:
            pn &= ~(1 << self.bit)
        return super().slot(conn, pn)

    def walk(self, *arguments):
        self.reading = True
        try:
            return super().walk(*arguments)
        finally:
            self.reading = False


class UncorrectedBank(Model):
    """Model that leaves single data errors in one bank's reads uncorrected."""

    def __init__(self, bank):
        self.bank, self.bank_read = bank, False
        super().__init__()

    def slot(self, conn, pn):
        slot = super().slot(conn, pn)
        self.bank_read = slot % 8 == self.bank
        return slot

    def walk(self, *arguments):
        def decode(row):
            status, data = secded.decode(row)
            if self.bank_read and status == secded.CORRECTED:
                data = row & secded.DATA_MASK
            return status, data

        original, drs_model.decode = drs_model.decode, decode
        try:
            return super().walk(*arguments)
        finally:
            drs_model.decode = original


class KeptSegments(Model):
    """Model whose reset leaves segments, rows and state words as they were."""

    def reset(self):
        if not hasattr(self, "segments"):
            return super().reset()
        kept = self.segments, self.rows, self.states
        super().reset()
        self.segments, self.rows, self.states = kept


class StaleBypass(Model):
    """Model that misses the state word written a given number of slots back.

    A slot is one item and its idle cycles, which holds while nothing holds the
    stream. A drain, an open or a move ends the count.
    """

    def __init__(self, distance):
        self.distance = distance
        self.position = 0
        self.written = {}
        super().__init__()

    def reset(self):
        self.written = {}
        super().reset()

    def item(self, command, payload, idle):
        conn = payload & 0xFF if command == 1 else payload >> 2 & 0xFF
        self.position += 1 + idle
        last = self.written.get(conn)
        if last and self.position - last[0] == self.distance:
            self.states[conn] = replace(last[1])
        before = self.states[conn] and replace(self.states[conn])
        if command == 1:
            self.send_event(payload)
            sample = None
        else:
            sample = self.ack_item(payload)
        self.written[conn] = (self.position, before)
        if command == 2 and payload & 3 == 2 and payload >> 30 & 15 < 2:
            self.written = {}
        return sample


def replay_slots(model, stim):
    """Samples of a StaleBypass model, reset boundaries left out."""
    samples = []
    for word in stim:
        command, argument = word >> 132, word >> 112 & 0xFFFFF
        payload = word & (1 << 112) - 1
        if command in (1, 2):
            sample = model.item(command, payload, argument & 0x7FFFF)
            if sample is not None:
                samples.append(sample)
        elif command == 3:
            model.reset()
        elif command == 4:
            model.written = {}
    return samples


class CoverageTest(unittest.TestCase):
    def test_distinct_size(self):
        sizes = {gen_cases.distinct_size(number) for number in range(16384)}
        self.assertEqual(sizes, set(range(16384)))

    def test_index_starts(self):
        for first, slots in ((0x3F03, 2048), (0xFFF9, 1024)):
            starts = gen_cases.index_starts(first, slots)
            offsets = {start % slots for start in starts}
            for bit in range(slots.bit_length() - 1):
                self.assertTrue(any(offset >> bit & 1 for offset in offsets), bit)
                self.assertTrue(any(not offset >> bit & 1 for offset in offsets), bit)
            self.assertIn(slots - 3, offsets)
            windows = {(start - first) & 0xFFFF for start in starts[:slots // 8]}
            self.assertEqual(windows, set(range(0, slots, 8)))

    def test_uncorrected_data_bit_changes_ecc_sample(self):
        stim = gen_cases.ecc().stim
        expected = replay(Model(), stim)

        # The sweep acknowledges packet number 8 * position + bank in order.
        sweep = [index for index, word in enumerate(expected) if word & 0xFF == 7]
        self.assertEqual(len(sweep), 8 * 128)
        for bank in range(8):
            faulty = replay(UncorrectedBank(bank), stim)
            for position in range(secded.DATA_BITS):
                index = sweep[8 * position + bank]
                self.assertNotEqual(faulty[index], expected[index], (bank, position))

    def test_stuck_index_bit_changes_config_sample(self):
        stim = gen_cases.config().stim
        expected = replay(Model(), stim)
        for bit in range(11):
            for reads_only in (False, True):
                faulty = replay(StuckIndexBit(bit, reads_only), stim)
                self.assertNotEqual(faulty, expected, (bit, reads_only))

    def test_kept_segments_change_reset_stale_samples(self):
        stim = gen_cases.reset_stale().stim
        expected = replay(Model(), stim)
        faulty = replay(KeptSegments(), stim)
        self.assertEqual(len(faulty), len(expected))
        changed = {word & 0xFF for word, other in zip(expected, faulty) if word != other}
        self.assertLessEqual({3, 17, 100, 250}, changed)

    def test_stale_bypass_changes_bypass_samples(self):
        for name in ("bypass_range", "bypass_send", "bypass_loss"):
            stim = gen_cases.CASES[name]().stim
            expected = replay(Model(), stim)
            for distance in (1, 2, 3):
                faulty = replay_slots(StaleBypass(distance), stim)
                self.assertNotEqual(faulty, expected, (name, distance))

            # no reader stands 4 slots behind a writer of its connection
            self.assertEqual(replay_slots(StaleBypass(4), stim), expected, name)


if __name__ == "__main__":
    unittest.main()
