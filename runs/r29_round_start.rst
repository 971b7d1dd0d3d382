.. ============================================================================
.. r29_round_start.rst: run r29, round-start fix and new layouts
.. ============================================================================

r29: Round-Start Fix and New Layouts
====================================

Run r29 mended the round-start compare in the RTL of releases 1.5, 1.6 and
1.7 and in the model, laid out all three levels again, and gave SIGNOFF
PASS on each; release 1.7 keeps one miss of the project's own clock check.
It ran in the main build on 8 threads, with two layout jobs side by
side on cores 0 to 7 and 7 to 14. It also measured the retire rate against
send events and let sign-off's shift mode time ``scan_en``.

1. Fault and Fix
================

A range's ``round_start`` must be set when ``P.delivered`` is at or past
the mark. The sample arithmetic took it as ``(P.delivered -
next_round_delivered) mod 2^26`` below 2^25, and the model and interface
8.2 step 8 did the same. While one packet is in flight up to 4,094 other
records of up to 16,383 bytes can be delivered, so a mark set after P was
sent can lie up to nearly 2^26 bytes ahead of P's snapshot, and there the
half-range compare wraps. The compare now measures both distances back from
``C.delivered`` ahead of the range, each below 2^26, and starts a round when
P's is no longer than the mark's. The RTL takes it from three 26-bit
comparisons side by side (``delivered`` below the mark, ``delivered`` below
P's snapshot, P's snapshot at or past the mark), which is as deep as the old
subtraction. It was checked against the distance form over every value at a
width of 6 bits.

The case ``round_mark`` fills a segment of 2,048 slots with records of
16,383 bytes, sets the mark twice and acknowledges P, which was sent with
``delivered`` 0, 33,667,065 bytes behind the mark. On the old RTL the bench
failed at that sample::

    BENCH FAIL edge 2665 (2132.400 ns): sample 257 (expected word 257) differs
      got      conn 55 seq 1 valid 1 app 0 round 1 ... rounds 3 retired 1
      expected conn 55 seq 1 valid 1 app 0 round 0 ... rounds 2 retired 1

and on the new RTL it passes, as it does on the patched sources of release
1.6 and on release 1.7's copy. The 18 locked cases keep their samples under
both rules. The case runs in the extra bench of every level, and the copy
``round_gap`` (the old compare) must fail it in both copy tables.

2. Release 1.5
==============

The flow and its settings did not change, so the new layout differs only by
the new netlist. The flow's final extraction read +15.69 ps of setup at SS
and +14.89 ps of hold at FF, and sign-off's slack check +16.0 ps and
+12.8 ps. A later change of the shared settings (the two release 1.7
settings below, off by default) left the DEF, GDS and netlist equal by
SHA-256.

3. Release 1.6
==============

