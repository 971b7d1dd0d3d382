.. ============================================================================
.. r23_eco2_setup.rst: run r23, the fourth ECO 2 layout
.. ============================================================================

r23: ECO 2, the Fourth Layout
=============================

Run r23 built a fourth layout of ECO 2 on the release 1.5 database after the
release run of the third (run r22) failed on the 15 ps setup goal. It meets
the goal. The stage, its checks and the rule are those of run r21; only the
patch that ``flow/eco2_patch.py`` writes changed. The figures below come from
``make signoff SIGNOFF_ARGS=--record`` in the main build at commit
``119ce0c`` (the record it wrote is commit ``32b1b1b``), and the flow's own
figures from the ``eco slow`` lines of the
stage log and ``make eco2-endpoints``.

1. Cause
--------

Sign-off read four endpoints of the third layout (try C2) below the 15 ps
goal at SS. They are listed below with the cause found on each path. The
next endpoint, at 19.3 ps, was another ``wd_in`` pin of copy 0.

=============================  ========  ========================================================
Endpoint                       Slack ps  Cause
=============================  ========  ========================================================
``wd_in[115]``, copy 1         9.0       operand register 0's ``QN`` drove 11.4 fF (155.8 ps),
                                         half of it the 33 um scan wire to the next flop of its
                                         chain, and then an 80 ps hold buffer at each macro pin
``wd_in[115]``, copy 0         10.6      as above
operand register 0, ``D``      13.1      the figure reached the OAI22 on ``B2``, its slowest
                                         input for the rising output (37.9 ps against 28.7 ps
                                         on ``A1`` in the Liberty at SS)
operand register 2, ``D``      14.7      the figure passed the reduction's own INVx1 and then
                                         two kit inverters on its 115 um way east
=============================  ========  ========================================================

The pins of round-lost bit 10 had 38 to 39 ps of hold at FF, 28 ps above
the goal, while their hold buffers (HB1xp67) cost 76.5 ps at SS.

2. Fix
------

Four changes were made to the patch, each on one of the causes above:

* Figure bit 2 is taken from the input of the reduction's inverter by one
  kit inverter, which drives the whole way to the operand's data gate, in
  place of the base inverter and two kit stages (``FIGURE_ONE_STAGE``).
* Figure bit 0 takes ``A1`` of its OAI22 (``FIGURE_ON_FAST_PIN``). The
  inputs of each AND group are swapped with it, so the gate's function is
  unchanged.
* The scan input of the next flop of operand register 0's chain moves to a
  kit buffer in the register's own cluster (``SCAN_LOADS_BUFFERED``). The
  chain's order and polarity stay as they are.
* The two macro pins of round-lost bit 10 take one kit buffer in place of
  their hold buffers (``PIN_HOLD_BUFFERS_SWAPPED``). The hold buffers keep
  their places with their outputs open and their inputs tied low.

The patch passes the generator's rule check over 4,096 vectors. The RTL
patch and the cases are unchanged, since no change alters a logic
function. The layouts were
judged in the flow's extraction, and the last three by sign-off's slack
check alone (``signoff run --only slack``), as listed below.

====  ==================================================================  ========  ========
Try   Change against C2                                                   Flow ps   Sign-off
====  ==================================================================  ========  ========
D1    Figure bits 0 and 2 on ``A1``; operand 0's scan load on a kit AO22  -5.2      not run
D2    Figure bit 2 in one stage, only bit 0 on ``A1``                     +11.7     +17.5
D3    D2 and round-lost bit 10's pins on a kit buffer                     +15.7     +20.1
D4    D3 with the scan load on a kit buffer, not an AO22                  +15.7     +20.5
====  ==================================================================  ========  ========

From D3 on, the worst path of the flow and of sign-off is a path of the base
(``u_through_bus.stage1[40]``), not one of the change. D4 is the release
layout.

3. Sign-off
-----------

Both levels passed in one ``make signoff`` (44.3 min), with every own check.
The last lines were::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       11 of 11 items passed, 212 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  goals        13 of 13 items passed, 0 s
            note: nets_rerouted = 169, with no bound
    SIGNOFF PASS drs_eco2: 30 passed; not applicable: antenna, levels, faults, record

The own checks on the ECO layout gave SLVT 6.14%, the clock check, eight
chains of 12,853 flops, scan shift through every chain and no unknown
control output in 200 cycles after reset. The ECO picture stopped the first
run: it took the spare flop whose scan input moved for a list error. The
picture script now draws such a flop as a rewired cell (commit
``fc39896``), and ``make eco2-picture`` was run again. The figures are
listed below against the third layout.

=============================  ===============  ===============  ===============
Figure                         Release 1.5      C2 (r21)         D4 (r23)
=============================  ===============  ===============  ===============
Setup, SS                      +19.8 ps         +9.0 ps          +20.5 ps
Hold, FF                       +13.7 ps         +13.7 ps         +13.7 ps
Power at TT                    86.5 mW          86.6 mW          86.6 mW
Static drop                    2.21%            2.21%            2.21%
Kit cells used, clusters       none             71, 18           72, 18
Moved pins, dead base cells    none             85, 2            88, 4
Nets rerouted                  none             162              169
Minimum period at SS           783.3 ps         798.9 ps         783.3 ps
=============================  ===============  ===============  ===============

