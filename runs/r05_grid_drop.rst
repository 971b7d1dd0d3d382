.. ============================================================================
.. r05_grid_drop.rst: grid reworked for the static drop limit
.. ============================================================================

r05: Grid Reworked for the Drop Limit
=====================================

The drop of r04 (30.0% on VDD, 19.8% on VSS) was traced on the voltage map
to two places. In the west strip the cell density is about 9.4 uA/um2,
twice the average, and its one VDD M5 strap carried about 100 uA per um for
27 um to the only VDD M6 strap, which then ran 25 um over a macro to the
nearest VDD M7 strap. Each macro's M5 straps also met only one M6 strap of
each net. The rails themselves dropped under 1 mV.

The grid was rebuilt with shorter spans on every lower layer (commit
``04a92c7``): M5 at 5.4 um per net, M6 at 0.288 um and 8.64 um per net
across the whole core, and M7, M8 and M9 as adjacent VDD/VSS pairs, with
one M9 pair in each edge strip. Cut pitches and the grid-stage router check
are unchanged. The hand estimate was about 12 mV under a macro and 13 to 14
mV in the west strip.

The figures before and after are listed below.

=============================  ==================  ===================
Figure                         r04                 r05
=============================  ==================  ===================
Drop, VDD                      210 mV (30.0%)      15.8 mV (2.26%)
Drop, VSS                      139 mV (19.8%)      15.3 mV (2.18%)
Worst VDD node                 (12.9, 3.0)         (39.6, 44.6)
M5 / M6 / M7 under supply      8.0 / 3.5 / 2.7%    10.0 / 8.5 / 6.7%
Global-route overflow          0                   0
Setup at SS after routing      +20.3 ps            +17.5 ps
Hold at FF after routing       +13.3 ps            +10.0 ps
Sign-off drc, grid, routing    pass                pass
=============================  ==================  ===================

Both worst nodes now lie at the mouth of the pin channel between the halves
of banks 0 and 4, among dense buffers. The figures come from the
sign-off checks power, ir, drc, grid and routing on this layout. The whole
run follows in r06. The sign-off drc ran on 90 of the die's 450 windows, as
it does by default.
