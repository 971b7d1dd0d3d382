.. ============================================================================
.. r20_release_1_5.rst: run r20, release 1.5 from a fresh clone
.. ============================================================================

r20: Release 1.5
================

Run r20 signed off release 1.5, the base layout with spare cells at 800 ps,
from commit ``780a64b`` in a fresh clone beside the lock, with ``build/``
linked to an empty folder and ``HOME`` set to an empty folder. Both runs
used cores 0 to 7 and 8 threads. The layout and every view are byte for
byte those of run r19 on the main build, so the figures of the run record
of r18 and r19 (``runs/r18_eco_ready_base.rst``) hold for the release:
region shares, congestion, timing per mode and corner, the clock figures
before and after the feeds, the kit report and reach table, IR drop, power
and cell area by class, each against release 1.4.

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

===========================================================  ==========  ==============================
Command                                                      Wall time   Result
===========================================================  ==========  ==============================
``make signoff``                                             26.5 min    SIGNOFF PASS, own checks pass
``signoff run signoff/drs.toml --release``                   15.9 min    SIGNOFF PASS, 30 passed
===========================================================  ==========  ==============================

``make signoff`` built every stage from the RTL (synthesis 5 s, the layout
to the GDS about 3 minutes), the hand-off views, ran the sign-off command
(1,290 s), then the own checks, the hand-off check, the pin check,
``lef-compare`` and the layout reports, the kit report with its self-test
among them. The release run applied the release bars to the same build and
ran the checks again, with coverage of 99.3% of lines and 97.8% of
branches under its own draw, and mutants 30 of 30 and 20 of 20.

2. Sign-off Lines
=================

The last sign-off lines of ``make signoff`` are listed below.

::

    PASS  slack        36 of 36 items passed, 237 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  clocks       10 of 10 items passed, 1290 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults

The goals read 37,094 um2 of die (37,094 to 37,095 for the frozen outline,
at most 37,100 in the limits), 0.8 ns, 86.505 mW (at most 90.1), +19.8 ps
of setup (at least 15) and +13.7 ps of hold (at least 10). The record check
compared the figures with ``runs/signoff.csv``, written by run r19. The own
checks gave::

    check_slvt: SLVT 6.14 % of 51948 cells, limit 32 %, PASS
    check_clock: PASS
    check_chains: 8 chains, 12853 flops, PASS
    scan_shift_sim: simulator exit 0, PASS
    xprop: simulator exit 0, PASS
    floorplan check: passed
    handoff check: 0 failed
    pin check: passed
    lef-compare: the abstract equals that of ee60210
    spare_report self-test: PASS
    spare_report: PASS
    gating: PASS

3. Views
========

The views built by the run are listed below with their sizes and SHA-256
sums. Each equals the file of the main build (run r19). The LEF, the three
Liberty models, the SDC and ``pins.csv`` are the committed ones in
``handoff/``, held by sign-off's ``[[rebuilt]]``, and the LEF and
``pins.csv`` equal those of release 1.4. The GDS, the netlist and the SPEF
are build products and are not committed.

====================  ===========  ================================================================
File                  Bytes        SHA-256
====================  ===========  ================================================================
``drs.gds``           105,765,052  4100d19c3bb407b134bf43eabd73e63a4355a77516faa6d9cd9c2b4ca5c43baa
``drs.lef``           232,491      94063f891f8089c9be4f8c0ef1c2d6fb163befaeb7a90c651ed32157f5352177
``drs_ss.lib``        3,855,474    f5a9ce2db0b1a5a615897a50976ae0a573ca1d18e0a68c820c53563234360b37
``drs_tt.lib``        3,971,819    8655243559e76be2ba4224e642bfd4aaccef778fb2cede1edcf578dda5a208a8
``drs_ff.lib``        3,871,016    a001bedec2ec7d1114546cd1349ffcab9ac3b1187270c809ee5db5e623f0a37b
``drs.v``             7,424,482    cda7cd07fe4e3444cfc1ff8d79337ae4463c087725e81446fdabd05d5ca4c063
``drs.spef``          103,315,248  5a058704e0841e1da4d080499ec6ea15ad0c363dc9f2213984212f5e328d5813
``drs.sdc``           627,108      16ca36af86eb047e216815ae884f37037bd2488ca7018e3e941ec95d90278073
``pins.csv``          60,520       003db6f37b7a0d6d6ba0f7879090c13eaf8ae5f16c53522b4dc75d3d21a5c1a9
====================  ===========  ================================================================

4. Release 1.4 Rebuilt
======================

Before any change, release 1.4 was rebuilt from commit ``ee60210`` in the
main build on this machine. Its final netlist had the SHA-256 sum of run
r17 (``e6c9d5f9...``) and its clock report the figures of run r16
(register spread 39.3 ps, macros -32.9 to +6.2 ps), so release 1.4 still
builds from its commit.

5. Not Run
==========

``make test`` was not part of the sign-off. ``.ci/run``, which calls it,
passed in 5.1 minutes in a fresh clone of commit ``2d46451`` with an empty
``HOME``. The distance from each
spare flop to its clock leaf (at most 42.4 um, on average 15.7 um) was
added to the kit report after this run (commit ``2d46451``) and was read on
the layout of run r19.
