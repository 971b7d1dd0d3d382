..
   ------------------------------------------------------------------------------
   r13_speed_grade.rst: run r13, release 1.3 layout at 800 ps
   ------------------------------------------------------------------------------

=====================================
Run r13: Release 1.3 Layout at 800 ps
=====================================

Run r13 took the block from the 889 ps grade of release 1.2 to 800 ps
(1.25 GHz) in the main build folder, in four steps: the count of failing
placed endpoints on the release 1.2 RTL, the constraints measure, the RTL
measure and two whole layouts with sign-off. Every figure below is at SS
with 5% OCV and 30 ps of setup uncertainty unless stated, and every path
through a macro rests on its typical-only view.

1. Starting Count
=================

The release 1.2 RTL (commit ``718d9b9``, with the 800 ps clock of commit
``f9021cc`` in the constraints but not yet its scan-enable exception) was
synthesized and placed at 800 ps on the frozen outline, with scan flops, clock gates, OCV and
uncertainty and an ideal clock. ``make endpoint-count`` counted the failing
setup endpoints by the stage of the endpoint and the start of the worst
path. The table below is that count.

==========================  =====  ========  ==========  =========================================
Stage of the endpoint       Count  WNS ps    TNS ps      Worst paths start in
==========================  =====  ========  ==========  =========================================
P port registers (lookup)   26     -121.8    -2,057.4    P port registers 26
Bus stages                  505    -95.6     -15,541.1   scan enable 473, bus stages 32
S8 sample assembly          22     -56.1     -941.9      S7 state registers 22
S6 reduction 4 to 1         10     -34.9     -136.5      S5 reduction 7, scan enable 3
S3 bank read registers      2      -13.6     -22.0       bank macros 1, scan enable 1
S5 reduction 8 to 4         1      -8.9      -8.9        scan enable 1
S8 append path              1      -4.0      -4.0        S1 slot decode 1
S7 conn-state write         2      -4.0      -6.8        conn-state macros 2
S4 lanes                    1      -2.7      -2.7        S3 bank read registers 1
All                         570    -121.8    -18,721.6
==========================  =====  ========  ==========  =========================================

Of the 570 endpoints, 478 fail on paths from ``scan_en``. The flow's
constraints timed ``scan_en`` at the 400 ps functional budget into 12,637
scan-enable pins and 77 gate test enables. At 800 ps these swamped the
setup repair, which ended with RSZ-0062 (unable to repair all setup
violations) and left the P lookup at -121.8 ps. No gate enable and no S2
endpoint failed.

2. Measures
===========

The measures were taken in the plan's order and each was judged at
placement before the next.

=====  ============================================================  ==============  =================
Step   Measure                                                       Failing placed  Placed WNS
=====  ============================================================  ==============  =================
0      release 1.2 RTL at 800 ps                                     570             -121.8 ps
1      ``scan_en`` setup timed for shift (multicycle, written        0               +19.9 ps
       reason), minimum delay kept at 0
2      connection-state read one stage earlier, second bypass        0               +33.9 ps
       level in S6 (commit ``f2acbf7``)
=====  ============================================================  ==============  =================

Step 1 was placed on a separate checkout of commit ``f9021cc`` (the
constraints without the RTL change). The slack by stage after each step,
from ``make placed-report``, is listed below in ps.

============================  ===========  ===========
Group                         Step 1       Step 2
============================  ===========  ===========
P segment lookup              +44.0        +33.9
S1 slot arithmetic            +92.5        +107.5
S2 bank commands              +83.5        +98.4
S3 macro read, syndrome       +40.6        +56.5
S4 correction, rotation       +51.1        +84.1
S5/S6 reduction               +102.7       +97.1
S7 conn-state read            +41.5        +381.7
S7 conn-state write           +41.5        +100.3
Accumulator loop              +121.6       +114.2
Input ports                   +65.2        +44.6
Output ports                  +106.5       +125.2
Worst of all                  +19.9        +33.9
============================  ===========  ===========

In step 2 the S7 group reads to the new read register ``s6_read_word``,
so its slack is the macro's clock-to-data into a register. The state write
gained 58.8 ps, because S7 now starts from a register. The P lookup closed
within its cycle once the repair reached it, so it was not split and needs
no forwarding (design review R17). S8 closed without a cycle. No reserve
cycle was taken, so the latency stays 10 cycles from every bank. Placed
timing was positive before the tree was built, so cell sizing and Vt were
left to the flow's repair.

