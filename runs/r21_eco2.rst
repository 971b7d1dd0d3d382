.. ============================================================================
.. r21_eco2.rst: ECO 2 on the release 1.5 layout
.. ============================================================================

r21: ECO 2 on the Release 1.5 Layout
====================================

ECO 2 counts a range's uncorrectable rows as lost packets (*drs
Delivery-Rate Sampler: Interface*, section 8.2). It was made in the metal
layers of the routed release 1.5 database (the layout of r19 and r20,
rebuilt byte for byte in the main build) by ``flow/eco_spares.tcl``, from
the spare-cell patch ``eco/eco2/patch.txt`` that ``flow/eco2_patch.py``
generates from the release 1.5 netlist and layout. The layouts below were
judged by the flow's extraction (``eco slow`` lines of the stage log); the
final one was signed off under ``signoff/drs_eco2.toml`` in the main build
with ``--record``.

1. Trial of the round-lost join
-------------------------------

The first step joined ``round_lost`` to the new ``lost`` alone: each
round-lost select took the adder's sum, or the lost select where a bit has
no sum net, in place of the bypassed ``lost`` (13 moved pins, no kit cell).
It routed clean and cost the macro pins of the latest bits most of their
slack, because the join puts the loss adder's carry chain ahead of the 80 to
90 ps hold buffers of those pins. The table lists the worst endpoints, from
the flow's extraction at SS, in ps.

==========================  ===========  ===========
Endpoint                    Release 1.5  Join alone
==========================  ===========  ===========
``wd_in[115]``, copy 0      47.1         1.5
``wd_in[111]``, copy 0      31.7         5.9
``wd_in[117]``, copy 0      53.5         13.7
``wd_in[116]``, copy 0      60.6         14.5
``wd_in[112]``, copy 0      31.8         22.1
``wd_in[114]``, copy 0      59.2         28.6
``s7_word[115]``            174.2        135.4
==========================  ===========  ===========

So no later part of the change could spend time on the carry chain, and
the plan's figure ``U`` had to reach the adder ahead of the bypassed word.

2. Attempts
-----------

``U`` leaves the reduction's output register about 150 um west of the
adder. The layouts below were each built from the same release 1.5
database, with the worst setup slack of the flow's extraction at SS.

====  ==================================================================  ========
Try   Change                                                              WNS ps
====  ==================================================================  ========
A     The plan as written: operand select at S6 from ``U`` brought east   -274.3
      by two repeaters, range flag decoded at S6 (35 kit cells)
B1    Operand's low bits and the range flag registered at S5 in kit       -292.3
      flops, from the reduction's next count
B2    All 13 operand bits registered; S5 flags buffered per cluster       -65.4
B3    Round-lost joined at the sums, and at the lost select for bits 0,   -26.0
      10 and 12
B4    Low-bit registers 25 um west of the adder; loss flag split by its   -17.5
      load groups
B5    Register polarity taken from the entries (no inverter on bits 1,    -13.0
      3); router kept to M2 to M7 with M2 and M3 held back (B5b)           -12.7
C1    Select pins of the bypass muxes of lost bits 0 and 1 moved to the   -10.3
      bypass register's own output and its first inverter
C2    Low-bit registers of bits 2 and 3 55 um west of the adder           +1.2
====  ==================================================================  ========

Layouts that were tried and dropped: sums formed by kit XOR, XNOR or AOI22
cells on the carry (the taps on the full adders' ``CON`` outputs slowed the
chain by up to 50 ps, -151.7 and -70.2), the bypass muxes of bits 0 and 1
copied into kit AO22 cells (the RVT copy took 77 ps where the base cell
took 42, -58.3), the buffers behind the round-lost selects of bits 6, 10
and 12 left dead so that the selects drive the hold buffers (the select
cells were slower on the long wire, -41.7), a third repeater on the
figure's way east (-20 ps), and, after C2, a kit buffer beside the register
of operand bit 0 to drive its 25 um wire to the adder, together with the
carry moved to the fastest pin of the lost select of bits 10 and 12 (the
RVT buffer added 79 ps where the wire had cost 40, -17.4).

Sign-off's extraction read the layouts B5b and C2 at -5.95 ps and +9.03 ps
(``signoff run --only slack``). C2 was signed off in this run. Run r23
records a fourth layout, which meets the setup goal and replaced C2.

3. Sign-off
-----------

Sign-off of ``drs_eco2`` ran in the main build from commit ``fdf87ef`` with
``--record``, within ``make signoff``, after ``drs`` had passed on the
rebuilt release 1.5 layout (the same DEF and netlist, SHA-256 ``3da23948``
and ``cda7cd07``). Every check passed but the setup goal::

    PASS  frozen       11 of 11 items passed, 247 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  rtl          7 of 7 items passed, 575 s
    PASS  gatesim      24 of 24 items passed, 877 s
    FAIL  goals        12 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009029 (at least 0.015)
            note: nets_rerouted = 162, with no bound
    SIGNOFF FAIL drs_eco2 (not signed off): 29 passed; failed: goals

The goal stands in ``signoff/pending`` with its figure and cause, which
turns the verdict to SIGNOFF OPEN. The frozen check found ports, pins, pin
order, outline, placement, the clock tree, the base layers and V7 to M9 as
in release 1.5, with no cell added, removed, resized or moved. The figures
are listed below against release 1.5 (run r19).

==========================  ===============  ===============
Figure                      Release 1.5      Release 1.6
==========================  ===============  ===============
Setup, SS                   +19.8 ps         +9.0 ps
Hold, FF                    +13.7 ps         +13.7 ps
Power at TT                 86.5 mW          86.6 mW
Static drop                 2.21%            2.21%
Line and branch coverage    99.6 / 98.2%     99.7 / 98.2%
Mutants (all / control)     100 / 100%       100 / 100%
Nets rerouted               none             162
Register spread, SS         33.0 ps          33.0 ps
Macro pins from the mean    -15.8 to +10.7   -15.8 to +10.7
Scan chains                 8, 1,606-1,607   8, 1,606-1,607
==========================  ===============  ===============

