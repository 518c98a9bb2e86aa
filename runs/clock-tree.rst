Clock trees and a first detailed route
======================================

This run built the clock trees on the corridor placement (runs/placement-corridor.rst),
from the placed database that CI made of commit d872ac0, with ``make cts``, and routed
the result with ``make route``, at 8 threads. Both stages and the SDC change below were
new in the working tree. Slack is in ns with 5% OCV, 0.23 ns setup uncertainty
and propagated clocks. After the tree the wires are placement estimates, and after
routing they are extracted.

The trees use leaf clusters of 8 pins at most, for the kit's fanout limit, and a skew
limit of 0.15 ns. The branches behind the normalizer's and the clusterer's clock gates
are balanced against the free ones. Every SRAM clock pin is a sink of the register
tree, on a leaf buffer of its own inside its unit's branch. From the log::

    Clock net "clk" has 16677 sinks.    Created 2597 clock buffers.   Path depth 13 - 15
    Latency 2420.0 - 2746.1 ps, skew 326.2 ps, largest slew at a register 393.2 ps
    Clock net "reg_clk" has 78 sinks.   Created 13 clock buffers.     Path depth 2 - 2

The builder's 0.33 ns includes the SRAM pins. At the flops alone it is 0.17 ns.

Clock latency
-------------

Insertion delay is taken midway between the early and late arrival at each register
clock pin, so the derates cancel. Skew is the spread over the flops.

=========  ======  ==============================  ==============  ==============================
clock      corner  flops min / mean / max          flop skew       SRAM pins min / mean / max
=========  ======  ==============================  ==============  ==============================
clk        slow    2.422 / 2.502 / 2.596           0.174           2.427 / 2.539 / 2.755
clk        fast    1.181 / 1.250 / 1.347           0.166           1.183 / 1.295 / 1.468
reg_clk    slow    0.407 / 0.408 / 0.409           0.002           none
reg_clk    fast    0.180 / 0.182 / 0.184           0.003           none
clk        slow    routed: 2.269 / 2.361 / 2.541   0.271           2.240 / 2.407 / 2.556
clk        fast    routed: 1.020 / 1.068 / 1.163   0.143           1.015 / 1.098 / 1.207
=========  ======  ==============================  ==============  ==============================

Results
-------

The tree's repair added 662 setup buffers, resized 9,540 cells, and added 328 hold
buffers at a hold margin of 0.1 ns. Cell area rose from 2.347 to 2.408 mm2 (2.6%),
which is inside the floorplan's allowance.

==========================  ================  ================  ==================
item                        placed, ideal     after the tree    routed, extracted
==========================  ================  ================  ==================
func setup, slow            +0.093 / 0        -0.364 / -9.14    -0.550 / -69.5
                                              (60 endpoints)    (413 endpoints)
shift setup, slow           +1.002 / 0        +0.463 / 0        +0.513 / 0
func setup, fast            n/a               +2.461            +2.636
hold, slow (both modes)     n/a               +0.156            +0.051
hold, fast (both modes)     -0.690            +0.096            -0.000 (1 endpoint)
cell area                   2.347 mm2         2.408 mm2         2.408 mm2
utilization                 64.8%             65.7%             65.7%
global route overflow       16,522 tracks     20,582 tracks     n/a
                                              3.4% over 100%
detailed routing            n/a               n/a               0 DRC, 0 antenna,
                                                                2.7 min
==========================  ================  ================  ==================

The router accepted the global route, since every overflowing gcell edge still had
free tracks against the layer adjustments, and started detailed routing. It came down
from 17,157 violations in its first pass to 0 in 2.7 minutes, with 12 antenna diodes put in after global
routing and no antenna violations left. The tightest gcell is the one of the placed
database (1756.8, 259.2), at the corner of the clusterer strip on the FIFO band.

Reset budget
------------

