.. ============================================================================
.. r18_eco_ready_base.rst: runs r18 and r19, the base layout with spare cells
.. ============================================================================

r18 and r19: Base Layout with Spare Cells
=========================================

Runs r18 and r19 built release 1.5, the layout of ``drs`` in the release 1.4
outline with a kit of spare cells for metal-only changes and the margins
of *drs Delivery-Rate Sampler: Specification*, section 18. The RTL is that
of release 1.4. Run r18 is the first trial with the kit (commit
``55352c3``), at placement and global route and then through a whole
sign-off. Run r19 is the release layout (commit ``e89bbc6``, with the clock
check of ``2a35002``). Both ran in the main build on 8 threads. The
release 1.4 figures come from run r16.

1. Trial at Placement and Global Route, r18
===========================================

The first kit had 101 clusters: the 15 x 8 lattice kept 88 points, 22 of
them moved into the bank pin channels, whose keep-outs were cut around
them, each strip had six, and one was added for reach. The trial figures
before detailed routing are listed below.

=================================  ==================  ==================
Figure                             Bound               r18
=================================  ==================  ==================
Region share, worst (middle band)  <= 65%              56.9%
Bank fields north and south        <= 65%              7.8% and 7.9%
Controller, output column          <= 65%              42.5% and 52.5%
Placed slack at SS (scan flops,    >= -40 ps           +53.1 ps
gates, OCV, uncertainty)
Global-route overflow              0                   0
Register spread at SS after the    <= 35 ps (routed)   37.2 to 31.8 ps
tree, before and after the feeds
Macros from the mean after the     within 30 ps        61.9 to 37.6 ps
tree, before and after the feeds
=================================  ==================  ==================

The kit report on the placed layout passed its record, tie, open-output,
reach and scan checks (every register within 16.9 um of a cluster) and
failed its clock check, as it must before the tree: every spare flop's
clock pin was still on the port net. Routing went ahead from there.

2. Sign-off of the First Layout, r18
====================================

After routing, the feeds step moved the register spread at SS from 54.4 to
34.2 ps and the macros from 32.0 to 10.7 ps of the mean. The whole sign-off
ended as follows::

    FAIL  ir           1 of 2 items passed, 818 s
            fail drop/VSS: 3.5361 % (at most 3), 24.8 mV at clkbuf_leaf_35_clk (32.562, 10.26)
    SIGNOFF FAIL drs (not signed off): 28 passed; failed: ir

Setup at SS was +10.2 ps and hold at FF +10.3 ps, against the base margins
of +15 and +10 ps.

The drop sat at the foot of bank 0's south channel. The cut in the
channel's keep-out around a spare cluster had let the tree place the leaf
buffer of 30 bus stage 1 flops (a BUFx12f that switches every cycle) in the
channel, far from the straps. The channels hold no registers, so the kit
was kept out of them: their keep-outs became obstacles for the clusters
(commit ``3ef3035``), and the kit fell to 88 clusters.

The worst setup paths ran from ``txbus_in`` to bus stage 1 through three
hold buffers (278 ps at SS)::

    txbus_in[498] (in)        0.7527 v
    hold9821/Y (HB3xp67)      0.8312 v
    hold9822/Y (HB3xp67)      0.9184 v
    hold9823/Y (HB4xp67)      1.0315 v
    slack (MET)               0.0102

The same path kept 61.3 ps of hold slack at FF. The chains were placed
after the tree on placement wires, and the feeds moved their capture
registers afterwards. A step after the last routed repair now takes out one
buffer a chain where the path keeps its hold margin and 3 ps without it,
and the port references are read again with each extraction (commit
``6a8c902``). In a trial build of that step it took out 13 buffers and the
flow's setup went from +7.5 to +15.2 ps. The worst hold path was a spare
flop's scan output (``spare_39_flop_0``). The flow's routed repair had read
13.4 ps there, 3.1 ps above sign-off, so its target went from 13 to 14 ps.

