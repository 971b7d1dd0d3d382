--- a/design.json
+++ b/design.json
@@ -59,6 +59,7 @@
       "+test=config",
       "+test=review",
       "+test=hazards",
+      "+test=zero_interval",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=backpressure"
--- a/model/drs_model.py
+++ b/model/drs_model.py
@@ -304,7 +304,9 @@
         sample.app_limited = newest.app_limited
         sample.round_start = int(round_start)
         sample.delivered = (state.delivered - newest.delivered) & DELIVERED_MASK
-        sample.interval = max(send_elapsed, sample.ack_elapsed)
+        # The rate divides by the interval, so from release 1.1 on both elapsed
+        # times at 0 give an interval of 1.
+        sample.interval = max(send_elapsed, sample.ack_elapsed, 1)
         sample.lost = (state.lost - newest.lost) & LOST_MASK
         sample.round_count = state.round_count
         sample.retired = len(retired)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -894,6 +894,82 @@
     return case
 
 
+def zero_interval():
+    case = Case("zero_interval")
+
+    # 1: one record acknowledged at its send time
+    case.ack(open_word(5, 0, 0, 100))
+    case.packet(5, 0, 1000, time=110, restart=1)
+    case.range(5, 0, 1, time=110)
+
+    # 2: equal ticks at both ends of the tick range
+    conn = 6
+    case.open(conn, 1, 0)
+    case.packet(conn, 0, 1500, time=TIME_MASK, restart=1)
+    case.packet(conn, 1, 1500, time=0, restart=1)
+    case.range(conn, 0, 1, time=TIME_MASK)
+    case.range(conn, 1, 1, time=0)
+
+    # 3: a full 2^20 ticks apart, across the tick wrap
+    conn = 7
+    case.open(conn, 2, 0)
+    start = (1 << 20) - 20
+    case.packet(conn, 0, 900, time=start, restart=1)
+    case.range(conn, 0, 1, time=start + 50)
+    case.packet(conn, 1, 900, time=start + (1 << 20))
+    case.range(conn, 1, 1, time=start + 50 + (1 << 20))
+
+    # 4: send_elapsed 0 alone, ack times one bit apart
+    conn = 8
+    case.open(conn, 8, 3)
+    sent = 0xA5A5A
+    for bit in range(1, 20):
+        case.packet(conn, bit, 1000 + bit, time=sent, restart=1)
+    for bit in range(1, 20):
+        case.range(conn, bit, 1, time=sent ^ 1 << bit)
+
+    # 5: ack_elapsed 0 alone, send times one bit apart
+    conn = 9
+    case.open(conn, 16, 3)
+    first = 0x5A5A5
+    case.packet(conn, 0, 700, time=first, restart=1)
+    for bit in range(1, 20):
+        case.packet(conn, bit, 700 + bit, time=first ^ 1 << bit)
+    for bit in range(1, 20):
+        case.range(conn, bit, 1, time=first)
+
+    # 6: ranges of several records
+    conn = 10
+    case.open(conn, 4, 1)
+    for pn, gap in enumerate((0, 10, 20, 30)):
+        case.packet(conn, pn, 1200 + pn, time=3000 + gap, restart=int(gap in (0, 30)))
+    case.range(conn, 0, 4, time=3030)
+
+    # P the last of 16
+    for pn in range(16, 32):
+        case.packet(conn, pn, 400 + pn, time=5000 + 7 * pn, restart=int(pn in (16, 31)))
+    case.range(conn, 16, 16, time=5000 + 7 * 31)
+
+    # P ahead of four mismatched records
+    for pn in range(32, 40):
+        case.packet(conn, pn, 600 + pn, time=7000 + pn, restart=int(pn in (32, 39)))
+    case.range(conn, 32, 12, time=7039)
+
+    # an older record with both elapsed times 0 is not P
+    case.packet(conn, 44, 800, time=9000, restart=1)
+    case.packet(conn, 45, 801, time=9006)
+    case.range(conn, 44, 2, time=9000)
+
+    # 7: no sample with valid 0 takes the rule
+    case.close(5)
+    case.range(5, 0, 1, time=110)
+    case.range(200, 0, 1, time=0)
+    case.ack(open_word(11, 32, 0, 0))
+    case.range(11, 0, 8, time=0)
+    case.drain()
+    return case
+
+
 def random_case():
     case = Case("random", seed=2024)
     rng = case.random
@@ -1017,6 +1093,7 @@
     "config": config,
     "review": review,
     "hazards": hazards,
+    "zero_interval": zero_interval,
     "random": random_case,
 }
 
@@ -1039,7 +1116,7 @@
         case = build(name, options.lanes)
         case.write(options.out)
         samples = sum(1 for word in case.exp if word >> 160 == TAG_SAMPLE)
