Cell area growth from synthesis to the routed design
====================================================

The routed design of run 11 of the first full pass (flow of commit aac3823, ``make
final`` at 8 threads) holds 2.505 mm2 of standard cells, against 1.927 mm2 synthesized.
The floorplan of that commit allowed the synthesized cells with their scan flops 11% of
growth, which would give 2.404 mm2 and 66% utilization. This record measures where the 0.578 mm2 sits, so that
about 0.1 mm2 can be won back.

Each database of that run (``2_floorplan.odb`` to ``7_final.odb``) was read in the
router's Tcl shell (``PNR_CMD`` of ``tools/tools.mk``, 2 threads), which listed every
instance with its master and every net with its pins. The synthesized netlist was read
as text. Instances are matched by name from one stage to the next, and each cell's area
is the SIZE of its master in the kit's ``sg13g2_stdcell.lef``. Fill cells and the 19
SRAMs are left out, and the design has no tap or decap cells. The sums come out at
exactly the flow's own figures::

    FLOORPLAN cells 1927007 um2, scan flops 239167 um2, macros 1852041 um2
    REPORT func cells 2505193 um2, 67.5% of the core; 2738 tree, 1692 hold, 32360 repair and 135795 other cells

The script that did this is scratch work and stays outside the repository. Nothing was
rebuilt, and no timing was run for this record.

Growth by class and stage
-------------------------

Each entry is area in um2 with the cell count in brackets. Cells of a class that a
later stage removed stand in that class's row as negative figures, so every column adds
up to the stage's growth. Resizing counts the instances whose master changed, and adds
nothing to the cell count. The scan swap keeps every flop's name, so its count is the
number of flops swapped.

.. list-table::
   :header-rows: 1

   * - class
     - floorplan
     - placement
     - clock tree
     - routing
     - final repair
     - total
   * - scan flops (swap)
     - 239,167 (16,477)
     -
     -
     -
     -
     - 239,167
   * - timing-driven placement buffers
     -
     - 163,365 (22,276)
     - -21,834 (-2,615)
     -
     -
     - 141,531 (19,661)
   * - setup repair buffers
     -
     - 43,892 (5,096)
     - 31,774 (4,478)
     -
     - 348 (32)
     - 76,014 (9,606)
   * - scan-enable tree
     -
     - 55,571 (2,356)
     -
     -
     -
     - 55,571 (2,356)
   * - clock tree
     -
     -
     - 47,897 (2,738)
     -
     -
     - 47,897 (2,738)
   * - SRAM tie cells
     -
     - 33,233 (4,579)
     -
     -
     -
     - 33,233 (4,579)
   * - logic rebuilt by setup repair
     -
     - 30,582 (3,053)
     - -152 (-19)
     -
     -
     - 30,430 (3,034)
   * - design repair buffers
     -
     - 19,225 (1,872)
     - 1,049 (76)
     - 6,158 (803)
     -
     - 26,432 (2,751)
   * - hold buffers
     -
     - 112 (7)
     - 7,575 (679)
     - 4,752 (513)
     - 3,578 (493)
     - 16,018 (1,692)
   * - constant-net tie cells
     -
     - 13,775 (1,898)
     - -22 (-3)
     -
     -
     - 13,753 (1,895)
   * - resizing of existing cells
     -
     - 13,621 [7,103]
     - -5,467 [10,038]
     - -410 [421]
     - 1,027 [179]
     - 8,771
   * - reset trees
     -
     - 5,213 (221)
     -
     -
     -
     - 5,213 (221)
   * - port buffers
     -
     - 2,556 (342)
     -
     -
     -
     - 2,556 (342)
   * - antenna diodes
     -
     -
     -
     - 773 (142)
     -
     - 773 (142)
   * - synthesized buffers and inverters removed
     -
     - -89,350 (-11,499)
     - -4,639 (-640)
     -
     -
     - -93,990 (-12,139)
   * - synthesized logic removed
     -
     - -25,182 (-2,435)
     -
     -
     -
     - -25,182 (-2,435)
   * - **stage total**
     - **239,167 (0)**
     - **266,613 (27,766)**
     - **56,179 (4,694)**
     - **11,273 (1,458)**
     - **4,953 (525)**
     - **578,186 (34,443)**
   * - cells after the stage, um2
     - 2,166,174
     - 2,432,787
     - 2,488,967
     - 2,500,240
     - 2,505,193
     -

Brackets under resizing hold the number of instances whose master changed. The cell
counts run from 138,142 synthesized to 172,585 routed. At the tree stage the setup
repair added 45,273 um2 (5,889 cells) and removed 13,499 um2 (1,411) of the
placement's setup buffers, 21,834 um2 (2,615) of the timing-driven placement buffers
and 4,547 um2 (410) of the placement's design repair buffers.

