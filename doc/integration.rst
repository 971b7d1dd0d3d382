.. ============================================================================
.. integration.rst: delivery-rate sampler chip integration notes
.. ============================================================================

=======================================
drs Delivery-Rate Sampler: Integration
=======================================

The delivery-rate sampler ``drs`` is delivered as a hard block of one flat
ASAP7 level, 272.592 x 136.08 um from release 1.4 (292.896 x 149.04 um in
releases 1.0 to 1.3), with one clock ``clk`` of 800 ps (releases 1.3 and
1.4, the 1.25 GHz grade) or 889 ps (release 1.2), 18 SRAM macros inside and
its supply pins on M9. The ports and their behaviour are
given in *drs Delivery-Rate Sampler: Interface*, and the design in *drs
Delivery-Rate Sampler: Specification*. These notes give what the chip level
needs to place, route, time and test the block.

Sections 1 to 8 describe release 1.2, apart from the scan chains of
section 6, which are those of releases 1.6 and 1.7. Their figures come
from run r11, a whole sign-off of the main build, and from the final
layout that it built (``build/backend/final``), unless a section names
another run. Run r12, the release run of commit ``79a3d86`` in a fresh clone, built the same
layout byte for byte. Section 9 gives what release 1.1 (ECO 1) changed and section 10 what
release 1.2 changes for the chip: the timing models, the clock and the
power, while the outline, the abstract, the pins and the supply stay those
of release 1.0. Section 11 gives what the 1.25 GHz grade of release 1.3
changes against release 1.2, and section 12 what the smaller outline of
release 1.4 changes against release 1.3: the abstract, the pin positions,
the supply pins and the timing models. Sections 13 and 14 give releases 1.5
and 1.6, and section 15 the derivative of release 1.7, which holds ten
256 x 128 macros in place of the eighteen. Section 16 gives the round-start
fix, which gave releases 1.5, 1.6 and 1.7 new layouts, and section 17 the
later layout of release 1.7 with its bank clock gates in their channels.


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
in the record of run r12.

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

Release 1.6 (level ``drs_eco2``) has views of its own, written from its own
layout by ``make eco2-handoff`` into ``build/eco2/handoff/`` as the full set
listed above. Its timing models and SDC are committed in ``handoff/eco2/``.
Its abstract and pin order equal release 1.5's, so the chip takes them from
``handoff/drs.lef`` and ``handoff/pins.csv``. The views of release 1.7 are
given in section 15.5.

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
by about the mean insertion delay of section 4 (304 ps at SS).

``drs.sdc`` is ``constraints/drs_func.sdc`` read on the final layout at SS
and written back. The register that the budgets refer to is resolved to its
clock pin (``u_segment_table.gen_group[6].group_placement[14][11]$_DFFE_PP_/CLK``), so the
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
``send_ready``      380.5       405.8       289.3       214.7
``ack_ready``       381.3       400.9       289.4       216.5
``sample_valid``    448.6       488.1       342.1       246.0
``sample_data[0]``  387.0       421.3       299.0       217.5
``txbus_out[0]``    379.8       403.6       287.9       214.5
``scan_out[0]``     505.4       539.8       374.0       270.3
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
2.49 fF at SS. The tree inside the block drives 12,637 registers, 77 clock
gates and the 18 macro clock pins; 16 of the macros sit behind the eight
bank gates. The arrival of the rising edge at the registers, measured
from ``clk`` on the final layout, is listed below in ps.

=======  ==========  ========  ========  ========  ================  =====================
Corner   Mean        First     Last      Spread    Macros from mean  Port registers
                                                                     from mean
=======  ==========  ========  ========  ========  ================  =====================
SS       299.2       287.1     315.8     28.7      -31.5 to +10.5    -11.1 to +11.5
FF       170.9       161.7     183.7     22.0      -17.3 to +8.8     -7.6 to +12.8
=======  ==========  ========  ========  ========  ================  =====================

The figures are read from ``build/backend/final/clock.tsv`` by
``scripts/check_clock.py``, which also lists each macro clock pin against
the register mean. The sign-off command gives the mean insertion delay as
303.5 ps at SS, 220.5 ps at TT and 174.1 ps at FF, its clock skew figure as
30.3 ps and the port skew as 14.5 ps. The 1,139 port registers are those on a path from
a data input or to an output. They sit close to the mean arrival, so the
port budgets of section 5 hold at the chip level whenever the chip clocks
the block's neighbours about one mean insertion delay later than ``clk``
(299 ps at SS, 171 ps at FF). The chip's tree can take this as the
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
``clk``, and capture runs on the same clock. In sign-off's scan mode
``scan_en`` is free, and its paths to the scan select of every scan flop
and the test enable of every clock gate are timed in one 10 ns shift cycle
against its 4.0 ns input budget (setup at SS, hold at FF).

The chains are stitched on each release's own layout and ordered after the
clock tree is built, along a depth-first walk of the tree, so that most
flops take their scan input from a flop on the same leaf clock net. Their
lengths, polarities and end flops therefore differ from release to
release, and test patterns must be generated from the final netlist of the
release that the chip takes. A name of the form ``spare_NN_flop_0`` is the
flop of a spare-cell cluster (*drs Delivery-Rate Sampler: Specification*,
section 18.1), which is tested in the chains like any other flop.

The chains of release 1.6, read from its final netlist, are listed below
with the first flop after ``scan_in[i]`` and the last before
``scan_out[i]`` (register names without their cell suffix).

======  =====  ==========  ========================================================  =========================================================
Chain   Flops  Polarity    First flop                                                Last flop
======  =====  ==========  ========================================================  =========================================================
0       1,608  true        ``u_through_bus.stage1[23]``                              ``u_read_lanes.gen_record[7].record[58]``
1       1,608  true        ``u_read_lanes.gen_record[4].record[74]``                 ``u_through_bus.stage1[389]``
2       1,609  inverting   ``u_through_bus.stage1[518]``                             ``u_segment_table.gen_group[13].group_placement[9][4]``
3       1,608  true        ``u_segment_table.gen_group[13].group_placement[8][4]``   ``u_segment_table.gen_group[5].group_placement[13][11]``
4       1,608  true        ``u_segment_table.gen_group[5].group_placement[13][2]``   ``u_sample_queue.gen_entry[6].data[128]``
5       1,609  inverting   ``u_sample_queue.gen_entry[5].data[128]``                 ``u_sample_queue.gen_entry[0].data[101]``
6       1,608  true        ``u_sample_queue.gen_entry[0].data[111]``                 ``u_append.gen_entry[5].data[49]``
7       1,609  inverting   ``u_append.gen_entry[5].data[107]``                       ``spare_76_flop_0``
======  =====  ==========  ========================================================  =========================================================

