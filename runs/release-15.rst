Release 1.5: INIT copy, scan_en timing and a new run
=====================================================

Release 1.5 changes the RTL and the constraints of the signed-off layout once.
INIT_M and INIT_D are now copied by every header in the cycle in which it is
taken, and shift mode times scan_en. Both go into a new run of the flow from
``rtl/`` (commit 36cb844), and revision B is made on it by its ECO.

INIT copy
---------

The case ``init`` takes a header of a new beam alone, waits 20 cycles, writes
INIT_M from 500 to 600 counts and then sends the row's 264 beats of zeros. On
the RTL of release 1.4 the testbench stops at the first STATS read::

    entry 271 STATS width 0: STAT_M (0x09) read 0004a800, expected 0003e000

that is 305,152 against 253,952: the normalizer set the new beam's start
values from the registers as they stood when the beam change reached its MAD
stage, not from those of the take. With the error limit raised every STAT_M of
the first row and every STAT_D of the second (an INIT_D write) fail, 9 errors.

The fix carries both registers with the header: ``input_init`` loads them
beside ``input_settings``, the header word takes them into bits 95 to 34 as it
leaves the input flops, the prefix sum and width 0's boxcar register pass them
in place of the header's unused sums, and the normalizer loads them with the
row settings. A first version put the select in front of the input flops,
which broke the interface note's promise that every ``dd_*`` input enters a
flop directly (design review, DR53), so the select moved behind them. On the
new RTL the 12 testbench runs of ``design.json`` pass, ``init`` among them.

scan_en in shift mode
---------------------

Shift mode held scan_en at 1 by case analysis, so no sign-off mode timed it.
With the new shift constraints (scan_en free, 10 ns against ``clk``), the
stage report of the layouts reads:

==========================================  ==================  =================
layout                                      setup, slow         hold, fast
==========================================  ==================  =================
release 1.4 revision A, rebuilt from v1.4   +24.974 ns          +0.099 ns
release 1.5 revision A (this run)           +23.318 ns          +0.331 ns
==========================================  ==================  =================

The worst setup path ends at a clock gate's test enable (the clusterer's copy
gate in release 1.5) and the worst hold path at a scan flop's scan enable.
Release 1.4's layout met the budget too, so nothing needed repair. Sign-off's
figures follow below.

Placement of the new netlist
----------------------------

The first run of the new netlist on the floorplan of release 1.3 routed with
no violation but left 1,708 tracks of global-route overflow, against 11 for
release 1.3, and 66.7% utilization. Its picture showed the DSP chain turned
round: the S/N divider and the hit extractor under STATS in the north-west and
the boxcars on the south edge, with the clusterer's logic and the cluster table
pulled north towards the divider, far from the ROW and CT memories, and the
label map spread over the whole strip. The overflow lay at the strip's west
mouths (ROW0/ROW1 and ROW2/ROW3 channels), from the clusterer's ``capture``
and hit list nets. A second run of the final netlist without an anchor turned
the chain round again.

Release 1.3's placement had the chain from the ingress and the boxcars under
STATS down to the divider on the south edge, beside the strip's south end where
the clusterer's own logic stands, but nothing held it there. The trials:

======  =================================  =========  =========  ========  ===  ======  ==========
run     anchor                             setup ns   hold ns    overflow  DRC  util.   cells mm2
======  =================================  =========  =========  ========  ===  ======  ==========
r1      none (first RTL)                   +0.175     +0.021     1,708     0    66.7%   2.399
r2      divider's flops, 917 x 450 um      +0.186     +0.020     5,473     0    66.5%   2.382
r3      none                               turned round at placement, stopped
t1      divider's flops, 917 x 450 um      +0.175     +0.041     4,635     0    66.3%   2.374
t2      divider's flops, 917 x 200 um      +0.213     +0.087     3,358     0    66.3%   2.372
t3      output buffer, 200 x 100 um        +0.331     +0.078     47        0    66.0%   2.351
======  =================================  =========  =========  ========  ===  ======  ==========

Slack is the flow's report on extracted wires (functional mode, setup at the
slow corner, hold at the fast). r1 and r2 ran the first RTL, with the select
in front of the input flops; r3 and t1 to t3 the final one.

A region for the divider's flops turned the chain the right way, but only the
flops join a group (the synthesized logic has no instance names by unit), so
the flops spread over the region while their logic stayed above it. t1's
overflow report gives the causes: 2,375 of the divider's own nets running
north and south inside the region (Metal2 and Metal4), and its ``head``,
``spare`` and ``payload`` nets running east at the ROW2/ROW3 channel's west end
and along the strip's south end. The output buffer (``head`` and ``spare``,
158 flops) is the divider's end of the hit stream, and anchored alone it fixes
the chain's direction without spreading the divider. t3 is the layout of
release 1.5. Of its 47 tracks, 39 lie in eight places of one to twelve tracks: at
the east column's inner edge beside ROW7, ROW6 and CT2 (27 tracks, the
clusterer's, the cluster table's and the output FIFO's nets) and in the label
map above ROW9 (12 tracks, its map nets), listed under
``flow_groute_overflow``.

What was not run: a fourth unanchored placement, and any anchor of the
clusterer's own logic.
