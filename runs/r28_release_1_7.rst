.. ============================================================================
.. r28_release_1_7.rst: run r28, release 1.7 signed off from a fresh clone
.. ============================================================================

r28: Release 1.7 Signed Off
===========================

Run r28 built all three levels from commit ``3b78a8a`` in a fresh clone
beside the lock, with ``build/`` linked to an empty folder and ``HOME`` set
to an empty folder, on cores 0 to 7 and 8 threads. ``drs_wide`` now
includes its own limits (run r27), and the constraints stop a read without
the macro views. Every level gave SIGNOFF PASS, and release 1.7 is signed
off.

1. Commands and Wall Times
==========================

The commands and their wall times are listed below.

=================================================  ==========  ==========================================
Command                                            Wall time   Result
=================================================  ==========  ==========================================
``make signoff``                                   79.9 min    ``drs``, ``drs_eco2`` and ``drs_wide``
                                                               PASS, every own check passes
``signoff run signoff/drs_wide.toml --release``    19.8 min    PASS, 30 passed                          
=================================================  ==========  ==========================================

The verdicts of ``make signoff`` were::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS drs_eco2: 31 passed; not applicable: antenna, levels, faults
    PASS  power        3 of 3 items passed, 562 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs_wide: 30 passed; not applicable: frozen, antenna, levels, faults

and the release run of the derivative ended::

    PASS  power        3 of 3 items passed, 772 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs_wide: 30 passed; not applicable: frozen, antenna, levels, faults

``drs_wide`` read 73.703 mW at TT on the sustained workload and a static
drop of 2.15% on VDD and 2.20% on VSS, as in run r27, and its recorded
figures equal ``runs/signoff.csv``. Its own checks passed: SLVT 6.57% of
54,514 cells, eight chains of 12,862 flops, scan shift, no unknown control
output or gate enable in 200 cycles after reset, the clock check, the
floorplan, hand-off and pin checks, and the LEF equal to release 1.5's.

2. Layouts and Views
====================

The SHA-256 of the synthesized netlist, layout, GDS and final netlist of
release 1.5, of release 1.6's ECO layout, GDS and netlist and of release
1.7's layout, GDS and netlist equal those of run r26, which are listed
below. The committed views of all three levels equal the ones built
(``rebuilt``), so the changed constraints altered no released file.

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

3. Power by Unit
================

``make wide-power-units``, added after the release commit and run from the
main branch on the two sign-off runs of this release, gave
the same tables as in run r27 (standard cells 26.531 mW in release 1.5
and 24.658 mW in release 1.7, transmit-bus stages -2.257 mW, hold buffers
+0.432 mW).

4. What Stays Open
==================

Nothing of the sign-off stays open. The open items of the README remain,
among them the 0.84 mW of the bus change whose cause was not traced, the
``txbus_out`` hold buffers, the unit map's multi-line bus pins and the
typical-only macro views on which power and drop rest.
