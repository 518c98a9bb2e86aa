First full pass: clock tree, routing, GDS and sign-off
======================================================

This pass took the RTL of commit 696f596 (the RTL freeze) from synthesis to a
routed, filled GDS, and made one whole sign-off run in both modes at all three
corners. Every layout run below was made with ``make final`` at 8 threads from
the flow as it then stood. The flow that reached the result is commit
aac3823. Slack is in ns. The flow's own figures read the extracted capacitance
at 112% for the slow corner and 88% for the fast one, as sign-off does; runs
before run 8 were read at 100%, which the table marks.

Runs and what each decided
--------------------------

==  ========================================  ==========  ===========  ============  ============================
no  change                                    overflow    setup slow   hold fast     outcome
==  ========================================  ==========  ===========  ============  ============================
1   design repair after the tree, 0.2 ns      n/a         -1.094       +0.101        ROW capture flops up to 1 mm
    setup margin, 0.15 ns hold margin         (tree)      (tree)                     from their SRAM, reset chains
2   capture flops in front of their pins,     47,988      +0.035       +0.100        routed clean; 304 pins over
    balanced reset and scan enable trees                  (100%)                     slew or load at SRAM pins
3   tie cell and buffer on every SRAM pin     151,748     n/a          n/a           global route failed
4   tie cell per eight pins, buffers only     174,823     n/a          n/a           global route failed
    on pins over limits, output register
    in the north band
5   without the output register               178,187     n/a          n/a           global route failed, 431%
                                                                                     under ROW7
6   soft blockages on the channels            53,647      +0.183       +0.101        routed clean; sign-off:
                                                          (100%)                     -0.513, RESET_B slews 4.6 ns
7   ties and capture flops before the trees,  64,052      -3.037       +0.101        one label map net routed
    the LEF's via resistances, 20% slew and                                          round a crowded area
    load margins
8   repair on global routes, placement        25,473      -0.102       +0.077        23 endpoints late
    density 0.65
9   final setup margin 0.4 ns                 25,975      -0.038       +0.075        5 endpoints late
10  final margin 0.5 ns, rounds for any gain  25,975      -0.009       +0.074        sign-off: slack passes, 3 pins
                                                                                     over slew on the constant tree
11  tie cells for the constant reset net      19,566      +0.008       +0.136        kept (commit aac3823)
==  ========================================  ==========  ===========  ============  ============================

Causes and fixes
----------------

- **Capture flops far from their SRAM.** After the tree the worst paths ran
  from the ROW SRAMs' read data through three ``max_cap`` buffers into capture
  flops up to 1 mm away (-1.094 ns). Each flop that an SRAM output drives is
  now moved in front of its pin after the first placement and held there.
- **Channels empty.** Runs 3 to 5 failed global routing. The partial placement
  blockages over the SRAM channels kept every cell out, so the capture flops
  and tie cells meant for a channel were legalized on the far side of their
  SRAM, and every pin's wire went round it. The channels now carry soft
  blockages, which keep the global placer out but let the hand-placed cells in.
- **Buffer chains on wide nets.** The design repair built chains of up to 25
  buffers on the reset nets (-0.30 ns recovery on the label map) and up to 50
  on the output FIFO's reset. Reset, scan enable and the constant net that
  holds the resets of flops without one now get balanced trees of eight-pin
  groups. In run 6 the trees were built before the capture flops moved, which
  left 4.6 ns slews on the moved flops' reset pins; they are now built after.
- **Constant SRAM pins.** The bit masks hung on the shared constant net with
  0.74 ns of slew against their 0.38 ns limit. They now have tie cells of their
  own, one for eight neighbouring pins (593 cells). A tie cell and a buffer on
  every SRAM pin (runs 3 and 4) crowded the pin edges past routing.
