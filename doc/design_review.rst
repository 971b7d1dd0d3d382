.. ============================================================================
.. design_review.rst: review findings on the sampler plan
.. ============================================================================

=========================================
drs Delivery-Rate Sampler: Design Review
=========================================

Before any design work the plan, which has since become the
specification, was reviewed by reviewers who had no part in it and worked
only from the requirements and the plan. They tried to break it with
concrete cases worked step by step, by reading and arithmetic, and reported
only faults they could show. The first review found R1 to R12, and a
second review of the revised plan found S1 to S5. The plan of release 1.2
(power recovery, specification section 15) was reviewed in the same way and
gave R13 to R16, the plan of release 1.3 (the 1.25 GHz grade,
specification section 9.1) gave R17 to R21, the plan of release 1.4
(area recovery, specification section 11) gave R22 to R25, the plan of
release 1.5 (the base layout for metal-only changes, specification section
18) gave R26 to R30, the plan of release 1.6 (ECO 2 in the metal layers,
specification section 4.5) gave R31 to R34, and the plan of release 1.7
(the derivative with 256 x 128 record banks, specification section 19)
gave R35 to R41, and release 1.7 as landed (runs r25 and r26) gave R42 to
R44. Every fix is in the specification and the interface
document. Each case is covered by a testbench run (``+test=NAME``), a flow
run or a sign-off check. The status column gives the result and the run
record (``runs/``) where it came from, or the release whose runs are still
to show it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Connection state after reset with every location entry at copy 0,
       ranges on A, B, A, B back to back. Writing to the other copy and
       flipping the entry puts B's new word in copy 0 while its entry names
       copy 1, so the next range on B reads the old word and its delivered
       delta is short.
     - high
     - A write goes to the copy that the same-edge read does not use (copy 0
       with no read), and the entry is set to that copy.
     - ``+test=review`` (A, B, A, B and 5, 5, 9, 5 from reset),
       ``+test=random``, assertion in the connection-state store of one
       access per macro per cycle
     - passed
   * - R2
     - Round start and loss round were decided in S8, after the only state
       write in S7. With the mark at 10,000 and back-to-back ranges whose
       newest snapshots are 10,500 and 11,000, the second range sees the old
       mark and reports a second round start, and the mark is never written.
     - high
     - Both decisions and their marks are made in S7 and written with the
       word.
     - ``+test=review``
     - passed
   * - R3
     - The bypass carried only the 26-bit accumulator, and only to ranges. A
       send event right behind a range on its connection took its snapshot
       from the stale copy, and the later sample's interval came out 25%
       long.
     - high
     - The whole 128-bit word is bypassed to the next slot of the same
       connection, whatever its type.
     - ``+test=review``
     - passed
   * - R4
     - The record was encoded only after S7, and each append carried the
       previous one's bank write, so back-to-back send events waited 6 to 7
       cycles. Appends were capped near 161 M/s against 297.6 M/s for
       64-byte frames at 200G.
     - high
     - An 8-entry pending-write queue, written by slots that leave the bank
       idle, with a write slot forced when it is full or after 16 cycles.
     - ``+test=review`` (sends interleaved one per cycle with saturated
       ranges for 100 cycles)
     - passed
   * - R5
     - The record store was never invalidated. After a reset in mid-traffic
       a reopened connection retired records from before the reset at about
       8.7 Tb/s, an all-ones start gave valid codewords with tag 111111, and
       a moved segment retired its previous owner's records.
     - high
     - Open and move scrub every row of the segment before it becomes
       valid. Check bits are stored inverted, so all-zero and all-one rows
       are uncorrectable.
     - ``+test=review``, ``+test=reset``, ``+test=config``, gate-level runs
       from all ones (sign-off gatesim)
     - passed in the bench and in the gate-level runs from all ones and
       random starts (r04)
   * - R6
     - The core's center (141, 70) lay inside the connection-state pair,
       where the rotator was planned, and the center column held 73% of the
       cells at 70% to 85% local utilization.
     - high
     - Bank field in the west, controller with the connection-state pair in
       the east, rotator and reduction at the middle band's center.
     - floorplan check: utilization per region after placement, global-route
       overflow
     - passed: regions at most 35.8% after placement (r02), global-route
       overflow 0 (r03)
   * - R7
     - The timing budget was 200 to 250 ps short. S3 with syndrome and
       correction was about 795 ps, S7 about 775 ps and S1 about 800 ps
       against about 845 ps.
     - medium
     - Arbitration in its own stage S0, syndrome registered at the bank,
       correction in S4, LVT in S1, S4 and S7. Latency 10 cycles with 2 in
       reserve.
     - placed timing report by stage
     - passed after placement, worst +22.7 ps (r02)
   * - R8
     - The sizing rule can set ``LANES`` to 5 to 7, where an 8-record range
       takes two walk cycles and only 4 records retire per cycle, below a
       fixed goal of 7.9.
     - medium
     - No change to the sizing rule, which is required. The goal is
       ``LANES - 0.1``, measured with ranges of ``LANES`` records.
     - ``+test=workload``
     - passed, 8.0 records per cycle at ``LANES`` = 8
   * - R9
     - With ``scan_en`` held at 1 in the flow, clock gates pass no edge in
       the flow's timer, and shift paths through gated registers got no hold
       repair.
     - medium
     - The flow leaves ``scan_en`` free. Only the sign-off mode files hold
       it.
     - sign-off timing, shift mode at FF
     - passed: shift-mode hold at FF +13.0 ps in the whole sign-off run (r03)
   * - R10
     - A 12-entry output queue has a credit loop of 13 to 14 cycles once the
       latency reserve is used, which drops back-to-back ranges to 6.9 to
       7.4 records per cycle. Configuration packets also waited for credits.
     - medium
     - 16 entries, credits taken only by ranges, the counter loaded with 16
       at reset.
     - ``+test=review`` (16 ranges with ``sample_ready`` low, then
       configuration accepted), ``+test=backpressure``
     - passed
   * - R11
     - A synchronous ``rst_n`` timed as a port made every register it resets
       a port register, bound to the port skew window.
     - medium
     - ``rst_n`` is captured by one port register and distributed through a
       registered tree of two stages.
     - sign-off clocks check, ``+test=reset``
     - passed: sign-off clocks, port skew 12 ps (r03), and the reset runs
   * - R12
     - Stated figures were wrong: 6,700 um2 of cells where Liberty gives
       about 7,900, a 12-bit segment entry where 13 are needed, a 16 KB
       packet in a 14-bit size field, a zero-length range, and no M9 pitch,
       with a drop of 24 mV at 50 um against 21 mV.
     - low
     - Core about 290 x 145 um, 13-bit entries, sizes up to 16,383 bytes,
       ranges of 1 to 2,048 records, M8 and M9 mesh at 40 um or less.
     - synthesis area report, sign-off ir check
     - passed: area 7,670 um2 with scan flops (r04), drop 2.26% on VDD and
       2.18% on VSS after the grid rework (r05, r06)
   * - S1
     - A connection idles after its last ACK at tick 1,000 and sends again
       at 101,000, acknowledged at 101,050. The record copies the old
       delivered and first-sent times, so the interval is about 100,050
       ticks instead of 50. A pause near 2^20 ticks wraps and gives a rate
       five times too high.
     - high
     - A ``restart`` bit in the send event. When it is set, both times are
       loaded with the send time before the snapshot.
     - ``+test=hazards`` (pauses of 100,000 and 2^20 - 40 ticks)
     - passed
   * - S2
     - A range of 16 records of 1,000 bytes, all with snapshot 10,000, on a
       connection with delivered and mark at 10,000. Walk cycle 1 starts a
       round and moves the mark to 18,000, and cycle 2 then sees no round
       start, so the sample leaves with round start clear. A second cycle
       that retires nothing also lost the newest record of the first.
     - high
     - Ranges are atomic. The newest record, counts and flags are carried
       across walk cycles, and the state is updated once, on the last walk
       cycle, so the mark becomes 26,000.
     - ``+test=hazards`` (16-record range across a round boundary)
     - passed
   * - S3
     - Packets 1 to 10 are sent and ranges 1 to 4 and 6 to 10 arrive. No
       event adds to the lost count, so the loss-round flag stays clear, and
       counting gaps or tag mismatches instead is wrong for reordered or
       never-read packets.
     - medium
     - A loss-report item on the ACK stream, supplied by the loss detector
       beside the ACK parser, adds to the lost count and marks the round.
     - ``+test=hazards`` (ranges 1-4 and 6-10, loss report of 1)
     - passed
   * - S4
     - An open of 2,048 slots takes 256 scrub slots before the segment is
       valid. A first send event 50 cycles after the open is dropped, and
       its bytes are never counted as delivered.
     - high
     - Open and move are barriers. Later items of both ports wait until the
       drain (at most 40 cycles) and the scrub (``1 << z`` slots) are done
       and the segment is valid.
     - ``+test=hazards`` (send right behind a 2,048-slot open)
     - passed
   * - S5
     - C owns slots 0 to 7 and A owns 8 to 15 with packet 5 in flight. C
       sends packet 5, then C is closed and A moved to slots 0 to 7. The
       one-row scrub runs before C's record leaves the pending-write queue,
       so the record lands in slot 5 and A's ACK of packet 5 retires it.
     - high
     - The barrier drains every earlier append from the pipeline and the
       pending-write queue before the first scrub slot.
     - ``+test=hazards`` (append of a closed connection against a move)
     - passed
   * - R13
     - Segment-table gates enabled only by a configuration write. Reset is a
       synchronous clear and no configuration write happens in reset, so the
       gates never open and the 256 valid bits keep their value: after a
       reset in mid-traffic, or from the all-ones start of a netlist run, a
       connection that was never reopened accepts sends and its ranges give
       valid samples. The location table has the same fault.
     - high
     - Every gate over a register that reset clears has ``reset`` in its
       enable (segment table and location table groups).
     - ``+test=reset_stale`` (fails with the reset taken out of the segment
       gate enable), sign-off ``gatesim`` from all ones, the gating checker's
       reset-clear check (``make gating-check``), the four-state reset
       simulation with every gate enable watched
     - passed, r11 and r12
   * - R14
     - The clock-tree stage takes every macro clock pin off ``clk`` and hangs
       it on the nearest ungated leaf. With bank gates it either stops on a
       pin no longer on ``clk`` or reconnects the macros around their gates,
       and an ``ICGx1`` driving two 25 fF pins gives about 400 ps of
       transition.
     - high
     - The leaf tap applies to the two connection-state macros only. For a
       bank, the gate's clock pin is the tap point, fed early enough that
       the macros behind the gate and one clock buffer per macro arrive at
       the register mean; gate and buffers are sized by the stage.
     - own clock report (every macro clock pin against the register mean),
       sign-off ``clocks`` and ``electrical``, power by group
     - passed, r11 and r12
   * - R15
     - A spare-cell kit with tied inputs gives flops with no clock, outside
       the chains, and gates with no load.
     - medium
     - No spare cells. Functional changes stay placement-frozen ECOs with
       new cells, as ECO 1.
     - sign-off ``constrained``, the flow's constraint check
     - passed, r11 and r12
   * - R16
     - The gating assertion forced the bank enable, which drives both
       ``ce_in`` and the gate, so the macro clock followed ``ce_in`` and the
       assertion passed in both forced runs.
     - medium
     - The forces act on the enable pin of the gate cell inside the gate
       wrapper, with ``ce_in`` left as it is. The enable's timing is left to
       the clock-gating check.
     - ``make gating-self-test`` (plain run passes, both forced runs fail
       with the checker's bank 0 message), clock-gating report
     - passed, r11 and r12
   * - R17
     - The segment lookup of the port-buffer heads was to be split with a
       registered group pre-select. The entry is then one edge staler than
       the table: a send that waited out an open is granted one edge after
       the valid bit is written and is dropped, and with CLOSE X, RANGE X,
       RANGE X back to back the second range walks a closed segment.
     - high
     - The lookup is not split. It failed by 121.8 ps in the placed count
       only because the setup repair stopped on the scan-enable paths
       (R19), and once those were timed for shift it closed within its
       cycle at +33.9 ps placed.
     - ``+test=segment_edge`` (open with a send and a range held behind its
       barrier, close with two ranges and a send back to back, the head
       waiting 0, 1 and 2 cycles), failing on copies of the RTL without
       the close's clear of either head entry (``make copy-check``), the P
       group of the placed count, r13
     - passed, r13 and r14
   * - R18
     - S2 (+64 ps placed in 1.0), S3 (+64 ps) and S5/S6 (+79 ps) fall short
       at 800 ps as well as S4 and S8, and the plan gave both reserve
       cycles to S8 and S4, so S2 would take latency to 13.
     - medium
     - Placed timing by stage first. With the scan enable timed for shift
       and the state read moved to S6, every stage closed at placement (S2
       +98.4, S3 +56.5, S4 +84.1, S5/S6 +97.1 ps), so no reserve cycle was
       spent and S8 needed no cycle.
     - placed count and slack by stage, r13; latency run from all eight
       banks (10 cycles on the RTL and both netlists); workload 8.0
       records a cycle
     - passed, r13 and r14
   * - R19
     - The flow timed ``scan_en`` at the 400 ps functional budget into
       12,637 scan-enable pins and 77 gate test enables, which sign-off
       never times in ``func``. At 800 ps it gave 473 of the 570 failing
       placed endpoints and stopped setup repair short of the real paths.
     - medium
     - The flow's constraints time ``scan_en`` with the shift budget over a
       12-cycle multicycle (9.6 ns) with a written reason, keep its hold
       check on the launching edge and its minimum delay at 0.
     - no ``scan_en`` endpoint in the placed count (570 to 0 failing
       endpoints); scan-enable tree 1,161 cells as built, kept whole;
       hold in ``shift`` at FF +12.9 ps; shift simulation through every
       chain, r13 and r14
     - passed, r13 and r14
   * - R20
     - Scaling the whole 85 mW target by 889/800 (94.5 mW) would also
       scale the 39.0 mW of stated macro figures that sign-off adds
       whatever the clock, a relaxed target.
     - medium
     - Only the part that scales is scaled: ``power_mw`` at most
       39.0 + 46.0 x 889 / 800 = 90.1 mW, a goal in ``signoff/drs.toml``.
     - sign-off ``power`` against the goal (85.7 mW), power by group with
       the stated macro figures apart
     - passed, r13 and r14
   * - R21
     - Splitting S8 or adding an S4 register moves the enables of gated
       groups, so the gating checker fails on every sample, new gates get
       no check, and a case that fails on a copy without the added stage
       cannot exist.
     - low
     - No stage was added and no gate enable moved, so the checker keeps
       every check unchanged and no gate of a new kind exists. The state
       read register and its bypass are checked by copies of the RTL
       without either bypass level.
     - ``make gating-check`` (12 of 12 runs) and ``gating-self-test``;
       ``make copy-check`` (8 copies, each failing its case)
     - passed, r13
   * - R22
     - The column budget fills the core width, so the controller region
       loses the 20.9 um east of the pair (11,128 to 7,205 um2 free). With
       the segment table moved into it as planned, it reaches 72% to 77%
       against the floorplan check's 65%, and the output queue has no room
       north or east of the pair.
     - high
     - The segment table stands in the east half of the middle band and
       the output queue in the output column and above the pair, under
       the ``sample_`` pins, which now start over that column. Each
       region's share was planned before the trial from the cell area by
       unit of release 1.3: middle band about 60%, controller about 41%.
     - floorplan check's region lines of the placed trial and of the
       release layout, every region at most 65%; cells by unit and region
     - passed, r15 to r17
   * - R23
     - A grid at the old strap pitch (18.56 um) gives 14 or 15 straps a
       net on a 268 um core and leaves the east bus strip without a strap
       pair, while the hand-off check still asks for the old size. The
       same power on 15% less area raises the drop from 2.27% to about
       2.7%.
     - medium
     - The M9 and M7 pitch is 16.96 um, a multiple of both layers' pitch,
       so each net keeps 16 straps and each strip a pair. The hand-off
       check takes the outline and the strap count from the floorplan
       plan. Static IR ran on the trial outline before it was frozen.
     - sign-off ``ir`` on the trial and the release layouts, at most 3%
       per rail; ``make handoff-check`` passing on the new views and
       failing on the release 1.3 abstract (size)
     - passed, r15 to r17
   * - R24
     - The stated die, 272.4 x 136.2 um, is 37,100.9 um2, over the cap,
       and its core height is on neither the 0.27 um row grid nor the
       0.048 um M4 grid, so the north bank row cannot sit flush.
     - medium
     - Core 268.272 x 131.76 um (4,968 sites, 61 x 2.16 um), die
       272.592 x 136.08 um, 37,094 um2, ratio 2.003, held as a constant
       by the floorplan script. The column budget leaves 0.55 um.
     - sign-off ``die_area_um2`` against the goal (37,094 to 37,095);
       the floorplan check's macro-edge and flush lines
     - passed, r15 to r17
   * - R25
     - The plan gave 141 pins per bank macro. The macro has 139 signal
       pins at 0.288 um, and its supply pins are M4 straps across it, so a
       10 um channel carries 278 signal nets vertically to its mouth.
     - low
     - The figure is corrected, and the channel width is kept from its
       vertical tracks: 641 on M3, M5 and M7 for 278 nets.
     - global-route demand by layer in the bank channels (below 30% on
       every layer) and over the macro rows, ``make route-congestion``
     - passed, r16
   * - R26
     - A metal change that taps a register 20 um from its cluster adds
       about 4 fF to its output, which slows an SDFHx1 at SS by 25 to
       29 ps and doubles its output slew, and a join 20 um away adds about
       40 um of wire to the changed data net. The +15 ps setup margin does
       not cover that, and the buffer beside each leaf that ECO 1 used is
       not available after the freeze.
     - high
     - The costs are derived from the SS Liberty (a tap +28.3 ps, a join
       +57.6 ps on an x1 driver), and the specification lists from the
       routed base, by unit, the registers whose output or input slack is
       below them, with the distance to their nearest cluster. The
       integration notes name them as outside the kit's reach unless a
       closer spare serves.
     - reach table of ``make spare-report`` on the sign-off slack at every
       register (specification section 18.5)
     - passed, r19: no register below the tap cost, 508 below the join cost
   * - R27
     - The macro taps were chosen on placement parasitics, and the routed
       tree repair after them moved bank arrivals by up to 36 ps in
       release 1.3 and 22 ps in release 1.4, so a tap set at 0 ps can end
       outside the 30 ps bound.
     - medium
     - The feeds of the macro taps (and of every register group) are
       checked and moved on extracted parasitics after the routed tree
       repair, the touched nets are routed again, one more routed hold
       repair follows, and the bound is judged there.
     - own clock check on the routed layout (every macro clock pin within
       30 ps of the register mean) and sign-off's figures
     - passed, r19: macros -15.8 to +10.7 ps at SS
   * - R28
     - The register-spread bound of 35 ps had no measure behind it:
       release 1.4 read 39.3 ps after a tree repair that aims at 30 ps of
       pairwise skew, the tap and hold changes move no register arrival,
       and spare flops at fixed grid points can only widen it.
     - medium
     - A feed repair whose target is the spread of register arrivals
       itself: groups that hold the earliest or latest registers move to
       the feed that centres them on the mean, after the tree and again on
       extracted wires, and rounds that widen the spread are taken back.
       Each spare flop sits on a leaf near its cluster.
     - own clock check: register spread at SS in the trial and the release
       layouts, against 35 ps
     - passed, r18 (31.8 ps after the tree) and r19 (35.0 ps after the
       tree, 33.0 ps routed)
   * - R29
     - "About 10 gates a cluster" counted a change in the design's own
       wide gates. A four-input OR takes three of the kit's two-input
       gates, so ten of ECO 1's cells need about 20 kit gates, 16 of them
       NAND, NOR, AOI, OAI or AO, where a cluster has 7 of those and 13
       gates in all. ECO 1 is about 250 kit gates.
     - medium
     - Capacity is stated in the kit's own gates: 13 gates and one flop a
       cluster, and by region the gates of the clusters within 40 um of a
       register. A change is counted the same way.
     - capacity table of ``make spare-report`` (specification section
       18.3, integration notes section 13)
     - passed, r19: 156 gates (median) in the middle band, 26 at a strip's end
   * - R30
     - The plan sent a change beyond the kit to a placement ECO with new
       cells, which adds cells and so breaks the frozen base layers once
       the base is frozen.
     - low
     - The integration notes say that a placement ECO applies only before
       the base freeze, and that a change beyond the kit after it needs new
       base masks, which is a new base release.
     - metal-change policy in the integration notes, section 13
     - done, integration notes section 13.5
   * - R31
     - The change's endpoints were judged from the reach table, which lists
       registers only. The new state word also goes, unregistered, to
       ``wd_in`` of both connection-state macros, and the ``round_lost``
       join puts the loss adder's carry chain ahead of the 80 to 90 ps hold
       buffers of those pins, which had 33 to 63 ps of setup slack.
     - medium
     - The endpoints are the S7 registers and the ``wd_in`` pins of both
       copies, judged by setup at SS and hold at FF. A routed trial of the
       join came first, and each join stands above the hold buffers.
     - ``make eco2-endpoints``, ``drs_eco2`` slack and goals, run r21
     - passed: the join alone left 1.5 ps on ``wd_in[115]`` in the trial
       and three layouts +9.0 ps or less at sign-off (r21); the fourth has
       +20.5 ps at SS and +13.7 ps at FF, with every changed endpoint above
       +22 ps in the flow (r23)
   * - R32
     - The bench holds twelve runs, so a separate directed case of ECO 2
       would never run on the netlists or at a release.
     - medium
     - The directed sequences are in ``ecc_eco2``, the release 1.6 ``ecc``
       case, named by ``+case=`` with the locked testbench unchanged.
     - ``make eco2-bench``, ``make eco2-copy-check`` (release 1.5 RTL and
       five copies fail it), ``drs_eco2`` bench and gatesim
     - passed: bench 12 of 12 and gatesim 24 of 24 in r21 and r23
   * - R33
     - ``U`` counts slot reads and saturates at 15, not packets.
     - low
     - The rule is written as slot reads, at most 15 a range, in the
       interface, the model and the integration notes.
     - ``ecc_eco2`` (a bad row read twice, a late range on a reused slot,
       20 bad rows)
     - passed on the RTL
   * - R34
     - Widening the loss adder's operand would add the dropped count to
       ``lost`` on every range, and a separate 13-bit adder would not fit the
       nearby clusters.
     - low
     - The operand is replaced on a range slot (``U`` in bits 3:0, zeros
       above). The operand and the range flag are registered in kit flops
       one stage ahead, since ``U`` comes from the reduction 150 um west.
     - ``dropped_operand`` copy fails ``ecc_eco2``; kit report on the ECO
       layout
     - done: 72 kit cells, of them 14 flops for the operand registered
       one stage ahead (r23)
   * - R35
     - A parameter cannot select the derivative, because the locked
       testbench instantiates ``drs`` with no override. A define in the
       base's ``drs_sample_arith`` edits the lines that the ECO 2 RTL patch
       rewrites, so the patch no longer applies and ``drs_eco2`` cannot be
       built. The clock-tree step stops unless each bank gate clocks two
       macros, and the floorplan script and its check name ``u_low`` and
       ``u_high`` and count 16 ``fakeram_256x64``.
     - high
     - The level ``drs_wide`` has its own design description, in which its
       own copies of the top, the bank arbiter, the reduction and the
       sample arithmetic replace the base's files of the same module
       names, and no base RTL file changes. The shared scripts take the
       macros from the level's floorplan plan (specification section
       19.1).
     - ``make signoff`` passing ``drs``, ``drs_eco2`` and ``drs_wide`` in
       one run, with the SHA-256 of release 1.5's netlist and layout and of
       release 1.6's ECO layout equal to run r24's
     - passes: ``make signoff`` passed ``drs`` and ``drs_eco2`` and left
       ``drs_wide`` open only on its power and drop items, with the three
       SHA-256 equal to run r24's (run r26); all three levels pass with
       ``drs_wide`` on its own limits (R42, run r28)
   * - R36
     - With the logic band along the south edge, the ``wd_in`` pins of the
       connection-state pair (y = 69.5 to 106.1 um) stand 22 to 58 um above
       it, and the wire from the reduction grows from about 150 to about
       190 um. The plain ECO 2 rule puts the loss adder on ``round_lost``
       at those pins, which had +33.4 ps at sign-off in release 1.5 and
       took release 1.6 four layouts.
     - medium
     - The reduction's last stage and its S6 registers stand at the foot
       of the pair's channel, and the trial reports the S5 to S7
       endpoints, the ``wd_in`` pins first (specification section 19.4).
     - placed slack at SS by stage and at each ``wd_in`` pin in the trial
       record; the ``drs_wide`` setup goal of at least +15 ps
     - met: the trial placed S5 at +256.0 ps, S6 at +49.2 ps and the worst
       ``wd_in`` pin at +49.1 ps, and sign-off read +23.4 ps of setup on a
       port path (run r25)
   * - R37
     - The fallback of 12 um channels pushes the field 4 um east. With the
       pair left in place the output column is 12 um wide and fills to
       about 68.8%, over the 65% region limit. With the pair moved, about
       eight fixed ``sample_`` pins stand over bank 7, and each 8 um strip
       holds only one strap of its supply pair.
     - medium
     - The fallback moves the output column and the pair 4 um east with the
       output column kept at 16 um. The pins reach the queue over bank 7 on
       M5 to M7, the straps keep their places and the static drop is run
       again. The trial's global route decides whether the fallback is
       taken (specification section 19.5).
     - channel congestion by layer at the trial's global route; the
       floorplan check's region shares; static drop at most 3% per rail
     - not needed: the trial's channels used at most 16.8% of their tracks on
       any layer, the worst region 57.1%, and the drop read 2.39% by the
       project's own figure (run r25); sign-off reads 2.15% and 2.20% (run
       r27)
   * - R38
     - The plan put the farthest bank pin 270 um from the walker against
       300 um in release 1.5, but both are about 302 to 304 um. Banks 4 to
       7 move their command, enable and clock pins from the band's edge to
       78 to 84 um up their channels and their write data from below the
       band to 39 to 76 um above it, so twice as many S2, write-data and
       gate-enable paths are near the worst length.
     - low
     - The claim is withdrawn. S2, the write data and the bank gate
       enables are budgeted for all eight banks, and the latency reserve
       (10 of 12 cycles) can add a bank-command register at the field
       (specification section 19.4).
     - the trial's placed slack by bank for S2, write data and gate
       enables; the gating report on the routed layout; latency at most 12
       cycles from every bank
     - met: every bank placed at +57.0 ps or more on S2, +171.1 ps on write
       data and +141.1 ps on its gate enable; the routed gating report reads
       +25.3 ps; latency 10 cycles (run r25)
   * - R39
     - Written plainly, the ECO 2 rule feeds the loss adder from the
       reduction's registered count, about 150 um west of the adder.
       Release 1.6 registers the operand at S5 from the reduction's next
       count, and even so its first three layouts left ``wd_in[115]`` at
       +9.0 ps or less.
     - medium
     - The plain rule keeps the operand register at S5, loaded from
       ``next_uncorrectable``, with no added cycle, so the derivative's
       copies include the top and the reduction (specification section
       19.3).
     - the trial's placed slack at S5 to S7 and at the ``wd_in`` pins; the
       ``drs_wide`` setup goal
     - met: operand register kept at S5, setup goal met with +23.4 ps (run
       r25)
   * - R40
     - The gating checker of ``drs`` and ``drs_eco2`` names ``u_low`` and
       ``u_high`` of each bank, and the ECO 2 patch and its RTL copies edit
       the sample arithmetic by its text. Changing those shared files for
       the derivative would leave the base's netlist and layout hashes
       equal while the checks of the patched release 1.6 copy shift or
       stop applying.
     - medium
     - No file of the base's RTL, checkers or ECO patches changes, and the
       derivative runs its own gating checker (specification section
       19.1).
     - ``make signoff`` over the three levels with the own checks of
       ``drs`` and ``drs_eco2`` passing unchanged; the SHA-256 comparison
       with run r24
     - passes: no base RTL, checker or patch changed; both levels' own checks
       passed and their layouts equal run r24's (run r26)
   * - R41
     - Release 1.6 has five RTL copies, not four (the bypassed ``lost`` at
       each bypass level), and their edits match text that only the ECO
       patch contains, so on the plain RTL they change nothing and the
       case passes on them.
     - low
     - The derivative's five copies are written against its plain RTL, and
       each is seen to change its file before it runs (specification
       section 19.9).
     - the derivative's copy check, every copy failing ``ecc_eco2``
     - passes: ``make wide-copy-check`` sees all five copies change their
       file and fail ``ecc_eco2``, and the bank copy fail ``latency``
   * - R42
     - ``drs_wide`` included the limits of ``drs``, which state 2.0 mW for
       the 256 x 64 macro. Sign-off takes a macro figure only for a macro
       of the layout, so its power and drop checks stop on the derivative
       before a figure and the power goal finds none. Release 1.7 cannot
       pass, whatever its layout. The cause is the limits that the level
       included, not the sign-off command, as the pending list had it.
     - high
     - The level includes its own locked limits,
       ``signoff/drs_wide.limits.toml``, which state only the 3.5 mW of
       ``fakeram_256x128``. The three pending rows and the project's own
       power and drop figures are retired (specification section 19.1).
     - ``signoff lock`` with 41 files; ``make signoff`` from a fresh clone
       with each level SIGNOFF PASS on layouts equal to run r26's; the
       release run of ``drs_wide``
     - passes: ``signoff lock`` with 41 files; ``make signoff`` from a fresh
       clone of ``3b78a8a`` gave SIGNOFF PASS on all three levels with the
       layouts of run r26, and the release run of ``drs_wide`` passed (run
       r28)
   * - R43
     - The derivative's plain rule was not proved equal to the patched RTL
       of release 1.6: the equivalence run gave no answer, so the function
       rested on the cases and a random comparison. The patch differs from
       the plain rule only on states that the design never reaches, which a
       proof that does not exclude them cannot see.
     - medium
     - The plain copies of the top, the reduction and the sample arithmetic
       are proved equal to the patched RTL at their outputs, with the
       unreachable states excluded by invariants that are proved
       themselves. Three different attempts are made before the item is
       left open.
     - the proof's run and result in the run record
     - passes: ``make rule-proof`` proves the top and the reduction with the
       equivalence checker and the sample arithmetic by k-induction with
       its invariants, from the second clock edge after power-up; a copy
       with the old ``round_lost`` fails it; the checker alone gives no
       answer on the sample arithmetic (run r27)
   * - R44
     - The constraints' macro derate queries both macro types with
       ``-quiet``, so a level whose macro library is missing or renamed is
       timed with no derate on any macro and nothing says so.
     - low
     - The constraints stop the read with an error when the query finds no
       macro view, and synthesis fails on a constraint line that it can't
       run.
     - the read failing with the macro views left out; the SHA-256 of the
       released layouts and views unchanged
     - passes: ``make macro-derate-check`` reads each mode's constraints
       with the views and stops without them, and failed on the old
       constraints; the three levels rebuilt byte for byte (runs r27 and
       r28)
