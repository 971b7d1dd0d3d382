.. ============================================================================
.. r27_wide_signoff.rst: run r27, release 1.7 on its own limits
.. ============================================================================

r27: Release 1.7 on Its Own Limits
==================================

Run r27 signed off the release 1.7 layout of run r26 against the level's
own limits, traced the derivative's standard-cell power by unit, made the
constraints' macro derate stop the read when no macro view is loaded, and
proved the plain ECO 2 rule against the patched RTL of release 1.6. It ran
in the main build on 8 threads (cores 0 to 7). The layout did not change:
the DEF, GDS and final netlist of release 1.7 keep the SHA-256 of run r26.

1. Sign-off on the Level's Own Limits
=====================================

Release 1.7 included the limits of ``drs``, which state 2.0 mW for the
256 x 64 macro. Sign-off takes a macro figure only for a macro of the
layout, so its power and drop checks stopped on the derivative, and runs
r25 and r26 listed them as a fault of the sign-off command. They were open
because of the limits that the level included. The level now includes
``signoff/drs_wide.limits.toml``, the limits of ``drs`` with only the 3.5 mW
of ``fakeram_256x128``, and nothing else in its configuration changed. The
pending list is empty, and ``signoff lock`` passes with 41 files.

``signoff run signoff/drs_wide.toml`` on the run r26 layout, with only the
configuration's include changed, passed power, ir and goals and failed
only ``record``, since the power figure was not yet in ``runs/signoff.csv``.
The same run with ``--record``, on the sources of commit ``ae25c99`` (the
new macro derate included), ended::

    PASS  power        3 of 3 items passed, 798 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drs_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its power and drop lines read::

    total     73.7 mW on the run test=workload, mode func, corner TT
    drop/VDD  2.1529 % (at most 3), 15.1 mV at load_slew12027 (12.474, 125.01)
    drop/VSS  2.204 % (at most 3), 15.4 mV at clkbuf_leaf_67_clk (12.744, 131.76)

The project's own figures of run r25, which stood in for these, are
retired with their make targets. They are compared with sign-off's below.

=================================  ==================  ==================
Figure                             Own figure (r25)    Sign-off (r27)
=================================  ==================  ==================
Power at TT, sustained workload    73.703 mW           73.703 mW
Static drop, VDD                   2.39%               2.15%
Static drop, VSS                   2.31%               2.20%
=================================  ==================  ==================

The power figure was exact, and the drop figure read 0.24 and 0.11 points
high, as it read release 1.5 0.25 points high.

2. Standard-Cell Power by Unit
==============================

Release 1.7's standard cells draw 1.873 mW less than release 1.5's on the
same workload (26.531 against 24.658 mW at TT). ``make wide-power-units``
splits the instance power of release 1.5's sign-off run (run r26) and of
this run by the units of the unit pictures and by cell class. Its totals
equal the sums of both instance tables. The units whose change exceeds
0.05 mW are listed below (mW).

======================  =========  =========  ========  ========  ========
Unit                    Cells 1.5  Cells 1.7  1.5       1.7       Change
======================  =========  =========  ========  ========  ========
Transmit-bus stages     3,907      4,081      11.600    9.343     -2.257
Hold buffers            2,228      4,542      0.404     0.836     +0.432
Clock tree              908        1,063      3.882     3.903     +0.021
Every other unit        n/a        n/a        10.645    10.576    -0.069
Standard cells          332,449    335,728    26.531    24.658    -1.873
======================  =========  =========  ========  ========  ========

No other unit moves by more than 0.05 mW. Two parts exceed 0.2 mW, and
their causes are given below with the figures that show them. A model of
the net loads (SPEF wire capacitance, Liberty pin capacitance and the
sign-off activity) reproduces sign-off's standard-cell switching power
within 0.001 mW in both runs, so the switching power can be split by net.

The transmit-bus stages, -2.257 mW, in four parts:

* Stage-to-stage wire, -0.538 mW of switching. The horizontal wire is the
  same in both layouts (138.1 mm), and the vertical wire falls from 69.9 to
  45.6 mm. No repeater stands over a macro in either layout, so the bus
  gathers in the free rows. In release 1.5 stage 1 stands at bank-row
  height for 523 of the 528 bits, and every bit detours about 100 um into
  the middle band and back. In release 1.7 the 193 bits that face the south
  band run nearly straight (51.3 fF a bit against 73.3 fF), which gives
  -4.03 of the -4.28 pF.
* Repeater size, -0.350 mW of switching and -0.489 mW internal. Release
  1.5 has 382 large repeaters (INVx8 and up, CKINVDCx14 and up, BUFx8 and
  up) on the bus, against 112 in release 1.7, and their input load falls
  from 4.86 to 2.57 pF. 267 of release 1.5's large cells are setup repair
  buffers on paths with at least 118 ps of slack at sign-off. Which step
  chose them, and why, was not traced, so about 0.84 mW of the change is
  measured but not explained.
* Output side, -0.316 mW. The output inverters stand 8.3 um from their
  stage-2 register against 21.6 um in release 1.5, and the output wire
  falls from 26.3 to 12.6 mm. Why they stood farther away in release 1.5
  was not traced.
* Registers, -0.319 mW of switching: the stage-1 and stage-2 output nets
  are shorter by the same causes.

