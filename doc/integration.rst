.. ============================================================================
.. integration.rst: delivery-rate sampler chip integration notes
.. ============================================================================

=======================================
drs Delivery-Rate Sampler: Integration
=======================================

The delivery-rate sampler ``drs`` is delivered as a hard block of one flat
ASAP7 level, 292.896 x 149.04 um, with one clock ``clk`` of 889 ps, 18 SRAM
macros inside and its supply pins on M9. The ports and their behaviour are
given in *drs Delivery-Rate Sampler: Interface*, and the design in *drs
Delivery-Rate Sampler: Specification*. These notes give what the chip level
needs to place, route, time and test the block.

Sections 1 to 8 describe release 1.0. Their figures come from the release
run r08, a whole sign-off of commit ``f500363`` in a fresh clone, and from
the final layout that it built (``build/backend/final``). The latency
figures come from the testbench on the RTL and on the final netlist in the
same run. Section 9 gives what release 1.1 (ECO 1) changes, which is little
for the chip: the abstract, the pins and the supply stay.


1. Views
========

``make handoff`` writes the views below into ``build/handoff/``. It reads the
final layout as it lies and never rebuilds it, so ``make gds`` must have run
first (``make signoff`` runs both). Each view is written again only when the
content of its inputs or its command line changes. From scratch the views
take about 20 s on eight threads.

The views that an integrator reads first (the LEF, the three Liberty
models, the SDC and the pin order) are also committed in ``handoff/``, so
they can be taken without a rebuild. Every whole sign-off run compares each
committed view with the one just built, Liberty figures within 1% or
0.5 ps and the other files exactly, and fails if they differ. The GDS, the
netlist and the SPEF stay build products. Their sizes and SHA-256 sums are
in the record of run r08.

=====================  ================================================================
File                   Content
=====================  ================================================================
``drs.gds``            final layout, standard cells as instances
``drs.lef``            abstract: class BLOCK, 1,449 signal pins, supply pins,
                       obstructions
``drs_ss.lib``         timing model at SS, 0.63 V, 100 C (library ``drs_ss``)
``drs_tt.lib``         timing model at TT, 0.70 V, 25 C (library ``drs_tt``)
``drs_ff.lib``         timing model at FF, 0.77 V, 0 C (library ``drs_ff``)
``drs.v``              final netlist, fill cells removed
``drs.spef``           extracted parasitics of the final layout
``drs.sdc``            functional constraints, as written by the timer
``pins.csv``           signal pin order by edge (``pins_summary.txt`` sums it up)
=====================  ================================================================

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``) have no layout in
the kit, so they stay empty cells in ``drs.gds``. The chip's GDS merge must
supply their layouts or accept them as black boxes, as the block's own
sign-off does.

The abstract closes every layer from M1 to M9 over the whole die. Nothing
of the chip may be routed across the block below the Pad layer, and the
chip reaches the block only at its pins.

The platform has one set of extraction rules, so one SPEF serves every
corner. The cell is named ``drs`` in all three libraries.

Each timing model is written in a session that has loaded only its own
corner's libraries, because with several corners loaded the fast model
takes the slow clock-to-output. The models are written from the functional
constraints without ``set_driving_cell``, since a driver on ``clk`` would be
counted into every arc. They keep the on-chip variation derates (5% on cells
and nets, 10% on the macros).

The models hold the block's clock tree as clock-tree-path arcs. The tree
counts only where the chip times ``clk`` as a propagated clock. With an
ideal clock the timer drops it, and every clock-to-output arc reads short
by about the mean insertion delay of section 4 (330 ps at SS).

``drs.sdc`` is ``constraints/drs_func.sdc`` read on the final layout at SS
and written back. The register that the budgets refer to is resolved to its
clock pin (``u_bank_arbiter.gen_bank[1].s3_row[89]$_DFF_P_/CLK``), so the
file needs no helper procedure, and every bus is written bit by bit.

