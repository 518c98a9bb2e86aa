First placement of the full design
==================================

The first placement of the real RTL at four widths ran on the working tree of
about 20:41 (commit b9743b3 with the clusterer's merge-loop edits that landed
as a20e839), with ``make place``: floorplan at 66%, scan flops swapped in and
stitched after a first global placement, timing-driven placement, design-rule
repair with buffer trees for the reset and scan_en, and setup repair. Slack is
at the slow corner with 5% OCV and 0.23 ns uncertainty, clocks ideal.

========================  ============================================
item                      value
========================  ============================================
synthesized cells         138,981 (132,484 without buffers and ties)
synthesized cell area     1.948 mm2
scan swap                 0.243 mm2
placed cells              163,072, 2.368 mm2
die                       3260.6 x 2173.5 um (7.087 mm2)
placed utilization        63.5%
func setup WNS / TNS      +0.445 ns / 0
shift setup WNS / TNS     -0.101 ns / -0.70 ns (7 endpoints)
unconstrained endpoints   0 in both modes
global route overflow     42,688 tracks, 4.5% of the die over 100%
========================  ============================================

Before setup repair the worst func paths were the cluster table's combine
(-4.52 ns), the core reset net (-2.24 ns, since split into a local
synchronizer per unit), the output FIFO's output register (-2.70 ns) and the
ROW SRAMs into the clusterer's capture register (-2.3 ns). Repair closed them
all. The merge loop (DR11) placed with +0.24 ns on the netlist before its last
cut. The free-label priority tree of the label map was -0.38 ns after repair on
an earlier version and is no longer among the worst paths.

The shift misses run from rst_n through the reset synchronizers' test bypass
to the output FIFO's reset pins. Leaving test_mode free in the flow, so that
repair saw the bypass, cost func -1.48 ns, so it was reverted.

The outline misses the 7 mm2 ceiling by 1.2%. The core was sized for 15%
growth over the synthesized and scan area, and placement used only 63.5%, so
the next floorplan sizes the core from the placed growth instead (DR14).

Global routing overflows at the channel mouths of both memory columns and in
the 12 um strip between the east column and the core's east edge, which
carries the traffic from the output FIFO to the cand output register (DR12).
The placement congestion estimate over the clusterer strip is 48% on average
with 312 of 18,200 bins over 100%. Channel blockages at 40% density cut the
overflow from 61,600 to 46,900 tracks before the last RTL change. The next
step is a corridor east of the east column.

The equivalence check of the placed netlist (scan_en held at 0, scan outputs
removed) against the RTL passed in 96 s, and the early sign-off on the placed
DEF passed lock, sdc, constrained and exceptions.
