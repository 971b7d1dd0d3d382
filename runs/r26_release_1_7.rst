.. ============================================================================
.. r26_release_1_7.rst: run r26, release 1.7 from a fresh clone
.. ============================================================================

r26: Release 1.7
================

Run r26 built all three levels from commit ``3b1dd19`` in a fresh clone
beside the lock, with ``build/`` linked to an empty folder and ``HOME`` set
to an empty folder, on cores 0 to 7 and 8 threads. Release 1.5 and 1.6
rebuilt byte for byte as in run r24, and release 1.7 byte for byte as in
run r25 on the main build, so the figures of the r25 record hold for the
release. Release 1.7 is not signed off: the sign-off command leaves its
power, drop and power goal open at a fault of its own (section 3).

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

=================================================  ==========  ==========================================
Command                                            Wall time   Result
=================================================  ==========  ==========================================
``make signoff``                                   74.6 min    ``drs`` and ``drs_eco2`` PASS, ``drs_wide``
                                                               OPEN (tool items), own checks pass
``signoff run signoff/drs_wide.toml --release``    20.5 min    FAIL on power, ir and goals (tool items),
                                                               27 passed
=================================================  ==========  ==========================================

``make signoff`` built release 1.5 and signed it off, built release 1.6
from it and signed it off, then built release 1.7 from its own sources and
signed it off, each with its own checks and reports. The verdicts were::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS drs_eco2: 31 passed; not applicable: antenna, levels, faults
    OPEN  power        0 of 1 items passed, 760 s
    OPEN  ir           0 of 1 items passed, 760 s
    OPEN  goals        8 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN drs_wide (not signed off): 27 passed; open: power, ir, goals;
      not applicable: frozen, antenna, levels, faults

The own checks of ``drs_wide`` all passed: SLVT 6.57% of 54,514 cells, the
clock check, eight chains, scan shift, no unknown control output after
reset, the floorplan, hand-off and pin checks, the LEF equal to release
1.5's, the kit report, the gating report, and the power and drop figures
that stand in (73.703 mW; 2.39% on VDD and 2.31% on VSS, and the
self-test that fails them against 1%).

2. Layouts and Views
====================

The SHA-256 of release 1.5's synthesized netlist, layout, GDS and final
netlist and of release 1.6's ECO layout, GDS and netlist equal those of
run r24, as R35 asks.

===============================  ================================================================
File                             SHA-256
===============================  ================================================================
Release 1.5 ``synth/drs.v``      18e221b07344d167fcd5beadb298d4755fc77c21916984eb74f2837ad02a9bd7
Release 1.5 ``final/drs.def``    3da23948f5d6ef80275d66f73be362a492ef667d9a7f7090a63e2d4a519d8db8
Release 1.5 ``final/drs.gds``    4100d19c3bb407b134bf43eabd73e63a4355a77516faa6d9cd9c2b4ca5c43baa
Release 1.5 ``final/drs.v``      cda7cd07fe4e3444cfc1ff8d79337ae4463c087725e81446fdabd05d5ca4c063
Release 1.6 ``layout/drs.def``   8d2e11d7eed321ee6cd23f50567c34ea653258aa18f71f070af33a1f46c85d93
Release 1.6 ``layout/drs.gds``   b75a76b12f6e019d80801d130445a969f94b4a5c5cab2602f1096cd1924601fb
Release 1.6 ``layout/drs.v``     291a5454908e45d6775fc1480a739e76d9270463c4ce7b4fca1cb4522135d174
Release 1.7 ``final/drs.def``    c9653d568ecd5a723d3684a609f5b771c1adc719ce8cec1b484cf3ba878ca7cd
Release 1.7 ``final/drs.gds``    1b125c2622d9ad10bdcb9c788c92481ba1cffa97901c90a04c3260c3aa08481f
Release 1.7 ``final/drs.v``      894e9b96fefb553c82d73a0bdafab17c55f78ffb089ed6447bbba51bc6caf80e
===============================  ================================================================

The release 1.7 files equal those of run r25, and its seven committed
views in ``handoff/wide/`` equal the ones built (``rebuilt``, 7 of 7).
Its LEF (232,491 bytes) and ``pins.csv`` (60,520 bytes) are release 1.5's
byte for byte.

3. What Stays Open
==================

The sign-off command stops the power and drop checks of ``drs_wide`` with
``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a
power above zero``. The locked limits, which the level must include, give
2.0 mW for the 256 x 64 macro of ``drs``, and the derivative holds none,
so the check can't serve the level as configured. The power goal then has
no figure. The three items stand in ``signoff/pending`` with reasons
starting 'tool:', and the project's own figures stand in. A release takes
no open item, so the release run failed on them and on nothing else::

    SIGNOFF FAIL drs_wide (not signed off): 27 passed; failed: power, ir, goals;
      not applicable: frozen, antenna, levels, faults

Correction (runs r27 and r28): the items were open because the level
included the limits of ``drs``, not because of a fault of the sign-off
command. With its own limits the same layout passes them.

4. Kit Reach
============

The kit's reach table on the release layout (``make wide-spare-report``)
is listed below, in um from each register to its nearest cluster.

=================  =========  ==========  =======
Region             Registers  Largest     Mean
=================  =========  ==========  =======
West strip         528        13.90       7.24
East strip         528        15.04       9.09
Conn channel       863        14.77       7.02
Output column      2,025      16.82       7.70
Controller         2,116      16.60       7.89
Logic band         6,719      17.20       7.90
All                12,779     17.20       7.83
=================  =========  ==========  =======
