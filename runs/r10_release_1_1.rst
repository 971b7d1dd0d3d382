.. ============================================================================
.. r10_release_1_1.rst: release 1.1 from a fresh clone
.. ============================================================================

r10: Release 1.1 from a Fresh Clone
===================================

Release 1.1 was built and signed off from a fresh clone of commit
``72a9d6c``, with ``build/`` linked to an empty folder, an empty ``HOME``
and the pinned thread count (8, cores 0 to 7). Three commands ran in that
clone, one after the other. The runs are listed below.

======  ==================================================  =========  ==============================================
Step    Command                                             Wall time  Verdict
======  ==================================================  =========  ==============================================
1       ``make signoff``                                    40.9 min   SIGNOFF PASS for ``drs`` (29 passed) and for
                                                                       ``drs_eco1`` (30 passed), own checks pass on
                                                                       both layouts
2       ``signoff run signoff/drs_eco1.toml --release``     17.0 min   SIGNOFF PASS, 30 passed
3       ``make handoff eco1-handoff``                       4 s        nothing to rebuild, sums below
======  ==================================================  =========  ==============================================

Step 1 built everything from the RTL: the layout of release 1.0, its
sign-off, own checks and layout reports, then ECO 1 on that layout
(patched copy, synthesis, cone, layout change, GDS, views), its sign-off,
the own checks on the ECO's layout, the timing comparison and the picture.
The two sign-off runs ended::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=126.82 period_ns=0.889 setup_slack_ns=0.022213 hold_slack_ns=0.008265 ...
    SIGNOFF PASS drs: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=126.85 period_ns=0.889 setup_slack_ns=0.014419 hold_slack_ns=0.008354 ...
    SIGNOFF PASS drs_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The record check of ``drs`` passed against the rows of r07, so release 1.0
rebuilds with its figures, and its committed views equalled the new ones
(7 of 7). The DEF of release 1.0 equals that of the main build byte for
byte. The record check of ``drs_eco1`` passed against the rows of r09, and
the ECO's DEF also equals that of r09 byte for byte. The lock check was not
applicable in the clone, which has no lock folder beside it. It passed for
both configurations in the main build, where ``drs_eco1`` includes the
locked ``drs.limits.toml`` unchanged.

The own checks on the ECO's layout gave eight chains of 1,579 to 1,580
flops, scan shift through every chain, no unknown control output in 200
cycles after reset, SLVT 5.54% of 51,906 cells, the clock report within
its limits and the floorplan check passed. The timing comparison gave the
same causes as r09 for every endpoint that moved by more than 2 ps.

1. Figures
----------

The figures of both layouts are listed below. Those of release 1.0 equal
r08, and those of release 1.1 equal r09.

====================================  ====================  ====================
Figure                                Release 1.0           Release 1.1
====================================  ====================  ====================
Setup, func and shift, SS             +22.2 ps              +14.4 ps
Hold, func and shift, FF              +8.3 ps               +8.4 ps
Port skew from the mean               23.0 ps               22.6 ps
Static drop VDD                       2.27%                 2.27%
Power, sustained workload, TT         126.8 mW              126.8 mW
Throughput / latency                  8.0 / 10 cycles       8.0 / 10 cycles
Placed cells / cell area              51,744 / 8,613 um2    51,906 / 8,628 um2
Cells moved / added / removed         n/a                   0 / 162 / 0
Nets rerouted                         n/a                   249
rtl check, points on random cycles    113 of 40,080         113 of 40,080
Bench runs, RTL / netlists            10 / 20               11 / 22
Mutants (all / control)               30 of 30 / 20 of 20   30 of 30 / 20 of 20
====================================  ====================  ====================

2. Release Bars
---------------

Step 2 ran the ECO's configuration with the release bars, into a folder of
its own. It ended as the whole run of step 1 did::

    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drs_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The same 30 checks passed as in step 1. The bars that ``--release`` adds
(nothing in a pending list, no ``[[extra_bench]]`` counted, a
``[[fault]]`` marked for the release run) had nothing to judge here: there
is no pending list, no extra bench and no fault, so nothing is open.

3. Views
--------

The views of release 1.1 that step 3 found built, with their sizes and
SHA-256 sums, are listed below. The LEF and the pin order are those of
release 1.0, byte for byte.

====================  ===========  ================================================================
File                  Bytes        SHA-256
====================  ===========  ================================================================
``drs.gds``           114,718,194  ``f951e48b960404aa6976a5b816e53541a70c9cde30e139cf8d38514f84d4d684``
``drs.v``             7,292,911    ``f8b01d8839d483f76d222692e05ffd0e7f2987db4b1b4a794e16c2f62c6c9aa2``
``drs.spef``          94,229,428   ``877f2fe1051deb158b1107a1e4d8541efe1573321921265abd98a74eaad1f6b5``
``drs.lef``           232,769      ``c4a819a958a92a60207215afaff62cf984c4c27cf3476d0a543d80b04b41a3ac``
``drs_ss.lib``        3,843,327    ``f2f4f3c2437d8ac244fecff5ee81dd698a97e035b5cc20e1bac129331e382245``
``drs_tt.lib``        3,915,332    ``e345928587c0a63f2011a2ca51d1b8d2911b024a6b2888afeb2baf42e7c3185f``
``drs_ff.lib``        3,939,017    ``425c34071285297a4cc203152aeb3a675c5e596b905744bbf5ffa51c50ed17a9``
``drs.sdc``           644,484      ``28e50c32dfb5734ddec1748171eb9c61a988324b033b17c440ba61d0d06ff96e``
``pins.csv``          60,594       ``bf192439d9da48bc6e63828eea3123b975772c3e8a6995281c1d7c55dbcf6c3c``
``pins_summary.txt``  587          ``2d08654405c6d0596e04ef8ce52190506b0247dbab51c6cbc8a109d52966c8c5``
====================  ===========  ================================================================

The same views built in the main build folder from the same commit gave
the same sums.

The timing models and the SDC are also committed in ``handoff/eco1/``, and
the LEF and pin order in ``handoff/``. The views of release 1.0 built in the
same clone gave the sums of r08.

4. Not Checked
--------------

As for release 1.0, the DRC deck ran on 90 of the die's 450 windows, and
the macro figures rest on typical-only views. No chip level exists here, so
the flat timing of the block inside a chip was not run.
