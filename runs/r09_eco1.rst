.. ============================================================================
.. r09_eco1.rst: ECO 1 on the release 1.0 layout
.. ============================================================================

r09: ECO 1 on the Release 1.0 Layout
====================================

ECO 1 gives a valid sample whose two elapsed times are both 0 an interval
of 1. It was made on the routed database of release 1.0 (the layout of
r07 and r08, rebuilt unchanged in the main build folder) by
``flow/eco.tcl``, and signed off under ``signoff/drs_eco1.toml``. The
layout of this record was built from commit ``42bf8b7``, and its sign-off
ran in the main build folder with ``--record``. It ended::

    PASS  frozen       6 of 6 items passed, 269 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drs_eco1: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks passed on the same layout: eight chains of 1,579
to 1,580 flops, scan shift through every chain, no unknown control output
in 200 cycles after reset, SLVT 5.54% of 51,906 cells, the clock report and
the floorplan check.

1. Test
-------

The rule is tested by the directed case ``zero_interval`` (50 samples):
both elapsed times 0 with equal ticks and with the operands a full 2^20
ticks apart, each elapsed time 0 alone, with the other 2^k ticks apart for
k of 1 to 19, both 0 on ranges that retire 4, 8 and 16 records, and ranges
on a closed, a never opened and a freshly scrubbed segment, which stay
invalid with interval 0. Seven of its samples take the new rule. ``make
eco1-bench-self-test`` runs it on both RTLs, and on the RTL of release 1.0
it fails at the first of them::

    eco1 bench: zero_interval on the patched RTL passes as expected
    eco1 bench: zero_interval on the RTL of release 1.0 fails as expected:
    BENCH FAIL edge 129 (115.126 ns): sample 0 (expected word 0) differs

No case of release 1.0 changes under the new rule: every regenerated
``.stim`` and ``.exp`` file equals the committed one. On the patched copy
the sign-off command found the bench passing (11 runs), coverage at 99.3%
of lines and 99.3% of branches, and 30 of 30 mutants and 20 of 20 control
mutants caught, so no test had to be improved.

2. Cone
-------

The patched RTL was synthesised with the release's synthesis script. Its
zero test drives the kept net ``u_sample_arith.interval_zero``, so the
netlist holds that test as one cone, cut from the rest of the logic. Its
fan-in back to registers is 120 cells (43 INVx1 to INVx3, 20 XOR and XNOR,
and the reduction of OR4, OR5, AND5 and AO cells), read from 81 registers:
``s7_newest`` bits 0 to 19, 60 to 79 and 80 to 99, ``s7_word`` bits 26 to 45,
and ``s7_retire``.

The changed register is ``sample_word[46]`` (interval bit 0). Its whole
fan-in in the new netlist also holds both subtractions and the unsigned
comparison, which release 1.0 already has. Copying that cone would have
added several hundred cells, duplicated the carry chains and loaded the S7
registers of the worst setup group with a second set of them. The cone of
the kept net was therefore taken alone, and joined to the register by the
RTL's OR: ``sample_word[46]/D`` now takes ``OR2(old data, interval_zero)``,
and the old data net keeps its driver. No gate was left dead (the sweep
found none). The equivalence check then proved the changed layout equal to
the new netlist, and the rtl check equal to the patched RTL.

3. Attempts
-----------

Four layouts were built, each from the same start database. The first two
connected the cone's leaves straight to the registers' nets, where the
cone's own first gates (an INVx3 on ``s7_word[26]``, up to three pins on
others, and wires across the 115 um span of the leaves) loaded them. The
results are listed below.

=====  ==============================================  ==============================================================
Try    Layout change                                   Result
=====  ==============================================  ==============================================================
1      leaves connected straight                       flow setup -6.9 ps (release 1.0: +13.7), ``s7_word[26]`` output
                                                       13.6 ps slower
2      a buffer at the 24 leaves with setup slack      with HB1xp67: sign-off setup +15.3 ps, hold +8.9 ps, but the
       under 100 ps (BUFx2, then HB1xp67)              leaves left straight cost their paths up to 95 ps (a scan path
                                                       from ``s7_newest[72]``) and 63 ps (``head_data[122]``, 95 to
                                                       32 ps)
3      an HB1xp67 at every leaf                        flow setup -24.4 ps on the cone's own path: the slow cell
                                                       drives the long wires, and the cone was sized without wires
4      a BUFx2 at every leaf, held, and the new        sign-off PASS, setup +14.4 ps, hold +8.4 ps, cone path +99.5 ps
       logic alone repaired after placement            in the flow
=====  ==============================================  ==============================================================

In try 4 every cell and net of the start database and the 81 isolation
buffers were held during ``repair_design`` and ``repair_timing``, so the
repair could size, rebuild and buffer only the cone's own logic. It rebuilt
31 of its cones and ended 40 cells below the copied cone. Each leaf register
now drives exactly one more pin, a BUFx2 placed next to it.

4. Frozen Figures
-----------------