A full load of release 1.6 takes 1,609 shift cycles, 16.09 us at 100 MHz.
Chains 2, 5 and 7 invert.

The chains of release 1.7, read from its final netlist, are listed below in
the same form.

======  =====  ==========  ========================================================  =======================================================
Chain   Flops  Polarity    First flop                                                Last flop
======  =====  ==========  ========================================================  =======================================================
0       1,607  inverting   ``u_segment_table.gen_group[2].group_placement[0][3]``    ``u_segment_table.gen_group[10].group_valid[12]``
1       1,607  inverting   ``u_segment_table.gen_group[10].group_valid[11]``         ``u_segment_table.gen_group[13].group_placement[6][3]``
2       1,608  true        ``u_segment_table.gen_group[13].group_placement[13][3]``  ``u_read_lanes.gen_record[6].record[56]``
3       1,607  inverting   ``u_read_lanes.gen_record[3].record[56]``                 ``u_range_walker.u_ack_port.head_data[5]``
4       1,607  inverting   ``spare_29_flop_0``                                       ``u_sample_arith.s7_info[4]``
5       1,608  true        ``u_sample_arith.s7_info[0]``                             ``u_range_walker.u_send_port.head_data[72]``
6       1,607  inverting   ``u_range_walker.u_send_port.tail_data[71]``              ``u_sample_queue.sample_data[144]``
7       1,608  true        ``u_sample_queue.sample_data[143]``                       ``u_sample_queue.next_data[5]``
======  =====  ==========  ========================================================  =======================================================

A full load of release 1.7 takes 1,608 shift cycles, 16.08 us at 100 MHz.
Chains 0, 1, 3, 4 and 6 invert. The chip's test controller must allow for
the inverting chains of the release that it takes.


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
by start bank in run r11 is listed below.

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

The picture below shows every standard cell of the final layout of run r11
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
(counted by ``flow/layout_box.py`` on the final DEF of run r08). The solid red of the
routed picture in ``runs/`` is the M1 and M2 follow-pin rails of the 185
cell rows in the box, 0.27 um apart, which merge at 0.2 um per pixel and
are hidden elsewhere under the routing on M3 to M7. The placed picture
shows the area empty because it hides every layer, and both pictures hide
the fill cells. Nothing needs to stand there, since the placer puts the
read registers of banks 0 and 4 about 30 um east, toward the rotator.


8. Power
========

The block draws 80.3 mW at TT (0.70 V, 25 C) on the sustained workload at
889 ps (run r11), against the specification's target of at most 85 mW,
which ``signoff/drs.toml`` holds as a goal on ``power_mw``. Release 1.0
drew 126.8 mW on the same workload (run r08). The sign-off command computes
the figure on the final layout with the TT parasitics and the switching
activity of the testbench's sustained workload (10,856 cycles) on the final
netlist, clock pins and gated clocks included. The activity comes from a
simulation without cell delays, so glitch power is not included. The
testbench drives random data on the transmit bus, each bit toggling in half
of the cycles.

The total is the sum of three parts: the Liberty power of the standard
cells (22.3 mW), the Liberty power of the macros (19.0 mW) and the
specification's macro figures of 2.0 mW per ``fakeram_256x64`` and 3.5 mW
per ``fakeram_256x128`` (39.0 mW), which the sign-off command adds on top
of the macro views. The macro figures are estimates, since the views are
typical only.

8.1 Measures
------------

Release 1.2 recovers power by clock gating alone (*drs Delivery-Rate
Sampler: Specification*, section 15). Each saving below is measured, not
estimated: it is the power of the group of cells that the measure changes,
its own power and its share of the clock network, in run r08 against run
r11, as ``make power-groups`` splits both runs. The groups are defined once
in ``scripts/power_groups.py``.

=================================  ======  ==========  ==========  ==========
Measure                            Gates   r08 (mW)    r11 (mW)    Saving
=================================  ======  ==========  ==========  ==========
Record-bank macro clocks           8       51.06       12.73       38.33
Segment table in groups of 16      16      6.45        0.13        6.32
Reduction S5 and S6 registers      3       1.42        0.64        0.78
Location table in groups of 16     16      0.53        0.06        0.47
Sum of the measures                43      59.46       13.56       45.90
Whole block                                126.82      80.30       46.52
=================================  ======  ==========  ==========  ==========

The bank groups hold the 16 macros with their gates and clock buffers, the
table groups their flops and gates. The block's other cells drew 0.62 mW
less in r11 than in r08, most of it in the clock tree, which r11 builds with
30 sinks a cluster instead of 20.

The measures that were not taken are listed below with their figures.

* Connection-state macros. They are enabled in 83.9% of cycles, so a gate
  would save 0.97 mW of their 6.05 mW of clock-pin power, and their clock
  feeds the accumulator loop, whose read, add and write must close in one
  cycle. Not gated.
* Transmit-bus repeaters. The 1,309 repair buffers on the wires from the
  first bus stage across the core draw 3.10 mW, of which 0.58 mW is their
  own internal power and 2.51 mW the switching of the wires and pins that
  they drive (1,880 buffers and 5.13 mW in r08). The wire capacitance is set by the 265 um between the stages,
  so wider repeater spacing or another layer could save at most part of the
  0.58 mW and the repeaters' input pins, and would spend the stage-to-stage
  timing. With the target met by 4.7 mW, the layout was left as it is.