The first tree missed shift setup by 0.166 ns on 353 paths from rst_n into the label
map. The reset ports had their zero input delay at the mean clock arrival, and
``-ignore_clock_latency`` does not remove a reference pin's arrival, so 2.66 ns of the
7.692 ns bound went to the tree::

    0.00    2.66 ^ input external delay
    ...     7.66 ^ u_clusterer.u_label_map.close_set[18]$_DFF_PP0_/RESET_B
           -0.17   slack (VIOLATED)

The SDC now sets the two reset input delays against the clock edge. Shift setup went
to +0.463 ns, and the timing before the tree does not change.

Worst paths by unit
-------------------

After the tree, func setup at the slow corner::

     worst ns endpoints  start unit -> end unit
       -0.364        13  u_clusterer.u_row4 -> u_clusterer
       -0.315        17  u_clusterer.u_row3 -> u_clusterer
       -0.226        14  u_clusterer.u_ct0 -> u_clusterer.u_cluster_table
       -0.128        11  u_clusterer.u_label_map -> u_clusterer.u_label_map
       -0.109         9  u_dsp.u_snr_divide -> u_dsp.u_snr_divide

Eight of the ten ROW SRAMs miss by 0.20 to 0.36 ns into the capture register, which
has a two-way select in front of it. The SRAM's clock-to-output is 5.74 ns of the
7.692 ns period at the slow corner, and the ROW clock pins are clocked up to 0.25 ns
after the mean of the flops, because their branches end in a long wire to the pin edge
(0.17 ns at u_row4). After routing, the misses spread::

     worst ns endpoints  start unit -> end unit
       -0.550       248  u_clusterer.u_window -> u_clusterer.u_window
       -0.491       345  u_dsp.u_normalizer -> u_dsp.u_normalizer
       -0.465        26  u_dsp.u_snr_divide -> u_dsp.u_snr_divide
       -0.462        16  u_clusterer.u_row3 -> u_clusterer
       -0.443        45  u_clusterer -> u_clusterer
       -0.325        70  u_clusterer.u_cluster_table -> u_clusterer.u_cluster_table

The one hold path at zero after routing goes from the cluster table's store_entry into
u_ct1's B_DIN at the fast corner, where the SRAM's hold time is 0.32 ns.

Trials not kept
---------------

- Moving each SRAM clock pin up to its leaf buffer's input and removing the buffer made
  func setup worse (-0.618 ns), since the upper buffer then drove the pin with a slew of
  1.04 ns. With the upper buffer sized to sg13g2_buf_16 it gave -0.338 ns against
  -0.364 ns, too little for the change.
- Allowing the tree useful skew of 0.3 ns built the same tree, because the ROW read
  paths still pass on the ideal clocks that the builder judges by.

Problems for the RTL
--------------------

- The ROW read into the capture register cannot hold a select in front of it. The
  SRAM leaves 1.9 ns after its clock-to-output, and the tree's skew and derates take
  0.4 ns of that. Either the read data is registered before the select, or the read is
  given two cycles as the STATS read is.

Left open
---------

- There is no setup repair after global or detailed routing yet, and setup misses by
  0.55 ns after routing. The window, normalizer and SNR divider paths met or missed by
  0.11 ns at most after the tree and miss by 0.47 to 0.55 ns on extracted wires. They go
  to that repair first, and to the RTL only if it cannot close them.
- The hold margin of 0.1 ns is used up at one SRAM input, so it should rise to about
  0.15 ns.
- 72 slew and capacitance violations remain at the pins of ROW SRAMs 0 to 7 and three CT SRAMs (115 at
  placement). Most are read data pins that drive 0.14 to 0.15 pF of wire to their first
  buffer, against the 64 fF limit, so a design-rule repair after the tree should put
  buffers at the pins.
- Sign-off's slack, electrical and clock checks, the equivalence check of the netlist
  after the tree's repair, which rebuilt 987 logic cones, and the GDS were not run.
