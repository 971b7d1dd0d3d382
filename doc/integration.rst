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

The layout figures below come from the final layout of run r05 (commit
``04a92c7``), read from ``build/backend/final``. The latency figure comes
from the testbench at the same commit.


1. Views
========

``make handoff`` writes the views below into ``build/handoff/``. It reads the
final layout as it lies and never rebuilds it, so ``make gds`` (or ``make
signoff``) must have run first. Each view is written again only when the
content of its inputs or its command line changes, and a rerun with nothing
changed takes about a second. From scratch the views took 29 s on four
threads.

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
``send_ready``      394.7       425.7       307.5       229.0
``ack_ready``       390.3       419.1       305.1       229.3
``sample_valid``    453.9       489.5       346.7       252.8
``sample_data[0]``  444.7       470.7       334.3       245.3
``txbus_out[0]``    396.4       424.4       306.5       229.1
``scan_out[0]``     465.8       491.9       355.6       267.9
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

The block's own static drop limit is 3% per rail at 0.7 V, and run r05
measured 2.26% on ``VDD`` and 2.18% on ``VSS``. The drop in the chip grid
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
SS       326.7       304.8     346.0     41.2      -19.1 to +15.1    -21.9 to +19.3
FF       192.5       182.1     203.8     21.7      -11.6 to +7.9     -10.4 to +11.3
=======  ==========  ========  ========  ========  ================  =====================

The figures are read from ``build/backend/final/clock.tsv`` by
``scripts/check_clock.py``. The 1,137 port registers are those on a path from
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
``clk``. The chains of the final netlist are listed below.

======  =========  ===========
Chain   Flops      Polarity
======  =========  ===========
0       1,579      inverting
1       1,580      true
2       1,579      inverting
3       1,580      true
4       1,580      true
5       1,579      inverting
6       1,580      true
7       1,580      true
======  =========  ===========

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

The latency run of the testbench (``+test=latency +period_ns=0.889``, built
with Verilator from the files that ``design.json`` lists) measures the
cycles from the edge that accepts a range to the first edge that shows its
sample, for ranges of up to 8 records starting in each bank. Every bank,
bank 0 included, takes 10 cycles, and the run prints ``FIGURE
ack_to_sample_cycles 10`` against the limit of 12, above which the run
fails. The layout meets setup
at 889 ps with the walker-to-bank path in one cycle, so no reserve cycle
was added and the simulated count holds for the layout.
