.. ============================================================================
.. r06_signoff.rst: whole sign-off run on the reworked grid
.. ============================================================================

r06: Whole Sign-off Run
=======================

The layout of r05 was rebuilt in the main build folder from commit
``04a92c7`` (``make gds``, 1.5 minutes from the floorplan on) and given two
whole sign-off runs in both modes at the SS, TT and FF corners. The first,
with ``--record``, wrote ``runs/signoff.csv``; it passed every check and
failed only on the pending rows that no longer had anything under them,
which were then removed. The second run, on the same layout with an empty
pending list (commit ``136e32a``), is the one quoted here. It ended::

    figures: ... setup_slack_ns=0.027131 hold_slack_ns=0.008993 ...
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks and their figures are listed below.

=============  ========  =====================================================
Check          Result    Figure
=============  ========  =====================================================
slack          pass      setup +27.1 ps, hold +9.0 ps, both modes, all corners
clocks         pass      latency 330 ps at SS, skew 40.5 ps, port skew 21.3 ps
electrical     pass      slew, capacitance, port buffers
drc            pass      no marker outside the rules that stock blocks break
lvs            pass      metal and vias traced to every pin
routing        pass      no router marker, open or short
power          pass      127.7 mW on the sustained workload
ir             pass      2.26% (VDD), 2.18% (VSS) against 3%
gatesim        pass      20 of 20 runs on both netlists
equiv, rtl     pass      112 of 40,080 points rest on 20,000 random cycles
bench          pass      8.0 records per cycle, 10 cycles of latency
mutants        pass      30 of 30 and 20 of 20
goals          pass      die area 43,653 um2, throughput, latency
=============  ========  =====================================================

The project's own checks ran on the same layout (``make own-checks
floorplan-check``): SLVT 4.9% of 58,832 cells, clock spread 41 ps at SS
with the macros within 19 ps of the mean, eight chains of 1,579 to 1,580
flops, the scan shift simulation through every chain, no unknown control
output in 200 cycles after reset, and 35.7% in the fullest region.

Hold repair placed 9,065 buffers. About 4,400 of them sit on the scan paths
from one flop's output to the next flop's scan input, where adjacent flops
see up to 41 ps of clock spread, and about 1,150 at the port registers,
whose inputs have a minimum delay of 0 ps from the mean arrival.

The picture of the routed layout is ``r06_layout_routed.png``.