The scan-enable tree is built with 1,161 buffers (1,024, 128, 8 and 1 on its
four levels over 12,842 sinks) in every release. A rebuild of release 1.0's
placement (commit ``97a5f8c``) shows its setup repair, with ``scan_en`` at
the functional budget, removing 2,856 buffers, among them 929 of the tree,
which left 232. A rebuild of release 1.2's placement (``79a3d86``) shows the
same repair removing 1,068 other buffers and none of the tree, so release
1.2 kept the tree as built. Why the repair chose differently on the two
netlists was not traced. With ``scan_en`` timed for shift, the repair has
no scan-enable path to mend, and the tree keeps its 1,161 buffers from the
scan stage to the final netlist (power groups: 1,161 cells, under 0.01 mW).

3. Layouts
==========

The first layout (r13a, the sources of commit ``bb81081``) met setup in the flow's own routed timing by
+7.6 ps. Sign-off failed one endpoint by 0.3 fs:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000293 ns (at least 0), txbus_in[424] to
         u_through_bus.stage1[424]$_DFF_P_/D; 1 of 27067 endpoints miss

Sign-off's extraction read the port paths about 8 ps slower than the flow.
That layout also moved the LEF and pin order by a few nanometres, because
the frozen core width had been typed rounded (288.58 um for 288.576 um). The
width was made exact and the routed repair's setup margin raised from 5 to
15 ps (commit ``0a71948``). The second layout (r13b) passed every check.

======================  ========================  ========================
Figure                  r13a                      r13b
======================  ========================  ========================
Flow, routed setup SS   +7.6 ps                   +13.5 ps
Sign-off setup SS       -0.0003 ps (1 endpoint)   +12.3 ps
Sign-off hold FF        +13.3 ps                  +12.9 ps
Power at TT             86.9 mW                   85.7 mW
LEF and pins            moved by the width        equal to release 1.0
Verdict                 FAIL (slack, rebuilt)     SIGNOFF PASS, 29 checks
======================  ========================  ========================

The layout of r13b was rebuilt byte for byte from a fresh clone in r14.
Its routed picture is ``runs/r13_layout_routed.png`` (M8, M9 and fill
hidden, written by ``make picture`` and scaled down).

4. Timing by Mode and Corner
============================

The sign-off slack of release 1.2 (r11) and release 1.3 (r13b) is listed
below in ps.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup, 1.2    Setup, 1.3    Hold, 1.2     Hold, 1.3
======  ======  ============  ============  ============  ============
func    SS      +56.0         +12.3         +41.8         +38.9
func    TT      +194.1        +117.8        +26.2         +22.5
func    FF      +250.2        +170.5        +14.8         +12.9
shift   SS      +5,530.5      +5,585.4      +41.8         +38.9
shift   TT      +5,667.5      +5,699.3      +26.2         +22.5
shift   FF      +5,735.9      +5,761.9      +14.8         +12.9
======  ======  ============  ============  ============  ============

The five worst setup paths at SS and hold paths at FF are listed below. All
five setup paths are ACK-port paths, which have 285 ps inside the block at
800 ps. The worst register-to-register path at placement was the P lookup
(+33.9 ps). Hold in ``shift`` at FF has the same five paths as ``func``.

=============  ==================================================  =============  ========
Check          Path                                                Stage          Slack ps
=============  ==================================================  =============  ========
setup SS       ``ack_data[28]`` to ``u_ack_port.tail_data[28]``    P, ACK input   +12.3
setup SS       ``ack_data[44]`` to ``u_ack_port.head_data[44]``    P, ACK input   +12.6
setup SS       ``ack_data[22]`` to ``u_ack_port.tail_data[22]``    P, ACK input   +12.8
setup SS       ``ack_data[98]`` to ``u_ack_port.head_data[98]``    P, ACK input   +13.9
setup SS       ``ack_data[25]`` to ``u_ack_port.tail_data[25]``    P, ACK input   +15.4
hold FF        ``stage2[501]`` to ``u_sample_queue.sample_data``   scan path      +12.9
hold FF        ``stage2[7]`` to ``stage2[4]``                      bus stage 2    +13.1
hold FF        ``stage2[13]`` to ``stage2[11]``                    bus stage 2    +13.6
hold FF        ``stage2[18]`` to ``stage2[13]``                    bus stage 2    +13.9
hold FF        ``stage2[65]`` to ``stage2[63]``                    bus stage 2    +14.0
=============  ==================================================  =============  ========

The bus-stage hold paths are scan paths between neighbours in a chain
(``SI`` pins), which are timed in both modes.

5. Clock Gates and Clock Tree
=============================

The clock-gating checks at all 77 gates (``make gating-report``) close in
both modes. The worst of each kind at SS and FF in ``func`` are listed below
in ps. In ``shift`` every setup slack is above 5.6 ns and the hold slacks
equal those of ``func``.

