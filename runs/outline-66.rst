Outline at 66% and the floorplan of release 1.3
===============================================

v1.2 was signed off at 65.1%: 2.353 mm2 of routed cells and 1.852 mm2 of SRAMs
in a core of 6.457 mm2 that the first freeze had sized. Its placement
blockages held 19.6% of that core, and global routing left 1,795 tracks of
overflow. This record covers the outline that the routed cells of v1.2 give at
66% and the floorplan laid out on it (specification, Floorplan; design review,
DR36 to DR41).

All runs are ``make final`` at 8 threads on one synthesized netlist, that of
the RTL of commit 3af0e6c in the sign-off build of v1.2, so a change in a figure
belongs to the floorplan or the flow setting of the run. Setup is the slow
corner and hold the fast corner on extracted wires, func mode, from the final
stage's report. Mean and skew are the same report's mean and spread of the
flops' clock arrival at the slow corner. Overflow is the routing stage's global
route against the flow's reduced capacities, a1 to a3 are placement and global
route only (``make groute``), whose overflow is that of the global route
before the tree.

Runs
----

=====  ===========================================  ======  ======  =====  =====  ============  ========
run    change                                       setup   hold    skew   mean   area          overflow
=====  ===========================================  ======  ======  =====  =====  ============  ========
k9     v1.2 (die 6.891 mm2)                         +0.150  +0.029  0.252  2.542  2.353 65.1%   1,795
a1     die 6.802 mm2, FIFO in two pairs over ROW4,  n/a     n/a     n/a    n/a    n/a           1,518
       no FIFO row, corridor or band blockage
a2     as a1, FIFO under the north strip            n/a     n/a     n/a    n/a    n/a           977
a3     as a2, the east column hangs from the strip  n/a     n/a     n/a    n/a    n/a           122
t1     a3 to the end                                +0.150  +0.027  0.257  2.613  2.360 66.1%   174
t2     as t1, ROW channels 64 um, mouths 70 um      +0.115  +0.093  0.227  2.558  2.362 66.1%   33
t3     as t2, routed repair aims at 0.15 ns         +0.201  +0.077  0.230  2.558  2.351 66.0%   33
t4     as t3, two-port channels 90 um               +0.200  +0.061  0.163  2.526  2.361 66.1%   63
t5     as t3, pairs on the columns' outer edges     +0.210  +0.088  0.175  2.427  2.372 66.3%   48
t6     as t5, two-port channels 90 um               +0.222  +0.054  0.225  2.502  2.344 65.9%   95
t7     as t5, east column lifted to the strip       +0.208  +0.082  0.181  2.527  2.370 66.3%   45
t8     as t7, CT channels 90 um                     +0.200  +0.080  0.170  2.818  2.354 66.0%   166
t9     as t7, TopMetal1 straps 120 um apart         +0.297  +0.070  0.238  2.365  2.371 66.3%   39
t10    as t9, CT channels 90 um (release 1.3)       +0.214  +0.057  0.163  2.422  2.378 66.4%   11
=====  ===========================================  ======  ======  =====  =====  ============  ========

What each run showed
--------------------

- a1 put the FIFO on top of the east column, over ROW4, and left 146 um of
  rows free above it. The label map filled them, and its wires and the FIFO's read
  data went round the FIFO in the 40 um between the core's east edge and the
  die's (951 tracks, vertical, ``u_output_fifo.capture_data`` and
  ``u_label_map.age``), and the candidate wires crossed the label map above
  FIFO0 (462 tracks). With the FIFO under the strip (a2), the room left
  between ROW4 and FIFO3 drew the cluster table, whose records then ran north
  in the 81 um beside the narrower CT macros (719 tracks). a3 hangs the whole
  east column from the strip and leaves the room on the south edge, at the
  strip's south end, and aligns CT and FIFO on the east edge: 122 tracks.
- t2 sizes the channels from their wires (specification, Floorplan). The west
  column came down by 102 um and the north band, where the label map stands,
  grew to 713 um. The clusterer's unit clock gate was left at +0.115 ns: its
  enable comes from the readers, which now stand at the strip's south end,
  1.2 mm from the gate, and the gate's clock arrives 2.1 ns ahead of the
  launching flop's. At a repair target of 0.15 ns (t3) the routed repair
  closes it and the worst path reads +0.201 ns, with 82 um2 more setup repair.
- The west CT pair's channel overflowed at its inner end in every run with
  80 um (t3, t5, t7: 17 to 22 tracks, horizontal on Metal3), where
  ``u_cluster_table.captured``, ``store_entry`` and the clusterer's own wires
  meet. Its demand there read 393 tracks against 374 in t7, 5% short. At 90 um
  with the pair on the inner edge (t4) the overflow moved to the mouth,
  vertical on Metal2 (33 tracks), where the wires turned straight into the
  strip's own north-south wires; with the pairs on the outer edges the turn
  falls in the 81 um of the CT macros' shorter width (t5).
- The stripes over the label map lay on the TopMetal1 strap pairs, as in v1.2
  (t6: 57 tracks at x = 1190 um). Each pair's via stacks cost a gcell three of
  its 22 tracks. With the straps 120 um apart (t9) they went away, and the
  drop was estimated at 0.6% (specification, Floorplan).
- t10 joins the CT channels of 90 um to t9. What is left is 11 tracks at four
  macro corners on Metal2 (below).
- The runs of one floorplan differ by more than some fixes: t8 is t10 without
  the strap change and read 166 tracks and a mean arrival of 2.818 ns, and t6
  is t4 with pairs on the outer edges and read 95. Each change was therefore
  judged at the place that it aimed at as well as in the total.