* Remaining ungated flops. 2,380 flops stay on the ungated clock and draw
  4.88 mW with 1.67 mW of their share of the clock network. The two
  transmit-bus stages (1,056 flops, 3.50 mW with their share) take a new
  word in every cycle. The port buffer entries (416 flops) sample the pins
  in every cycle to keep the input valid bits off their load enables, and
  the output queue head (160 flops, 0.34 mW) loads in most cycles. The rest
  are valid and control bits.

The saving on the record banks rests on the macro views, which charge the
clock pin 1.345 pJ on every edge whether ``ce_in`` is high or not. A macro
that stops its own clock while ``ce_in`` is low would draw that power only
in enabled cycles. With such macros, release 1.0 would have drawn about
87.8 mW, and release 1.2 would draw about 79.3 mW, so the gates would
then save 8.4 mW (estimates from runs r08 and r11).

8.2 Power by Group
------------------

The power of both runs is split by group below, in mW. ``make
power-groups`` forms the groups from the run's power of each instance and
the final netlist, and fails unless they add up to the run's total,
internal, switching, leakage and macro figures within 0.005 mW. A flop
counts as gated when its clock pin traces back through the tree to a clock
gate rather than to ``clk``.

=====================================  ================  ================
Group                                  Release 1.0, r08  Release 1.2, r11
=====================================  ================  ================
Clock tree buffers                     5.48 (989)        3.05 (863)
Macro clock buffers                    0.37 (18)         0.11 (18)
Clock gates                            0.03 (34)         0.06 (77)
Flops behind a clock gate              2.16 (6,017)      2.60 (10,257)
Flops on the ungated clock             10.78 (6,620)     4.88 (2,380)
Combinational logic                    2.67 (28,279)     2.91 (28,649)
Hold buffers                           0.48 (2,944)      0.35 (2,476)
Other repair buffers                   8.74 (6,611)      8.27 (5,654)
Scan-enable tree                       0.01 (232)        0.03 (1,161)
Standard cells in all                  30.72             22.27
``fakeram_256x64``, Liberty view       50.73             12.66
``fakeram_256x128``, Liberty view      6.38              6.37
Macros, stated figures                 39.00             39.00
Total                                  126.82            80.30
=====================================  ================  ================

The figures in parentheses are cell counts. The 43 new gates stop most of
the tree below them, and the tree has 126 fewer buffers at 30 sinks a
cluster, so the clock network fell from 5.87 mW to 3.22 mW. The
combinational logic gained 0.24 mW, in the gate enables and the group
decoders of the two tables among other changes. The scan-enable tree grew
from 232 to 1,161 cells (0.03 mW), and its cause was not analysed.

8.3 Macros
----------

The macros take 58.0 mW, 39.0 mW of it from the specification's figures.
Of the 19.0 mW of the views, 16.4 mW is clock-pin power (10.3 mW on the
record banks, enabled in 21.4% of cycles, and 6.1 mW on the connection-state
pair, clocked on every cycle and enabled in 83.9%) and 2.3 mW leakage. The
views' tables on the ``addr_in`` and ``wd_in`` buses do not enter the run's
figures, and at the workload's activity they would add about 4.1 mW
(estimate). Counted once, without the specification's figures on top of the
views, the block would draw about 41.3 mW, and with the specification's
figures alone about 61.3 mW (estimates). The chip's budget should carry
the signed-off 80.3 mW until a characterized macro view settles the count.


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
models and the SDC, committed in ``handoff/eco1/`` of commit ``72a9d6c``.
The GDS, the netlist and the SPEF of release 1.1 are built in that commit
by ``make eco1-handoff``. Their sizes and SHA-256 sums are those of run
r10, the release run of commit ``72a9d6c`` from a fresh clone, whose
record lists them. The ECO's configuration, patches and views left the main
branch with release 1.2, whose sources hold the rule themselves.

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


10. Release 1.2
===============

Release 1.2 is a new layout of the block with the function of release 1.1
in its sources and clock gating for power (*drs Delivery-Rate Sampler:
Specification*, section 15). It is commit ``79a3d86``, signed off in run
r12. Its figures come from runs r11 and r12, whose records give the
details.

10.1 What stays
---------------

The outline, the abstract, the pin order and the supply are those of
release 1.0. The LEF, ``pins.csv`` and ``pins_summary.txt`` built from the
new layout equal those committed for release 1.0 byte for byte, which
sign-off's ``[[rebuilt]]`` holds. The function at the ports is that of
release 1.1, and the latency (10 cycles from every bank) and the throughput
(8.0 records per cycle) are unchanged.

10.2 What moves for the chip
----------------------------

The timing models and the SDC are new. The models of release 1.0 and 1.2
were compared arc by arc at a 20 ps transition on both pins and a 5 fF load
(``scripts/liberty_diff.py --by-interface``). Every arc moved, because the
layout and the clock tree are new. The range of each arc kind over the
ports of one interface is listed below at SS and FF, in ps, release 1.0
first.

============  ==================  ================  ================  ================  ================
Ports         Arc                 SS, 1.0           SS, 1.2           FF, 1.0           FF, 1.2
============  ==================  ================  ================  ================  ================
``ack_``      setup               -59.6 to 26.6     -74.5 to -0.7     -66.1 to -23.9    -63.2 to -20.2
``ack_``      hold                153.4 to 183.6    133.4 to 193.8    114.3 to 133.7    101.8 to 127.4
``send_``     setup               -93.9 to 18.4     -49.8 to 59.0     -81.2 to -23.5    -55.9 to 0.5
``send_``     hold                142.8 to 203.4    133.3 to 179.4    114.2 to 141.4    101.2 to 121.5
``txbus_``    setup               -153.9 to -9.1    -88.6 to 54.4     -104.4 to -43.8   -71.8 to -20.3
``txbus_``    hold                114.0 to 234.6    77.0 to 183.3     102.4 to 150.6    80.6 to 126.2
``txbus_``    clock to output     434.6 to 503.4    407.1 to 529.9    244.8 to 274.0    223.4 to 275.3
``sample_``   clock to output     440.5 to 522.5    420.3 to 524.0    246.3 to 281.2    229.0 to 274.6
``clk``       clock tree, late    356.1             316.2             209.0             194.8
``clk``       clock tree, early   289.1             254.6             177.7             153.2
============  ==================  ================  ================  ================  ================