3. Release Layout, r19
======================

The release layout's ``make signoff`` ended with SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, levels, faults, record, the last because
``--record`` wrote the figures) in 21.7 minutes, and every own check
passed: SLVT 6.14% of 51,948 cells, the clock check, 8 chains of 1,606 to
1,607 flops, scan shift through every chain, the four-state check (no
unknown control output or gate enable in 200 cycles), the floorplan check,
the hand-off check, the pin check, ``lef-compare`` and the kit report with
its self-test. The routed picture is ``runs/r19_layout_routed.png``.

::

    PASS  ir           2 of 2 items passed, 910 s
    PASS  clocks       10 of 10 items passed, 1060 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The slack by mode and corner is listed below in ps.

=========  ========  ========  ========  ========  ========  ========
Mode       Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
=========  ========  ========  ========  ========  ========  ========
``func``   +19.8     +23.3     +127.9    +19.5     +174.8    +13.7
``shift``  +5,598.3  +23.3     +5,709.4  +19.5     +5,765.2  +13.7
=========  ========  ========  ========  ========  ========  ========

The worst setup paths are ``txbus_in[40]`` and ``ack_data[69]`` into their
port registers. The flow's routed stage read +15.7 ps setup and +14.2 ps
hold, and found no hold buffer to take out. The figures of the release
layout against release 1.4 are listed below.

==================================  ====================  ====================
Figure                              Release 1.4 (r16)     Release 1.5 (r19)
==================================  ====================  ====================
Power at TT, sustained workload     85.95 mW              86.51 mW
Static drop, VDD / VSS              2.72% / 2.16%         2.21% / 1.92%
Register spread at SS / FF          39.3 / 22.9 ps        33.0 / 26.3 ps
Macro clock pins from the mean, SS  -32.9 to +6.2 ps      -15.8 to +10.7 ps
Mean insertion at SS                338.6 ps              347.8 ps
Port skew (sign-off)                14.8 ps               16.4 ps
Clock slew at TT (sign-off)         not recorded          49.0 ps
Gating checks, worst setup / hold   +32.7 / +108.9 ps     +41.9 / +100.8 ps
Region share, worst                 55.6%                 56.7%
Core filled after placement         63.5%                 64.0%
Placed slack at SS                  +46.4 ps              +64.2 ps
Global-route overflow               0                     0
Cells without taps (SLVT)           50,393 (5.65%)        51,948 (6.14%)
==================================  ====================  ====================

The clock feeds moved 5 groups after the tree (spread 43.3 to 35.0 ps on
placement wires, macros within 11.9 to 12.2 ps) and 2 groups on extracted
wires after the routed tree repair (36.4 to 33.0 ps, macros within 15.8 ps
before and after). Its first round after routing moved 6 groups and was
taken back at 38.4 ps, and the two rounds that moved bank 0's macro gate
put the macros 18.3 ps out and were taken back too. That gate's move had
been foreseen at +6.8 ps and came out at +17.3 ps, so the estimate from the
tap's arrival misses by up to 10 ps on a macro tap.

4. Kit Report and Reach Table, r19
==================================

``make spare-report`` on the release layout found 88 clusters and 1,320
cells at their created places and sizes, every spare input on its
cluster's tie net, every gate output open, every spare flop on an ungated
leaf and in a chain (0 to 28 a chain), and every register within 17.0 um
of a cluster. Its self-test cut ``spare_0_inverter_0/A`` from its tie net
and removed cluster 68 (the south end of the west strip) in copies of the
layout, and the report failed on both::

    self-test spare_0_inverter_0/A on spare_0_inverter_0_A_eco: FAIL, as expected
      tie      layout: spare_0_inverter_0/A is on spare_0_inverter_0_A_eco, not on the tie net spare_0_tie_low
    self-test cluster 68 (txbus_stage1, 254 registers left beyond reach) removed: FAIL, as expected
      record   cluster 68 (txbus_stage1): all 15 cells are missing from the layout
      reach    u_through_bus.stage1[43]$_DFF_P_ at (2.94, 2.57) is 37.23 um from cluster 69
    spare_report self-test: PASS

