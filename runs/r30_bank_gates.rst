.. ============================================================================
.. r30_bank_gates.rst: run r30, release 1.7 bank gates and clean sign-off
.. ============================================================================

r30: Bank Clock Gates of Release 1.7 and a Clean Sign-off
==========================================================

Run r30 found why release 1.7's bank 3 macro clock pin arrived late at FF,
laid out release 1.7 again with the fix, and ran ``make signoff`` from a
clean checkout beside the locked limits. All three levels gave SIGNOFF PASS
and every own check passed. The layouts ran in the main build on 8 threads
(cores 7 to 14), and the sign-off in a fresh clone on cores 0 to 7.

1. Cause
========

The own clock check of run r29 failed at FF::

    FAIL fast: u_bank_arbiter.gen_bank[3].u_sram.u_macro/clk is +31.0 ps from the register mean, limit 30.0

Bank 3's clock path at FF on that layout showed two long wires around its
gate, with 53 ps of wire delay that does not scale between the corners::

    clkbuf_leaf_2_clk/Y       BUFx12f  (41.2, 46.2)   919.7
    u_macro_gate.u_cell/CLK   ICGx2    (11.0, 131.5)  942.9   wire 23.2 ps
    macro_clock_buffer/Y      BUFx12f  (12.0, 113.1)  976.0
    u_macro/clk               38.1 fF  (86.5, 133.5) 1005.6   wire 29.6 ps

The gate and its buffer stood in the west bus strip, 75 um from the pin.
All eight bank gates stood in the strips (x 11.0 to 11.1 um for banks 0 to
3 and 196.5 to 197.4 um for banks 4 to 7), none in its channel. The tree
step places the gate and the buffer at the macro's clock pin and legalizes
them, but the pins stand at the top of the channels, inside the channel
keep-outs (40% density, x 77.8 to 85.2 um for banks 2 and 3), and the
legalizer treats those as full. Beside a keep-out a row keeps only its end
cap and two sites, so the nearest free sites lay in the strips. In release
1.5 seven of the eight gates stand between the two bank rows, outside the
keep-outs.

2. Fix
======

Where a level sets ``clock_gate_pocket`` (2.16 um in release 1.7, 0 in
releases 1.5 and 1.6), the tree step splits each channel keep-out around
the bank clock pins in it before the gates are placed, so that the gate and
the macro buffer legalize beside the pin::

    channel keep-out opened at u_bank_arbiter.gen_bank[2].u_sram.u_macro/clk, y 131.34 to 133.92 um

The gates now stand at the tops of their channels (bank 3's at 82.4,
133.4 um). The routed step that sizes a macro tap beyond 25 ps found
nothing to size.

The opened keep-outs stay open through the later repairs, which placed 488
cells in them beside the macros' command pins. A second form closed each
pocket again once the gates were sized and placed, around the box of the
cells in it. The gates and buffers of a channel's two banks stood at the
two ends of its top two rows, so the box spanned the pocket's width and
the repairs filled those rows with 209 cells. Bank 3's tap then routed
99.9 ps after the mean at SS, and the routed tap sizing brought it only to
+98.9 ps. That form was not kept.

3. Results
==========

The figures before and after are listed below (run r29 on commit
``d9f09a6``, run r30 on ``b446005``, sign-off and the own clock check).

=================================  ==================  ==================
Figure                             Run r29             Run r30
=================================  ==================  ==================
Macro clock pins from the mean     -16.2 to +31.0 ps   -12.0 to +14.6 ps
Bank 3 pin, SS / FF                +14.5 / +31.0 ps    -12.0 / -0.5 ps
Register spread, SS / FF           26.7 / 18.8 ps      24.4 / 25.7 ps
Mean register insertion, SS        340.9 ps            311.8 ps
Setup at SS (sign-off)             +26.3 ps            +17.4 ps
Hold at FF (sign-off)              +17.4 ps            +18.7 ps
Flow's final setup / hold          +22.4 / +20.1 ps    +24.6 / +20.4 ps
Bank gate enables, setup SS        +30.8 ps            +77.3 ps
Power at TT                        72.7 mW             71.9 mW
Static drop, VDD / VSS             2.26% / 2.03%       2.84% / 2.81%
Clock slew at TT                   37.0 ps             34.6 ps
Cells placed                       57,186              56,273
Wire length                        663,361 um          630,421 um
=================================  ==================  ==================

The worst setup path at sign-off is a transmit-bus input
(``txbus_in[331]`` to ``u_through_bus.stage1[331]``) behind four hold
buffers, at +17.4 ps against the goal of 15 ps. The static drop rose
because the opened keep-outs also took repair buffers at the tops of the
channels, where the grid is weakest::

    drop/VDD 2.8354 % (at most 3), 19.8 mV at rebuffer1038 (39.582, 132.57)
    drop/VSS 2.8144 % (at most 3), 19.7 mV at _46645_ (85.239, 132.3)

It stays within the 3% limit. Chains 0 and 1 meet at other flops than in
run r29, with the same lengths and polarities.

4. Sign-off from a Clean Checkout
=================================

``make signoff SIGNOFF_ARGS=--record`` first ran in a clone of commit
``fd10fb6`` under ``/var/cache``, where the lock check had nothing to
compare. Its release 1.5 and 1.6 layouts were equal by SHA-256 to run
r29's, and both levels passed. It was stopped before release 1.7, since the
fix above had changed that level.

The run of record is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of ``b446005`` beside the locked limits, with ``build/`` linked to
an empty folder, an empty ``HOME`` and 8 threads. It took 76.9 minutes and
ended::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS drs_eco2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS drs_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on every level: SLVT, clock (releases 1.5, 1.6 and
1.7), chains, scan shift, unknown state, floorplan, hand-off, pin and LEF
checks, the kit reports and the gating reports. The release 1.5 and 1.6
layouts are those of run r29 (DEF ``667bed6e...`` and ``43e57cf0...``,
netlist ``6533cafe...`` and ``f9d41ff2...``). Release 1.7's DEF is
``7f8af46a...`` and its netlist ``95ca6b6e...``, equal to the main
build's. ``--record`` wrote release 1.7's new figures into
``runs/signoff.csv``. ``signoff run --release`` was not run.

Sign-off's port-skew figure is the worst of its items over both modes and
three corners. The ``func`` mode at SS reads 14.3 ps, 14.4 ps and 13.0 ps
for releases 1.5, 1.6 and 1.7, and the figure reads 19.4 ps, 20.0 ps
(the shift mode at SS, bounded at 0.5 ns) and 16.8 ps (``func`` at FF).

A clean clone of ``b446005`` passed ``.ci/run`` with an empty ``HOME`` in
14.8 minutes.

5. Not Checked
==============

The cost of an append stays unmet on every level and in
``signoff/pending``, so no level is signed off. The density of the rows
under the bank row after routing and the path that moved release 1.7's
setup from +26.3 ps were not measured.
