.. ============================================================================
.. r15_area_recovery.rst: runs r15 and r16, the area-recovery outline
.. ============================================================================

r15 and r16: Area-Recovery Outline
==================================

Runs r15 and r16 built release 1.4, the block at 800 ps in the outline of
*drs Delivery-Rate Sampler: Specification*, section 11.1: core 268.272 x
131.76 um, die 272.592 x 136.08 um (37,094 um2), against 43,653 um2 before.
The RTL is that of release 1.3. Run r15 is the first trial at the frozen
outline (commit ``17fca8c``), run r16 the release layout after the
scan-enable tree was sized again (commit ``c77122a``). Both ran in the main
build on 8 threads, and both went to a whole sign-off. The release 1.3
figures for comparison come from runs r13 and r14, and from its layout
rebuilt from commit ``4fed7cf`` (the flow of ``fb5315e``), which gave the
final slack of run r13b again.

1. Outline and Grid
===================

The floorplan script holds the new core as a constant. The column budget
leaves 0.55 um between the pair and the east strip, and the script stops
if the pair would reach into the strip. The sample pins now start over the
column between the field and the pair. The M9 and M7 pitch went from 18.56
to 16.96 um, so each net keeps 16 straps and each strip a pair. The
hand-off check takes the size and the strap count from the plan. On the
release 1.3 abstract it fails::

    FAIL  size 292.896 x 149.04 um, planned 272.592 x 136.08

``make pin-check`` compares the sides and order of ``pins.csv`` with those
of release 1.0 and the abstract's size with the plan. It passes on the new
views and fails on a copy of ``pins.csv`` with ``ack_data[1]`` and
``ack_data[2]`` swapped::

    FAIL south edge: pin 20 is ack_data[2], release 1.0 has ack_data[1]

2. First Trial, r15
===================

The floorplan check's region lines after detailed placement are listed
below, against release 1.3 (run r14) and the shares planned before the
trial.

====================  ==============  =========  ==========  ==========
Region                Release 1.3     Planned    r15         r16
====================  ==============  =========  ==========  ==========
Bank field, north     5.3%            about 8%   6.0%        5.9%
Bank field, south     6.5%            about 8%   6.2%        6.1%
Middle band           35.4%           about 60%  56.4%       55.6%
Controller            36.2%           about 41%  42.0%       41.8%
Output column         not a region    about 45%  52.1%       51.6%
Whole core            53.9%                      63.8%       63.5%
====================  ==============  =========  ==========  ==========

The placed slack at SS, with scan flops, clock gates, OCV and uncertainty
and an ideal clock, was +42.5 ps, the worst stage the S8 append path. The
global route first overflowed by 4 tracks on M2 and 1 on M4. The routing
script lowered those reserves (M2 0.35 to 0.30, M4 0.10 to 0.05) and the
next route had no overflow. Its slack at SS was -87.3 ps on global-route
wires. After detailed routing and the routed repair the flow read +14.7 ps
setup at SS and +11.9 ps hold at FF.

