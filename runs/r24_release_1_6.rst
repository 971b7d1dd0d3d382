.. ============================================================================
.. r24_release_1_6.rst: run r24, release 1.6 from a fresh clone
.. ============================================================================

r24: Release 1.6
================

Run r24 signed off release 1.6, the fourth ECO 2 layout of run r23 on the
release 1.5 base, from commit ``32b1b1b`` in a fresh clone beside the lock,
with ``build/`` linked to an empty folder and ``HOME`` set to an empty
folder. Both commands used cores 0 to 7 and 8 threads. The layouts and
every view are byte for byte those of run r23 on the main build, so the
figures of the r23 record hold for the release.

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

=================================================  ==========  ================================
Command                                            Wall time   Result
=================================================  ==========  ================================
``make signoff``                                   43.9 min    both levels PASS, own checks pass
``signoff run signoff/drs_eco2.toml --release``    16.3 min    SIGNOFF PASS, 31 passed
=================================================  ==========  ================================

``make signoff`` built release 1.5 from the RTL and signed it off, ran its
own checks, then built the ECO layout and its views, signed off
``drs_eco2`` and ran the ECO's own checks and reports. The verdicts were::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       11 of 11 items passed, 223 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  goals        13 of 13 items passed, 0 s
            note: nets_rerouted = 169, with no bound
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs_eco2: 31 passed; not applicable: antenna, levels, faults

The goals of ``drs_eco2`` read 37,094 um2 of die, 0.8 ns, 86.555 mW,
+20.5 ps of setup and +13.75 ps of hold, and no cell added, removed,
resized or moved. The record checks compared both levels' figures with
``runs/signoff.csv``, written by run r23. The own checks passed on both
layouts (SLVT 6.14%, the clock check, eight chains of 12,853 flops, scan
shift, no unknown control output after reset), as did the floorplan,
hand-off, pin and LEF checks, the kit report and its self-test, the match
self-test of the ECO stage and the mask comparison.

The release run applied the release bars to the same build and ran every
check again, with its own draw of coverage and mutants::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs_eco2: 31 passed; not applicable: antenna, levels, faults

2. Views
========

Every file below equals the file of the main build of run r23 (SHA-256
compared), and the timing models and the SDC equal the committed ones in
``handoff/eco2/``. The release 1.5 layout (DEF ``3da23948...``), GDS
(``4100d19c...``) and netlist (``cda7cd07...``) are those of runs r19 to
r23.

====================  ===========  ================================================================
File (release 1.6)    Bytes        SHA-256
====================  ===========  ================================================================
``drs.def``           96,159,752   8d2e11d7eed321ee6cd23f50567c34ea653258aa18f71f070af33a1f46c85d93
``drs.gds``           105,868,662  b75a76b12f6e019d80801d130445a969f94b4a5c5cab2602f1096cd1924601fb
``drs.v``             7,428,768    291a5454908e45d6775fc1480a739e76d9270463c4ce7b4fca1cb4522135d174
``drs.spef``          103,478,263  74e5405633434e568f19f0d7386c3b4d88be7204db104905c2a37e30a6c77c77
``drs.lef``           232,491      94063f891f8089c9be4f8c0ef1c2d6fb163befaeb7a90c651ed32157f5352177
``drs_ss.lib``        3,855,234    a23754d6ecb5680b079ca86e50c87337fd2e5ae569452f0095f1a499ceff9d2a
``drs_tt.lib``        3,971,878    587d42a65415dc2b4832c0472391e473761114a1ef6968d4889b87e55e5e2ce4
``drs_ff.lib``        3,870,566    468f3943fca2ee8b546a1125e0250fba301872128508d68cdfeff87fb9f18617
``drs.sdc``           690,820      a71df9e8479398d8e09215c6dd43ee4387c73374243afb3c1018554d0c075ab0
``pins.csv``          60,520       003db6f37b7a0d6d6ba0f7879090c13eaf8ae5f16c53522b4dc75d3d21a5c1a9
====================  ===========  ================================================================

The LEF and ``pins.csv`` equal release 1.5's (``make lef-compare`` against
``780a64b``, ``make pin-check``).

3. Not Run
==========

``make test`` was not part of the release. ``.ci/run``, which calls it,
passed in 4.5 minutes on a fresh clone of ``7a44078`` with an empty ``HOME``.
The release 1.5 endpoint table (``make eco2-endpoint-costs``) was added
after the release commit and ran on the main build only (run r23).