The frozen check compares the ECO's final DEF with the final DEF of
release 1.0, which the layout tool writes beside its database, since the
sign-off command reads OpenROAD's databases and not the layout tool's. The
figures of the frozen check and the goals are listed below.

====================  ========  ===========================================================
Figure                r09       Bound or note
====================  ========  ===========================================================
``cells_moved``       0         goal 0
``cells_removed``     0         the ``except`` list is empty
``cells_resized``     0
``cells_added``       162       goal at most 202: the cone (120), one buffer a leaf (81), the
                                join; repair took the cone to 80 cells
``nets_rerouted``     249       81 leaf nets extended, 1 rewired, 162 new, 5 neighbours
                                moved by the router
``hold_slack_ns``     0.0084    goal at least 0.005
====================  ========  ===========================================================

The five neighbours are ``_15177_``, ``_21966_``, ``_26677_``, ``net2617`` and
``scan_enable_1_200``, whose wires the router moved to make way. Only the
leaf nets and the old data net of ``sample_word[46]`` changed pins. The
kept pins, pin order, outline, placement and clock tree passed.

5. Timing Before and After
--------------------------

The worst slacks of both sign-off runs (r08 for release 1.0, r09 here)
are listed below in ps. ``make eco1-timing-diff`` compares them endpoint by
endpoint.

======  ======  ======  =========  ========
Mode    Corner  Side    r08        r09
======  ======  ======  =========  ========
func    SS      setup   +22.2      +14.4
func    SS      hold    +28.6      +29.1
func    TT      setup   +176.3     +175.9
func    TT      hold    +25.4      +25.4
func    FF      setup   +240.6     +240.7
func    FF      hold    +8.3       +8.4
shift   SS      setup   +5,516.3   +5,516.5
shift   SS      hold    +28.6      +29.1
shift   TT      setup   +5,653.0   +5,652.6
shift   TT      hold    +25.4      +25.4
shift   FF      setup   +5,728.0   +5,728.1
shift   FF      hold    +8.3       +8.4
======  ======  ======  =========  ========

The changed endpoint ``sample_word[46]/D`` went from +53.8 to +16.8 ps of
setup at SS (the join and its wire) and from +28.4 to +46.2 ps of hold at
FF. The worst setup path is unchanged, ``s7_word[26]`` to
``sample_word[47]``, and lost 7.8 ps: the register's output drives the
isolation buffer (0.51 fF and a short wire), which slows it by about 4 ps
and the inverter behind it by about 3 ps.

Every endpoint whose slack moved by more than 2 ps in any mode or corner
was given its cause, from the path's nets and the extracted capacitance of
both layouts. Counted over both modes and all three corners, they are
listed below.

==============================================================  =====  ========  ========
Cause                                                           Count  Worst     Best
==============================================================  =====  ========  ========
Path starts at a leaf register, which drives one more pin       2,530  -11.6 ps  +10.5 ps
Coupling: a path net lies beside new wires, its own wires       1,092  -9.0 ps   +7.0 ps
unchanged and its extracted capacitance up by at most 1.9 fF
The changed endpoint                                            12     -37.0 ps  +38.6 ps
==============================================================  =====  ========  ========

No moved endpoint was left without a cause. The moved endpoints with the
least slack after the ECO, in func, are listed below (shift gives the same
setup endpoints at SS).

=====  ======  ======  =====================================  =========================  ===========================
Side   Corner  Change  After                                  Start                      Cause
=====  ======  ======  =====================================  =========================  ===========================
setup  SS      -7.8    +14.4 ``sample_word[47]/D``            ``s7_word[26]``            leaf register
setup  SS      -37.0   +16.8 ``sample_word[46]/D``            ``s7_word[26]``            changed endpoint
setup  SS      -7.9    +41.5 ``sample_word[49]/D``            ``s7_word[26]``            leaf register
setup  SS      -9.0    +535.5 ``s7_newest[43]/D``             ``out_newest[43]``         coupling, ``_18350_``
hold   FF      +2.2    +18.0 ``s7_newest[82]/SI``             ``s7_newest[80]``          leaf register
hold   FF      +2.6    +22.3 ``s7_newest[8]/SI``              ``s7_newest[7]``           leaf register
=====  ======  ======  =====================================  =========================  ===========================

The scan inputs gain hold because the leaf register that feeds them is
slower by the added pin. An example of coupling is
``s7_newest[43]/D`` (-9.0 ps at SS), whose path net ``_18350_`` kept its
wires and pins and rose from 8.64 to 10.21 fF. The full list is
``build/eco1/timing/slack_diff.txt``. The picture ``r09_eco1_cells.png``
shows the added cells over the layout of release 1.0.

6. Not Checked
--------------

The router moved five neighbours, and the new wires couple to unchanged
nets. Neither was prevented, since the sign-off timing of every endpoint
stays within its limits and every move has a cause above. The DRC deck ran
on 90 of 450 windows, as for release 1.0, and the macro figures rest on
typical-only views.