The whole sign-off of r15 ended in SIGNOFF PASS (29 passed, the record
check not applicable under ``--record``) with every goal met. Static IR on
this trial grid was 2.78% on VDD (19.4 mV at the mouth of bank 0's channel)
and 2.08% on VSS, under the 3% limit and close to the 2.7% estimated
before the trial. The project's own clock check failed::

    FAIL slow: registers spread over 43.9 ps, limit 40.0

3. Scan-Enable Tree
===================

The scan-enable tree of releases 1.0 to 1.3 halved its loads until a group
fitted 20, which left 12.5 scan pins a leaf and 1,161 buffers on four
levels. The signal is static in both modes, and only the 320 ps slew limit
binds (specification, section 15). The tree now cuts each level into as
few groups as the fanout allows: 40 pins a leaf on ``BUFx4f``, 16 leaves on
``BUFx8``, one ``BUFx16f`` root, 344 buffers. On a trial build the setup
repair of the placement stages then removed the leaves' structure and put
460 ``rebuffer`` cells (inverter pairs) into the tree's cone, on paths with
about 5 ns of slack. The tree's nets are now held through the repairs,
while its buffers may still be resized. The worst leaf slew after the
stage is 111 ps at SS, at 50 fF.

============================  ===============  ===============
Scan-enable tree              Release 1.3      Release 1.4
============================  ===============  ===============
Buffers as built              1,161            344
Buffers at the end            1,161            344
Repair buffers in its cone    3                4
Levels                        4                3
Area at the end               86.9 um2         64.6 um2
============================  ===============  ===============

With the new tree the global route needed no lowered reserve, and its
slack at SS was -45.3 ps. The register spread fell to 39.3 ps.

4. Release Layout, r16
======================

The whole sign-off of r16 ended as listed below (14.2 minutes). Its routed
picture is ``runs/r16_layout_routed.png`` (M8, M9 and fill not drawn).

::

    PASS  ir           2 of 2 items passed, 664 s
    PASS  clocks       10 of 10 items passed, 793 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals read ``die_area_um2`` 37,094 (at most 37,100, and 37,094 to
37,095 for the frozen outline), ``period_ns`` 0.8, ``power_mw`` 85.951 (at
most 90.1) and ``hold_slack_ns`` 0.007822 (at least 0.005). The own checks
passed: SLVT 5.65% of 50,393 cells, the clock check, 8 chains of 1,595 to
1,596 flops, scan shift through every chain, the four-state check, the
floorplan check, the hand-off check and the pin check.

The slack by mode and corner is listed below in ps.

=========  ========  ========  ========  ========  ========  ========
Mode       Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
=========  ========  ========  ========  ========  ========  ========
``func``   +16.6     +27.0     +124.7    +16.6     +176.3    +7.8
``shift``  +5,586.9  +27.0     +5,704.0  +16.6     +5,771.1  +7.8
=========  ========  ========  ========  ========  ========  ========

Release 1.3 read +12.3 ps setup at SS and +12.9 ps hold at FF. The flow's
routed repair read +10.2 ps hold at FF, 2.4 ps above sign-off.

The placed slack by stage (SS, scan flops, gates, OCV, uncertainty, ideal
clock, ``make endpoint-count ENDPOINT_SLACK=1000``) had no stage below
+46.4 ps. The worst stages are listed below.

==========================  ========  ==============================
Stage of the endpoint       Worst ps  Worst paths start in
==========================  ========  ==============================
S8 sample assembly          +46.4     S7 state registers
P port registers            +55.4     P port registers
S3 bank read registers      +57.3     bank macros
S6 reduction 4 to 1         +58.0     S5 reduction 8 to 4
S8 append path              +62.7     S8 append path
Bus stages                  +81.2     bus stages, bus input
S7 conn-state write         +99.8     S6 reduction 4 to 1
==========================  ========  ==============================

The clock report after routing is listed below, in ps from ``clk``.

=======  =====  =====  =====  ======  ================  ================
Corner   Mean   First  Last   Spread  Macros from mean  Port registers
=======  =====  =====  =====  ======  ================  ================
SS       338.6  316.8  356.0  39.3    -32.9 to +6.2     -9.6 to +14.1
FF       187.7  176.6  199.4  22.9    -17.5 to +4.9     -6.9 to +10.9
=======  =====  =====  =====  ======  ================  ================

Every macro pin is listed in ``build/backend/checks/clock.log``. The worst
are bank 1's two macros at -32.9 and -32.4 ps at SS. The stage chose their
tap at -10.5 ps on placement parasitics, and routing moved them 22 ps
earlier. Sign-off gives a port skew of 14.8 ps (at most 40), a clock
latency of 340.5 ps and a clock slew of 48.8 ps at TT (at most 60).

The clock-gating checks at all 77 gates, by ``make gating-report``, are
listed below.

======  ======  ===============  ==============  ==============================================
Mode    Corner  Worst setup      Worst hold      Gates of the worst
======  ======  ===============  ==============  ==============================================
func    SS      +32.7 ps         +230.5 ps       ``u_sample_queue.u_next_gate``, ``u_append.u_head_gate``
func    FF      +217.7 ps        +108.9 ps       ``u_sample_queue.u_next_gate``, ``u_append.u_head_gate``
shift   SS      +5,587.7 ps      +230.5 ps       same
shift   FF      +5,772.7 ps      +108.9 ps       same
======  ======  ===============  ==============  ==============================================

Release 1.3 had +54.2 ps setup at SS and +108.7 ps hold at FF. Static IR
is 2.72% on VDD (19.1 mV at the macro clock buffer of bank 4) and 2.16% on
VSS, against 2.27% on VDD in release 1.3.

5. Congestion
=============

``make route-congestion`` sets the router's guides against the track length
of each layer, by region: wire demand only (guides longer than a gcell),
supply straps not taken off. No layer of any region overflowed. The shares
of r16 and of the release 1.3 layout are listed below.

==========================  ============  ======  ======  ======  ======  ======  ======
Region                      Layout        M2 H    M3 V    M4 H    M5 V    M6 H    M7 V
==========================  ============  ======  ======  ======  ======  ======  ======
Bank channels               1.3           2.6%    10.3%   20.8%   12.3%   27.0%   15.3%
Bank channels               1.4           3.2%    13.1%   22.9%   17.2%   29.7%   19.1%
Over the north bank row     1.3           -       -       -       4.0%    43.5%   11.7%
Over the north bank row     1.4           -       -       -       3.7%    51.5%   9.9%
Over the south bank row     1.3           -       -       -       6.3%    49.6%   15.9%
Over the south bank row     1.4           -       -       -       5.9%    56.2%   14.3%
Middle band                 1.3           17.6%   24.7%   34.5%   13.5%   28.1%   15.2%
Middle band                 1.4           29.4%   38.1%   55.1%   21.0%   45.2%   19.5%
Connection-state channel    1.3           13.4%   33.5%   30.4%   21.5%   26.6%   24.4%
Connection-state channel    1.4           13.8%   37.2%   31.1%   25.8%   27.0%   31.6%
Controller                  1.3           15.0%   25.3%   32.7%   12.1%   28.1%   15.8%
Controller                  1.4           14.8%   28.1%   34.1%   12.9%   30.4%   17.4%
==========================  ============  ======  ======  ======  ======  ======  ======

The middle band, 22% shorter, carries the same read data, so its
horizontal layers rose most (M4 34.5% to 55.1%). Over the macro rows only
M6 routes horizontally and carries the bus. The bank channels changed
little.

6. Cells and Power
==================

``make cell-classes`` splits the standard-cell area of the final layout by
class, as listed below, against the release 1.3 layout.

==========================  ====================  ====================
Class                       Release 1.3           Release 1.4
==========================  ====================  ====================
Logic                       3,143.4 (29,672)      3,151.1 (29,458)
Scan flops                  4,653.0 (12,765)      4,653.0 (12,765)
Repair buffers              453.3 (5,191)         417.1 (4,732)
Hold buffers                235.0 (3,328)         173.8 (2,152)
Clock tree                  130.5 (899)           124.1 (865)
Scan-enable tree            86.9 (1,161)          64.6 (344)
Clock gates                 20.5 (77)             20.5 (77)
Taps                        200.6 (6,878)         182.9 (6,272)
All standard cells          8,923.2 (59,971)      8,787.0 (56,665)
==========================  ====================  ====================

Areas are in um2 with the cell count in parentheses. The buffers and
inverters on the wires from the first bus stage to the second fell from
2,836 cells (268.5 um2) to 2,188 cells (247.8 um2).

The power on the sustained workload at TT is 85.95 mW against the goal of
90.1 mW. The groups are listed below in mW with the cell count in
parentheses, against release 1.3 (r13).

=====================================  ================  ================
Group                                  Release 1.3       Release 1.4
=====================================  ================  ================
Clock tree buffers                     3.54 (881)        3.45 (847)
Macro clock buffers                    0.12 (18)         0.12 (18)
Clock gates                            0.06 (77)         0.06 (77)
Flops behind a clock gate              2.88 (10,257)     2.90 (10,257)
Flops on the ungated clock             5.88 (2,508)      5.81 (2,508)
Combinational logic                    3.70 (29,252)     4.41 (28,867)
Hold buffers                           0.59 (3,328)      0.45 (2,152)
Other repair buffers                   9.02 (5,611)      8.79 (5,323)
Scan-enable tree                       0.00 (1,161)      0.00 (344)
``fakeram_256x64``, Liberty view       13.84             13.94
``fakeram_256x128``, Liberty view      7.10              7.03
Macros, stated figures                 39.00             39.00
Total                                  85.73             85.95
=====================================  ================  ================

7. Not Run or Open
==================

Only one outline was tried: the first trial met every target but the
register spread of the project's clock check, and the second layout met
all of them, so no smaller outline was tried. The macro taps are still
chosen on placement parasitics, and bank 1 ended 32.9 ps from the mean,
within 40 ps. The hold at FF (+7.8 ps) is 5 ps less than in release 1.3,
above the 5 ps goal. The repair's reason for rebuilding the scan-enable
tree was not traced further than its slack. The macro paths, macro power
and drop rest on the typical-only views.