The clock tree and the hold buffers together come to 63,915 um2, 3.0% of the cells
after the scan swap, which is what the floorplan allowed them. The whole overshoot lies
at placement, which grew the cells by 12.3% where 8% was planned.

How the cells were classed
--------------------------

A cell belongs to the stage whose database first holds its name, and to a class by its
name and master:

- scan flops: a flop whose master went from ``sg13g2_df*`` to its ``sg13g2_sdf*`` twin
  at the floorplan;
- scan-enable and reset trees: ``tree_<net>_<level>_<n>``, told apart by the pins
  they reach (``net173`` is scan_en with its 16,477 SCE pins, the four others reach
  RESET_B pins);
- tie cells: ``tie_<SRAM>_<n>`` and ``tie__122878__<n>`` from the placement scripts, and
  tie cells that the design repair split off, which are named after a load and classed by
  whether their loads are SRAM pins (3,986 of them) or flop resets (36);
- port buffers ``input*`` and ``output*``, clock tree ``clkbuf*``, hold ``hold*``
  (buffers and ``sg13g2_dlygate4sd*`` cells), design repair ``fanout*``,
  ``load_slew*`` and ``max_cap*``, setup repair ``rebuffer*``, logic rebuilt by the
  setup repair ``remap*``, and antenna diodes ``ANTENNA*``;
- timing-driven placement buffers: ``rebuffer*`` cells numbered below the placement's
  first design repair cell (41,702). The repair commands number their cells in one
  sequence, and the ports' buffers (1 to 371) and the design repair (from 41,702) bound
  the cells that the second global placement made.

The placement log gives the timing-driven placement's own figure, 185,058 um2 (8.55%)
net of what it resized and removed. With one database per stage, the synthesized
buffers removed at placement can't be shared out between that placement and the setup
repair.

Where the repair and hold buffers sit
-------------------------------------

Each buffer of the final database was traced back through other inserted buffers to the
cell that drives its net, and forward to the pins that the net ends on. It falls in the
first class of this list that fits: into an SRAM input, from an SRAM output, scan path
(every end an SCD pin), scan enable (SCE pins), reset (RESET_B pins), port path, flop D,
and logic (the net ends on logic gate inputs). Areas are of the cells as routed.

.. list-table::
   :header-rows: 1

   * - path
     - hold buffers
     - repair buffers (timing-driven placement, setup and design repair)
   * - into SRAM inputs
     - 694 cells, 8,156 um2 (50%)
     - 1,313 cells, 11,617 um2 (4.8%)
   * - scan path (SCD)
     - 765 cells, 6,180 um2 (38%)
     - 269 cells, 1,863 um2 (0.8%)
   * - flop D
     - 157 cells, 1,372 um2 (8.4%)
     - 91 cells, 753 um2 (0.3%)
   * - logic
     - 64 cells, 506 um2 (3.1%)
     - 27,716 cells, 198,791 um2 (82%)
   * - port path
     - 12 cells, 87 um2 (0.5%)
     - 147 cells, 1,427 um2 (0.6%)
   * - scan enable
     - none
     - 1,894 cells, 21,104 um2 (8.7%)
   * - reset
     - none
     - 524 cells, 7,612 um2 (3.1%)
   * - from SRAM outputs and clock gate enables
     - none
     - 64 cells, 503 um2 (0.2%)

Most repair buffers split wide nets. The kit's Liberty limits fanout to 8, and on the
nets other than scan_en this limit alone asks for at least 86,293 um2 of buffers (one
``sg13g2_buf_1`` for every seven loads past the eighth), against 222,549 um2 put in.
Nets of up to eight loads carry 43,448 um2 of the timing-driven placement buffers.

Hold buffers by stage, in the same classes: the tree stage put 388 into SRAM inputs and
277 on scan paths, routing 183 and 236, and the final repair 116 and 252.

Repair margins and rounds
-------------------------

The margins are those of the Makefile at commit aac3823. The slacks in the last column
are the repair's own, except where marked.

