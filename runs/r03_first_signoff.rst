.. ============================================================================
.. r03_first_signoff.rst: first whole sign-off run on the routed design
.. ============================================================================

r03: First Whole Sign-off Run
=============================

The routed design of commit ``77aed31`` (placement of r02, clock tree with
the macro clock pins hung on the register tree, routing, repair and fill)
was given a whole sign-off run in both modes at the SS, TT and FF corners
(``signoff run signoff/drs.toml``, 19 minutes). The verdict was SIGNOFF
FAIL with 19 checks passed. The results are listed below.

=============  ========  ================================================
Check          Result    Figure or cause
=============  ========  ================================================
slack          pass      setup +29.2 ps, hold +13.0 ps, func and shift
clocks         pass      skew 22 ps, port skew 12 ps, latency 302 ps
electrical     pass      slew, capacitance and port buffers
routing        pass      no router marker, open or short
lvs            pass      metal and vias traced to every pin
drc            fail      M6.S.1 (2,584) and M7.S.2 (2,546), all on the grid
gatesim        error     final netlist unreadable (see below)
equiv, rtl     error     final netlist unreadable
structure      error     final netlist unreadable
crossings      error     final netlist unreadable
power, ir      error     final netlist unreadable
parasitics     fail      286 scan-enable nets without parasitics
record         error     no row in ``runs/signoff.csv`` yet
=============  ========  ================================================

The netlist reader stopped at ``Cannot add cell `\scan_enable_1_0' because
a signal with the same name was already created``. The scan-enable tree
named each buffer and its output net alike. The same 286 nets were the ones
without parasitics. Both come from one cause, fixed in the stitching stage
by naming the buffers ``scan_enable_buffer_*``.

The DRC markers lie where the M5 straps meet the M8 mesh: the connection
used split cuts on M6 and M7 at a 0.078 um pitch, and the small landing
pads between them break the M6 and M7 spacing rules. The grid is being
rebuilt with real M6 and M7 straps under the mesh crossings (r04).

Other figures of the run: 41,944 cells synthesized, die 43,653 um2, core
41,763 um2, cell area 9,006 um2, wire length 717 mm, 54,934 timed
endpoints. The bench, coverage and mutants passed as in CI. Goals passed at
8 records per cycle and 10 cycles of latency.