The views were read back by ``make handoff-check``, which runs OpenROAD on
``flow/handoff_check.tcl``, and each model was also read by OpenSTA alone
(``sta``). The results are listed below.

==================================  ==========================================================
Check                               Result
==================================  ==========================================================
Abstract with the technology LEF    reads in OpenROAD, BLOCK ``drs``, 292.896 x 149.04 um
Signal pins                         1,449
Supply pins                         ``VDD`` and ``VSS``, 16 full-height M9 straps each
Obstructions                        M1 to M9 and the threshold layers, whole die
Each Liberty file                   reads in ``sta`` and in OpenROAD, 1,456 pins (1,449 bits
                                    and 7 buses)
Clock-to-output by corner           FF below TT below SS at every probed output, early and late
==================================  ==========================================================

The clock-to-output read back from the models is listed below, with a
propagated ideal-slew clock at ``clk`` and no load beyond the pin, in ps.

==================  ==========  ==========  ==========  ==========
Output              SS early    SS late     TT late     FF early
==================  ==========  ==========  ==========  ==========
``send_ready``      393.3       423.6       306.1       228.2
``ack_ready``       393.6       417.8       305.1       229.1
``sample_valid``    455.1       490.2       347.3       253.5
``sample_data[0]``  411.1       439.2       313.7       232.2
``txbus_out[0]``    430.0       458.4       328.6       244.1
``scan_out[0]``     508.2       533.5       381.8       287.4
==================  ==========  ==========  ==========  ==========


2. Pin Order
============

Every signal pin sits on the die edge. The position is the x coordinate of
the pin's center on the south and north edges and its y coordinate on the
west and east edges, in um from the die origin. The pins alternate between
the two layers of their edge. The pins are summed up by edge and interface
below, in the order of ``pins.csv``, which lists every pin with its order,
direction, edge, layer and position.

======  =================  =====  ===================  ========  ========
Edge    Interface          Pins   Span (um)            Pitch     Layers
======  =================  =====  ===================  ========  ========
south   ``scan_*``         17     200.604 to 206.604   0.375     M5, M7
south   ``ack_*``          114    206.992 to 249.180   0.373     M5, M7
south   ``clk``            1      249.552                        M7
south   ``rst_n``          1      249.948                        M5
south   ``send_*``         98     250.320 to 286.572   0.374     M5, M7
east    ``txbus_out``      528    2.316 to 146.768     0.274     M4, M6
north   ``sample_*``       162    210.684 to 286.480   0.471     M5, M7
west    ``txbus_in``       528    2.316 to 146.768     0.274     M4, M6
======  =================  =====  ===================  ========  ========

``txbus_in[k]`` and ``txbus_out[k]`` stand at the same height, bit 0 at the
south end, so the transmit bus passes straight across the block from the
packet scheduler in the west to the crypto engine in the east. The south
pins carry the interfaces of the ACK parser and the transmit scheduler, and
the north pins that of the congestion-control engine.


3. Supply Pins
==============

The block's supply pins are its M9 straps, which run north-south over the
full die height. The chip grid joins them from above. The straps are listed
below.

=======  ======  ======  =========  ======================  ========
Net      Layer   Count   Width      Centers x (um)          Pitch
=======  ======  ======  =========  ======================  ========
``VDD``  M9      16      1.6 um     10.62 to 289.02         18.56 um
``VSS``  M9      16      1.6 um     7.02 to 285.42          18.56 um
=======  ======  ======  =========  ======================  ========

Each ``VSS`` strap lies 3.6 um west of a ``VDD`` strap (2.0 um between
edges). The M8 straps of the block's mesh, 12 per net at a 12 um pitch,
also end in short pins on the west and east die edges (``VDD`` centered at
y = 8.76 + 12k um, ``VSS`` at y = 5.16 + 12k um). They need no connection
when the M9 straps are joined.

The block's own static drop limit is 3% per rail at 0.7 V, and run r08
measured 2.27% on ``VDD`` and 2.20% on ``VSS``. The drop in the chip grid
above the M9 pins is budgeted at the chip level.


