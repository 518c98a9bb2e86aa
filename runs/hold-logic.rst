Where the logic goes (v1.1)
===========================

The class table of runs/area-congestion.rst puts 1.975 mm2 of v1.1's 2.518 mm2 of
routed cells under "logic and flops". We split that class by unit into three
parts, to find what the RTL itself costs:

- the flops;
- hold logic, the cells in a flop's D cone that exist only to feed its own Q
  back, as a load enable's multiplexer does;
- the rest of the logic.

The table below was written by ``scripts/logic_split.py`` (``make logic-split``)
from the routed netlist of the clean build of commit 787e5e9, the same layout as
run a4. A cell counts as hold logic when it lies within three levels of logic of
a flop's D pin, drives nothing but that flop's D cone, and has the flop's Q among
its inputs, directly, through buffers and inverters, or through another such
cell. A flop with such a cell is "held". Every other cell is given to the unit of
the first register that it reaches. Buffers and repair cells keep their own
class and are not in this table.

Result
------

15,057 of the 16,892 flops are held, and their hold logic is 0.200 mm2 (20,909
cells), 8% of the routed cells. Most of it is the multiplexer of a load enable,
built from sg13g2_a22oi_1 and sg13g2_o21ai_1. A scan flop is 63.5 um2, its hold
leg 11 to 13 um2 more, and the kit's clock gate with a test enable
(sg13g2_slgcp_1) is 30.8 um2, so a gate on a bank of eight or more flops that load
together pays for itself.

=============================  =========  ======  ======  ========  ========
unit                           flops um2  flops   held    hold um2  rest um2
=============================  =========  ======  ======  ========  ========
u_clusterer.u_label_map        212,577    3,346   3,050   42,475    131,412
u_dsp.u_normalizer             126,094    1,980   1,845   25,055    200,034
u_clusterer.u_window           69,096     1,088   1,066   16,076    126,665
u_dsp.u_snr_divide             112,353    1,769   1,759   21,658    77,489
u_dsp.u_boxcar                 144,541    2,274   2,248   24,861    30,957
u_clusterer (own registers)    75,194     1,183   947     11,765    32,280
u_clusterer.u_cluster_table    83,564     1,315   616     8,921     18,211
u_dsp.u_hit_extract            63,381     998     982     12,211    25,873
u_clusterer.g_reader           51,465     808     760     12,597    32,309
u_dsp.u_ingress                43,039     676     526     7,648     4,674
u_dsp.u_prefix_sum             31,233     491     463     5,532     11,396
u_output_fifo                  35,072     552     418     6,024     653
u_register_file                18,064     284     272     3,723     2,440
u_register_port                7,305      114     105     1,172     5,171
reset synchronizers, top       889        14      0       0         2,272
total                          1,073,869  16,892  15,057  199,718   701,837
=============================  =========  ======  ======  ========  ========

The largest groups of held flops are the label map's entries (2,041 held, 25,238
um2 of hold logic), the boxcar's sum history (1,461, 15,949 um2), the width
statistics' deviations (974, 14,147 um2), the label ages (752, 11,834 um2), the
hit-list read queues (704, 11,414 um2), the boxcar's output register (721, 8,185
um2) and the cluster table's records (504, 7,644 um2). The full list by register
group comes with ``--banks``.

A first rough count, which stopped at buffers on the Q side, found only 5,782
held flops, since repair buffers sit between many a Q and its multiplexer. The
count above follows the Q net through buffers and inverters.

What was not measured: the share of each "rest" cell that a hold multiplexer
also serves (a cell that selects between two loaded values and Q is counted as
hold logic whole), and the enable nets' own buffers, which are in the repair
classes.