The minimum period is that of the SS timing model in the hand-off views.

4. Endpoints
------------

The worst changed endpoints of the flow's extraction are listed below in
ps, setup at SS and hold at FF, for release 1.5, C2 and D4.

=============================  ======  ======  ======  ======  ======  ======
Endpoint                       Setup                   Hold
-----------------------------  ----------------------  ----------------------
\                              1.5     C2      D4      1.5     C2      D4
=============================  ======  ======  ======  ======  ======  ======
``wd_in[117]``, copy 1         52.5    12.4    22.1    42.4    42.7    42.7
``wd_in[115]``, copy 1         46.3    1.2     29.9    38.7    38.9    35.9
``wd_in[111]``, copy 0         31.7    9.2     30.0    53.9    54.1    54.3
``wd_in[115]``, copy 0         47.1    1.8     30.3    38.0    38.2    35.2
``wd_in[112]``, copy 0         31.8    24.5    31.8    52.5    52.6    52.6
``wd_in[116]``, copy 1         60.2    14.6    33.9    37.6    37.9    37.9
operand register 0, ``D``      n/a     9.8     21.7    n/a     81.9    82.4
operand register 2, ``D``      n/a     6.5     42.8    n/a     60.5    61.1
=============================  ======  ======  ======  ======  ======  ======

57 of the 82 changed endpoints lost setup slack against release 1.5. The
most hold lost was 8.8 ps, at ``s7_word[67]`` (52.1 to 43.3 ps), since the
lighter load of operand register 0 shortens its earliest path as well.
Operand register 0's ``QN`` now drives 7.7 fF in 134.9 ps, and the adder's
first gate behind it is 7.4 ps faster on the sharper edge.

The endpoints as release 1.5 had them at sign-off are listed in
``runs/r23_eco2_endpoint_costs.txt``, written by ``make
eco2-endpoint-costs`` from the sign-off run of ``drs`` in this build: the
setup slack at SS and hold slack at FF on sign-off's layout and
parasitics, the two nearest kit clusters, and the cost of a tap and a join
that ``scripts/metal_change_cost.py`` predicts at the nearest one's
distance. The least setup slack was 33.4 ps (``wd_in[112]`` of copy 0,
11.1 um from cluster 62, tap 18.3 ps, join 33.1 ps), and no endpoint had
less setup slack than a tap or a join at its own distance would cost. The
join of ``round_lost`` cost more than that, since it also put the carry
chain on the path.

5. Taps, Joins and Routing
--------------------------

``make eco2-costs`` gave the means below. The two new taps, on operand
register 0's output and on the buffer behind round-lost bit 10's select,
cost 13.2 and -1.5 ps, the second a gain since the buffer's load fell.

==================================  =====  ============  ============
Kind                                Count  Predicted ps  Extracted ps
==================================  =====  ============  ============
Taps                                37     41.2          35.0
Joins                               43     33.9          37.4
Round-lost joins (1 to 9 um)        13     12.6          16.9
==================================  =====  ============  ============

``scripts/eco2_wires.py`` counted the routed wire in the window from
(195, 20) to (270, 110) um, as in run r21.

=======  ==========  ==========  ========  =====================
Layer    1.5, um     D4, um      Change    Of it, the ECO's nets
=======  ==========  ==========  ========  =====================
M2       11,305.9    11,333.1    +0.24%    193.2
M3       24,693.9    24,643.6    -0.20%    339.0
M4       20,706.2    20,918.6    +1.03%    314.4
M5       18,843.4    19,275.0    +2.29%    767.6
M6       27,026.0    27,532.6    +1.87%    569.8
M7       18,007.3    18,300.5    +1.63%    395.0
=======  ==========  ==========  ========  =====================

The 169 rerouted nets are the 58 new nets, the 99 nets whose pins moved (50
that lost pins and 49 that gained pins), the 4 output nets of the dead
cells, removed with them, and 8 nets that the router moved out of the way:
the five of run r21, ``_15055_`` beside round-lost bit 11's select, and
``net6781`` and ``net7896``, which run beside figure bit 2's new wire from
x = 85 to 141 um. The global route had no overflow and the router left no
violation.

6. Masks and Picture
--------------------

Twelve masks change, M2 to M7 and V1 to V6, as in run r21, and M1, the
base layers and V7 to M9 are those of release 1.5 (``make eco2-masks``).
The picture below shows the change's cells and wires over the
connection-state channel.

.. image:: r23_eco2_cells.png
   :width: 480

7. What Failed on the Way
-------------------------

* D1 put figure bit 2 on ``A1`` as well. The gate's falling output is
  slower from ``A1``, and the router gave the figure's wire 2.6 fF more, so
  that register lost 11.7 ps against C2 and the layout missed by 5.2 ps.
* D2 and D3 drove the scan load from a kit AO22 with one AND group on the
  register. The chain check follows only buffers and inverters and so
  would not trace the chain through it, and the scan buffer is a kit BUFx4
  from D4 on. The slot buffer that it displaced went to the next cluster,
  16 um away, on a path with 340 ps of slack.