The reach table on sign-off's slack at SS found no register below the tap
cost (28.3 ps) and 508 below the join cost (57.6 ps): 274 in the range
walker, 152 in bus stage 1, 46 in the read lanes, 20 in the sample
arithmetic, 8 in the output queue, 7 in the bank arbiter and 1 in the
append path, at most 15.9 um and on average 8.1 um from a cluster
(specification, section 18.5).

5. Routing Demand
=================

``make route-congestion`` sets the router's guides against the track
length of each layer by region (wire demand only, supply straps not taken
off). No layer of any region overflowed. The shares of release 1.4 (r16),
of the trial (r18) and of the release layout (r19) are listed below.

==========================  ======  ======  ======  ======  ======  ======  ======
Region                      Layout  M2 H    M3 V    M4 H    M5 V    M6 H    M7 V
==========================  ======  ======  ======  ======  ======  ======  ======
Bank channels               r16     3.2%    13.1%   22.9%   17.2%   29.7%   19.1%
Bank channels               r18     3.8%    16.2%   23.5%   17.3%   30.8%   20.5%
Bank channels               r19     3.3%    12.8%   22.8%   16.6%   29.1%   18.5%
Middle band                 r16     29.4%   38.1%   55.1%   21.0%   45.2%   19.5%
Middle band                 r18     29.5%   36.6%   53.9%   19.4%   44.7%   19.6%
Middle band                 r19     30.8%   39.3%   56.7%   22.3%   46.9%   21.2%
Controller                  r16     14.8%   28.1%   34.1%   12.9%   30.4%   17.4%
Controller                  r18     14.8%   28.4%   34.6%   12.9%   30.9%   17.2%
Controller                  r19     17.9%   30.0%   37.4%   13.1%   31.6%   17.5%
==========================  ======  ======  ======  ======  ======  ======  ======

The kit's tie nets are short (two rows a cluster), so the demand moved by
under 3.3 points on any layer.

6. Cell Area by Class
=====================

``make cell-classes`` splits the standard-cell area by class, as listed
below in um2 (cells), against release 1.4.

==========================  ====================  ====================
Class                       Release 1.4 (r16)     Release 1.5 (r19)
==========================  ====================  ====================
Logic                       3,151.1 (29,458)      3,143.3 (29,472)
Scan flops                  4,653.0 (12,765)      4,653.0 (12,765)
Repair buffers              417.1 (4,732)         399.1 (4,832)
Hold buffers                173.8 (2,152)         185.0 (2,228)
Clock tree                  124.1 (865)           140.3 (908)
Scan-enable tree            64.6 (344)            64.4 (346)
Clock gates                 20.5 (77)             20.5 (77)
Spare cells                 none                  160.4 (1,320)
Taps                        182.9 (6,272)         182.9 (6,272)
All standard cells          8,787.0 (56,665)      8,948.9 (58,220)
==========================  ====================  ====================

The spare flops count with the spare cells, not with the scan flops. The
bus stage-to-stage buffers are 2,274 cells and 223.7 um2 (2,188 and
247.8 um2 in release 1.4).

7. Not Checked
==============

The reach table prices a join at the kit's full reach of 20 um and not at
each register's own distance. The feeds step's estimate of a move misses by
up to 10 ps on macro taps, so rounds are judged after the move. The
incremental global routes of the feeds and hold steps warned that the
routes in memory overflowed by 9 and 20 tracks after the repairs (the
detailed router finished clean and sign-off's routing and DRC passed). The
mean insertion at SS, 347.8 ps, is 2.2 ps under the project's own bound of
350 ps.
