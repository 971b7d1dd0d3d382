.. ============================================================================
.. r12_release_1_2.rst: release 1.2 from a fresh clone
.. ============================================================================

r12: Release 1.2 from a Fresh Clone
===================================

Release 1.2 was built and signed off from a fresh clone of commit
``79a3d86``, placed beside the locked limits so that the lock check was
judged, with ``build/`` linked to an empty folder, an empty ``HOME`` and
the pinned thread count (8, cores 0 to 7). Three commands ran in that
clone, one after the other. The runs are listed below.

======  ====================================================  =========  ==========================================
Step    Command                                               Wall time  Verdict
======  ====================================================  =========  ==========================================
1       ``make signoff``                                      18.9 min   SIGNOFF PASS, 30 passed, own checks pass
2       ``signoff run signoff/drs.toml --release``            17.4 min   SIGNOFF PASS, 30 passed
3       ``make handoff``                                      2 s        nothing to rebuild, sums below
======  ====================================================  =========  ==========================================

Step 1 built everything from the RTL to the GDS and the views, then ran the
sign-off command, the own checks, the layout reports, the power by group
and the clock-gating report. It ended::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=80.295 period_ns=0.889 setup_slack_ns=0.055978 hold_slack_ns=0.01482 ...
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    check_slvt: SLVT 6.27 % of 51535 cells, limit 32 %, PASS
    check_clock: PASS
    check_chains: 8 chains, 12637 flops, PASS
    scan_shift_sim: simulator exit 0, PASS
    xprop: simulator exit 0, PASS
    floorplan check: passed
    gating: PASS

The lock check compared the 20 locked files (the limits, the testbench, the
macro models and the 16 case files of release 1.1) and found none changed.
The record check compared the figures with those that r11 wrote. Step 2 had
no pending list, extra bench or fault to judge beyond step 1.

The final DEF is byte-identical to that of r11 in the main build, and so
are all the views, so every figure of r11 holds for the release: the power
measures and the group tables (integration notes, section 8), the timing by
mode and corner, the clock-gating checks and the clock report (record of
r11). The mutants, drawn again on the extended case ``reset_stale``, gave
30 of 30 and 20 of 20. Coverage was 99.3% of lines and 97.8% of branches.

The main figures against release 1.1 are listed below.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
Power at TT                     126.8 mW        80.3 mW
Setup slack, SS                 +14.4 ps        +56.0 ps
Hold slack, FF                  +8.4 ps         +14.8 ps
Worst clock-gating check, SS    n/a             +94.4 ps
Worst clock-gating check, FF    n/a             +82.8 ps
Port skew from the mean         22.6 ps         14.5 ps
Clock insertion, SS             330.7 ps        303.5 ps
Static IR drop, VDD             2.27%           2.08%
Placed cells                    51,906          51,535
==============================  ==============  ==============

The views of step 3, in ``build/handoff/``, are listed below. The LEF and
``pins.csv`` equal those of release 1.0, and the main build gave the same
sums for every file.

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``drs.gds``      113,977,220  3d2850bd9f34fbf1116b58972c1d6bada4454fa1a20fca39c689608239637305
``drs.lef``      232,769      c4a819a958a92a60207215afaff62cf984c4c27cf3476d0a543d80b04b41a3ac
``drs_ss.lib``   3,828,965    244c4003821429665807be1886226b345ee891a77ee608b6957aa8f986406ed4
``drs_tt.lib``   4,011,516    4428367e7c99749679c75dc335dbb5943308fa672f12e315f4cd90d78ba4569e
``drs_ff.lib``   4,002,910    60fbac9f8ee0104e33062c467c20cf8160923bcf5bb39dd9e1c42f2958b29798
``drs.v``        7,410,671    cba331f0094b6301a6e181a2ea2348504f4dabd2470cbe4b4984e995b20b9734
``drs.spef``     93,938,293   9070c11eb110340ebabaad1f48a769ed42004833b7ab62e9b20e500c98723ad1
``drs.sdc``      696,612      6a731570e878e6ee69c966bfeac258e5b0853f08a07f8e82642638962ebbbfd1
``pins.csv``     60,594       bf192439d9da48bc6e63828eea3123b975772c3e8a6995281c1d7c55dbcf6c3c
===============  ===========  ================================================================

Not checked here: the DRC deck ran on 90 of 450 windows, and the macro
figures rest on typical-only views, as in every run.