The largest single change is +171.2 ps on the setup arc of
``txbus_in[303]`` at SS (+102.2 ps at TT, +64.6 ps at FF on other arcs).
The block's own sign-off holds every port budget of section 5 against the
mean clock arrival, so the budgets are unchanged, but a chip that timed the
block with the models of release 1.0 must time it again with these. The
clock-tree arcs are 35 to 40 ps shorter at SS and 14 to 25 ps at FF, and the
``clk`` pin load fell from 4.79 to 2.49 fF at SS. The SDC differs in the
register whose clock pin the budgets refer to, chosen as the one nearest
the mean arrival.

10.3 Timing and power
---------------------

The sign-off figures of the releases are listed below.

==============================  ==============  ==============  ==============
Figure                          Release 1.0     Release 1.1     Release 1.2
==============================  ==============  ==============  ==============
Setup slack, SS (func)          +22.2 ps        +14.4 ps        +56.0 ps
Hold slack, FF (func, shift)    +8.3 ps         +8.4 ps         +14.8 ps
Port skew from the mean         23.0 ps         22.6 ps         14.5 ps
Clock insertion, SS             330.1 ps        330.7 ps        303.5 ps
Static IR drop, VDD             2.27%           2.27%           2.08%
Power at TT                     126.8 mW        126.8 mW        80.3 mW
Placed cells                    51,744          51,906          51,535
==============================  ==============  ==============  ==============

With the zero test synthesised in place, ECO 1's loss of 7.8 ps on the
worst setup path does not return, and the new layout closes 33.8 ps better
than release 1.0. The chip's power budget for the block falls by 46.5 mW,
and section 8 says how much of that rests on the macro views.


11. Release 1.3
===============

Release 1.3 is the 1.25 GHz grade of the block: ``clk`` at 800 ps in
``func``, with the function of release 1.2 and every other target of
release 1.2 (SS at 0.63 V and 100 C with 5% OCV, hold at FF, 30 ps and
10 ps of uncertainty, scan shift at 100 MHz). Release 1.2 stays the
1.125 GHz grade. The figures below come from run r13 (main build) and run
r14, the release run in a fresh clone, which built the same layout byte for
byte.

11.1 What stays
---------------

The outline, the abstract, the pin order and the supply are those of
release 1.0: the LEF, ``pins.csv`` and ``pins_summary.txt`` built from the
new layout equal those of release 1.0 byte for byte, held by sign-off's
``[[rebuilt]]``. The function at the ports is that of release 1.2. The
latency stays 10 cycles from every bank and the throughput 8.0 records per
cycle, now of 800 ps. The port budgets of section 5 stay the same in
picoseconds, because they are the neighbours' logic and wire.

11.2 What moves for the chip
----------------------------

The timing models and the SDC are new. The models of release 1.2 and 1.3
were compared arc by arc at a 20 ps transition and a 5 fF load
(``scripts/liberty_diff.py --by-interface``). The range of each arc kind over
the ports of one interface is listed below in ps, release 1.2 first.

============  ==================  ================  ================  ================  ================
Ports         Arc                 SS, 1.2           SS, 1.3           FF, 1.2           FF, 1.3
============  ==================  ================  ================  ================  ================
``ack_``      setup               -74.5 to -0.7     -85.1 to -22.2    -63.2 to -20.2    -66.2 to -32.6
``ack_``      hold                133.4 to 193.8    153.6 to 215.1    101.8 to 127.4    111.3 to 137.1
``ack_``      clock to output     434.0 to 453.4    403.8 to 422.9    239.9 to 248.8    225.3 to 233.7
``send_``     setup               -49.8 to 59.0     -52.6 to 14.4     -55.9 to 0.5      -54.4 to -18.3
``send_``     hold                133.3 to 179.4    145.9 to 195.4    101.2 to 121.5    106.8 to 127.6
``txbus_``    setup               -88.6 to 54.4     -135.1 to 8.6     -71.8 to -20.3    -90.7 to -41.4
``txbus_``    hold                77.0 to 183.3     125.7 to 222.6    80.6 to 126.2     98.3 to 144.0
``txbus_``    clock to output     407.1 to 529.9    395.7 to 490.3    223.4 to 275.3    221.5 to 268.6
``sample_``   clock to output     420.3 to 524.0    396.7 to 493.9    229.0 to 274.6    222.0 to 272.4
``sample_``   setup               130.3             45.8              60.9              15.6
``clk``       clock tree, late    316.2             332.9             194.8             204.9
``clk``       clock tree, early   254.6             282.2             153.2             172.3
``clk``       minimum period      889.0             783.7             613.5             531.9
============  ==================  ================  ================  ================  ================

Every arc moved, because the layout and the clock tree are new. The largest
single change is -154.4 ps on the setup arc of ``txbus_in[303]`` at SS, with
+141.2 ps on its hold arc. The input paths were repaired to the shorter
cycle, so their setup arcs fell and their hold arcs rose, and the
clock-to-output arcs fell by 10 to 40 ps. The clock tree is 17 to 28 ps
longer at SS, and the ``clk`` pin load rose from 2.49 to 2.88 fF at SS. The
block's own sign-off holds every port budget of section 5 at 800 ps against
the mean clock arrival, but a chip must time the block with the models of
the grade that it uses.

11.3 Timing and power
---------------------

The sign-off figures of the two grades are listed below.

==============================  ==================  ==================
Figure                          Release 1.2 (r12)   Release 1.3 (r14)
==============================  ==================  ==================
Clock period, ``func``          889 ps              800 ps
Setup slack, SS (func)          +56.0 ps            +12.3 ps
Hold slack, FF (func, shift)    +14.8 ps            +12.9 ps
Port skew from the mean, SS     14.5 ps             16.4 ps
Register mean arrival, SS       299.2 ps            317.7 ps
Static IR drop, VDD             2.08%               2.27%
Power at TT                     80.3 mW             85.7 mW
Placed cells                    51,535              53,093
==============================  ==================  ==================

