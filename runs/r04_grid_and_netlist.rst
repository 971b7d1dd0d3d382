.. ============================================================================
.. r04_grid_and_netlist.rst: grid spacing, netlist names and the first drop
.. ============================================================================

r04: Grid Spacing, Netlist Names and the First Drop Figure
==========================================================

Two faults of r03 were fixed and the layout rebuilt from the floorplan
(commits ``b750e0a`` and ``c3e7d24``).

The scan-enable tree now names its buffers ``scan_enable_buffer_*`` and its
nets ``scan_enable_*``. The sign-off checks that read the final netlist then
ran: structure, equiv, rtl, crossings, parasitics and gatesim all passed,
gatesim with 20 of 20 runs on the synthesized and the final netlist from
three random starts and from all ones. The rtl check proved all but 112 of
40,080 compare points (pending-queue data bits), which rest on 20,000
random cycles.

The grid lost its split cuts. M6 and M7 now carry 0.544 um straps only
under the M8/M9 mesh, whose pitch went from 40 to 36 um so that the core
holds 8 M9 and 4 M8 straps per net, and the via arrays use the cut pitches
that the deck accepts. A router check of the supply nets at the end of the
grid stage now stops the flow on any marker. It was seen to stop the old
grid with 40,280 markers.

The results before and after are listed below.

==================================  =====================  ================
Figure                              r03                    r04
==================================  =====================  ================
Router markers on VDD and VSS       40,280                 0
Sign-off drc, M6.S.1 / M7.S.2       2,584 / 2,546          0 / 0
Global-route overflow               0                      0
Setup at SS after routing (flow)    +50.0 ps               +20.3 ps
Hold at FF after routing (flow)     +15.1 ps               +13.3 ps
Power, workload                     not read               127.1 mW
Drop, VDD                           not read               210 mV (30.0%)
Drop, VSS                           not read               139 mV (19.8%)
==================================  =====================  ================

The drop misses the 3% limit by a factor of ten. The sign-off report names
the worst nodes in the west strip beside the macro rows::

    fail drop/VDD: 29.975 % (at most 3), 210 mV at rebuffer16912 (12.879, 2.97)
    fail drop/VSS: 19.844 % (at most 3), 139 mV at hold19147 (12.771, 145.8)

Two causes are seen. Across the core, M5 straps 0.12 um wide run up to
36 um between M6 straps, which alone gives about 29 mV (w L^2 R / 8 with
46 uA per um on a strap of 3.9 ohm per um). Beside the macro rows the M6
straps stop at the macros, so in the 12 um strips current reaches M7 only
where a strap of that net happens to lie. The power is also 127 mW against
the plan's estimate of 75 mW. The grid is reworked in r05.