.. list-table::
   :header-rows: 1

   * - stage
     - repair and margin
     - passes
     - cells
     - result
   * - placement
     - timing-driven global placement, ideal clocks
     - one placement, its repair kept
     - 22,276 buffers left at the end of the stage
     - +185,058 um2 by its log
   * - placement
     - design repair, no margin
     - one
     - 2,187 buffers, 592 resized, 4,028 loads moved to tie cells of their own (4,023
       such tie cells are in the placed database)
     -
   * - placement
     - setup, SETUP_MARGIN 0.0
     - 30 iterations (last gain at 8), one hold pass inside it
     - 7,637 buffers in, 9,692 out, 38,203 resized, 7 hold buffers
     - 67 endpoints late, the worst from the register port's synchronizer into a
       clusterer RESET_B (-1.007 ns)
   * - clock tree
     - design repair, DESIGN_MARGIN 20% on slew and load
     - one
     - 333 buffers, 97 resized
     - no SRAM pin was left over its limit
   * - clock tree
     - setup, CTS_SETUP_MARGIN 0.2
     - 31 iterations, one hold pass inside it
     - 7,452 buffers in, 6,505 out, 39,028 resized, 9 hold buffers
     - setup -0.320 ns (flow's CTS line)
   * - clock tree
     - hold, HOLD_MARGIN 0.15
     - one pass over 630 endpoints
     - 670 buffers, 145 resized
     - hold +0.150 ns
   * - routing
     - design repair on global routes, DESIGN_MARGIN 20%
     - one, over 1,651 fanout violations
     - 803 buffers, 327 resized
     -
   * - routing
     - setup, GROUTE_SETUP_MARGIN 0.0
     - 30 iterations with three hold passes inside (76 buffers), all taken back because it
       cost hold slack
     - none kept
     - -0.497 ns from compare_low into merge_same
   * - routing
     - hold, HOLD_MARGIN 0.15
     - one pass over 531 endpoints
     - 513 buffers, 158 resized
     - hold +0.150 ns
   * - final
     - routed repair, FINAL_SETUP_MARGIN 0.5, FINAL_HOLD_MARGIN 0.1, DESIGN_MARGIN 20%,
       up to 6 rounds
     - rounds 1 and 2 kept, round 3 undone for too little gain, two later trial steps
       undone
     - round 1: 76 resized for setup, 493 hold buffers and 104 resized for hold;
       round 2: 32 setup buffers and 3 resized
     - from setup -0.069 and hold +0.054 to +0.180 and +0.146; sign-off extraction gives
       func setup +0.008 (slow) and hold +0.136 (fast)

The routed repair started with hold already met, and round 1 put in 493 buffers only to
bring it up to its 0.1 ns margin.

Largest classes and what can be recovered
-----------------------------------------

Four classes make most of the growth: the scan swap (239,167 um2), the buffers of the
timing-driven placement and the setup repair (217,545 um2, less the 93,990 um2 of
synthesized buffers that they replaced), the scan-enable network and the clock tree. The
scan swap is fixed by full scan, and the clock tree's leaves already drive the eight pins
that the fanout limit allows. Three classes can give back area, none of them
tried yet, so the figures below are estimates:

- **Scan-enable network, 76,695 um2 in 4,251 cells.** The tree is 2,356
  ``sg13g2_buf_8`` (55,571 um2), and the repair added 21,123 um2 of buffers behind it.
  The flow times scan_en against clk with the core's 3.1 ns input delay, while
  functional mode holds it low and shift mode gives it 10 ns of a 40 ns period. Timing
  scan_en in the flow as shift mode does (a written exception) and building the 2,060
  leaves of ``sg13g2_buf_2`` would save about 50,000 um2 (29,901 for the leaves and most
  of the 21,123), if the shift-mode slew at the SCE pins holds.
- **SRAM tie cells, 33,233 um2 in 4,579 cells.** The placement script ties eight
  neighbouring SRAM pins to one cell (593 cells), and the design repair then split 3,986
  pins off to a tie cell each. Holding the script's tie nets against the repair would
  save up to 28,930 um2, provided that the bit mask pins stay within their slew limit.
- **Timing-driven placement buffers, 141,531 um2 as routed.** The placer's own repair
  buffered under ideal clocks and kept what it put in. Of it, 43,448 um2 sits on nets
  of up to eight loads, which no fanout limit asks for, and the setup repair of the
  tree stage removed 2,615 of these cells again. A placement whose timing-driven repair
  is not kept (``-keep_resize_below_overflow``) is the trial to run. With the routed
  func setup slack at +0.008 ns, it is not known how much of it would return at the tree
  stage.

The hold margin is a smaller source. The 0.15 ns margin was set for the SRAM inputs,
but it also buys 765 buffers (6,180 um2) on scan paths and 157 (1,372 um2) on flop D
pins. Keeping the margin on the SRAM pins alone would save a few thousand um2. Together
the three classes above could reach the 0.1 mm2, but only if each estimate holds.

Not checked
-----------

- The databases were read by the router. The installed OpenROAD refuses them (a newer
  database schema than it reads).
- The placement reports of ``reports/`` and the clock-tree stage's timing reports were
  older than the databases they sit beside (the placement figures give 2,455,939 um2 and
  166,293 cells, where the database holds 2,432,787 um2 and 165,908). Only the
  databases and the stage logs were used. The checksums in the stage stamps tie each database
  to the one before it and to the flow scripts of commit aac3823.
- Path classes come from the final netlist, so a hold buffer of an early stage is placed
  by the connections that it ended with.
- The design repair on global routes found 1,651 fanout violations in a design that the
  tree stage had left clean. The cause was not found.
- Antenna diodes are counted as cells, as the flow's own area figure counts them.