4. Clock
========

``clk`` enters on the south edge on M7 at x = 249.552 um, with a pin load of
4.80 fF at SS. The tree inside the block drives 12,637 registers and the 18
macro clock pins. The arrival of the rising edge at the registers, measured
from ``clk`` on the final layout, is listed below in ps.

=======  ==========  ========  ========  ========  ================  =====================
Corner   Mean        First     Last      Spread    Macros from mean  Port registers
                                                                     from mean
=======  ==========  ========  ========  ========  ================  =====================
SS       326.9       305.8     347.4     41.5      -19.3 to +15.5    -21.0 to +20.5
FF       192.5       182.6     204.6     22.0      -11.2 to +8.2     -9.9 to +12.1
=======  ==========  ========  ========  ========  ================  =====================

The figures are read from ``build/backend/final/clock.tsv`` by
``scripts/check_clock.py``. The sign-off command gives the mean insertion
delay as 330.1 ps at SS, 243.7 ps at TT and 195.0 ps at FF, and its clock
skew figure as 40.8 ps. The 1,141 port registers are those on a path from
a data input or to an output. They sit close to the mean arrival, so the
port budgets of section 5 hold at the chip level whenever the chip clocks
the block's neighbours about one mean insertion delay later than ``clk``
(327 ps at SS, 193 ps at FF). The chip's tree can take this as the
insertion delay of the ``clk`` pin, and the timing models already carry it.


5. Port Budgets
===============

The budgets are the time outside the block, counted from the mean clock
arrival at the block's registers. Minimum input and output delays are 0 ps.
The block was closed against a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load
on every port, with 30 ps of setup and 10 ps of hold uncertainty. The
functional budgets are listed below.

=====================================================  ======  ========
Ports                                                  Edge    Outside
=====================================================  ======  ========
``rst_n``                                              south   400 ps
``send_valid``, ``send_data``, ``send_ready``          south   400 ps
``ack_valid``, ``ack_data``, ``ack_ready``             south   445 ps
``sample_valid``, ``sample_data``, ``sample_ready``    north   355 ps
``txbus_in``                                           west    400 ps
``txbus_out``                                          east    400 ps
``scan_en``, ``scan_in``, ``scan_out``                 south   400 ps
=====================================================  ======  ========

In scan shift, at 100 MHz, every port has 4.0 ns. ``send_ready`` and
``ack_ready`` come from registers, and no combinational path runs from an
input port to an output port.


6. Reset and Scan
=================

``rst_n`` is a synchronous, active-low reset, sampled at the rising edge of
``clk`` like any other input and held to the 400 ps budget. The chip must
therefore deliver it synchronized to ``clk``, low for at least 4 cycles.
``send_ready`` and ``ack_ready`` stay low from the first edge after the
reset is sampled until three edges after it is released, so no handshake
needs gating at the chip level. The transmit bus is not reset and keeps its
two-cycle delay through a reset.

``scan_en`` must be held at 0 in functional operation. It is also the test
enable of every clock gate in the block. With ``scan_en`` at 1 the block
shifts 8 chains from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz on
``clk``. The chains are ordered after the clock tree is built, along a
depth-first walk of the tree, so that 94% of the flops take their scan
input from a flop on the same leaf clock net. The chains of the final
netlist, with the first flop after ``scan_in[i]`` and the last before
``scan_out[i]`` (register names without their cell suffix), are listed
below.

