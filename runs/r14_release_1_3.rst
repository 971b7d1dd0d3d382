.. ============================================================================
.. r14_release_1_3.rst: release 1.3 from a fresh clone
.. ============================================================================

r14: Release 1.3 from a Fresh Clone
===================================

Release 1.3, the 1.25 GHz grade, was built and signed off from a fresh clone
of commit ``fb5315e``, placed beside the locked limits so that the lock
check was judged, with ``build/`` linked to an empty folder and the pinned
thread count (8, cores 0 to 7). The runs are listed below.

======  ====================================================  =========  ==========================================
Step    Command                                               Wall time  Verdict
======  ====================================================  =========  ==========================================
1       ``make signoff``                                      25.0 min   SIGNOFF PASS, 30 passed, own checks pass
2       ``signoff run signoff/drs.toml --release``            23.2 min   SIGNOFF PASS, 30 passed
======  ====================================================  =========  ==========================================

Step 1 built everything from the RTL to the GDS and the views, then ran the
sign-off command, the own checks, the layout reports, the power by group
and the clock-gating report. It ended::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=85.73 period_ns=0.8 setup_slack_ns=0.012313 hold_slack_ns=0.012874 ...
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, antenna, levels, faults
    check_slvt: SLVT 6.10 % of 53093 cells, limit 32 %, PASS
    check_clock: PASS
    check_chains: 8 chains, 12765 flops, PASS
    scan_shift_sim: simulator exit 0, PASS
    xprop: simulator exit 0, PASS
    floorplan check: passed
    gating: PASS

The lock check compared the 24 locked files (the limits, the testbench, the
two macro models and the 20 case files of release 1.2) and found none
changed. The goals held the period at 800 ps, the power at 85.73 mW against
90.1 mW and hold at +12.9 ps against 5 ps. The record check compared the
figures with those that r13 wrote. Coverage, with the extra bench of the
directed cases, was 99.6% of lines and 98.2% of branches, and the mutants
caught 30 of 30 and 20 of 20. Step 2 judged the release bars, where the
extra bench does not count: with the locked bench alone, coverage was 99.3%
of lines and 97.8% of branches, and the mutants again caught 30 of 30 and
20 of 20. It had no pending list or fault to judge beyond step 1. CI ran
from another clean clone of the same commit with an empty ``HOME`` beside
step 2 and passed in 8.0 minutes.

The final DEF and GDS are byte-identical to those of r13b in the main
build, and so are all the views, so every figure of r13 holds for the
release: the placed count and the measures, the timing by mode and corner,
the worst paths, the clock-gating checks, the clock report and the power by
group. The main figures against release 1.2 are listed below.

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Clock period, ``func``          889 ps          800 ps
Latency, every bank             10 cycles       10 cycles
Power at TT                     80.3 mW         85.7 mW
Setup slack, SS                 +56.0 ps        +12.3 ps
Hold slack, FF                  +14.8 ps        +12.9 ps
Worst clock-gating check, SS    +94.4 ps        +54.2 ps
Worst clock-gating check, FF    +82.8 ps        +108.7 ps
Port skew from the mean         14.5 ps         16.4 ps
Register mean arrival, SS       299.2 ps        317.7 ps
Static IR drop, VDD             2.08%           2.27%
Placed cells                    51,535          53,093
==============================  ==============  ==============

The views in ``build/handoff/`` are listed below. The LEF and ``pins.csv``
equal those of release 1.0, and the main build gave the same sums for
every file.

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``drs.gds``      118,802,570  4017918b72efd4a606076f79d35c1c38a96e65666f120ba0c478c805d05316a3
``drs.lef``      232,769      c4a819a958a92a60207215afaff62cf984c4c27cf3476d0a543d80b04b41a3ac
``drs_ss.lib``   3,876,496    acee6d60b433cc6d870576c7843b24814130ffdda291679e257da82271526ec4
``drs_tt.lib``   3,958,950    2ba41cd081463caaa6777dd12c115e5e6c3f6a2e1f364b02df348edccc1a9608
``drs_ff.lib``   3,905,733    0442a6683127f849a814f14b4ee99e83296a8125c3dc6c93a14936a87a4e74f1
``drs.v``        7,549,870    853db758db37d95836274f73bd45de8bdd85d796c3633b4748e040fee7736799
``drs.spef``     95,977,331   b0e7926157a8b0ae1cf0acbcf3a79e2b033604c58ae9bd44d49b2df7d8a296db
``drs.sdc``      690,820      7568ec000aa68d08181888deb10efc46e25ae58846b61537cd16678e8a7e6abb
``pins.csv``     60,594       bf192439d9da48bc6e63828eea3123b975772c3e8a6995281c1d7c55dbcf6c3c
===============  ===========  ================================================================

Not checked here: the DRC deck ran on 90 of 450 windows, and the macro
figures rest on typical-only views, as in every run.