- **Extraction.** The RC file sets via resistances for placement estimates
  (2 ohm), and extraction took them too. Extraction now uses the technology
  LEF's values (20 ohm for Via1 to Via4), as sign-off does, and the flow's
  reports read the capacitance at 112% and 88%, as sign-off's corners do. With
  run 6, sign-off measured -0.513 ns where the flow had +0.183 ns.
- **Detours.** In run 7 a label map net of 390 um routed as 0.29 pF round a
  crowded area and cost 3 ns, which the repair after the tree could not see. A
  repair on global routes now comes before detailed routing, and a placement
  density of 0.65 took the overflow from 64,052 to 25,473 tracks.
- **The constant reset net.** Run 10's whole sign-off run passed slack but
  found slews of 2.67 ns at the inputs of the top buffers of the constant
  net's tree, which a single tie cell drove across the die; the flow's own
  timer treats the constant net as untimed. That net is now cut into groups of
  eight pins, each with a tie cell of its own.

Before and after
----------------

=========================  ============================  ===========================
item                       first trial (clock-tree.rst)  this pass, run 11
=========================  ============================  ===========================
func setup, slow           -0.550 (413 endpoints)         +0.008
func setup, fast           +2.636                         +2.712
hold, slow / fast          +0.051 / -0.000                +0.396 / +0.136
shift setup, slow          +0.513                         +0.549
SRAM pins over limits      72                             0
router DRC, antenna        0, 0                           0, 0
global route overflow      20,582                         19,566
cell area, utilization     2.408 mm2, 65.7%               2.505 mm2, 67.5%
=========================  ============================  ===========================

In run 10 the one late endpoint was in the label map's free-label loop, which
the repair brought to -0.009 ns::

    Startpoint: u_clusterer.copy_dm[2]$_DFFE_PN0P_
    Endpoint: u_clusterer.u_label_map.free_label[2]$_DFF_PN0_
         1    0.04    0.92    0.89    5.70 ^ _167417_/Y (sg13g2_a221oi_1)
         3    0.06    0.80    0.73    6.72 ^ _167448_/Y (sg13g2_a21oi_1)
         1    0.05    0.73    0.81    8.12 ^ _188263_/Y (sg13g2_o21ai_1)
                                     -0.01   slack (VIOLATED)

Sign-off read run 10 at +0.043 ns setup and +0.067 ns hold.

Clock trees of run 11, from the flow's own report (``build/sps/reports/7_final_func.figures``,
insertion delay midway between the early and late arrival at each pin):

=========  ======  =========================  =====  ==========================
clock      corner  flops min / mean / max     skew   SRAM pins min / mean / max
=========  ======  =========================  =====  ==========================
clk        slow    2.287 / 2.421 / 2.612      0.325  2.350 / 2.416 / 2.509
clk        fast    1.004 / 1.080 / 1.177      0.173  1.038 / 1.074 / 1.176
reg_clk    slow    0.877 / 0.889 / 0.897      0.020  none
reg_clk    fast    0.392 / 0.400 / 0.404      0.012  none
=========  ======  =========================  =====  ==========================

Trials not kept
---------------

- The output register placed in the north band near the east end of the middle
  third (run 4, and once more at 4 threads with the soft channels of run 6): the FIFO
  read data then crosses the clusterer core, the output FIFO missed by 0.829 ns
  at global route and the label map by 3.48 ns. The register stays where
  placement puts it, beside FIFO3, and DR13 stays open
  (revb-pin-trial-full-pass.rst).
- The router's sign-off aim, which foretold -6.08 ns on the layout that
  sign-off measured at -0.513 ns.

Not checked
-----------

- The kit's stricter antenna deck was not run on the GDS. This record first
  said that the SRAM abstracts carry no antenna values. That was wrong: every
  SRAM input pin has its gate area and inner metal in the LEF, and the router's
  check judges those nets at the SRAM pins (``make sram-antenna``, v1.2 notes in
  the README).
- Crosstalk, which neither the flow nor sign-off times.