======  =====  =============  ==============================================  ==============================================
Chain   Flops  Polarity       First flop                                      Last flop
======  =====  =============  ==============================================  ==============================================
0       1,579  inverting      ``u_bank_arbiter.gen_bank[7].s3_row[72]``       ``u_reduction.pair_newest[1][50]``
1       1,580  true           ``u_reduction.pair_newest[3][50]``              ``u_bank_arbiter.gen_bank[2].s3_row[68]``
2       1,579  inverting      ``u_bank_arbiter.gen_bank[2].s3_row[35]``       ``u_segment_table.placement[89][7]``
3       1,580  true           ``u_segment_table.placement[89][11]``           ``u_segment_table.placement[140][2]``
4       1,580  true           ``u_segment_table.placement[137][2]``           ``u_segment_table.placement[211][11]``
5       1,579  inverting      ``u_segment_table.placement[211][9]``           ``u_sample_queue.gen_entry[4].data[0]``
6       1,580  true           ``u_sample_queue.gen_entry[4].data[2]``         ``u_sample_arith.s5_time[19]``
7       1,580  true           ``u_reduction.out_bytes[23]``                   ``u_range_walker.dropped_count[3]``
======  =====  =============  ==============================================  ==============================================

The chip's test controller must allow for the three inverting chains. A
full load takes 1,580 shift cycles, 15.8 us at 100 MHz.


7. Floorplan Note
=================

The record banks fill the west part of the core in two rows of four, the
north row flush with the north core edge and the south row flush with the
south one. Each bank's low macro is mirrored (DEF ``FN``, LEF ``MY``) and
faces its high macro (``N``, LEF ``R0``) across the bank's pin channel. The
placement of the banks, read from the final DEF, is listed below. Locations
are the lower-left corners of the macros in um, and the instances are
``u_bank_arbiter.gen_bank[b].u_low.u_macro`` and ``.u_high.u_macro``.

======  ======  ====================  ============  ====================  ============
Bank    Row     Low macro at          Orientation   High macro at         Orientation
======  ======  ====================  ============  ====================  ============
0       north   (14.148, 104.880)     FN            (40.878, 104.880)     N
1       north   (59.778, 104.880)     FN            (86.508, 104.880)     N
2       north   (105.354, 104.880)    FN            (132.084, 104.880)    N
3       north   (150.984, 104.880)    FN            (177.714, 104.880)    N
4       south   (14.148, 2.160)       FN            (40.878, 2.160)       N
5       south   (59.778, 2.160)       FN            (86.508, 2.160)       N
6       south   (105.354, 2.160)      FN            (132.084, 2.160)      N
7       south   (150.984, 2.160)      FN            (177.714, 2.160)      N
======  ======  ====================  ============  ====================  ============

The connection-state pair stands in the controller, ``u_copy0`` at
(210.438, 45.360) ``FN`` and ``u_copy1`` at (241.164, 45.360) ``N`` under
``u_sample_arith.u_conn_state``.

The range walker's cells are centered at about (224, 20) um in the
south-east. Bank 0, in the north-west corner, is therefore the farthest
from the walker, its low macro about 308 um and its high macro about 282 um
away measured along x and y between centers. Bank 7 is the nearest, its
high macro about 42 um away.

The latency run of the testbench (``+test=latency``) measures the cycles
from the edge that accepts a range to the first edge that shows its sample,
for ranges of up to 8 records starting in each bank, and fails when any
start bank takes more than 12 cycles. The sign-off command runs it on the
RTL and, from four start states (all ones and three random seeds), on the
synthesized and on the final netlist without cell delays. The worst latency
by start bank in run r08 is listed below.

==================================  ==========  =================================
Run                                 Banks       Worst latency, every start bank
==================================  ==========  =================================
RTL                                 0 to 7      10 cycles
Final netlist, each start state     0 to 7      10 cycles
Synthesized netlist, each state     0 to 7      10 cycles
==================================  ==========  =================================

Bank 0, the farthest, takes 10 cycles like every other bank, against the
limit of 12. The layout meets setup at 889 ps with the walker-to-bank path
in one cycle, so no reserve cycle was added, and the cycle count of the
netlist runs holds for the layout.

7.1 Cells by Unit
-----------------

The picture below shows every standard cell of the final layout of run r08
in the colour of its unit. It is drawn by ``flow/picture_units.py`` from the
final DEF and netlist (``make unit-picture``). Registers keep their RTL
names. Every other cell takes the unit held by most of its neighbours one
step nearer to a register, over shared nets other than the scan and clock
nets, and a tie goes to the unit listed first in the legend.

