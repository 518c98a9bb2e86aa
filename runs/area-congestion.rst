Area and congestion on the fixed outline (v1.1)
===============================================

The v1.0 closing run (r8, runs/closure.rst) held 2.499 mm2 of routed cells, 67.4%
of the fixed core against 66% (65.5% to 66.5%, 2.377 to 2.442 mm2), and global
routing ended with 879 tracks of overflow at the top of the clusterer's strip. For
v1.1 the output register also had to move into the north band (design review,
DR13), and the RTL gained the pair intake (commit b01aeef, +0.016 mm2 synthesized).

All runs below are ``make final`` at 8 threads in trial folders, from a
synthesized netlist that was copied in, so that only the layout differs. Runs p1
to p7 are on the RTL of v1.0 (b16d7d2), n1 and n2 on the RTL of b01aeef. Area is
the routed standard cells without fill. Overflow is the routing stage's global
route against the flow's reduced capacities (``6_groute_overflow.rpt``). Slack and
hold are the flow's report on extracted wires (slow corner setup, fast corner
hold, func mode).

Runs
----

=====  =================================================  ==========  ========  =======  ======  ==========
run    change                                             area mm2    overflow  setup    hold    hold cells
=====  =================================================  ==========  ========  =======  ======  ==========
r8     v1.0 closing run                                   2.499       879       +0.147   +0.087  2,157
p1     synthesis buffers removed before placement         2.472       303       +0.153   +0.078  1,689
       (region made, but lost at the scan swap)
p2     as p1, setup repair gives spare slack as area      2.594       394       +0.177   +0.115  1,510
p3     as p1, repairs price a period at half the area     2.492       460       +0.164   +0.102  1,582
p1b    as p1, region kept; label map and register         2.507       994       +0.169   +0.108  4,590
       clock nets at double spacing
p5     as p1b, no double spacing                          2.486       1,070     +0.163   +0.080  1,728
p6     as p1b, double spacing on the register alone       2.511       1,040     +0.135   +0.099  5,135
p6'    p6's routed design, routed hold margin 0.05 ns     2.486       1,040     +0.138   +0.089  2,176
p7     as p6', placement without timing buffers           2.507       2,078     n/a      n/a     826
n1     as p6', RTL b01aeef                                2.495       1,172     +0.179   +0.058  1,297
n2     as n1, cells swollen from 60% of route capacity    2.537       1,442     +0.138   +0.070  1,133
a1     as n1, RTL 86e3a39, candidate port nets at three   2.517       716       -0.288   +0.024  1,130
       times the spacing
v1     as a1 without the port spacing                     2.518       1,198     -0.407   +0.029  1,128
a2     as a1, repairs after the tree and on global        2.517       1,120     +0.153   +0.034  1,243
       routes keep 0.4 and 0.2 ns
a3     as a2, rst_n's flop moved behind its port buffer   2.538       1,120     +0.147   +0.052  1,244
       after the route-stage repair (run of 8ee0a2c)
s1     as a3, candidate pins and wires in the stub        2.537       n/a       -0.040   +0.074  715
       strip, port buffers fixed in it
a4     as s1, port buffers in an exclusive region, the    2.518       1,586     +0.141   +0.074  754
       nets of cand_ready's buffer kept (closing run of
       f32601b)
g1     a4's clock tree database, the routing stage's      2.516       1,586     n/a      n/a     n/a
       global routes with up to 200 rounds against        (routing
       overflow (default 50), commit 787e5e9              stage)
=====  =================================================  ==========  ========  =======  ======  ==========

What each run showed
--------------------

- Removing synthesis's 6,738 buffers before the first placement (p1) gave the
  placer the real nets. The worst setup slack after placement went from -0.330
  to +0.462 ns, and the routed cells fell by 0.027 mm2, mostly setup repair
  buffers (rebuffer cells 0.210 to 0.196 mm2, rebuilt logic 0.085 to 0.076 mm2).
  It is kept.
- Giving spare slack back as area (p2) and a cheaper price of period in area
  (p3, setup -0.951 ns after the tree) were tried again with the better
  placement and lost more than they saved, as they did on v1.0.
- The scan swap makes each flop anew, so a group made in the floorplan before
  it was empty in p1, and the output register still stood beside FIFO3. From
  p1b the group is made after the swap and holds all 259 flops.
- With the register in the north band, the FIFO's 128 read wires run from the
  capture flops on the south edge up the clusterer's strip, and the overflow
  grew to about 1,000 tracks: at the strip's mouth above the FIFO row, at the
  north-west corner of the east column and in the north band (congestion
  pictures of p5 and n1).
