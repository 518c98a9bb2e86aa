Clock-gated register banks (v1.2)
=================================

v1.1 held 2.518 mm2 of routed cells, 67.7% of the fixed core against 66%
(65.5% to 66.5%), and 0.200 mm2 of it was hold logic in front of flops with a
load enable (runs/hold-logic.rst). The RTL of commit 3af0e6c puts 10,197 flops
behind 144 bank gates (specification, Clock gating of register banks). This
record covers the layout of that RTL on the unchanged outline.

All runs are ``make final`` at 8 threads in trial folders, except k5 and k6 at
7 threads. Setup is the slow corner and hold the fast corner on extracted wires, func
mode, from the final stage's report. Skew and mean arrival are the same report's
spread and mean of the flops' clock arrival at the slow corner. Overflow is the
routing stage's global route against the flow's reduced capacities.

Runs
----

=====  ==========================================  ======  ======  =====  ======  ===========  ========
run    change                                      setup   hold    skew   mean    area         overflow
=====  ==========================================  ======  ======  =====  ======  ===========  ========
a4     v1.1 closing run                            +0.141  +0.074  0.308  2.534   2.518 67.7%  1,586
k1     gated RTL before DR31, flow of v1.1         -1.633  +0.020  0.709  2.576   2.350 65.1%  3,289
k2     as k1, each gate at its registers' median   -0.543  +0.058  0.337  2.699   2.368 65.4%  1,857
k3     as k2, synthesis with 10% late derates      +0.162  +0.042  0.359  2.475   2.340 64.9%  1,796
k4     as k2, synthesis with ideal clocks          +0.020  +0.056  0.437  2.608   2.351 65.1%  1,204
k5     as k3, placement density 0.55               +0.189  +0.073  0.296  2.749   2.355 65.2%  1,986
k6     as k3, routability target 0.6               +0.146  +0.080  0.556  2.759   2.341 64.9%  1,714
k7     as k3, RTL 3af0e6c                          +0.124  +0.068  0.227  2.626   2.371 65.4%  2,632
k8     as k7, soft blockage east of the register   +0.151  +0.044  0.351  2.491   2.346 65.0%  1,720
k9     as k8, tree skew limit 0.10 ns (v1.2)       +0.150  +0.029  0.252  2.542   2.353 65.1%  1,795
=====  ==========================================  ======  ======  =====  ======  ===========  ========

What each run showed
--------------------

- The placer takes no pull from clock nets, so in k1 the gates stood up to 1 mm
  from their registers (``u_clusterer.u_store_gate`` 898 um from its bank's
  median, the ingress skid gates 986 um). Each gate's branch grew to match, the
  gates' clocks came up to 0.9 ns ahead of their flops', and the enables of the
  output register (from cand_ready), the prefix sum's carry and the
  normalizer's deviation halves missed their gating checks by 0.8 to 2.1 ns
  before repair. The tree came out with 0.709 ns of skew. From k2 every gate is
  moved to the median of its clock pins before the legalizer runs
  (flow/place.tcl).
- In k2 the worst paths were plain data paths, such as the ingress beat into
  the prefix sum's first stage, whose logic was 0.74 ns slower than in v1.1:
  synthesis read its paths 0.4 ns worse by ideal clocks, yet called the clock
  met by its own estimate of the layout and built for area. k3 and k4 tried two
  causes. Late derates of 10% in synthesis only (5% over the layout's) met the
  clock with 0.162 ns to spare. A zero clock latency in synthesis, which stops
  its estimate of a later tree behind each gate, met it with 0.020 ns. The
  derates are kept (constraints/sps.sdc), and the synthesized area came out
  the same within 0.1%.
- The output register's gating check missed by 1.03 ns before repair in k1: its
  enable takes cand_ready from the pin, and the gate's clock comes ahead of the
  register's. The output register and the skid register keep their enable
  logic from k7 on (design review, DR32).
- Placement density (k5) and routability target (k6) moved the overflow by
  less than the run-to-run change of the same settings on another netlist (k7
  against k3: 1,796 to 2,632 tracks). Neither was kept.
- In k7, 1,941 of the 2,632 tracks lay in one vertical stripe at x = 2,200 to
  2,400 um, over the north band from the east column's inner corner to the
  north edge, and nearly all were horizontal. The nets there were the label
  map's, from its part east of the strip to the strip (one net from x = 1,650
  to 3,000 um), with the candidate wires in the stub strip above. k8 keeps the
  global placer out of the band east of the output register with a soft
  blockage (flow/floorplan.tcl): the label map then stands over the strip and
  the west column, and that stripe is gone. The overflow moved to the strip's
  west mouth above ROW8, the channels above FIFO1 and FIFO2 and the DSP's side
  of ROW1 and CT0, 1,720 tracks in all.
