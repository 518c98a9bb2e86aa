Placement with the east corridor
================================

This run placed the RTL of commit 9ff1c05 (the clusterer's assertions and
padded reads included) on the floorplan of commit 560a536 with ``make place``
and ``make groute``, at 8 threads. Slack is at the slow corner with 5% OCV and
0.23 ns uncertainty, clocks ideal, in ns.

The first placement (placement-first.rst) missed the 7 mm2 ceiling and left
the FIFO-to-output traffic in a 12 um strip beside the east memory column. Three
things changed, each from the congestion map and the placed area:

- A 120 um placeable corridor between the east memory column and the core's
  east edge takes the traffic from the output FIFO to the cand output register.
- The SRAM channels widen from 70 to 100 um and the FIFO channel to 110 um, and
  the 40% density blockages reach past both ends of each channel.
- The core is sized for 11% growth over the synthesized and scan area, since
  placement grew it by 8% (2.19 to 2.37 mm2) and the tree and hold buffers will
  add about 3%, so the routed design should land near 66%.

The flow now also leaves test_mode free and cuts its own paths, so the reset
synchronizers' test bypass is timed and repaired in shift mode.

==========================  ==================  =================
item                        first placement     this run
==========================  ==================  =================
die                         7.087 mm2           6.915 mm2
                                                (3220.8 x 2147.0)
placed cell area            2.368 mm2, 63.5%    2.347 mm2, 64.8%
func setup WNS / TNS        +0.445 / 0          +0.093 / 0
shift setup WNS / TNS       -0.101 / -0.70      +1.002 / 0
hold before the tree        -0.593              -0.690
global route overflow       50,647 tracks       16,522 tracks
                            (same measure)      2.9% over 100%
setup at global route       -3.68               -0.50
==========================  ==================  =================

The worst func paths all pass. From the per-unit report::

     worst ns endpoints  start unit -> end unit
        0.093       188  u_dsp.u_normalizer -> u_dsp.u_normalizer
        0.131        50  u_dsp.u_prefix_sum -> u_dsp.u_boxcar
        0.176       195  u_clusterer.g_reader -> u_clusterer.u_window
        0.191        13  u_clusterer.u_row2 -> u_clusterer
        0.222         1  u_clusterer -> u_clusterer.u_label_map

The worst path is the normalizer's flag compare, from the median m of width 3
to flag_q (7.02 ns arrival against 7.11 ns required). The merge loop (DR11)
closes with +0.222 ns into the label map. The ROW SRAM reads into the
clusterer's capture register pass with +0.19 to +0.40 ns, though that register
has a two-way select in front of it and so cannot sit beside both macros.

Global routing still overflows, at the corners where the clusterer strip meets
the FIFO band (FIFO write data, cluster table records, the lowest ROW capture
logic), across the strip between the two CT channels (window and cluster table
nets), and along a vertical line in the north band (the label map). Overflow
moves by up to a factor of two with small changes and even with the thread
count (21,376 tracks at 4 threads, 16,522 at 8 on the same placement), so only
the changes whose gain exceeded that noise were kept. A 150 um FIFO channel,
a 160 um corridor, placement density 0.62, a lower routability target, a
density limit over the FIFO band and a 600 um clusterer strip did not. A 25%
channel density gave 16,600 tracks but -1.25 ns in func, since the ROW capture
paths then went through three or four buffers.

Not run on this placement: the clock tree, hold repair, detailed routing.
