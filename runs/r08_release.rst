.. ============================================================================
.. r08_release.rst: release 1.0 from a fresh clone
.. ============================================================================

r08: Release 1.0 from a Fresh Clone
===================================

The layout of r07 was rebuilt and signed off from a fresh clone of the
repository, with ``build/`` linked to an empty folder, an empty ``HOME`` and
the pinned thread count (8, cores 0 to 7). Three commands ran in that clone,
one after the other. The runs are listed below.

======  ===========  ===============================================  =========  ===========================================
Step    Commit       Command                                          Wall time  Verdict
======  ===========  ===============================================  =========  ===========================================
1       ``f500363``  ``make signoff``                                 21.3 min   SIGNOFF PASS, 29 passed, own checks pass
2       ``90320d8``  ``make signoff SIGNOFF_ARGS=--release``          21.5 min   SIGNOFF PASS, 29 passed, own checks pass
3       ``90320d8``  ``make handoff``                                 under 1 s  nothing to rebuild, sums below
======  ===========  ===============================================  =========  ===========================================

Step 1 built everything from the RTL (synthesis, layout, GDS, hand-off
views), ran the whole sign-off, the project's own checks and the layout
reports. It ended::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=126.82 period_ns=0.889 setup_slack_ns=0.022213 hold_slack_ns=0.008265 ...
    SIGNOFF PASS drs: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check passed against ``runs/signoff.csv`` as renewed in r07, and
the committed hand-off views equalled the new ones. The lock check was not
applicable there, because the clone had no lock folder beside it. In r07
it passed on the same limits.

Between steps 1 and 2 the GDS was found to differ from the one of the main
build folder although the DEF was the same, because the GDS writer stamped
the date into every structure. The merge now writes no dates (commit
``0d6031a``), and step 2 streamed the GDS again from the same DEF. The
other commits between the two steps change documents and the make target
of the unit picture. Step 2 is a
whole run with the release bars, so it judged the new GDS in drc and lvs.

1. Figures
----------

The figures of both steps are listed below. They equal those of r07.

====================================  ==============================
Figure                                r08
====================================  ==============================
Setup, func and shift, SS             +22.2 ps
Hold, func and shift, FF              +8.3 ps
Hold, func, SS / TT                   +28.6 / +25.4 ps
Clock insertion SS / TT / FF          330.1 / 243.7 / 195.0 ps
Register spread SS / FF (own check)   41.5 / 22.0 ps
Port skew from the mean               23.0 ps
Static drop VDD / VSS                 2.27% / 2.20%
Power, sustained workload, TT         126.8 mW
Throughput / latency                  8.0 records a cycle / 10 cycles
Latency, final netlist, every bank    10 cycles from four start states
Placed cells / cell area              51,744 / 8,613 um2
Hold buffers (hold report)            2,944
SLVT share (own check)                5.6%
rtl check, points on random cycles    113 of 40,080
DRC windows run by the deck           90 of 450
====================================  ==============================

2. Worst Paths
--------------

The five worst setup paths in func at SS are listed below, from the
sign-off timing reports (``timing/func/SS/setup.rpt``). The stage group
names the pipeline stage that the path closes.

======  =============================================  ===============================================  ========================================
Slack   Start                                          End                                              Group
======  =============================================  ===============================================  ========================================
+22.2   ``u_sample_arith.s7_word[26]``                 ``u_sample_arith.sample_word[47]/D``             S8, deltas and interval
+26.4   ``u_sample_arith.s7_word[67]``                 ``u_sample_arith.sample_word[110]/D``            S8, deltas and interval
+41.5   ``u_conn_state.u_copy0.u_macro`` (read)        ``u_conn_state.u_copy1.u_macro/wd_in[109]``      S7, connection-state read to write
+41.6   ``u_conn_state.u_copy0.u_macro`` (read)        ``u_conn_state.u_copy1.u_macro/wd_in[105]``      S7, connection-state read to write
+42.0   ``u_conn_state.u_copy0.u_macro`` (read)        ``u_conn_state.u_copy1.u_macro/wd_in[115]``      S7, connection-state read to write
======  =============================================  ===============================================  ========================================

The five worst hold paths at FF are the same in func and in shift, since
none of them passes a scan input, and are listed below (``hold.rpt`` of
``timing/func/FF`` and ``timing/shift/FF``).

======  ===============================  ==========================================================  ==================================
Slack   Start                            End                                                         Group
======  ===============================  ==========================================================  ==================================
+8.3    ``u_append.head_data[94]``       ``u_bank_arbiter.gen_bank[3].u_high.u_macro/wd_in[30]``     S2, append write into a bank macro
+9.8    ``u_append.head_data[67]``       ``u_bank_arbiter.gen_bank[7].u_high.u_macro/wd_in[3]``      S2, append write into a bank macro
+10.2   ``u_append.head_data[89]``       ``u_bank_arbiter.gen_bank[7].u_high.u_macro/wd_in[25]``     S2, append write into a bank macro
+10.4   ``u_append.head_data[104]``      ``u_bank_arbiter.gen_bank[6].u_high.u_macro/wd_in[40]``     S2, append write into a bank macro
+10.7   ``u_append.head_data[79]``       ``u_bank_arbiter.gen_bank[3].u_high.u_macro/wd_in[15]``     S2, append write into a bank macro
======  ===============================  ==========================================================  ==================================