- With the gates, the tree builder balanced the gated branches against the free
  ones less well: at the limit of 0.15 ns, k7 and k8 gave 0.227 and 0.351 ns
  after routing. At 0.10 ns (k9) the routed skew was 0.252 ns.

Sign-off of k9 (``make signoff`` on a clean checkout of commit 954bca9, then
``signoff run signoff/sps.toml --record`` on the same build) reads setup
+0.174 ns, hold +0.022 ns, 2.353 mm2 and 65.12%, clock mean arrival 2.544 ns
and skew 0.240 ns, against 2.530 and 0.313 ns in v1.1. The mean rose by 14 ps
because the gated banks add a gate and its branch below the unit gates, and the
tree brings every branch to the latency of the deepest.

Cells by class
--------------

From the final DEF of the clean build of commit 954bca9 (``scripts/cell_classes.py``),
against the a4 column of runs/area-congestion.rst, in um2:

=================================  =========  =========  ========
class                              v1.1 (a4)  v1.2 (k9)  change
=================================  =========  =========  ========
logic and flops                    1,975,424  1,865,007  -110,417
setup repair buffers               206,301    166,333    -39,968
synthesized buffers, inverters     106,445    75,900     -30,545
logic rebuilt by repair            87,044     75,138     -11,906
clock tree                         48,773     61,715     +12,942
design repair buffers              27,229     31,614     +4,385
scan enable and reset trees        31,567     31,825     +258
constant-net tie cells             13,877     13,877     0
hold buffers                       7,874      18,391     +10,517
SRAM tie cells                     4,304      4,304      0
port buffers                       8,823      8,764      -59
antenna diodes                     109        147        +38
total                              2,517,770  2,353,014  -164,756
=================================  =========  =========  ========

Hold cells went from 754 to 1,911, and the clock tree from 2,888 to 3,318
buffers, with the 144 gates themselves (4,441 um2) counted under logic.

The logic and flops class by unit, from ``scripts/logic_split.py`` on the
final netlists of both builds (flops, hold logic and the rest, um2):

===========================  =========  ======================  ======================
unit                         flops      hold, v1.1 to v1.2      rest, v1.1 to v1.2
===========================  =========  ======================  ======================
u_clusterer.u_label_map      212,613    42,475 to 42,497        131,412 to 140,391
u_dsp.u_normalizer           126,355    25,055 to 1,412         200,034 to 198,639
u_clusterer.u_window         69,120     16,076 to 15,894        126,665 to 130,334
u_dsp.u_snr_divide           112,348    21,658 to 0             77,489 to 77,604
u_dsp.u_boxcar               144,649    24,861 to 0             30,957 to 31,073
u_clusterer (own registers)  75,201     11,765 to 3,839         32,280 to 35,063
u_clusterer.u_cluster_table  83,566     8,921 to 29             18,211 to 17,015
u_dsp.u_hit_extract          63,379     12,211 to 1,022         25,873 to 26,673
u_clusterer.g_reader         51,377     12,597 to 1,384         32,309 to 31,073
u_dsp.u_ingress              42,996     7,648 to 653            4,674 to 5,164
u_dsp.u_prefix_sum           31,202     5,532 to 0              11,396 to 12,782
u_output_fifo                35,074     6,024 to 4,540          653 to 884
u_register_file              18,041     3,723 to 2,662          2,440 to 2,747
u_register_port              7,252      1,172 to 34             5,171 to 5,187
total                        1,074,063  199,718 to 73,966       701,837 to 716,978
===========================  =========  ======================  ======================

The flop column is v1.2's; v1.1's differs by under 0.1% a unit. What remains of
the hold logic is the label map's (entries, ages and close set), the window's
stored runs and the output stage's, which keep their enable logic for the
reasons in the specification.

What is open
------------

- Utilization is 65.1% (2.353 mm2), under the range of 65.5% to 66.5%. The gates
  took out 0.165 mm2, more than the 0.108 mm2 that 66% needed, on an outline
  that stays as frozen for revision B. No cell was added to reach the range.
- Global routing leaves 1,795 tracks of overflow against the reduced
  capacities (signoff/pending), drawn in runs/congestion-v1.2.png. Detailed
  routing closes with 0 violations.
- Hold at the fast corner is +0.022 ns at sign-off, where v1.1 had +0.069 ns.