-        print(f"{name:10s} {len(case.stim):6d} lines {samples:6d} samples "
+        print(f"{name:13s} {len(case.stim):6d} lines {samples:6d} samples "
               f"{case.cycles():7d} cycles (estimate)")
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -210,6 +210,65 @@
         self.assertEqual([s["sequence"] for s in samples], [0, 1, 2, 3])
 
 
+class IntervalTest(unittest.TestCase):
+    def sample(self, send_time, ack_time, restart=1, history=()):
+        """Sample of pn 0, after a send and a range for each history pair."""
+        model = Model()
+        items = ack(open_word(4, 0, 1, 0))
+        for pn, (sent, acked) in enumerate(history, 1):
+            items += sends(4, [pn], 300, sent, restart=int(pn == 1))
+            items += ack(range_word(4, pn, 1, acked))
+        items += sends(4, [0], 1000, send_time, restart=restart)
+        return run(model, items + ack(range_word(4, 0, 1, ack_time)))[-1]
+
+    def test_both_zero(self):
+        model = Model()
+        run(model, ack(open_word(5, 0, 0, 100)) + sends(5, [0], 1000, 110, restart=1)
+            + sends(5, [1], 500, 120))
+        word = model.ack_item(range_word(5, 0, 1, 110))
+        self.assertEqual(word, 0x000000000101000000000000000040003E850005)
+        release_1_0 = Sample(conn=5, sequence=0, valid=1, round_start=1, delivered=1000,
+                             round_count=1, retired=1).pack()
+        self.assertEqual(word ^ 1 << 46, release_1_0)
+
+    def test_send_elapsed_zero_alone(self):
+        sample = self.sample(5000, 5002)
+        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (2, 2))
+        self.assertEqual(self.sample(5000, 5001)["interval"], 1)
+
+    def test_ack_elapsed_zero_alone(self):
+        sample = self.sample(5002, 5000, restart=0, history=[(5000, 5000)])
+        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (2, 0))
+        sample = self.sample(4998, 5000, restart=0, history=[(5000, 5000)])
+        self.assertEqual(sample["interval"], (1 << 20) - 2)
+
+    def test_wrap_around(self):
+        start = (1 << 20) - 20
+        sample = self.sample(start + (1 << 20), start + 50 + (1 << 20), restart=0,
+                             history=[(start, start + 50)])
+        self.assertEqual((sample["interval"], sample["ack_elapsed"]), (1, 0))
+        self.assertEqual(sample["delivered"], 1000)
+
+    def test_newest_record_decides(self):
+        model = Model()
+        items = ack(open_word(3, 0, 1, 0))
+        items += sends(3, [0], 100, 900, restart=1) + sends(3, [1], 100, 906)
+        items += sends(3, [2], 100, 950, restart=1)
+        samples = run(model, items + ack(range_word(3, 0, 2, 900)) + ack(range_word(3, 2, 3, 950)))
+        self.assertEqual([s["interval"] for s in samples], [6, 1])
+        self.assertEqual([(s["retired"], s["mismatched"]) for s in samples], [(2, 0), (1, 2)])
+
+    def test_not_valid(self):
+        model = Model()
+        run(model, ack(open_word(5, 0, 0, 0)) + sends(5, [0], 1000, 0, restart=1))
+        words = [model.ack_item(range_word(5, 8, 1, 0))]
+        run(model, ack(close_word(5, 0)))
+        words += [model.ack_item(range_word(5, 0, 1, 0)), model.ack_item(range_word(77, 0, 1, 0))]
+        for word in words:
+            self.assertEqual(unpack_sample(word)["valid"], 0)
+            self.assertEqual(word >> 17 & (1 << 95) - 1, 0)
+
+
 # ------------------------------------------------------------------------------
 # Model: store, configuration, reset
 # ------------------------------------------------------------------------------
@@ -326,7 +385,7 @@
             self.generate(second)
             names = sorted(os.listdir(first))
             self.assertEqual(names, sorted(os.listdir(second)))
-            self.assertEqual(len(names), 16)
+            self.assertEqual(len(names), 18)
             match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
             self.assertEqual((mismatch, errors), ([], []))
 
--- a/tb/drs_tb.sv
+++ b/tb/drs_tb.sv
@@ -94,6 +94,7 @@
   real   high_ns;
   string test_name;
   string case_name;
+  string cases_folder;
   int    seed;
   bit    random_ready;
   bit    junk_when_idle;
@@ -261,6 +262,11 @@
       case_name = "workload";
     void'($value$plusargs("case=%s", case_name));
 
+    cases_folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases_folder));
+    if (cases_folder.len() > 0 && cases_folder.getc(cases_folder.len() - 1) != "/")
+      cases_folder = {cases_folder, "/"};
+
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     random_ready = test_name == "random" || test_name == "backpressure" || $test$plusargs("backpressure");
@@ -279,8 +285,8 @@
     int    handle;
     int    index;
 
-    stim_path   = {"tests/cases/", case_name, ".stim"};
-    expect_path = {"tests/cases/", case_name, ".exp"};
+    stim_path   = {cases_folder, case_name, ".stim"};
+    expect_path = {cases_folder, case_name, ".exp"};
 
     foreach (stim[i])
       stim[i] = '0;
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -95,44 +95,58 @@
 cycles that the testbench needs. The estimate counts walk cycles at LANES = 4,
 so it is high for wider blocks.
 