.. image:: layout_units.png
   :width: 640

The read path forms one block in the middle band around the rotator at
about x = 105 um, with the reduction inside, ringed by the ECC and rotator
and then by the bank read registers. The append path lies east of it at
about x = 150 um. In the controller the segment table fills the south-east,
the output queue lies north and north-west of the connection-state pair,
and the sample arithmetic stands beside and between its two macros. The
transmit-bus stages stand in the west and east edge strips.

The west end of the middle band holds almost no logic. In a box from
x = 14 to 52 um and y = 50 to 100 um, fill cells cover 99.7% of the area
beside 93 taps and 39 other cells, and 3,280 um of signal wire on M2 to M7
crosses it (2,271 um of it on bank macro nets and 266 um on the transmit
bus), against 48,064 um in a box of the same size at x = 100 to 138 um
(counted by ``flow/layout_box.py`` on the final DEF). The solid red of the
routed picture in ``runs/`` is the M1 and M2 follow-pin rails of the 185
cell rows in the box, 0.27 um apart, which merge at 0.2 um per pixel and
are hidden elsewhere under the routing on M3 to M7. The placed picture
shows the area empty because it hides every layer, and both pictures hide
the fill cells. Nothing needs to stand there, since the placer puts the
read registers of banks 0 and 4 about 30 um east, toward the rotator.


8. Power
========

The block draws 126.8 mW at TT (0.70 V, 25 C) on the sustained workload at
889 ps (run r08). The sign-off command computes it on the final layout with
the TT parasitics and the switching activity of the testbench's sustained
workload (10,856 cycles). The activity comes from a simulation without cell
delays, so glitch power is not included. The testbench drives random data
on the transmit bus, each bit toggling in half of the cycles, so the bus's
share scales with the chip's own traffic on it.

The total is the sum of three parts: the Liberty power of the standard
cells (30.7 mW), the Liberty power of the macros (57.1 mW) and the
specification's macro figures of 2.0 mW per ``fakeram_256x64`` and 3.5 mW
per ``fakeram_256x128`` (39.0 mW), which the sign-off command adds on top
of the macro views. The macro figures are estimates, since the views are
typical only.

8.1 Power by Group
------------------

The power of run r08 is split by group below, in mW. ``make power-groups``
(``scripts/power_groups.py``) forms the groups from the run's power of each
instance and the final netlist, and fails unless they add up to the run's
total, internal, switching, leakage and macro figures within 0.005 mW. A
flop counts as gated when its clock pin traces back through the tree to a
clock gate rather than to ``clk``.

=====================================  ======  ========  =========  =======  ======  ======
Group                                  Cells   Internal  Switching  Leakage  Total   Share
=====================================  ======  ========  =========  =======  ======  ======
Clock tree buffers                     989     1.84      3.63       0.00     5.48    4.3%
Macro clock buffers                    18      0.09      0.27       0.00     0.37    0.3%
Clock gates                            34      0.02      0.01       0.00     0.03    0.0%
Flops behind a clock gate              6,017   2.02      0.14       0.00     2.16    1.7%
Flops on the ungated clock             6,620   9.90      0.88       0.00     10.78   8.5%
Combinational logic                    28,279  0.84      1.82       0.02     2.67    2.1%
Hold buffers                           2,944   0.18      0.30       0.00     0.48    0.4%
Other repair buffers                   6,611   1.49      7.22       0.03     8.74    6.9%
Scan-enable tree                       232     0.00      0.00       0.01     0.01    0.0%
Standard cells in all                  51,744  16.38     14.27      0.06     30.72   24.2%
``fakeram_256x64``, Liberty view       16      48.48     0.19       2.06     50.73   40.0%
``fakeram_256x128``, Liberty view      2       6.06      0.05       0.26     6.38    5.0%
``fakeram_256x64``, stated figure      16                                    32.00   25.2%
``fakeram_256x128``, stated figure     2                                     7.00    5.5%
Total                                  51,762  70.92     14.52      2.38     126.82  100.0%
=====================================  ======  ========  =========  =======  ======  ======

