.. ============================================================================
.. r17_release_1_4.rst: run r17, release 1.4 from a fresh clone
.. ============================================================================

r17: Release 1.4
================

Run r17 signed off release 1.4, the area-recovery outline at 800 ps, from
commit ``ee60210`` in a fresh clone beside the lock, with ``build/`` linked
to an empty folder and ``HOME`` set to an empty folder. Both runs used
cores 0 to 7 and 8 threads. The layout and every view are byte for byte
those of run r16 on the main build, so the figures of the run record of r15
and r16 (``runs/r15_area_recovery.rst``) hold for the release: outline and
region shares, congestion, timing per mode and corner, the clock-gating
checks, the clock report, IR drop, power by group and cell area by class,
each against release 1.3.

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

===========================================================  ==========  ==============================
Command                                                      Wall time   Result
===========================================================  ==========  ==============================
``make signoff``                                             15.0 min    SIGNOFF PASS, own checks pass
``signoff run signoff/drs.toml --release``                   18.1 min    SIGNOFF PASS, 30 passed
===========================================================  ==========  ==============================

The release run applied the release bars to the same build and ran the
checks again, with coverage of 99.3% of lines and 97.8% of branches under
its own draw, and mutants 30 of 30 and 20 of 20. ``make signoff`` built
every stage from the RTL (synthesis 5 s, the layout
to the GDS about 1.5 minutes), ran the sign-off command (744 s), then the
own checks, the hand-off check, the pin check and the layout reports.

2. Sign-off Lines
=================

The sign-off lines of ``make signoff`` are listed below.

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 122 s
    PASS  corners      11 of 11 items passed, 122 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    2 of 2 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  bench        15 of 15 items passed, 336 s
    PASS  macros       11 of 11 items passed, 349 s
    PASS  power        3 of 3 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 473 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  drc          3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  exceptions   3 of 3 items passed, 743 s
    PASS  clocks       10 of 10 items passed, 744 s
    PASS  constrained  19 of 19 items passed, 744 s
    PASS  sdc          20 of 20 items passed, 744 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults

The goals read 37,094 um2 of die (at most 37,100, and 37,094 to 37,095 for
the frozen outline), 0.8 ns, 85.951 mW (at most 90.1) and +7.8 ps of hold
(at least 5). The record check compared the figures with
``runs/signoff.csv``, written by run r16. The own checks gave::

    check_slvt: SLVT 5.65 % of 50393 cells, limit 32 %, PASS
    check_clock: PASS
    check_chains: 8 chains, 12765 flops, PASS
    scan_shift_sim: simulator exit 0, PASS
    xprop: simulator exit 0, PASS
    floorplan check: passed
    handoff check: 0 failed
    pin check: passed
    gating: PASS

3. Views
========

The views built by the run are listed below with their sizes and SHA-256
sums. Each equals the file of the main build (run r16). The LEF, the three
Liberty models, the SDC, ``pins.csv`` and ``pins_summary.txt`` are the
committed ones in ``handoff/``, held by sign-off's ``[[rebuilt]]``. The
GDS, the netlist and the SPEF are build products and are not committed.

====================  ===========  ================================================================
File                  Bytes        SHA-256
====================  ===========  ================================================================
``drs.gds``           102,324,194  af8e6294bd1b30987486e6072d8335c14cf1f6a5786f9053c0d1a9dc14552d2f
``drs.lef``           232,491      94063f891f8089c9be4f8c0ef1c2d6fb163befaeb7a90c651ed32157f5352177
``drs_ss.lib``        3,868,197    ee137458cf67990b0e2dfa8d3626d0381ce827a6ae5235b4b735db36cee430f1
``drs_tt.lib``        3,938,540    3cb3b3223ac5933e666e66c5532985e6bb70f546275d78293cdfbb9dbd63769c
``drs_ff.lib``        3,893,236    3d1eeb22be64a5f9a1fd33b82c7cc6ef661d846b9e3fde3985422fb2fde6a350
``drs.v``             7,270,233    e6c9d5f9b48d4279e15eb6e470f1eadbc122bbcb5d710b5323acf92fd857e64c
``drs.spef``          99,249,555   c7f35609146e62488a5f36b9f65b5414f1da7afd4de86cf779bb31cec0146d6e
``drs.sdc``           630,004      436b4cf9dd1e096c436a586d0bf0d86401d359e0743e1163998bf0c87121fe46
``pins.csv``          60,520       003db6f37b7a0d6d6ba0f7879090c13eaf8ae5f16c53522b4dc75d3d21a5c1a9
``pins_summary.txt``  587          26d1d3515a38a7ddcbeb4cb921fb13c5a3f0726fae876ef7ff868c60bd57007c
====================  ===========  ================================================================

4. Not Run
==========

``make test`` was not part of the sign-off. ``.ci/run``, which calls it, passed in
4.1 minutes in the same clone with an empty ``HOME``. The
release run did not try any outline other than the frozen one.
