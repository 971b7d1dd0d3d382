.. ============================================================================
.. r02_placed_timing.rst: placed timing before and after two RTL fixes
.. ============================================================================

r02: Placed Timing and Two RTL Fixes
====================================

The first placement (RTL of commit ``6413f1a``, flow of ``abedbb2``) was
timed at the SS corner with ideal clocks, 5% OCV, 30 ps setup uncertainty,
scan flops in place and the 10% derate on the typical-only SRAM views. Two
groups failed before the flow's timing repair was added to stitching and
detailed placement:

* ``sample_ready`` (355 ps outside) to the output queue head, -266 ps. The
  ready input steered the pointer update, the ring read and the head load
  through about twelve gate levels and a fan-out of 160 flops.
* S0 to S1, -59 ps: ``s0_conn`` through the 256-entry segment table and the
  slot arithmetic into ``s1_next_row``.

Timing repair alone brought both to +30 and +48 ps, at the cost of 162
rebuilt cones. Both were then fixed in the RTL (commit ``aac83a0``). The
queue now keeps a prefetched next head, so ``sample_ready`` only picks among
registers, and the segment table is read for both port-buffer heads a cycle
ahead of S0, with a correction when a close leaves S0 on the same edge. The
latency stays 10 cycles and the bench figures are unchanged.

The worst slack by stage is listed below (ps, placed, timing repair on).

=========================  ==========  ==========
Group                      abedbb2     aac83a0
=========================  ==========  ==========
Segment lookup (P)         n/a         +40.4
S0 to S1                   +47.6       +60.7
S2 bank commands           +101.9      +63.9
S3 macro read, syndrome    +64.3       +64.2
S4 correction, rotation    +60.0       +66.3
S5/S6 reduction            +106.8      +79.4
S7 connection-state loop   +58.0       +36.2
Accumulator loop           +147.3      +105.7
Input ports                +30.3       +64.9
``scan_en`` at 400 ps      +38.8       +22.7
Total negative slack       0           0
=========================  ==========  ==========

At ``aac83a0`` the placed design has 47,776 cells with 6,878 taps, 12,637
flops (all scan), 9.3% SLVT, and 53.6% core utilization. By region it is
5.5% (north bank field), 6.7% (south bank field), 34.7% (middle band) and
35.8% (controller), so no region is near the 65% bound. The eight chains
hold 1,579 or 1,580 flops. The placed netlist was proved equal to the RTL,
and the early sign-off run passed its constraint and tap checks.

Not yet checked at this stage: hold (clocks are ideal), the clock tree, the
global-route overflow, and the drop on the grid.
