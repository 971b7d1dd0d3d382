.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

Implementation Runs
===================

Each run that decided something has a short record in this folder. The table
gives the stage reached and the main figures at that stage, at the SS corner
with 5% OCV and 30 ps setup uncertainty unless the record says otherwise.
In r09 and r10 the figures are those of the ECO's layout (``drs_eco1``),
and r10 also rebuilt and signed off release 1.0 with the figures of r08.
From r11 on they are those of release 1.2, and from r13 on those of
release 1.3 at 800 ps, from r15 on those of release 1.4 in the smaller
outline, whose area column is sign-off's cell area with the macros, and
from r18 on those of release 1.5 with the spare-cell kit, and from r21 on
those of release 1.6, the ECO's layout (``drs_eco2``), and from r25 on those
of release 1.7 (``drs_wide``). Runs r25 and r26 left its power and drop open
because the level included the limits of ``drs``. Run r29 laid out all three
levels again with the round-start fix and has a row for each, as has run
r30, which laid out release 1.7 again and signed off all three from a
clean checkout. The first rows of r13 are placed timing of the
release 1.2 RTL at 800 ps and of the measures, and r13a is the first
layout, whose routed repair had the flow's old margin.
Slack figures before the clock tree use ideal clocks.

======  ==============  ==================  ========  ==========  ========  ========  =====  ============  ==========================================
Run     Commit          Stage reached       WNS ps    TNS ps      Hold ps   Overflow  DRC    Area um2      Record
======  ==============  ==================  ========  ==========  ========  ========  =====  ============  ==========================================
r01     e03dcb0         synthesis           -292      -1,205,471  n/a       n/a       n/a    20,665        r01_first_synthesis.rst
r02     aac83a0         detailed placement  +22.7     0           n/a       n/a       n/a    22,377        r02_placed_timing.rst
r03     77aed31         routed, sign-off    +29.2     0           +13.0     0         5,130  23,051        r03_first_signoff.rst
r04     c3e7d24         routed, partial     +20.3     0           +13.3     0         0      23,051        r04_grid_and_netlist.rst
r05     04a92c7         routed, partial     +17.5     0           +10.0     0         0      23,051        r05_grid_drop.rst
r06     136e32a         sign-off PASS       +27.1     0           +9.0      0         0      23,261        r06_signoff.rst
r07     a09da96         sign-off PASS       +22.2     0           +8.3      0         0      22,658        r07_hold_repair.rst
r08     f500363         sign-off PASS       +22.2     0           +8.3      0         0      22,658        r08_release.rst
r09     42bf8b7         ECO 1, sign-off     +14.4     0           +8.4      0         0      22,673        r09_eco1.rst
r10     72a9d6c         sign-off PASS, 1.1  +14.4     0           +8.4      0         0      22,673        r10_release_1_1.rst
r11     661c445         sign-off PASS, 1.2  +56.0     0           +14.8     0         0      22,654        r11_power_recovery.rst
r12     79a3d86         sign-off PASS, 1.2  +56.0     0           +14.8     0         0      22,654        r12_release_1_2.rst
r13     718d9b9         placed, 1.2 RTL     -121.8    -18,721.6   n/a       n/a       n/a    n/a           r13_speed_grade.rst (count at 800 ps)
r13     f2acbf7         placed              +33.9     0           n/a       n/a       n/a    n/a           r13_speed_grade.rst (measures)
r13a    bb81081         routed, sign-off    -0.0003   -0.0003     +13.3     0         0      23,086        r13_speed_grade.rst
r13b    fb5315e         sign-off PASS, 1.3  +12.3     0           +12.9     0         0      22,968        r13_speed_grade.rst
r14     fb5315e         sign-off PASS, 1.3  +12.3     0           +12.9     0         0      22,968        r14_release_1_3.rst
r15     17fca8c         sign-off PASS       +17.6     0           +10.6     0         0      22,685        r15_area_recovery.rst (first trial)
r16     c77122a         sign-off PASS, 1.4  +16.6     0           +7.8      0         0      22,649        r15_area_recovery.rst (release layout)
r17     ee60210         sign-off PASS, 1.4  +16.6     0           +7.8      0         0      22,649        r17_release_1_4.rst
r18     55352c3         sign-off FAIL (ir)  +10.2     0           +10.3     0         0      22,874        r18_eco_ready_base.rst (first trial)
r19     e89bbc6         sign-off PASS       +19.8     0           +13.7     0         0      22,811        r18_eco_ready_base.rst (release layout)
r20     780a64b         sign-off PASS, 1.5  +19.8     0           +13.7     0         0      22,811        r20_release_1_5.rst
r21     fdf87ef         ECO 2, sign-off     +9.0      0           +13.7     0         0      22,811        r21_eco2.rst (setup goal open)
r22     67ed87d         release FAIL, goal  +9.0      0           +13.7     0         0      22,811        r22_release_1_6_trial.rst
r23     119ce0c         sign-off PASS       +20.5     0           +13.7     0         0      22,811        r23_eco2_setup.rst
r24     32b1b1b         sign-off PASS, 1.6  +20.5     0           +13.7     0         0      22,811        r24_release_1_6.rst
r25     3b1dd19         sign-off OPEN, 1.7  +23.4     0           +15.2     0         0      22,896        r25_wide_trial.rst (power, drop open on drs's limits)
r26     3b1dd19         release FAIL, 1.7   +23.4     0           +15.2     0         0      22,896        r26_release_1_7.rst (1.5, 1.6 PASS; as r25)
r27     3b78a8a         sign-off PASS, 1.7  +23.4     0           +15.2     0         0      22,896        r27_wide_signoff.rst (own limits, r26 layout)
r28     3b78a8a         release PASS, 1.7   +23.4     0           +15.2     0         0      22,896        r28_release_1_7.rst (all three levels)
r29     d9f09a6         sign-off PASS, 1.5  +16.0     0           +12.8     0         0      22,832        r29_round_start.rst (round-start fix)
r29     d9f09a6         sign-off PASS, 1.6  +15.1     0           +12.1     0         0      22,804        r29_round_start.rst (own layout)
r29     d9f09a6         sign-off PASS, 1.7  +26.3     0           +17.4     0         0      23,044        r29_round_start.rst (macro clock at FF open)
r30     b446005         sign-off PASS, 1.5  +16.0     0           +12.8     0         0      22,832        r30_bank_gates.rst (clean checkout, as r29)
r30     b446005         sign-off PASS, 1.6  +15.1     0           +12.1     0         0      22,804        r30_bank_gates.rst (clean checkout, as r29)
r30     b446005         sign-off PASS, 1.7  +17.4     0           +18.7     0         0      22,996        r30_bank_gates.rst (bank gates in channels)
======  ==============  ==================  ========  ==========  ========  ========  =====  ============  ==========================================