- Double spacing on clock nets changed the hold repair on extracted wires by
  thousands of cells from run to run (p1b, p6), while the flow's hold repair
  kept 0.1 ns there. That margin was set for a stage report that read hold
  0.047 ns high; the report now reads the fast corner's capacitance 12% below
  nominal and was within 1 ps of sign-off in r8. At 0.05 ns (p6') the hold
  cells fell from 5,135 to 2,176 on the same routed design. The label map's
  clock nets keep the default rule, and the register's are spaced.
- Placement without its timing buffers (p7) left setup at -2.475 ns after the
  tree and doubled the overflow.
- Synthesis at the higher effort saved 0.053 mm2 of synthesized cells, but its
  label map paths came out 1.1 ns slower before repair and setup after the tree
  was -1.747 ns. The run was stopped at the routing stage.
- On the RTL of 86e3a39 the clock tree came out with 0.3 to 0.4 ns of skew
  after routing, and the detailed routes read up to 1.7 ns below the global
  routes on the clusterer's paths (reader to window, label map). The routed
  repair ended at -0.288 ns (a1) and -0.407 ns (v1, so the port spacing was not
  the cause). With the repairs after the tree and on global routes keeping 0.4
  and 0.2 ns, the routed design read -0.208 ns before its repair and +0.153 ns
  after (a2, build/sps at commit 01a6d26). In a3 (commit 8ee0a2c) the routed
  design changed by one connection ahead of detailed routing, and the routed
  repair added 2,333 cells where a2's had added 173.
- On the RTL of b01aeef (n1) the overflow moved into the DSP region, where the
  normalizer's deviation buses (248 bits a width) cross the region's east edge
  beside ROW0 and ROW1: 2,033 of the overflowing gcell edges' net entries are
  normalizer nets. Swelling cells earlier (n2) made it worse.

- Revision A's candidate pins moved to the top of the east edge, and their
  wires into a strip along the north edge (s1, a4; runs/revb-eco.rst). The
  routed cells fell by 0.020 mm2 and the overflow rose by 466 tracks. The rise
  is not at the strip: by ninths of the die (congestion report of the routing
  stage), the north-east rose from 331 to 417 tracks, the north middle fell
  from 504 to 490, and the west third rose from 181 to 466, mostly in its
  centre and north, where the placement differs from run to run. In s1 repair put two inverters on cand_ready's path into the strip;
  from a4 that path's nets are kept from the repairs too.
- More rounds against overflow (g1) change nothing. In a4 the first global
  route ends after 42 of its 50 rounds, and the one after the repair on global
  routes after 9 rounds, a new start (GRT-9037) and 26 more, each at the round in which no gcell edge is short of real
  tracks any more (GRT-9010: 967 and 1,415 edges exceed the reduced capacity by
  1,049 and 1,586 tracks, and all have free tracks). With a limit of 200 both
  ended at the same round with the same figures, and the routed database and
  guides came out byte for byte equal to a4's (its area is the routing stage's,
  before the final repair). The router stops at the real capacity, so the
  overflow against the reduced one is set by what the placement leaves, not by
  the router's effort. The setting was not kept.
- Clock gates inferred by synthesis (c1, synthesis alone on the RTL of
  86e3a39, with ``sg13g2_slgcp_1`` allowed as the gate and sets from two bits
  up) would replace enable logic in front of the flops: 14,770 of the 16,892
  flops of the final netlist have an enable. Synthesis took 962 register bits
  as candidates and gated none of them, 924 for an enable that is late or
  untimed and 38 for sets too small, and the synthesized area stayed at 3.855
  mm2 with the SRAMs. Why the other enables are no candidates was not found:
  without the setting that keeps registers for equivalence the result was the
  same. Not kept; the flow ran no further on it.

Cells by class
--------------

Classes are by instance name in the final DEF, as in runs/area-growth.rst. The a4
column was written by ``scripts/cell_classes.py`` from the final DEF of the
clean build of commit 787e5e9 (the same layout as a4); its total equals the
flow's own figure of cell area.

================================  ==================  ==================  ==================
class                             r8 (v1.0), um2      a3 (v1.1), um2      a4 (v1.1), um2
================================  ==================  ==================  ==================
logic and flops                   1,945,641           1,963,952           1,975,424
setup repair buffers (rebuffer)   209,503             223,683             206,301
synthesized buffers, inverters    105,311             104,246             106,445
logic rebuilt by repair           85,090              94,968              87,044
clock tree                        45,188              49,800              48,773
design repair buffers             36,036              34,308              27,229
scan enable and reset trees       31,502              31,567              31,567
constant-net tie cells            13,869              13,877              13,877
hold buffers                      18,418              13,517              7,874
SRAM tie cells (8 pins a cell)    4,304               4,304               4,304
port buffers                      3,689               4,095               8,823
antenna diodes                    245                 174                 109
total                             2,498,795           2,538,491           2,517,770
================================  ==================  ==================  ==================

The logic grew by 0.030 mm2 synthesized (1.973 to 2.003 mm2, the pair intake and
the LINK copy's path), and the layout gave back part of it in buffers and hold
cells.

From a3 to a4 (the closing run) the setup repair buffers fell by 17,382 um2,
the design repair buffers by 7,079 and the hold cells by 5,643, while the
candidate port buffers (``sg13g2_buf_16`` in the stub strip) added 4,728 and
the logic and flops 11,472.

The SRAM tie cells were already shared within the fanout limit of 8 in v1.0 (593
cells for 4,579 pins). The hit queue and the stored-row index were weighed
against the pair intake in the RTL change: the queue went from 24 to 12 entries
(939 flops), the divider's second lane took 697, and the change still added
0.016 mm2 of logic.

What is open
------------

Neither target is met on the layouts tried. The closing run a3 holds 2.538 mm2
(68.0%), 0.096 mm2 above the window's top, and leaves 1,120 tracks of overflow;
detailed routing still closes with no violation in every run. Both are listed in signoff/pending with the closing
run's figures.