The clock network (5.87 mW), the flops (12.95 mW) and the remaining
standard cells agree with the run's own groups. Most of the repair-buffer
power is switching power on the long wires that the buffers drive: 1,880
repair buffers carry the first transmit-bus stage across the core
(5.13 mW). With its 1,056 flops (2.83 mW), their share of the clock network
(0.85 mW) and 1,210 hold and repair cells at ``txbus_in`` (0.45 mW), the
transmit bus takes about 9.3 mW, the largest part of the standard-cell
power.

8.2 Clock Gating
----------------

6,017 of the 12,637 flops (47.6%) are behind one of the 34 clock gates, and
the other 6,620 are clocked on every cycle. The largest groups of ungated
flops are listed below by RTL register, with the flops' own power and their
share of the clock network, each clock cell's power shared equally among
the sinks below it.

============================================  ======  ==========  ==========
Register                                      Flops   Flops (mW)  Tree (mW)
============================================  ======  ==========  ==========
``u_segment_table.placement``                 3,072   4.18        1.77
``u_through_bus.stage1``                      528     1.64        0.54
``u_through_bus.stage2``                      528     1.19        0.31
``u_reduction.pair_newest``                   400     0.56        0.29
``u_sample_arith.u_conn_state.location``      256     0.35        0.18
``u_segment_table.valid``                     256     0.35        0.15
``u_sample_queue.sample_data``                160     0.23        0.11
All ungated flops                             6,620   10.78       4.26
============================================  ======  ==========  ==========

The segment table's 256 entries of 12 placement bits and one valid bit
form the largest group. Its 3,328 flops draw 4.53 mW themselves and
1.92 mW of the clock network, together 6.45 mW or 5.1% of the block. The
table is written only by configuration packets (open, move and close), but
it is clocked on every cycle and holds its value through the enable
multiplexer. The two transmit-bus stages take a new bus word on every cycle
and gain nothing from a gate.

8.3 Macros
----------

The macros take 96.1 mW, against 39.0 mW from the specification's figures,
because the sign-off command counts the 57.1 mW of the macro views on top
of them. Both views charge the clock pin 1.345 pJ on each edge with no
condition on ``ce_in``, so every macro draws 3.03 mW of clock-pin power at
1.125 GHz whether it is enabled or not. The clock pins thus draw 54.5 mW,
95% of the views' power, and leakage 2.3 mW. The workload enables a record
bank in 21.4% of cycles (7.6% writes, 13.8% reads) and a connection-state
macro in 83.9%. Charged only in enabled cycles, the clock pins would draw
about 15.4 mW (estimate). The views' tables on the ``addr_in`` and
``wd_in`` buses do not enter the run's figures, and at the workload's
activity they would add about 4.1 mW (estimate).

8.4 Gap to the Plan
-------------------

The plan estimated about 75 mW, with the macros at the specification's
39.0 mW and about 36 mW for the standard cells. The plan is compared with
run r08 below, in mW.

==============================  =======  =========  ==========
Part                            Plan     Run r08    Difference
==============================  =======  =========  ==========
Macros, specification figures   39.0     39.0       0.0
Macros, Liberty views           0.0      57.1       +57.1
Standard cells                  36.0     30.7       -5.3
Total                           75.0     126.8      +51.8
==============================  =======  =========  ==========

The whole gap comes from the macros. The plan took the specification's
figures as the macros' whole power, while the sign-off command adds the
power of the views to them, and the views charge their clock energy on
idle cycles. Counted once, the total is 87.8 mW with the views alone and
69.7 mW with the specification's figures alone. The chip's budget should
carry the signed-off 126.8 mW until a characterized macro view settles the
count.

8.5 Candidates for Power Recovery
---------------------------------

The RTL is frozen for release 1.0, so the candidates below are for a later
release. Every saving is an estimate from the figures of run r08.

