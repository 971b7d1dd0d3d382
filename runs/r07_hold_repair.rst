.. ============================================================================
.. r07_hold_repair.rst: hold repair fixed at its causes
.. ============================================================================

r07: Hold Repair by Class
=========================

Run r06 placed 10,191 hold buffers, 17% of its 58,832 cells, as the report
below counts them on that layout. Run r06's record gave 9,065, a count
whose method was not kept. The report
``make hold-report`` (``flow/report_hold.tcl``) sorts every hold buffer of
the final layout by what it delays: a scan input, a path that starts at an
input port or ends at an output port, a macro pin, or any other register.
It also pairs each flop with the flop that feeds its scan input and counts
the pairs on one leaf clock net.

Two changes were made, both in the clock-tree stage and neither in the RTL
(commit ``3c79552``). First, the scan chains are ordered again once the tree
is built (``flow/scan_order.tcl``). A depth-first walk of the tree lists the
flops leaf by leaf, nearest first, and the walk is cut into eight chains of
equal length. The ports and chain lengths do not change. Second, the delay
cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair only. They fall
under the bar on small cells (``*xp*``), which keeps weak drivers out of
the logic against congestion. That reason does not apply to a hold path,
where one ``HB4xp67`` gives 43 ps at FF for the area of a ``BUFx4`` that
gives 20 ps (Liberty at 10 ps input slew and 1 fF). Of the 2,896 delay
cells in the final layout, 2,895 are hold buffers (the other 49 hold
buffers are ``BUFx2`` and ``BUFx4``), and hold repair resized
one buffer of the scan-enable tree (``scan_enable_buffer_1_109``) to an
``HB1xp67``.

1. Hold buffers by class
------------------------

The classes of the final layout, before and after, are listed below. The
sinks are the pins that the buffers delay, and the area is the buffers'
own. Both layouts were repaired to the same margins (15 ps after the tree,
10 ps after routing).

======================  =====================  =====================  ======================================================
Class                   r06 buffers / sinks    r07 cells / sinks      Cause read from the paths, and what was done
======================  =====================  =====================  ======================================================
Scan path               6,129 / 4,493          63 / 50                Chain neighbours on different leaves, up to 31 ps
                        (492 um2)              (3.8 um2)              apart at FF on the worst path. Chains ordered along
                                                                      the tree. The 50 sinks left lie where the walk
                                                                      changes leaf
Port register           2,809 / 740            1,768 / 1,108          Minimum input delay 0 ps from the mean arrival, and
                        (230 um2)              (141 um2)              the port registers sit beside their pins, so every
                                                                      input bit needs the hold time, 10 ps of uncertainty
                                                                      and the OCV of the tree as wire. Delay cells in
                                                                      place of buffer strings: 1.6 cells a sink, not 3.8
Macro input             66 / 105               48 / 60                The views' 50 ps hold at every corner. The macro
                        (5.2 um2)              (2.8 um2)              clocks are hung at the register mean, so most inputs
                                                                      meet it through their own logic. One delay cell a pin
Other                   1,187 / 736            1,065 / 696            Short paths between tree branches, mostly the S4 lane
                        (95 um2)               (65 um2)               registers (behind the lane gate) into the reduction's
                                                                      ``pair_newest`` at S5, whose leaf arrives about 33 ps
                                                                      later. Delay cells
Total                   10,191 (822 um2)       2,944 (212 um2)
======================  =====================  =====================  ======================================================

The scan order before and after, from the same report, is listed below.
Capture minus launch is the difference of the mean fast-corner clock
arrivals of the two flops.

=====================================  ==================  ==================
Scan pairs (flop fed by a flop)        r06                 r07
=====================================  ==================  ==================
Pairs traced                           12,535              12,629
On one leaf clock net                  5,077 (40.5%)       11,909 (94.3%)
Capture later than launch by > 10 ps   25                  1
Largest capture minus launch           +18.2 ps            +12.8 ps
Changes of leaf net along the chains   not counted         720
Chain lengths                          1,579 to 1,580      1,579 to 1,580
=====================================  ==================  ==================

For the port registers and the macro inputs, a string of buffers and one
delay cell were compared at the same hold margins. The buffers needed 3.8
cells and 0.31 um2 a port sink, the delay cells 1.6 cells and 0.13 um2,
and both layouts ended within 1 ps of each other in hold at sign-off. A
delay cell costs about 2.1 ps at SS for each ps at FF against 1.9 for a
``BUFx2``, which the port paths have room for. The delay cells were kept
for every class.

2. Sign-off
-----------

The layout was given two whole sign-off runs with ``--record`` in the main
build folder, the first on the working tree of ``6ce441f`` and the second on
commit ``a09da96``, with the same layout and the same figures. The first
renewed ``runs/signoff.csv`` (committed in ``a09da96``), and the second is
quoted here. It took 22.8 minutes with the own checks and ended::

    figures: ... power_mw=126.82 period_ns=0.889 setup_slack_ns=0.022213 hold_slack_ns=0.008265 ...
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures before and after are listed below.

===================================  ===============  ===============
Figure                               r06              r07
===================================  ===============  ===============
Setup, func, SS                      +27.1 ps         +22.2 ps
Hold, func and shift, FF             +9.0 ps          +8.3 ps
Hold, func, SS / TT                  +45.2 / +27.0    +28.6 / +25.4
Placed cells                         58,832           51,744
Cell area                            9,216 um2        8,613 um2
Power, sustained workload, TT        127.7 mW         126.8 mW
Static drop VDD / VSS                2.26% / 2.18%    2.27% / 2.20%
Port skew from the mean              21.3 ps          23.0 ps
SLVT share (own check)               4.9%             5.6%
===================================  ===============  ===============

The project's own checks passed on the same layout: eight chains of 1,579
to 1,580 flops, the scan shift simulation through every chain, no unknown
control output in 200 cycles after reset, the clock report, and 35.7% in
the fullest region. The worst setup path (S7 to S8) ends in a delay cell
(``hold18184``, 30 ps at SS) that hold repair put there for a short path
into the same S8 register. Run r06's worst setup path was not kept, so the
4.9 ps lost is not traced to it.