The spare-cell change of ECO 2 was derived again on the new release 1.5
layout. The patch generator needed the operand register's polarity changed
in the RTL patch (``13'b0111111110101``), and two of its timing choices no
longer applied (figure bit 2 leaves the reduction through an AO332, not an
inverter, and round-lost bit 10's select drives no hold buffer). Without
them it made a patch of 70 kit cells and 84 moved pins that passed its rule
check over 4,096 vectors. The changed layout missed setup at SS on the four
operand registers of figure bits 0 to 3, which the figure reaches from the
reduction 110 um away through two kit inverters::

    fail setup/func/SS: -0.056829 ns (at least 0), u_reduction.pair_first$_DFF_P_/QN
      to spare_47_flop_0/D; 4 of 27164 endpoints miss, by 0.1902 ns in all

The slack into and out of each register is listed below (ps, sign-off's
parasitics of that layout).

===  ==============  ========  ==========
Bit  Register        Into      Out of
===  ==============  ========  ==========
0    spare_47_flop   -56.8     +40.9
1    spare_48_flop   -50.0     +37.2
2    spare_37_flop   -33.4     +64.8
3    spare_41_flop   -49.9     +115.6
===  ==============  ========  ==========

For bits 0 and 1 the two sum to -15.9 and -12.8 ps, so no place of the
register on that wire closes both paths, and the level's goal asks for
+15 ps. Release 1.6 was therefore laid out by the flow on its patched
sources, with release 1.5's settings, floorplan and abstract and a kit of
its own (``make eco2-TARGET``). The flow read +15.40 ps and +14.11 ps, and
sign-off's slack check +15.14 ps and +12.06 ps. The spare-cell change, its
generator and patch stay in the tree at their state of commit ``35ad927``,
where they build, and the RTL patch keeps the gates' form.

4. Release 1.7
==============

The first layout stopped at global route with an overflow of three M2
tracks that three lowerings of the M2 reserve did not clear. The edges over
capacity lay at the channel mouths of banks 2 and 3 (x 87.8 um) and banks 4
and 5 (x 122 um), just below the bank row, where the cell density of the
global-route database read 87 to 105% in 4 um bins along the whole row
(the read registers). The floorplan now holds the top 5.4 um of the logic
band under the bank row to 70% during global placement. The blockage is
taken out before legalizing, because taps and end caps stand under it and
the placement check refuses that. Global routing then ended with no
overflow after two lowerings of the M2 reserve, to 0.25.

Sign-off's slack check on that layout passed (+24.6 ps and +13.7 ps), but
eight far inputs of the bus repeaters over the bank row broke the 320 ps
slew limit (``load_slew11657/A`` at 351.2 ps), where the flow's extraction
read 308 to 312 ps. A slew margin of 15% in the routed repair left one at
322.8 ps (275 ps in the flow) and cut the bus inputs' hold to +9.3 ps
(``txbus_in[463]``), where the flow's final extraction read 13.3 ps and the
repair's own 16.3 ps. With a slew margin of 20% and a hold margin of 20 ps
the slack check read +17.3 ps and +18.6 ps and the electrical check passed.

The first whole sign-off of that layout passed, but the own clock check
failed on the register spread at SS, 42.7 ps against 35 ps. The 528
stage-1 registers of the west bus strip arrived up to 29.4 ps after the
mean, 230 of them (y 30 to 65 um) by 25 to 29 ps. Their clock path showed
the cause::

    clkbuf_leaf_38_clk     BUFx4f    (11.0,  38.3)  out 359.9  fanout 23
    clkbuf_6_4__f_clk      BUFx6f    (11.0,  34.8)  out 322.8  fanout 4
    clkbuf_5_0_0_clk       BUFx6f    (11.0,  84.2)  out 285.2  fanout 10
    clkbuf_leaf_2_clk      BUFx12f   (41.1,  46.2)  out 216.4  fanout 7

The level-5 buffer stands mid-strip in its clock column and drives level-6
buffers 50 um away. The clock-feed step moved only the leaves, and moving
twenty of them onto one net slowed its other loads, so every round was
taken back. The routed tree repair that cut the skew broke setup
(-16.2 ps) and was undone. The step now moves, on levels that set
``clock_even_tree``, the input of a buffer that drives leaf buffers alone,
with its subtree and ahead of the leaves below it, and a round may put the
worst macro out by as much as it narrows the register spread, since the
routed step sizes the taps again. A first form that moved any tree buffer
chose the level-4 buffer over the whole west side and missed its estimate
by 11 to 15 ps. In the final form the tree step moved the level-6 inputs of
the strip (spread 36.7 to 26.6 ps after the tree), routing kept it
(26.7 ps, macros within 16.1 ps at SS), and the flow read +22.4 ps and
+20.1 ps.

That layout leaves bank 3's macro clock pin 31.0 ps after the register
mean at FF (+14.5 ps at SS), over the 30 ps window. The tap's wire does not
scale with the cells between the corners. Two further forms were tried and
not kept: the routed tap sizing judged at both corners found no size
nearer the two means, and the feed step judging macros at both corners
moved nothing that held. The item stands in ``signoff/pending``.

The layouts by step are listed below (ps, flow at the stage, sign-off's
slack check at the end).

=================================  ========  ===============  ===============  ============================
Layout                             GR WNS    Flow final       Sign-off         Result
=================================  ========  ===============  ===============  ============================
First                              -112.1    n/a              n/a              overflow 3 on M2
Row edge at 70%                    -227.5    +21.4 / +16.3    +24.6 / +13.7    8 pins over the slew limit
Slew margin 15%                    -227.5    +20.3 / +13.3    +24.4 / +9.3     1 pin over, hold goal
Slew margin 20%, hold margin 20    -227.5    +20.6 / +20.2    +17.3 / +18.6    spread 42.7 ps
Level-6 clock feeds moved          -242.9    +22.4 / +20.1    +26.3 / +17.4    taken, bank 3 at FF 31.0 ps
=================================  ========  ===============  ===============  ============================

5. Retire Rate against Send Events
==================================

The case ``send_rate`` holds one throughput window of back-to-back ranges
of 8 records for each rate of send events on another connection, paired
with every k-th range, and ``make send-rate`` (in ``make test``) runs it on
the RTL of ``drs``, ``drs_eco2`` and ``drs_wide``. All three give the
figures below.

====  =====  ===========  =============  ===============  ==========
k     Sends  Sends/cycle  Records/cycle  At 1 bank cycle  Lost/send
====  =====  ===========  =============  ===============  ==========
none  0      0.000        8.000          8.000            n/a
64    3      0.015        7.758          7.985            2
24    8      0.038        7.385          7.962            2
22    8      0.042        7.333          7.958            2
21    9      0.045        7.636          7.955            1
16    12     0.059        7.529          7.941            1
8     24     0.111        7.111          7.889            1
3     64     0.250        6.000          7.750            1
1     192    0.500        4.000          7.500            1
====  =====  ===========  =============  ===============  ==========

A send event is an item of the slot stream of its own, for the read and
write of its connection's state in the one-read one-write store, so its
slot walks no bank. Against back-to-back walks its record finds no idle
bank and forces a write slot once it is 16 cycles old, 22 cycles after the
send left S1, unless the next send event's slot writes it first. The
requirement of one bank cycle an append is not met and stands in
``signoff/pending``.

6. Scan Enable in Sign-off
==========================

The shift mode held ``scan_en`` at 1 by case analysis, so no sign-off mode
timed a path from it, and only the flow's multicycle of 12 cycles did. The
mode now leaves it free, and its paths to every scan select and clock-gate
test enable are timed in one 10 ns cycle with the 4 ns input budget, with
the scan and functional paths.

7. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran twice in the main build on 8
threads: first on commit ``ae898af`` (92.3 minutes, with release 1.5 and
1.6 built again after a constraint comment changed, equal by SHA-256), and
then on commit ``d9f09a6`` with release 1.7's clock-feed change (78.8
minutes, no level built again). The second run ended::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS drs_eco2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS drs_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL fast: u_bank_arbiter.gen_bank[3].u_sram.u_macro/clk is +31.0 ps from the register mean, limit 30.0

Every other own check passed: the SLVT, chain, scan-shift and
unknown-state checks, the floorplan, hand-off, pin and LEF checks on every
level, the kit reports and the gating reports. Release 1.7's checks after
the clock check were run again with ``make -i wide-own-checks`` and passed.
``--record`` wrote 15 figures a level into ``runs/signoff.csv``. The
figures are listed below.

=================================  ==============  ==============  ==============
Figure                             Release 1.5     Release 1.6     Release 1.7
=================================  ==============  ==============  ==============
Setup at SS (func and shift)       +16.0 ps        +15.1 ps        +26.3 ps
Hold at FF (func and shift)        +12.8 ps        +12.1 ps        +17.4 ps
Setup at SS, shift mode            +5137 ps        +5024 ps        +5164 ps
Power at TT, sustained workload    86.8 mW         86.5 mW         72.7 mW
Static drop, VDD / VSS             2.22% / 2.04%   2.13% / 2.06%   2.26% / 2.03%
Clock slew at TT                   48.6 ps         46.4 ps         37.0 ps
Port skew, sign-off figure         19.4 ps         20.0 ps         16.3 ps
Register spread at SS              34.1 ps         33.4 ps         26.7 ps
Macro clock pins from the mean     -5.8 to +13.3   -18.7 to +10.6  -16.2 to +31.0
Cells placed                       51,700          51,804          57,186
Wire length                        751,762 um      748,441 um      663,361 um
Coverage, lines / branches         99.6% / 98.2%   99.7% / 98.2%   99.7% / 98.2%
Mutants, all / control             100% / 100%     100% / 100%     100% / 100%
=================================  ==============  ==============  ==============

The port skew row gives sign-off's figure, the worst of its port-skew
items over both modes and three corners. For releases 1.5 and 1.6 that is
the shift mode at SS, whose bound is 0.5 ns. In the ``func`` mode at SS,
against the 40 ps bound, the same layouts read 14.3 ps and 14.4 ps (read
in run r30, which rebuilt them equal by SHA-256).

The release 1.5 and 1.6 layouts of both runs are equal by SHA-256 (DEF
``667bed6e...`` and ``43e57cf0...``, netlist ``6533cafe...`` and
``f9d41ff2...``). Release 1.7's final DEF is ``fe65d206...`` and its netlist ``8e75356a...``.

A clean clone of ``d9f09a6`` passed ``.ci/run`` with an empty ``HOME`` in
17.9 minutes. ``signoff run --release`` was not run in this round.