The hold buffers, +0.432 mW. Routing added 2,655 hold buffers in release
1.7 against 29 in release 1.5, and 338 of them (0.352 mW) drive the
``txbus_out`` pins at the bus rate. In release 1.7 a clock-tree round
inside routing cut the skew from 65.8 to 55.1 ps and the hold slack from
15.5 to 1.6 ps, and the repair after it added 945 buffers, 302 of them on
``txbus_out``. In release 1.5 the same round was taken back. Sign-off reads
at least 46.9 ps of hold on ``txbus_out`` at FF with the buffers, and
whether they could be removed was not checked.

The expected causes stay under 0.2 mW each: the macros' input pins (5 fF
each in both views, 1,024 write-data pins in both layouts, address pins
from 128 to 64), the write-data nets (8.30 to 3.10 pF of wire, -0.286 mW,
offset by other bank-arbiter nets that grew for a reason not traced) and
the clock tree (908 to 1,063 cells, +0.021 mW). The read data is driven by
the macros and counts to them. The unit map of the pictures joins only the
first bit of a macro bus pin that the DEF writes over several lines to its
net. Reading every bit moves about 150 cells between units of release 1.5
and no part across 0.2 mW, so the causes above stand, but the map is
listed as a weakness.

3. Macro Derate
===============

The constraints derated the macro views through ``get_lib_cells -quiet``,
so a read without them timed every macro with no derate. With the old
constraints, ``make macro-derate-check`` failed, because each mode read
without the macro views::

    macro-derate-check: drs_func reads with the macro views
    macro-derate-check: FAIL, drs_func reads without the macro views

The query result is now checked, and the read stops when it is empty::

    Error: drs_func.sdc, 40 macro derate: no view of fakeram_256x64 or fakeram_256x128 is loaded
    macro-derate-check: drs_func stops without the macro views, as it must

Synthesis takes a constraint line that it can't run as a warning only, so
a warning of that kind now fails the synthesis stage. The block's RTL names
the macros, so it does not elaborate without their views. On a one-flop
module without them, the derate lines of the new constraints gave that
warning and the stage's rule failed. ``make macro-derate-check`` runs in
``make test``. All three levels were built
again with the new constraints in the main build, and their synthesized
and final netlists, DEF, GDS and committed views equal run r26's by
SHA-256. Run r28 repeats that from a fresh clone.

4. Plain Rule Against the Patch
===============================

Release 1.7's copies of the top, the reduction and the sample arithmetic
were proved equal at their outputs to release 1.6, the base RTL with
``eco/eco2/rtl.patch``, both at ``LANES`` = 8 (``make rule-proof``, 25 s on
four cores). The bank arbiter's macro change is outside the proof. Two
attempts were made, and the second decided all three modules, so no third
was needed.

The equivalence checker, with registers paired and either polarity,
proved the top (its eleven instances as boxes) and the reduction, whose
files are the same text. On the sample arithmetic it gave no answer in
three settings (registers paired, one-way replacement, and from reset),
and its first failing state had a close in S6 with the range-slot flag
set, a state the design never reaches. Its hint format could not be used
to give it invariants. That run stays in the target as a listed miss.

SymbiYosys then proved the sample arithmetic by k-induction (Yices, two
clock cycles) on a miter of both copies (``wide/proof/rule_miter.sv``).
These invariants are asserted at every step and proved with the outputs:

=======================================================================  ==========
Invariant                                                                Holds on
=======================================================================  ==========
``s6_range_slot == (s6_sample && s6_segment_valid)``                     each side
``s5_sample`` implies ``s5_kind == KIND_RANGE``, and likewise at S6      each side
38 register pairs equal (S5, S6, bypass flags, read word, every S7)      both
patched ``s6_range_operand_held`` equals plain ``s6_loss_operand``
XOR ``13'b1000011110101``                                                both
store inputs equal (read enable and address, write enable, address
and word, the word even when no write is made)                           both
every output equal                                                       both
=======================================================================  ==========

Without the invariants the induction finds a counterexample up to a depth
of 12 and then runs out of time. A second task proves that each side meets
the invariants from its second rising edge on, from any power-up, with or
without reset, since every S5 and S6 register loads on every edge. The
claim does not cover runs that start before that edge. The connection-state
store is a box on both sides: one free read word feeds both, and its
inputs are compared at every cycle, so two stores with equal contents keep
them by induction over time. The clock gates are modelled as their cell's
Liberty function (a latch of the enable or the test enable, open while the
clock is low), and ``scan_en`` and ``reset`` are free inputs shared by both
sides.

``make rule-proof-self-test`` runs the induction on the copy
``round_lost_old`` of ``wide/copies.txt``, which fails at the first step
(round-lost 5628 in release 1.6 against 5374 in the copy), and the whole
target fails on it too, with the checker reporting the sample arithmetic
not equivalent. A copy that differs one edge later
(``s7_loss_round`` from the stored flag), a top with one port miswired and
a reduction that saturates at 14 also failed.

5. What Was Not Checked
=======================

Which flow step put the large repeaters on release 1.5's bus, and why the
output inverters stood farther from their registers, was not traced. The
``txbus_out`` hold buffers of release 1.7 were not tried without. The
rule proof does not cover runs that start before the second clock edge
after power-up, and the equivalence checker alone still gives no answer on
the sample arithmetic.