1. Macro clocks. If the macros do not stop their own clock while ``ce_in``
   is low, a clock gate on each bank's macro pair, enabled by the bank's
   enable, and one on each connection-state macro cut the clock-pin power
   from 54.5 mW to about 15.4 mW. The macro clock taps must then be
   balanced again to the register mean.
2. Segment table. A clock gate for each entry, enabled by the table's
   write, stops the 3,328 flops from being clocked on every cycle and saves
   about 5 mW of the 6.45 mW that the table draws.
3. Other enable registers. Outside the segment table and the transmit bus,
   1,515 ungated flops hold their value through an enable and draw 3.3 mW
   with their share of the clock network. Gating them by that enable saves
   up to about 3 mW.


9. ECO 1 and Release 1.1
========================

Release 1.1 is release 1.0 with one functional change, made as ECO 1 on
the routed layout of release 1.0. A valid sample whose send and ack elapsed
times are both 0 now carries ``interval`` 1 instead of 0, so that the
congestion-control engine never divides by 0 (*drs Delivery-Rate Sampler:
Interface*, section 5). Every other sample and field is unchanged. The
figures below come from run r09, the sign-off of the ECO's layout in the
main build, whose record gives the details. Run r10 rebuilt the same
layout from a fresh clone and gave the same figures.

9.1 What moves for the chip
---------------------------

The outline, the abstract, the pins and the supply are those of release
1.0. The ECO's LEF and pin order equal ``handoff/drs.lef`` and
``handoff/pins.csv`` byte for byte, and the ECO's sign-off holds them so.
No cell of release 1.0 moved, and the clock tree, its cells, places and
sinks, is unchanged. The new views of release 1.1 are the three timing
models and the SDC, committed in ``handoff/eco1/``. The GDS, the netlist
and the SPEF of release 1.1 are built by ``make eco1-handoff`` into
``build/eco1/handoff/``. Their sizes and SHA-256 sums are those of run r10,
the release run of commit ``72a9d6c`` from a fresh clone, whose record
lists them.

The timing models of both releases were compared arc by arc at a 20 ps
transition on both pins and the specification's port load of 5 fF
(``scripts/liberty_diff.py``). The changes are listed below.

=======  =====================  ===================  ============================
Corner   Largest arc change     Arcs over 0.5 ps     Pin capacitance changes
=======  =====================  ===================  ============================
SS       +0.80 ps               726 of 2,898         8 scan pins, up to +0.035 fF
TT       +1.42 ps               2 of 2,898           the same 8 pins
FF       +0.36 ps               0 of 2,898           the same 8 pins
=======  =====================  ===================  ============================

The arcs move because the new wires couple to the clock tree and to the
scan nets at the ports, whose wires are unchanged. The largest changes are
on ``scan_in`` and ``scan_out`` arcs (1.42 ps on ``scan_out[6]`` at TT), and
every other arc moves by 0.55 ps or less. The SDC differs only in the register whose clock
pin the port budgets refer to, which is chosen as the one nearest the mean
clock arrival (``u_sample_queue.gen_entry[3].data[19]$_DFF_P_/CLK`` in
release 1.1), since the arrivals moved by fractions of a picosecond.

9.2 Timing and power
--------------------

The sign-off figures of both releases are listed below.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup slack, SS                 +22.2 ps        +14.4 ps
Hold slack, FF (func, shift)    +8.3 ps         +8.4 ps
Port skew from the mean         23.0 ps         22.6 ps
Clock insertion, SS             330.1 ps        330.7 ps
Static IR drop, VDD             2.27%           2.27%
Power at TT                     126.8 mW        126.8 mW
Placed cells                    51,744          51,906
==============================  ==============  ==============

The worst setup path is the same in both releases (``s7_word[26]`` to
``sample_word[47]``). It loses 7.8 ps because ``s7_word[26]`` is one of the
81 registers that the zero test reads, and its output now drives one more
pin. The latency (10 cycles) and the throughput (8.0 records per cycle) are
unchanged. Hold at FF stays above the 5 ps that flat timing at the chip
level needs.