The power goal of the grade is 39.0 + 46.0 x 889 / 800 = 90.1 mW, the
85 mW of release 1.2 with only the part above the stated macro figures
scaled to the faster clock (*drs Delivery-Rate Sampler: Specification*,
section 9.1). The chip's power budget for the block therefore rises by
5.4 mW. The macro share (59.9 mW) rests on the typical-only views as in
section 8, and is an estimate.


12. Release 1.4
===============

Release 1.4 recovers area: a new outline 15% smaller, at the 1.25 GHz grade
and with the function and RTL of release 1.3. The figures below come from
run r16, a whole sign-off of the main build, and from run r17, the release
run in a fresh clone.

12.1 Abstract
-------------

The old and the new abstract are listed below. The pin sides and the order
of the pins along each side are those of release 1.0 (``make pin-check``
compares ``pins.csv`` with release 1.0's), so each neighbour's interface
keeps its order and only its positions move.

=================================  ======================  ======================
Item                               Release 1.3             Release 1.4
=================================  ======================  ======================
Size                               292.896 x 149.04 um     272.592 x 136.08 um
Area                               43,653 um2              37,094 um2
South, ``scan_*`` (17)             200.604 to 206.604 um   200.556 to 205.164 um
South, ``ack_*`` (114)             206.992 to 249.180 um   205.456 to 237.708 um
South, ``clk``                     249.552 um              238.032 um
South, ``rst_n``                   249.948 um              238.284 um
South, ``send_*`` (98)             250.320 to 286.572 um   238.544 to 266.268 um
South pitch                        0.373 to 0.375 um       0.285 to 0.288 um
North, ``sample_*`` (162)          210.684 to 286.480 um,  194.652 to 266.192 um,
                                   0.471 um                0.444 um
West, ``txbus_in`` (528)           2.316 to 146.768 um,    2.268 to 133.776 um,
                                   0.274 um                0.250 um
East, ``txbus_out`` (528)          2.316 to 146.768 um,    2.268 to 133.776 um,
                                   0.274 um                0.250 um
M9 straps, each net                16, 1.6 um wide         16, 1.6 um wide
M9 strap pitch                     18.56 um                16.96 um
``VSS`` strap centers x            7.02 to 285.42 um       7.02 to 261.42 um
``VDD`` strap centers x            10.62 to 289.02 um      10.62 to 265.02 um
M8 pins on the west and east edge  12 a net, 12 um pitch   11 a net, 12 um pitch
=================================  ======================  ======================

Positions are pin centers along their edge, from the die origin. The pins
keep their layers (M5 and M7 on the south and north edges, M4 and M6 on the
west and east edges), and the pins of one layer stay at least 0.5 um apart.
The M8 edge pins sit at ``VDD`` y = 8.76 + 12k um and ``VSS`` y = 5.16 + 12k
um as before, now with k up to 10.

12.2 What moves for the chip
----------------------------

The chip's floorplan must make the following changes.

* The block's footprint shrinks by 20.3 um east-west and by 12.96 um
  north-south. With the origin kept at the south-west corner, the east and
  north edges move in.
* The packet scheduler's ``txbus_in`` pins and the crypto engine's
  ``txbus_out`` pins move to a pitch of 0.250 um over 131.5 um. Bit ``k``
  of both still stands at the same height, bit 0 at the south end, so the
  bus still passes straight across.
* The ACK parser's and the transmit scheduler's pins on the south edge move
  west by 1.5 to 20.3 um, the farther east the more, at a pitch of about
  0.286 um. The clock pin moves from x = 249.552 to 238.032 um.
* The congestion-control engine's ``sample_*`` pins start 16.0 um farther
  west, over the output queue, and end 20.3 um farther west.
* The chip grid joins 16 M9 straps a net at the new pitch of 16.96 um. The
  first pair stands where it stood, so a chip strap pattern aligned to the
  old pitch meets only the westernmost straps.

The timing models and the SDC are new. The models of releases 1.3 and 1.4
were compared arc by arc at a 20 ps transition and a 5 fF load
(``scripts/liberty_diff.py --by-interface``). The range of each arc kind
over the ports of one interface is listed below in ps, release 1.3 first.

============  ==================  ================  ================  ================  ================
Ports         Arc                 SS, 1.3           SS, 1.4           FF, 1.3           FF, 1.4
============  ==================  ================  ================  ================  ================
``ack_``      setup               -85.1 to -22.2    -99.0 to -32.0    -66.2 to -32.6    -76.8 to -37.4
``ack_``      hold                153.6 to 215.1    181.4 to 226.3    111.3 to 137.1    122.1 to 141.4
``ack_``      clock to output     403.8 to 422.9    416.8 to 437.2    225.3 to 233.7    233.1 to 241.9
``send_``     setup               -52.6 to 14.4     -127.6 to -2.0    -54.4 to -18.3    -87.9 to -26.6
``send_``     hold                145.9 to 195.4    186.6 to 246.6    106.8 to 127.6    123.2 to 152.3
``send_``     clock to output     404.4 to 424.7    409.2 to 431.8    225.1 to 233.9    227.4 to 237.2
``rst_n``     setup               -13.6             -79.8             -32.4             -66.0
``rst_n``     hold                140.6             222.2             101.0             138.8
``txbus_``    setup               -135.1 to 8.6     -156.3 to -3.5    -90.7 to -41.4    -97.0 to -40.0
``txbus_``    hold                125.7 to 222.6    142.6 to 248.4    98.3 to 144.0     97.5 to 145.2
``txbus_``    clock to output     395.7 to 490.3    405.7 to 505.9    221.5 to 268.6    225.9 to 276.9
``sample_``   clock to output     396.7 to 493.9    402.6 to 452.6    222.0 to 272.4    224.3 to 250.3
``sample_``   setup               45.8              25.0              15.6              3.8
``scan_``     clock to output     409.2 to 491.6    412.0 to 537.9    222.2 to 261.2    225.1 to 295.0
``clk``       clock tree, late    332.9             340.8             204.9             202.4
``clk``       clock tree, early   282.2             277.2             172.3             164.1
``clk``       minimum period      783.7             782.8             531.9             552.3
============  ==================  ================  ================  ================  ================

Every arc moved, because the layout and the clock tree are new. The input
paths have shorter wires to their port registers, so most setup arcs fell
and the hold arcs rose, by up to 82 ps on ``rst_n`` at SS. The largest
single change is -101.6 ps on the setup arc of ``txbus_in[124]`` at SS. The
``clk`` pin load rose from 2.88 to 5.82 fF at SS and ``scan_en`` from 1.31
to 2.43 fF, because the first buffer behind each pin is larger. The block's
own sign-off holds every port budget of section 5 at 800 ps against the
mean clock arrival, but a chip must time the block with the models of
release 1.4.

12.3 Floorplan
--------------

The banks keep their x positions. The north row stands at y = 91.92 um
(104.88 um before) and the south row at y = 2.16 um. The connection-state
pair stands at (210.438, 32.400) ``FN`` and (241.164, 32.400) ``N``, 17.5 um
below the north core edge, and the east strip follows the pair by 0.55 um.
The output queue lies in the 16 um column between the bank field and the
pair and above the pair, under the ``sample_`` pins. The latency is 10
cycles from every bank on the RTL and on the final netlist, from each of
its four start states.

12.4 Timing, power and area
---------------------------

The sign-off figures of the two outlines are listed below.

==============================  ==================  ==================
Figure                          Release 1.3 (r14)   Release 1.4 (r16)
==============================  ==================  ==================
Die area                        43,653 um2          37,094 um2
Clock period, ``func``          800 ps              800 ps
Setup slack, SS (func)          +12.3 ps            +16.6 ps
Hold slack, FF (func, shift)    +12.9 ps            +7.8 ps
Port skew from the mean, SS     16.4 ps             14.8 ps
Register mean arrival, SS       317.7 ps            338.6 ps
Static IR drop, VDD             2.27%               2.72%
Static IR drop, VSS             not recorded        2.16%
Power at TT                     85.7 mW             86.0 mW
Standard cells, without taps    53,093              50,393
Standard-cell area, with taps   8,923 um2           8,787 um2
==============================  ==================  ==================

The drop rose with the same power on less area, and stays within the
block's 3% share. The power is within the grade's goal of 90.1 mW. The macro
share (60.0 mW) rests on the typical-only views as in section 8, and is an
estimate.



13. Release 1.5 and Metal-Only Changes
======================================

Release 1.5 is the base layout that the chip freezes ahead of its metal
layers. It has the outline, pins and supply straps of release 1.4, and
the function of release 1.4 apart from the round-start compare (section
16). It carries a kit of spare cells for later changes (specification,
section 18). The figures below come from run r19, a whole sign-off of the
main build, and from run r20, the release run in a fresh clone.

13.1 Abstract and views
-----------------------

The LEF and ``pins.csv`` of release 1.5 equal those of release 1.4 byte for
byte: ``make lef-compare`` compares the rebuilt LEF with the one of commit
``ee60210`` and names every differing line, ``make pin-check`` holds the
pin sides and order to release 1.0's, and ``make handoff-check`` holds the
size and the supply straps to the plan. The chip's floorplan therefore
needs no change. The timing models and the SDC are new.

The models of releases 1.4 and 1.5 were compared arc by arc at a 20 ps
transition and a 5 fF load (``scripts/liberty_diff.py --by-interface``).
The range of each arc kind over the ports of one interface is listed below
in ps, release 1.4 first.

============  ==================  ================  ================  ================  ================
Ports         Arc                 SS, 1.4           SS, 1.5           FF, 1.4           FF, 1.5
============  ==================  ================  ================  ================  ================
``ack_``      setup               -99.0 to -32.0    -95.3 to -46.1    -76.8 to -37.4    -78.7 to -47.8
``ack_``      hold                181.4 to 226.3    167.8 to 232.1    122.1 to 141.4    121.7 to 143.5
``ack_``      clock to output     416.8 to 437.2    425.9 to 448.9    233.1 to 241.9    242.8 to 253.6
``send_``     setup               -127.6 to -2.0    -120.5 to -26.6   -87.9 to -26.6    -87.6 to -39.5
``send_``     hold                186.6 to 246.6    162.7 to 239.9    123.2 to 152.3    119.9 to 151.8
``send_``     clock to output     409.2 to 431.8    409.4 to 430.4    227.4 to 237.2    232.1 to 242.4
``rst_n``     setup               -79.8             -47.6             -66.0             -55.5
``rst_n``     hold                222.2             201.5             138.8             137.9
``txbus_``    setup               -156.3 to -3.5    -165.6 to -0.7    -97.0 to -40.0    -109.6 to -45.0
``txbus_``    hold                142.6 to 248.4    136.2 to 257.3    97.5 to 145.2     103.8 to 160.6
``txbus_``    clock to output     405.7 to 505.9    427.3 to 494.7    225.9 to 276.9    241.4 to 277.2
``sample_``   clock to output     402.6 to 452.6    421.7 to 489.3    224.3 to 250.3    236.0 to 270.3
``sample_``   setup               25.0              13.9              3.8               2.6
``scan_``     clock to output     412.0 to 537.9    415.2 to 578.5    225.1 to 295.0    229.3 to 345.1
``clk``       clock tree, late    340.8             351.4             202.4             214.5
============  ==================  ================  ================  ================  ================

The clock tree is 10.6 ps longer at SS and 12.1 ps at FF, and the
``sample_`` outputs leave up to 36.7 ps later at SS. Which of the tree's
changes moved the output queue was not traced. The chip's flat timing must
be run again with the new models.

13.2 Metal-change policy
------------------------

After the base freeze a functional change of ``drs`` is made in the
layers listed below, by cutting spare inputs from their tie nets and wiring
spare cells to the design's nets.

==================================  =============================================
Layers                              In a metal-only change
==================================  =============================================
M1 to M7 and the vias V1 to V6      may change (signal routing and cell pins)
V7, M8, V8, M9                      held (supply straps and the chip's grid)
Every layer below M1                held (the base: wells, active, gates,
                                    contacts), so every cell keeps its place
==================================  =============================================

Such a change keeps every cell, its master and its place, fill included.
It is signed off with the sign-off command's ``[frozen]`` check against the
base layout, keeping ``base_layers`` (the same cells in the same places),
``pins`` and ``outline``. The change is first
written and proved in the RTL as a patch, as ECO 1 was, and its gates are
counted in the kit's own gates before it is accepted for the metal layers.
Release 1.6 is not such a change. It is a layout of its own in release
1.5's abstract (section 14), and a chip takes all of its masks.

13.3 Capacity by region
-----------------------

The kit's capacity near a register is listed below by region, in the kit's
own gates within 40 um (specification, section 18.3): the least and the
median over the registers of the region, with the clusters in parentheses.
Each cluster also holds one spare register.

=================================  =========  ============  ============
Region                             Registers  Least         Median
=================================  =========  ============  ============
West strip (bus stage 1)           528        26 (2)        26 (2)
East strip (bus stage 2)           528        39 (3)        52 (4)
Middle band                        6,805      91 (7)        156 (12)
Controller                         2,082      52 (4)        104 (8)
Output column                      1,940      39 (3)        117 (9)
Connection-state channel           882        65 (5)        104 (8)
=================================  =========  ============  ============

A tap on a register output and a join on a data input 20 um away cost
28.3 ps and 57.6 ps at SS. The kit has 88 clusters of 13 gates and one
flop, every register within 17.0 um of one.

13.4 Registers outside the kit's reach
--------------------------------------

No register lacks the setup slack for a tap on its output. The 508
registers listed below have less slack at their data input than a join at
the kit's reach costs, and a change that must join their data input is
outside the kit's reach unless it gives the time back elsewhere on the
path. The list by register is written by ``make spare-report`` to
``build/reports/spare_reach.tsv``.

=====================================================  =========
Registers short of a join                              Count
=====================================================  =========
Range walker, mostly the ACK port's input registers    274
Bus stage 1                                            152
S4 lane registers                                      46
Sample arithmetic                                      20
Output queue                                           8
Bank arbiter                                           7
Append path                                            1
=====================================================  =========

Their mean distance to a cluster is 8.1 um, where a join costs about
25 ps, so many of them can still take a short join.

13.5 Larger changes
-------------------

A change that needs more gates than the clusters near its registers hold,
or a register outside the kit's reach, cannot be made in the metal layers
alone. Before the base freeze, such a change is a placement ECO with new
cells, made by the ECO stage of release 1.1 (``flow/eco.tcl``) on the
routed database. That stage adds cells and therefore changes the base
layers, so it applies only before the base is frozen. After the freeze, a
change beyond the kit needs new base masks, which is a new base release of
``drs`` with its own layout and sign-off.


14. Release 1.6: Uncorrectable Rows as Losses
=============================================

Release 1.6 (level ``drs_eco2``) makes one functional change to release
1.5, ECO 2, given in section 14.1. Its sources are those of release 1.5
with the ECO's patch (specification, section 4.5). It is laid out by the
same flow with release 1.5's settings and floorplan, in release 1.5's
outline, pins, supply straps and abstract, and it carries a spare-cell kit
of its own. It is therefore a new layout and not a metal revision of
release 1.5.

14.1 Rule
---------

From release 1.6 on, a range on a valid segment adds its uncorrectable
figure ``U`` to the connection's ``lost`` and sets ``loss_in_round``, as a
loss report of ``U`` packets directly ahead of the range would, and a round
that starts with the range takes the new ``lost`` for its ``round_lost``
(*drs Delivery-Rate Sampler: Interface*, section 8.2). ``U`` is the figure
that the sample carries. It counts slot reads and saturates at 15, so the
losses it reports are not always packets:

* A range longer than its segment reads a bad row twice and adds 2.
* A late range that reads a reused slot's bad row adds 1, and the row's own
  range adds 1 again.
* A range over 20 bad rows adds 15.

An exact count would need the range's own count at S7 and a 12-bit
subtraction. A connection that never meets an uncorrectable row sees
release 1.5's samples, and the latency and throughput are unchanged.

14.2 Views
----------

The timing models and the SDC of release 1.6 are written from its own
layout and committed in ``handoff/eco2/``, and the build writes the full
set of section 1 into ``build/eco2/handoff/``. They differ from release
1.5's, and the chip must time the block with those of ``handoff/eco2/``.
The LEF and ``pins.csv`` of release 1.6 must equal release 1.5's byte for
byte. Its sign-off (``make eco2-signoff``) compares the LEF with that of
commit ``780a64b`` and holds the pin sides and order, so the chip takes
the abstract and pin order from ``handoff/drs.lef`` and
``handoff/pins.csv``.

14.3 Masks
----------

Release 1.6 is placed and routed anew, so its masks differ from release
1.5's in M1 to M7, V0 to V6 and most base layers, the gate layer among
them. Only V7, M8, V8 and M9, which carry the supply straps, and a few
base layers are unchanged. A chip that took release 1.6 as a metal
revision of the release 1.5 masks must take all masks of the new
release.

14.4 Spare cells
----------------

Release 1.6 holds the rule in its RTL and uses no spare cell for it. Its
layout carries a spare-cell kit of its own, placed by the flow as in every
layout (specification, section 18).


15. Release 1.7: Derivative with 256 x 128 Record Banks
=======================================================

Release 1.7 is a derivative of the block for a chip whose memory compiler
offers the 256 x 128 macro. Each record bank is one ``fakeram_256x128`` in
place of two ``fakeram_256x64``, so the block holds ten macros of one type
(*drs Delivery-Rate Sampler: Specification*, section 19). It has the
function of release 1.6 and is a new layout in every layer. Release 1.6
remains available. The measured figures below come from run r25 (main
build), which run r26 rebuilt from a fresh clone.

15.1 What stays
---------------

The outline (die 272.592 x 136.08 um), the pin sides, order and positions,
and the supply pins are those of release 1.5 (section 13.1), and the
derivative's LEF, ``pins.csv`` and ``pins_summary.txt`` must equal release
1.5's. A chip can therefore take either block into the same slot with no
change to its floorplan or grid. The cell is named ``drs`` in the LEF, the
Liberty models and the netlist of both releases, so a chip takes one of the
two abstracts and never both. The ports, the port budgets of section 5,
reset and scan at the ports, and the function of section 14.1 are
unchanged.

15.2 What moves for the chip
----------------------------

The chip must allow for the following changes.

* The block holds ten ``fakeram_256x128`` and no ``fakeram_256x64``. The
  chip's GDS merge supplies the layout of the 256 x 128 macro alone, or
  accepts it as a black box (section 1).
* The timing models and the SDC are written from the derivative's own
  layout, so their arcs differ from release 1.6's, and the chip must time
  the block with the models of the release that it takes.
* The eight scan chains keep their ports but are stitched on the new
  layout, so their lengths, polarities and first and last flops differ
  from release 1.6's (section 6 lists both), and test patterns are
  generated from the derivative's netlist.
* The clock tree drives ten macro clock pins in place of 18, and each bank
  gate clocks one macro.
* The power falls and the macro power of the record banks moves into one
  row, as given in section 15.4.

15.3 Floorplan
--------------

The eight bank macros form one row flush with the north core edge, the
two banks of a column facing each other across a 10 um pin channel, and
one logic band runs along the south edge. The planned lower-left corners
of the bank macros (``u_bank_arbiter.gen_bank[b].u_sram.u_macro``) are
listed below in um from the die origin. They stand at the x positions of
the bank macros of section 7.

======  ====================  ============
Bank    Macro at              Orientation
======  ====================  ============
0       (14.148, 49.920)      FN
1       (40.878, 49.920)      N
2       (59.778, 49.920)      FN
3       (86.508, 49.920)      N
4       (105.354, 49.920)     FN
5       (132.084, 49.920)     N
6       (150.984, 49.920)     FN
7       (177.714, 49.920)     N
======  ====================  ============

The connection-state pair keeps its place of release 1.5, ``u_copy0`` at
(210.438, 32.400) ``FN`` and ``u_copy1`` at (241.164, 32.400) ``N``. The
trial's global route left the 10 um channels at a sixth of their tracks or
less, so these are the final positions. The transmit-bus stages keep their
strips, with the inner 2.16 um of each strip left to the stages' clock
leaves, which changes nothing at the block's edge.

15.4 Power and drop
-------------------

The power and drop of release 1.6 and the derivative are listed below.
They rest on the typical-only macro views and are estimates. Both
columns are the sign-off command's own, the derivative's from run r27 on
its own limits (*drs Delivery-Rate Sampler: Specification*, section
19.10).

=======================================  ===================  =====================
Figure                                   Release 1.6 (r23)    Release 1.7 (r25)
=======================================  ===================  =====================
Macros                                   16 x 256 x 64,       10 x 256 x 128
                                         2 x 256 x 128
Stated macro figures                     39.0 mW              35.0 mW
Record-bank clock pins, macro views      11.6 mW              5.8 mW
Record-bank leakage, macro views         2.1 mW               1.0 mW
Standard cells                           26.5 mW              24.7 mW
Power at TT, sustained workload          86.6 mW              73.7 mW
Power goal                               at most 90.1 mW      at most 80.0 mW
Static drop, VDD and VSS                 2.21% and 1.92%      2.15% and 2.20%
=======================================  ===================  =====================

The release 1.6 column was measured on its former layout, a metal revision
of release 1.5 whose group figures were release 1.5's. The standard cells
draw 1.9 mW less in the derivative, 2.3 mW of it in the transmit-bus stages,
whose repeaters in the band run shorter and are smaller (run r27). The drop
stays under the block's own 3% per rail. The worst point of both rails lies
at the north edge near x = 12.6 um, over the bank row, where the stated
macro power of the record banks now lies alone.

15.5 Views and build
--------------------

The derivative is the level ``drs_wide``. Its committed views (the LEF,
the three Liberty models, the SDC, ``pins.csv`` and ``pins_summary.txt``)
stand in ``handoff/wide/``, and the build writes the full set of
section 1, GDS, netlist and SPEF included, into ``build/wide/handoff/``.
Its make targets carry the prefix ``wide-`` (``make wide-signoff``, for
example, builds the level to its views and signs it off), and ``make
signoff`` signs it off together with ``drs`` and ``drs_eco2``. Sign-off
compares each committed view with the one just built, as for the other
levels.


16. Round-Start Fix
===================

A round now starts only when the last retired record of a range was sent
at or past the round mark, so a record sent 2^25 bytes or more ahead of
the mark no longer starts one (*drs Delivery-Rate Sampler: Interface*,
section 8.2, step 8). The fix is in the RTL of releases 1.5, 1.6 and 1.7,
so each of them is a new layout, and the chip must take all of its masks.
The outline, the pins, the pin order, the supply straps and the abstract
stay those of release 1.5, and release 1.7's LEF still equals release
1.5's.

The chip must allow for the following changes.

* The GDS, the netlists, the timing models, the SDC and the SPEF of the
  three releases are new, and the chip must time the block with the new
  models.
* The scan chains are stitched on the new layouts. Section 6 lists those
  of releases 1.6 and 1.7, and test patterns are generated from the new
  netlists.
* Release 1.6 is no longer a metal revision of release 1.5 (section 14). A
  chip that took it as one must take all masks of the new release.
* Sign-off's scan mode now times ``scan_en`` as a free input, with its
  paths to every scan select and clock-gate test enable in one 10 ns cycle
  (section 6).


17. Release 1.7: Bank Clock Gates in Their Channels
===================================================

In release 1.7 each bank's clock gate and macro clock buffer stand in the
bank's pin channel next to the macro's clock pin, at the top of the
channel. The layout is new, with the function, outline, pins, pin order,
supply straps and abstract unchanged, so the LEF still equals release
1.5's. Releases 1.5 and 1.6 are not affected.

The chip must allow for the following changes.

* The GDS, the netlist, the timing models, the SDC and the SPEF of
  release 1.7 are new, and the chip must time the block with the new
  models. The clock insertion at the registers is shorter, so the models'
  clock-to-output and setup arcs move.
* The scan chains are stitched on the new layout. Chains 0 and 1 meet at
  other flops than before, with the same lengths and polarities (section
  6), and test patterns are generated from the new netlist.