Overflow by place
-----------------

From ``make overflow-places`` on the sign-off build of v1.2 and on t10. The
places of v1.2 held 1,732 of its 1,795 tracks.

==========================================  ============================  ======  ===========================================
place                                       v1.2: short layer, demand     v1.2    t10
                                            against capacity
==========================================  ============================  ======  ===========================================
(a) strip's west mouth beside ROW8          Metal2 1,886 / 1,544          479     0 (corner of ROW9 and the strip)
(b) normalizer side of ROW1 and CT0         Metal2 1,175 / 955            278     0
(c) channel above FIFO1 and FIFO2           Metal3 2,307 / 1,979          466     no FIFO row; 0 in the FIFO's channels
(d) label map north of ROW8                 Metal3 3,072 / 2,659          509     1 (strap pair at x 1130 um)
ROW1 and ROW0 mouth, south corner           n/a                           n/a     5 (Metal2 30 / 25)
ROW5 corners at the strip's east edge       n/a                           n/a     5 (Metal2 18 / 15 and 1)
==========================================  ============================  ======  ===========================================

In v1.2 (a) was the label map's wires running north and south between its
cells in the north band and in the strip through the one opening beside ROW8,
where Metal2 had five tracks a gcell; (b) the normalizer's eight deviation
buses (60 to 113 nets each) in the gap between CT0 and ROW1; (c) the cluster
table's records and the FIFO's capture data running east along the FIFO's
channel to the corridor; and (d) the label map's east-west wires over the
north band, in stripes on the strap pairs. The new floorplan takes the FIFO
row and the corridor away and gives the north band 104 um more height and the
DSP region 102 um more width. What t10 leaves lies at the corners where a ROW
pair's channel meets the strip: the clusterer's ``capture`` bus and the ROW
addresses pass north there on Metal2, one or two tracks over its 35%.

Blocked area
------------

=======================================  ============  ============
placement blockage                       v1.2 (mm2)    t10 (mm2)
=======================================  ============  ============
band east of the output register         0.473         none
SRAM channels with their mouths          0.530         0.556
east corridor                            0.146         none
stub strips                              0.114         0.113
total, share of the core                 1.263, 19.6%  0.669, 10.5%
=======================================  ============  ============

The channels are nine now (five ROW pairs of 854 x 66 um with their mouths,
two CT pairs of 773 x 94 um and two FIFO pairs of 773 x 82 um), against six
ROW and CT channels of 100 um with mouths at both ends; the FIFO row's channel
held no blockage in v1.2.

Setup repair by unit
--------------------

``make repair-by-unit`` on the final DEF of each run, setup repair buffers in
um2.

=============================  ========  ========  ========
unit                           v1.2      t2        t10
=============================  ========  ========  ========
label map                      44,213    44,511    45,267
window                         35,413    44,297    39,784
clusterer's own logic          27,800    29,606    29,929
normalizer                     24,621    24,629    21,319
readers                        5,958     6,809     7,370
cluster table                  6,251     4,921     5,478
output FIFO                    5,567     4,518     4,322
hit extractor                  4,434     4,387     4,269
S/N divider                    3,271     3,415     3,765
others                         8,805     8,686     8,664
total                          166,333   175,779   170,167
=============================  ========  ========  ========

The class grew by 2.3%. The FIFO's read data and write data now go 1.6 mm at
most instead of up to 3.3 mm, and its repair fell by a fifth; the normalizer
has 102 um more width in the DSP region and fell by 13%. The clusterer's
window and readers grew by 5,783 um2: the strip now opens onto the south
edge, and the readers of the lowest ROW pairs stand there, up to 1.2 mm from the
window's stored runs and the unit gate in the strip's middle. The repair
target of t3 added 82 um2 against t2, so the growth is the floorplan's.

Normalizer's deviation loop
---------------------------

v1.2's worst path ran from ``g_width[1].g_half[1].deviation[117]`` into
``d[27]``, launch clock 2.743 ns and capture 2.476 ns at the slow corner, with
0.176 ns of reconvergence credit. Both flops are behind bank gates below the
normalizer's unit gate, so neither clock has a gate level that the other has
not. The 0.090 ns that remain are the launch gate's branch of four inverter
levels against the capture gate's two (+0.202 ns with derates, +0.145 ns
nominal) less the capture side's extra buffer above its gate (-0.112 ns); with
the derates at 1.0 the two flops are 6 ps apart, so 85 ps of the 90 ps is the
5% derate on 0.845 ns of tree below their common point. Each width's statistics
stay together in the DSP region, now 917 um wide. In t10 the normalizer's own
paths read +0.330 ns at worst, and the worst of the whole block +0.214 ns, from
``u_clusterer.input_first`` into a reader's ``skip_entry``.

Clock, power and drop
---------------------

Figures of the sign-off run of t10 stand in the README. In the flow's report
the mean arrival fell from 2.542 to 2.422 ns and the skew from 0.252 to
0.163 ns. The tree's root is the clk pin on the south edge's west end, and the
FIFO, whose clock pins and capture flops were in v1.2 on the south edge, now
stands at the north-east corner, the farthest place from it, and yet the tree
came out shorter.

What was not done
-----------------

The residual 11 tracks were not worked further: each of the four corners
holds one or two tracks, and the runs above move them from one corner to
another. Detailed routing closes with no violation. No IR analysis was run on
the trial floorplans; the sign-off run gives it for t10.
