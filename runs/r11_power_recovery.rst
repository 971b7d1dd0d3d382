.. ============================================================================
.. r11_power_recovery.rst: release 1.2 layout in the main build
.. ============================================================================

r11: Power Recovery, Release 1.2 in the Main Build
==================================================

Run r11 built the layout of release 1.2 in the main build and signed it off.
The RTL carries the zero-interval rule of release 1.1 and the clock gates of
the specification's section 15, and the clock-tree stage hangs the bank
macros behind their gates. Two layouts were built, which differ only in the
clock tree's cluster size. All figures are from the sign-off command and the
project's own scripts on the final layout, on 8 threads pinned to cores 0 to
7.

1. First layout, 20 sinks a cluster
-----------------------------------

``make signoff`` on commit ``e755e41`` ended::

    figures: ... power_mw=80.895 period_ns=0.889 setup_slack_ns=0.037053 hold_slack_ns=0.012903 ...
    SIGNOFF FAIL drs (not signed off): 29 passed; failed: record; ...
    FAIL slow: mean insertion delay 359.3 ps, limit 350.0
    check_clock: FAIL

The record check failed because the recorded power was that of release 1.0
(126.82 mW); the change of power was intended, so the figures were recorded
again in the second run. The own clock check failed on the mean insertion
delay at SS. The tree's depth probe found 10 levels from ``clk`` to every
register, gated or not: with 20 sinks a cluster the subtrees below the new
gates (208 flops below each segment group gate, 497 below the pair gate)
took three or four levels, and the tree builder padded every ungated branch
to match, so the mean rose from 327 ps in release 1.0 to 359 ps.

The fix raised the cluster size to 30, which takes one level out. A trial
of the clock-tree, route and finish stages in a scratch folder, with
``signoff run --only clocks,slack,electrical`` on its layout, gave the
figures below, and the change was committed (``6f2013f``).

=========================  ====================  ====================
Figure                     20 sinks a cluster    30 sinks a cluster
=========================  ====================  ====================
Mean insertion, SS         364.6 ps (sign-off)   303.5 ps
Port skew, SS              27.0 ps               11.4 ps
Clock slew, TT (<= 60 ps)  44.8 ps               47.2 ps
Setup, SS                  +37.1 ps              +56.0 ps
Hold, FF                   +12.9 ps              +14.8 ps
=========================  ====================  ====================

2. Second layout, signed off
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``661c445`` took 17.8 min
and ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=80.295 period_ns=0.889 setup_slack_ns=0.055978 hold_slack_ns=0.01482 ...
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_slvt: SLVT 6.27 % of 51535 cells, limit 32 %, PASS
    check_clock: PASS
    check_chains: 8 chains, 12637 flops, PASS
    scan_shift_sim: simulator exit 0, PASS
    XPROP 77 clock-gate enables checked, 0 unknown in a cycle
    floorplan check: passed
    gating: PASS

The goals include ``power_mw`` at most 85 mW and ``hold_slack_ns`` at least
5 ps. The power measures and their savings against run r08 are tabulated in
section 8 of the integration notes: 38.3 mW on the record-bank macro
clocks, 6.3 mW on the segment table, 0.8 mW on the reduction and 0.5 mW on
the location table, 126.8 mW to 80.3 mW in all.

The timing of release 1.0 (r08) and release 1.2 (r11) by mode and corner is
listed below, in ps.

======  ======  =============  =============  ============  ============
Mode    Corner  Setup, r08     Setup, r11     Hold, r08     Hold, r11
======  ======  =============  =============  ============  ============
func    SS      +22.2          +56.0          +28.6         +41.8
func    TT      +176.3         +194.1         +25.4         +26.2
func    FF      +240.6         +250.2         +8.3          +14.8
shift   SS      +5,516.3       +5,530.5       +28.6         +41.8
shift   TT      +5,653.0       +5,667.5       +25.4         +26.2
shift   FF      +5,728.0       +5,735.9       +8.3          +14.8
======  ======  =============  =============  ============  ============

The worst setup path at SS moved to the connection-state read select
(``u_conn_state.read_select`` to ``u_copy1.u_macro/wd_in[21]``). With the
zero test synthesised in place, ECO 1's loss of 7.8 ps on the path from
``s7_word[26]`` does not recur, and the worst path closes 33.8 ps better
than in release 1.0.

The clock-gating checks at the enable of every one of the 77 gates
(``make gating-report``, one session a mode and corner on sign-off's layout
and parasitics) are listed below.