The worst hold path runs from the append queue's head register, clocked at
178.5 ps behind its clock gate, through an inverter and a repair buffer to
the macro's write data, whose clock arrives at 217.0 ps. The views' 50 ps
hold time then leaves 8.3 ps. The routed repair aims at 10 ps on its own
extraction, which read these paths above that, so they carry no hold cell.

The worst setup path leaves ``s7_word`` behind the S7 clock gate at
363.3 ps and is captured behind the S8 gate at 298.2 ps, so the capture
clock comes 65 ps earlier than the launch. Its data path is 745 ps, mostly
the carry chain of the delta subtraction (about ten levels of AO and OA
cells), and it ends in a hold delay cell (``hold18184``, 30 ps) that repair
placed for a short path into the same register. If the period were
shortened, the next step on the S8 group would be to balance the branches
of the S7 and S8 gates, or to delay the S8 leaf nets by useful skew once
the S8 to S9 paths are read, which gives back up to about 65 ps. The
short path behind the hold cell has to be read first, because a later S8
clock costs it hold. After that the delta subtraction can be rebuilt
as a parallel-prefix adder. Taking work into S7 is not an option, because
S7 holds the one-cycle accumulator loop.

3. Release Bars
---------------

Step 2 ended as step 1 did::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=126.82 period_ns=0.889 setup_slack_ns=0.022213 hold_slack_ns=0.008265 ...
    SIGNOFF PASS drs: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its report was compared check by check and item by item with the report of
the whole run of r07. The release bars applied no check and no item beyond
the whole run on this design: the same 29 checks passed with the same
items and notes. The reports differ only in lock (not applicable in the
clone, 2 items passed in r07) and record (17 items compared here, written
in r07). The bars that ``--release`` adds, as the command's help gives
them, are that nothing may stand in a pending list, that an
``[[extra_bench]]`` does not count, and that a ``[[fault]]`` marked for the
release runs. This design has no pending list, no extra bench and no
fault, so none of them had anything to judge, and nothing is open.

4. Views
--------

The views that ``make handoff`` built in the clone, with their sizes and
SHA-256 sums, are listed below. Built again in the main build folder from
the same commits at the same thread count, every file gave the same sum.

====================  ===========  ================================================================
File                  Bytes        SHA-256
====================  ===========  ================================================================
``drs.gds``           114,524,048  ``af00ba82b6bc4b4adf3f42fcc4448f3643e065db5b7947994695d618d43e9f93``
``drs.v``             7,273,912    ``5970cf1fcacf0add5ecc5b4865e09603d05f847f8c101bfe1a44d1dd1f0bbe21``
``drs.spef``          93,856,587   ``752afc7f6adc3e3bf4f6f02de385bf211aa7b01f13daeec280ae141fd785ab55``
``drs.lef``           232,769      ``c4a819a958a92a60207215afaff62cf984c4c27cf3476d0a543d80b04b41a3ac``
``drs_ss.lib``        3,843,408    ``1184aec9356e27867b8e0a47bc80619fe7490a2891fb8ceced603d74d85dedfa``
``drs_tt.lib``        3,914,538    ``84220d9d2619fc5edb5979b2575217b5d538e7c0f037f47f2a6cec03e7d15c74``
``drs_ff.lib``        3,938,066    ``4d3addffff3155029013bedb0fd15b1ccfb65f073e4679260ac39ff0fc42b4b3``
``drs.sdc``           621,316      ``226fe79970fca81980be1caa4f3a29949fb366b485933f2289befef4d173b186``
``pins.csv``          60,594       ``bf192439d9da48bc6e63828eea3123b975772c3e8a6995281c1d7c55dbcf6c3c``
``pins_summary.txt``  587          ``2d08654405c6d0596e04ef8ce52190506b0247dbab51c6cbc8a109d52966c8c5``
====================  ===========  ================================================================

The LEF, the Liberty files, the SDC and the pin order are also committed in
``handoff/``. The routed picture with its layer legend is
``r08_layout_routed.png`` (``make picture``, scaled to 1,000 pixels).

5. Not Checked
--------------

The DRC deck ran on 90 of the die's 450 windows, as the sign-off command
does for a die of this size. The macro views are typical only, so the macro
paths, the power and the drop are estimates. The flat timing of the block
inside a chip was not run, since no chip level exists here. The hold at FF
(+8.3 ps) leaves room for the 4 to 6 ps by which flat timing has been seen
to read a block's hold worse than the block alone.