The own checks passed on the ECO layout: SLVT 6.14%, the clock check, the
eight chains (12,853 flops) with scan shift through every chain, and no
unknown control output or gate enable in 200 cycles after reset.

4. Endpoints
------------

``make eco2-endpoints`` times the 82 changed endpoints on both layouts with
the flow's extraction. The worst of them are listed below in ps, setup at
SS and hold at FF.

=============================  ===========  ===========  ===========  ===========
Endpoint                       Setup, 1.5   Setup, 1.6   Hold, 1.5    Hold, 1.6
=============================  ===========  ===========  ===========  ===========
``wd_in[115]``, copy 1         46.3         1.2          38.7         38.9
``wd_in[115]``, copy 0         47.1         1.8          38.0         38.2
``wd_in[111]``, copy 0         31.7         9.2          53.9         54.1
``wd_in[117]``, copy 1         52.5         12.4         42.4         42.7
``wd_in[116]``, copy 1         60.2         14.6         37.6         37.9
``wd_in[112]``, copy 0         31.8         24.5         52.5         52.6
``wd_in[114]``, copy 1         58.8         29.2         39.6         39.7
``s7_word[68]``                253.6        91.1         77.0         73.0
``s7_word[115]``               174.2        135.9        50.2         50.4
``wd_in[112]``, copy 1         114.2        114.2        17.2         17.3
=============================  ===========  ===========  ===========  ===========

68 of the 82 endpoints lost setup slack, the ``round_lost`` pins of the
macros most, and none lost more than 0.2 ps of hold. Sign-off read the
worst, ``wd_in[115]`` of copy 1, at +9.0 ps and copy 0 at +10.6 ps, 7.8 ps
better than the flow.

5. Taps and joins
-----------------

``make eco2-costs`` compares, for every join and tap of the patch on a net
driven by a cell of the base or the kit, the cost that
``scripts/metal_change_cost.py`` predicts at the real distance (a join as a
wire of that length and an input on an x1 driver, a tap as the load on a
register output) with the delay from the flow's extraction: the driver's
own delay against release 1.5 plus the wire to the new pin. The means are
listed below, and the whole table is written to
``build/eco2/reports/costs.txt``.

==================================  =====  ============  ============
Kind                                Count  Predicted ps  Extracted ps
==================================  =====  ============  ============
Taps                                35     41.8          36.2
Joins                               43     33.9          39.4
Round-lost joins (1 to 9 um)        13     12.6          17.5
==================================  =====  ============  ============

The prediction holds on average for taps and joins at 10 to 60 um. It is
short by 5 to 25 ps on joins to the weak sum outputs of the full adders
(FAx1 ``SN``), whose delay the x1 NAND of the model understates, so the
reach table's join cost of 57.6 ps at 20 um stands for an ordinary x1
driver and not for an adder output.

6. Routing near the change
--------------------------

The global route of the touched nets reported no overflow, and the router
left no violation. ``scripts/eco2_wires.py`` counts the routed wire inside
the window from (195, 20) to (270, 110) um, around the connection-state
channel where the change stands, on both layouts.

=======  ==========  ==========  ========  =====================
Layer    1.5, um     1.6, um     Change    Of it, the ECO's nets
=======  ==========  ==========  ========  =====================
M2       11,305.9    11,335.4    +0.26%    194.5
M3       24,693.9    24,643.3    -0.20%    338.5
M4       20,706.2    20,852.9    +0.71%    247.6
M5       18,843.4    19,223.8    +2.02%    716.2
M6       27,026.0    27,567.7    +2.00%    592.7
M7       18,007.3    18,328.3    +1.78%    385.6
=======  ==========  ==========  ========  =====================

The stage holds back 60% of M2 and 50% of M3 from the global router, so
that the new wires rise above the adder's own, which cost 0.3 ps against
the base's holdback (B5 to B5b).

The 162 rerouted nets are the 57 new nets of the patch, the 98 nets whose
pins the patch changed (49 that lost pins, the tie nets of the used kit
cells among them, and 49 that gained pins), the 2 nets of the two dead
buffers, removed with their drivers' outputs, and 5 nets that the
detailed router moved out of the way: ``_14765_`` in the adder, ``_16083_``
beside the figure's tap at the reduction, and ``net231``, ``net8000`` and
``net898``, whose DEF routes are written differently while the layer
comparison finds no shape changed west of x = 84.6 um.

7. What failed on the way
-------------------------

* The plan's layout (try A) missed by 274 ps: ``U`` reaches the adder's
  first bits at about 650 ps, 100 ps after the bypassed word, and the range
  flag's tree of kit gates added 200 ps more.
* The first sign-off of a registered layout failed equiv and rtl: four
  kit flops found no partner in the synthesised netlist. They held their
  operand bits inverted, and the reduction's next count in the RTL lacked
  the hold term that the netlist folds into the register's input. The RTL
  now names the inverted bits and the hold term, and both checks pass.
* Sums formed on the carry by kit cells, copies of the bypass muxes in kit
  cells and dropped pin buffers each made the layout worse (section 2).
* A build with another ``PINNED`` rebuilt the base from synthesis, since the
  command line is part of each stage's key. The base came out byte for
  byte the same.
* The setup goal of 15 ps is missed by 6.0 ps at sign-off (section 3).
  Bit 10 of ``round_lost`` has no sum net of its own, so it takes the lost
  select, and a kit cell on the carry was no faster.