======  ======  =====  ==============  ==============  =====================================================
Mode    Corner  Gates  Worst setup ns  Worst hold ns   Gate of the worst setup / hold
======  ======  =====  ==============  ==============  =====================================================
func    SS      77     0.0944          0.1862          bank 4 macro gate / bank 1 read-register gate
func    FF      77     0.3119          0.0828          output queue next gate / bank 1 read-register gate
shift   SS      77     5.6004          0.1862          output queue next gate / bank 1 read-register gate
shift   FF      77     5.7779          0.0828          output queue next gate / bank 1 read-register gate
======  ======  =====  ==============  ==============  =====================================================

The bank gate enables close at SS with 94.4 ps to spare, so no enable had
to be registered a stage earlier, and the latency stays 10 cycles from
every bank.

The project's clock report places every macro clock pin against the mean
arrival at the registers, in release 1.1 (the tree of release 1.0,
unchanged by ECO 1) and in release 1.2, in ps.

===============================================  ===========  ===========  ===========  ===========
Macro clock pin                                  1.1 SS       1.1 FF       1.2 SS       1.2 FF
===============================================  ===========  ===========  ===========  ===========
``u_bank_arbiter.gen_bank[0].u_high.u_macro``    -19.1        -10.6        -23.9        -9.0
``u_bank_arbiter.gen_bank[0].u_low.u_macro``     -18.5        -10.0        -25.3        -10.2
``u_bank_arbiter.gen_bank[1].u_high.u_macro``    -13.5        -4.1         -22.6        -7.4
``u_bank_arbiter.gen_bank[1].u_low.u_macro``     -13.4        -4.0         -23.8        -10.2
``u_bank_arbiter.gen_bank[2].u_high.u_macro``    -16.1        -4.8         -31.5        -17.3
``u_bank_arbiter.gen_bank[2].u_low.u_macro``     -11.3        -2.0         -30.9        -16.7
``u_bank_arbiter.gen_bank[3].u_high.u_macro``    +15.3        +8.1         -13.9        -7.9
``u_bank_arbiter.gen_bank[3].u_low.u_macro``     -17.7        -11.3        -10.7        -5.9
``u_bank_arbiter.gen_bank[4].u_high.u_macro``    +6.9         +3.4         -6.8         +1.2
``u_bank_arbiter.gen_bank[4].u_low.u_macro``     +6.3         +2.8         -6.0         +1.8
``u_bank_arbiter.gen_bank[5].u_high.u_macro``    -4.3         -5.8         -0.6         +5.9
``u_bank_arbiter.gen_bank[5].u_low.u_macro``     +5.7         +4.6         -1.2         +5.3
``u_bank_arbiter.gen_bank[6].u_high.u_macro``    +5.4         +2.9         -12.7        -8.1
``u_bank_arbiter.gen_bank[6].u_low.u_macro``     -6.4         -7.2         -9.8         -6.4
``u_bank_arbiter.gen_bank[7].u_high.u_macro``    +3.1         +4.8         -10.5        -8.5
``u_bank_arbiter.gen_bank[7].u_low.u_macro``     +3.8         +5.5         -8.9         -7.5
``u_sample_arith.u_conn_state.u_copy0.u_macro``  +8.3         +1.6         +10.5        +8.8
``u_sample_arith.u_conn_state.u_copy1.u_macro``  +1.2         -2.3         +8.7         +7.1
===============================================  ===========  ===========  ===========  ===========

The bank macros now sit behind their gates and one clock buffer each. Their
taps are chosen on placement parasitics, and after routing they arrive 0.6
to 31.5 ps early at SS, inside the check's window of 44 ps. The mean
insertion fell from 327.3 ps to 299.2 ps at SS, and the port registers lie
within -11.1 to +11.5 ps of it (-20.9 to +20.6 in release 1.1).

The routed layout of this run is ``runs/r11_layout_routed.png`` (M8, M9 and
fill hidden, written by ``make picture`` and scaled down).

3. Mutants after the run
------------------------

The mutants of r11 caught 30 of 30 and 19 of 20 control mutants. The
survivor inverts the write enable of entry 3 of location group 8, which
corrupts the copy entry of connection 131 on writes to the other
connections of the group. The case ``reset_stale`` was extended with traffic
on all 16 connections of group 8 (commit ``5a3e8c9``); the same change
made by hand in a copy of the RTL failed it with 7 mismatches, and
``signoff run --only lock,design,bench,coverage,mutants`` then caught 20 of
20. The release run signs off the extended case.

4. Not checked here
-------------------

The DRC deck ran on 90 of 450 windows. The macro power and the macro paths
rest on typical-only views. The cause of the larger scan-enable tree (232 to
1,161 cells) was not analysed.