===========================================  =====  =========  ========
Gate                                         Gates  Setup SS   Hold FF
===========================================  =====  =========  ========
Output queue next gate                       1      +54.2      +109.8
Record-bank macro gates                      8      +56.6      +127.9
Pending-write head gate                      1      +119.6     +114.4
Pending-write entry gates                    7      +127.0     +124.4
Segment-table group gates                    16     +128.1     +160.9
Output queue entry gates                     14     +185.5     +150.5
Lane gate                                    1      +200.5     +157.9
Location-table group gates                   16     +202.7     +108.7
Reduction newest, pair and total gates       3      +273.7     +153.5
S7 gate                                      1      +291.6     +179.2
Bank read-register gates                     8      +307.0     +110.8
S8 gate                                      1      +377.7     +143.2
===========================================  =====  =========  ========

The bank macro gate enables close with 56.6 ps to spare, so none was
registered a stage earlier. The own clock report gives every macro clock
pin against the register mean after the tree (placement parasitics) and
after routing. After routing every macro pin lies within 17.8 ps at SS,
against 5% of the period (40 ps).

======================  ==============  ==============
Macro clock pin         After tree, SS  Routed, SS
======================  ==============  ==============
bank 0 high / low       +32.7 / +28.2   +6.2 / +5.0
bank 1 high / low       +27.4 / +25.9   +4.0 / +2.5
bank 2 high / low       +16.3 / +23.1   -15.0 / -13.1
bank 3 high / low       -7.3 / -1.5     -15.7 / -12.6
bank 4 high / low       -3.6 / -4.7     -9.7 / -10.0
bank 5 high / low       +4.3 / +3.8     -6.7 / -7.0
bank 6 high / low       -8.7 / -5.4     -7.0 / -4.7
bank 7 high / low       -9.9 / -10.2    -8.4 / -8.7
state copy 0 / 1        +1.8 / +20.4    +0.8 / +17.8
======================  ==============  ==============

After routing the register mean is 317.7 ps at SS (own bound 350 ps), the
registers spread over 34.8 ps, and sign-off's port skew is 16.4 ps at SS
(bound 40 ps). After the tree, with placement parasitics, the registers
spread over 52.8 ps, which the own check would fail. The routed repair of
the tree brings them in.

The latency run gives 10 cycles from every start bank, with no reserve
cycle taken by any stage. The worst latency by start bank is listed below,
on the RTL (sign-off ``bench``) and on both netlists (sign-off ``gatesim``,
three random starts and the all-ones start each).

==============================  ==  ==  ==  ==  ==  ==  ==  ==
Run                             0   1   2   3   4   5   6   7
==============================  ==  ==  ==  ==  ==  ==  ==  ==
RTL                             10  10  10  10  10  10  10  10
Synthesized netlist, 4 starts   10  10  10  10  10  10  10  10
Final netlist, 4 starts         10  10  10  10  10  10  10  10
==============================  ==  ==  ==  ==  ==  ==  ==  ==

The workload at that latency gives 8.0 records a cycle.

6. Cells and Power
==================

The final layout has 53,093 standard cells (51,535 in release 1.2): 6.1%
SLVT, 13.7% LVT and 80.2% RVT, with 12,765 flops (12,637 and the 128 of the
state read register). The power on the sustained workload at TT is
85.7 mW against the goal of 90.1 mW. The groups are listed below in mW,
with the cell count in parentheses, against release 1.2 (r11).

=====================================  ================  ================
Group                                  Release 1.2, r11  Release 1.3, r13
=====================================  ================  ================
Clock tree buffers                     3.05 (863)        3.54 (881)
Macro clock buffers                    0.11 (18)         0.12 (18)
Clock gates                            0.06 (77)         0.06 (77)
Flops behind a clock gate              2.60 (10,257)     2.88 (10,257)
Flops on the ungated clock             4.88 (2,380)      5.88 (2,508)
Combinational logic                    2.91 (28,649)     3.70 (29,252)
Hold buffers                           0.35 (2,476)      0.59 (3,328)
Other repair buffers                   8.27 (5,654)      9.02 (5,611)
Scan-enable tree                       0.03 (1,161)      0.00 (1,161)
Standard cells in all                  22.27             25.79
``fakeram_256x64``, Liberty view       12.66             13.84
``fakeram_256x128``, Liberty view      6.37              7.10
Macros, stated figures                 39.00             39.00
Total                                  80.30             85.73
=====================================  ================  ================

Release 1.2 scaled by the goal's rule would draw 39.0 + 41.3 x 889 / 800 =
84.9 mW. The 0.8 mW above that is mostly the new read register (0.37 mW
with its share of the tree) and 852 more hold buffers.

7. Not Run or Open
==================

The placed count of step 1 was made on a separate checkout, not in the main
build. The repair's choice between the tree buffers in releases 1.0 and
1.2 was not traced. The macro paths, macro power and drop rest on the
typical-only views.