-========= ======= ======== =====================================================
-Case      Samples Cycles   Content
-========= ======= ======== =====================================================
-workload  4,120   12,400   16 connections of 8 to 512 slots; sustained sends,
-                           ranges of 1 to 16 records and loss reports; restarts
-                           after idle connections; a window (marks 1 and 2) of
-                           1,024 back-to-back ranges of LANES records on records
-                           sent at least 60 cycles earlier
-latency   64      1,600    one connection of 1,024 slots; ranges of 1 to 8
-                           records starting in every bank, each behind a drain
-reset     675     2,400    resets of 4 and 20 cycles in mid-traffic; items
-                           right after a reset; ACKs of packets sent before the
-                           reset after the connections are reopened
-ecc       1,091   4,300    single errors at data, check and overall-parity
-                           positions, double errors, replaced and unused arms,
-                           saturated counts, a corrected but mismatched record,
-                           an arm cleared by reset; a single error at each of the
-                           128 row bits in every bank, each acknowledged alone;
-                           double errors in every bank; arms replaced or cleared
-                           by the next inject; arms held across other items
-config    486     6,500    open, move and close with scrub; a send right behind
-                           an open; a move onto the slots of a closed connection;
-                           reopen elsewhere and in place; malformed items of every
-                           kind, each followed by a sample showing ``dropped``;
-                           full segments of 2,048 and 1,024 slots walked from
-                           every index bit set and clear and across their ends
-review    157     2,800    design review cases R1 (A,B,A,B and 5,5,9,5 from
-                           reset), R2 (round and loss boundaries on back-to-back
-                           ranges), R3, R4 (100 paired sends and saturated
-                           ranges), R5 and R10 (16 ranges with ``sample_ready``
-                           held low, then configuration items)
-hazards   18      1,900    idle restart after pauses of 100,000 and 2^20 - 40
-                           ticks; a 16-record range across a round boundary
-                           (mark 10,000 then 26,000); loss reports between
-                           ranges 1-4 and 6-10; a pending append of a closed
-                           connection against a move onto its slots; a send
-                           right behind an open of all 2,048 slots
-random    732     11,000   six connections with random sizes, paired items,
-                           idle gaps, moves, closes, injections, malformed items
-                           and two resets (fixed seed)
-========= ======= ======== =====================================================
+============= ======= ======== =================================================
+Case          Samples Cycles   Content
+============= ======= ======== =================================================
+workload      4,120   12,400   16 connections of 8 to 512 slots; sustained
+                               sends, ranges of 1 to 16 records and loss
+                               reports; restarts after idle connections; a
+                               window (marks 1 and 2) of 1,024 back-to-back
+                               ranges of LANES records on records sent at least
+                               60 cycles earlier
+latency       64      1,600    one connection of 1,024 slots; ranges of 1 to 8
+                               records starting in every bank, each behind a
+                               drain
+reset         675     2,400    resets of 4 and 20 cycles in mid-traffic; items
+                               right after a reset; ACKs of packets sent before
+                               the reset after the connections are reopened
+ecc           1,091   4,300    single errors at data, check and overall-parity
+                               positions, double errors, replaced and unused
+                               arms, saturated counts, a corrected but
+                               mismatched record, an arm cleared by reset; a
+                               single error at each of the 128 row bits in every
+                               bank, each acknowledged alone; double errors in
+                               every bank; arms replaced or cleared by the next
+                               inject; arms held across other items
+config        486     6,500    open, move and close with scrub; a send right
+                               behind an open; a move onto the slots of a closed
+                               connection; reopen elsewhere and in place;
+                               malformed items of every kind, each followed by a
+                               sample showing ``dropped``; full segments of
+                               2,048 and 1,024 slots walked from every index bit
+                               set and clear and across their ends
+review        157     2,800    design review cases R1 (A,B,A,B and 5,5,9,5 from
+                               reset), R2 (round and loss boundaries on
+                               back-to-back ranges), R3, R4 (100 paired sends
+                               and saturated ranges), R5 and R10 (16 ranges with
+                               ``sample_ready`` held low, then configuration
+                               items)
+hazards       18      1,900    idle restart after pauses of 100,000 and
+                               2^20 - 40 ticks; a 16-record range across a round
+                               boundary (mark 10,000 then 26,000); loss reports
+                               between ranges 1-4 and 6-10; a pending append of
+                               a closed connection against a move onto its
+                               slots; a send right behind an open of all 2,048
+                               slots
+zero_interval 50      900      the interface's worked example with its range at
+                               the send time; both elapsed times 0 at ticks 0
+                               and 2^20 - 1 and a full 2^20 ticks apart; each
+                               elapsed time 0 alone with the other at plus or
+                               minus 2^k for k from 1 to 19; ranges of 2 to 16
+                               records with P last, ahead of mismatched records
+                               or behind an older record with both 0; valid 0
+                               on a closed, an unopened and a scrubbed segment
+random        732     11,000   six connections with random sizes, paired items,
+                               idle gaps, moves, closes, injections, malformed
+                               items and two resets (fixed seed)
+============= ======= ======== =================================================
