Indigirka-SPS integration note
==============================

Indigirka-SPS (``sps_top``) is delivered to the chip as one hardened block on
IHP SG13G2, with a 130 MHz core clock, a 50 MHz register port clock and 19
SRAMs inside. Revision A keeps today's floorplan. Revision B is made from A's
routed database by an ECO that moves the formatter's port to the north edge,
and both are delivered. This note gives what the chip needs to place, power,
clock and time the block, and what it must still check itself.

Unless a line says otherwise, figures come from the views that
``make views VIEW_THREADS=4`` built from both routed databases. Revision A's
database is that of the closing run r8 (``make final gds``, flow of commit
033c199), and revision B's is the one that ``make revb`` built from it with the
ECO scripts of commit dc15eff. Their records are the run records Hand-off
views of revisions A and B, Closure of revision A: area, congestion and timing,
and Revision B by ECO. Revision A's whole sign-off ran on the same layout and
passed every check that applied, with one goal open (the cycles per row). Its
IR drop, power, slack and clock figures are quoted from it. Revision B's whole
sign-off has not finished, so its figures here are those of the flow's reports
and of the views alone.

Views
-----

``make views`` writes the views of revision A into ``build/views/reva/`` and
those of revision B into ``build/views/revb/``. They are built from the routed
databases and never committed.

================================  ==========================================================
file                              contents
================================  ==========================================================
sps_top.gds                       merged layout, the kit's cells and SRAMs included
sps_top.odb, sps_top.def          routed database, and the same layout as DEF
sps_top.lef                       abstract: pins, supply pins, one obstruction for each layer
sps_top.v                         routed netlist with fill and antenna cells
sps_top_logic.v                   routed netlist without fill, decap, tap and antenna cells
sps_top_{slow,typ,fast}.lib       timing model of functional mode at each corner
sps_top_{slow,typ,fast}.spef      parasitics, capacitance at 112%, 100% and 88% of extraction
sps_top_{func,shift}.sdc          constraints of each mode as the block was timed
sps_top_pins.txt                  every pin shape with its side, layer and box
reports/                          worst paths, port paths, port slack, clock latency and skew
readback.txt                      results of the read-back checks
================================  ==========================================================

The abstract, both netlists and the timing models of each revision were read
back once. Each abstract was read into a fresh router session and matched its
routed block's 376 pins and 315 supply shapes. Both netlists linked, with the
routed block's instance and port counts (369,248 instances in A and 368,985 in
B, 374 ports each). Each timing model was placed alone in a wrapper and timed
under the block's own functional constraints. The setup and hold slack of every
port but the two resets then came within 8.9 ps of the routed block's own,
timed from the database and the parasitics of that corner. The largest
difference at each corner was:

=======  ========================  =========================
corner   revision A                revision B
=======  ========================  =========================
slow     8.9 ps, scan_out[10]      8.9 ps, scan_out[10]
typical  2.4 ps, scan_out[14]      5.4 ps, cand_data[125]
fast     1.8 ps, cand_data[14]     4.4 ps, cand_data[121]
=======  ========================  =========================

Outline and pins
----------------

The block is 3215.04 x 2143.26 um. Signal pins are 0.2 x 0.72 um shapes at the
die edge, on Metal3 along the west and east edges and on Metal2 along the
south and north edges.

==============================================  ======  ======  =====================
ports (revision A)                              edge    layer   span
==============================================  ======  ======  =====================
dd_valid, dd_header, dd_data, dd_ready          west    Metal3  y = 714.74 to 1151.74
cand_valid, cand_data, cand_ready               east    Metal3  y = 1514.84 to 1785.94
clk, rst_n, reg_*, test_mode, scan_en, scan_*   south   Metal2  x = 40.70 to 302.02
==============================================  ======  ======  =====================

Spans are in um from the block's lower left corner, from the lower edge of the
first pin shape to the upper edge of the last. The 130 candidate pins of
revision A lie 2.1 um apart.

In revision B, ``cand_valid``, ``cand_data[127:0]`` and ``cand_ready`` lie on
the middle third of the north edge (x = 1071.7 to 2143.4 um), on Metal2 like
every north and south pin, from x = 1075.58 to 2139.46 um at a pitch of 8.16 or
8.64 um. The two pin lists differ in those 130 pins alone, so every other pin
and every supply pin is where it is in A.

The abstract closes Metal1 to TopMetal1 over the whole outline, so the chip may
route over the block on TopMetal2 only. Its pins carry antenna areas for the
chip router's own check.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 2.2 um wide, running the full
height of the block, the same in both revisions. They come in pairs every
60 um. ``VSS`` lies at x = 49.22 to 51.42 um plus a multiple of 60 um (53
straps, the last at 3169.22 um) and ``VDD`` 6.2 um east of it, at x = 55.42 to
57.62 um plus a multiple of 60 um (52 straps, the last at 3115.42 um). Each
strap is one pin shape of its full height and two short shapes at its ends, 315
shapes in all. The straps feed the Metal1 rails directly and the SRAMs through
Metal5 macro grids. TopMetal2 is left to the chip.

The chip must connect every strap of both nets from TopMetal2. The whole
sign-off of revision A reports 117.5 mW at the typical corner with the
testbench's activity, and a static IR drop of 0.161% on ``VDD`` (1.94 mV) and
0.140% on ``VSS`` (1.68 mV). Those figures assume an ideal supply at every
TopMetal1 pin shape. The chip's own drop down to the straps adds to them, and
the two together must stay within the specification's 3% on each rail. B's
grid and cells are A's but for 129 port buffers, and its IR drop was not run.

Clocks
------

``clk`` and ``reg_clk`` each drive a clock tree inside the block, with 16,795
flops and 27 SRAM clock pins on ``clk`` and 79 flops on ``reg_clk``. The
insertion delay from the pin to the register clock pins is as follows, taken
midway between early and late arrival with the 5% OCV of the block's
constraints.

========  =======  ======  ========================  ====================
revision  clock    corner  flops, min / mean / max   SRAM clock pins
========  =======  ======  ========================  ====================
A         clk      slow    2.375 / 2.487 / 2.652 ns  2.371 to 2.538 ns
A         clk      fast    1.071 / 1.116 / 1.188 ns  1.052 to 1.168 ns
B         clk      slow    2.376 / 2.491 / 2.669 ns  2.376 to 2.545 ns
B         clk      fast    1.071 / 1.118 / 1.195 ns  1.054 to 1.171 ns
A and B   reg_clk  slow    0.881 / 0.885 / 0.895 ns
A and B   reg_clk  fast    0.387 / 0.394 / 0.397 ns
========  =======  ======  ========================  ====================

Revision B keeps A's clock tree frozen: no clock buffer or flop is added, moved
or resized, and A's clock wires are put back after the ECO's route. The new
candidate wires still load the wires beside them, so B's arrivals are not
exactly A's, and the chip must balance against the revision that it places.

The models carry the insertion as their minimum and maximum clock tree paths,
given here for the rising edge at zero input slew:

========  =======  ===============  ===============  ===============
revision  clock    slow (ns)        typical (ns)     fast (ns)
========  =======  ===============  ===============  ===============
A         clk      2.313 to 2.594   1.496 to 1.688   1.032 to 1.168
B         clk      2.317 to 2.611   1.499 to 1.698   1.034 to 1.175
A and B   reg_clk  0.819 to 0.832   0.529 to 0.536   0.366 to 0.376
========  =======  ===============  ===============  ===============

The chip's tree should balance the block's ``clk`` pin against its own
registers with that insertion, since the port budgets below count from the
block's mean clock arrival. The whole sign-off of revision A puts that mean at
2.484 ns at the slow corner, 1.616 ns typical and 1.115 ns fast, and finds the
294 port registers of ``clk`` within 0.085 ns of it (0.053 ns typical, 0.037 ns
fast) and the 74 of ``reg_clk`` within 0.008 ns.

Port timing
-----------

The block's budgets are those of the specification (Port budgets): in
revision A, 3.1 ns input and 3.5 ns output delay on ``dd_*`` and ``cand_*``,
and 9 ns each way of ``reg_clk`` on the register port. Revision B raises the
``dd_*`` input delay to 3.85 ns and the ``cand_valid`` and ``cand_data``
output delay to 4.2 ns, and keeps 3.1 ns on ``cand_ready``. Budgets count from
the mean clock arrival at the block's registers. Revision A meets its budgets
with this slack in functional mode:

==========================================  =======  ===============  ==============
ports (revision A)                          budget   setup slow (ns)  hold fast (ns)
==========================================  =======  ===============  ==============
dd_valid, dd_header, dd_data                3.1 in   +2.738           +0.129
cand_ready                                  3.1 in   +0.871           +0.190
dd_ready                                    3.5 out  +2.714           +0.225
cand_valid, cand_data                       3.5 out  +1.542           +0.200
reg_req, reg_write, reg_addr, reg_wdata     9 in     +7.610           +0.251
reg_ack, reg_rdata                          9 out    +8.253           +0.463
==========================================  =======  ===============  ==============

Revision B meets its own budgets with this slack, in the views' reports and in
the port report of ``make revb`` alike:

==========================================  =======  ===============  ==============
ports (revision B)                          budget   setup slow (ns)  hold fast (ns)
==========================================  =======  ===============  ==============
dd_valid, dd_header, dd_data                3.85 in  +1.974           +0.134
cand_ready                                  3.1 in   +0.286           +0.374
dd_ready                                    3.5 out  +2.727           +0.219
cand_valid, cand_data                       4.2 out  +0.435           +0.320
reg_req, reg_write, reg_addr, reg_wdata     9 in     +7.610           +0.251
reg_ack, reg_rdata                          9 out    +8.253           +0.463
==========================================  =======  ===============  ==============

Inside the block, revision A has +0.147 ns of setup slack at the slow corner
and +0.087 ns of hold slack at the fast corner in the flow's report, and
+0.184 and +0.088 ns at sign-off. Revision B's flow report misses setup by
0.057 ns at the slow corner on two endpoints of the label map (TNS -0.10 ns),
with hold at +0.087 ns.

For timing at the chip the models give each port's arcs at the block's pins,
from the clock edge at ``clk`` (or ``reg_clk`` for the register port and
``scan_in[16]``, ``scan_out[16]``), so the insertion delay is inside them.
The figures below are the worst of each group, at zero input slew and a 25 fF
load, for revision A and, on the candidate port, for revision B. B's other arcs
are within 4 ps of A's.

=======================================  ===============  ===============  ===============
inputs, setup / hold (ns)                slow             typical          fast
=======================================  ===============  ===============  ===============
dd_valid, dd_header, dd_data             -1.145 / 1.992   -0.802 / 1.320   -0.599 / 0.940
cand_ready                               0.722 / 1.885    0.370 / 1.229    0.183 / 0.856
cand_ready (revision B)                  0.902 / 1.720    0.517 / 1.094    0.302 / 0.749
reg_req, reg_write, reg_addr, reg_wdata  1.965 / 0.278    1.205 / 0.162    0.760 / 0.115
scan_in                                  0.298 / 1.930    0.066 / 1.234    -0.063 / 0.851
=======================================  ===============  ===============  ===============

=======================================  ===============  ===============  ===============
outputs, clock to output max / min (ns)  slow             typical          fast
=======================================  ===============  ===============  ===============
dd_ready                                 3.523 / 3.489    2.245 / 2.221    1.512 / 1.500
cand_valid, cand_data                    4.639 / 3.494    2.882 / 2.196    1.874 / 1.474
cand_valid, cand_data (revision B)       5.047 / 3.515    3.337 / 2.302    2.328 / 1.604
reg_ack, reg_rdata                       3.199 / 2.243    1.927 / 1.384    1.207 / 0.926
scan_out                                 5.874 / 1.519    3.588 / 0.962    2.304 / 0.654
=======================================  ===============  ===============  ===============

The models were written from the functional constraints without the input
driver, one corner a session. Their setup and hold checks include the block's
5% OCV, and their clock-to-output arcs do not. Time them as the read-back did,
with a cell and net delay derate of 0.95 early and 1.05 late, no check derate,
and the chip's own clock uncertainty, and they reproduce the figures above.
Shift mode has no model, and its port timing is in ``reports/``.

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through
reset synchronizers in the block. Inside the block their paths are bounded to
one core period from the pin (7.692 ns, ignoring clock latency), which no
Liberty arc can carry. The models show them as plain setup arcs, which the
read-back does not compare. The chip must time both resets as asynchronous
inputs and drive them free of glitches.

Resets
------

Both resets are active low. ``rst_n`` resets the core and ``reg_rst_n`` the
register port's front end in ``reg_clk``. The core reset is passed through the
register port first, so that no register access is cut in half.

=========  =======  =========================================================
reset      minimum  condition
=========  =======  =========================================================
rst_n      120 ns   ``clk`` runs while it is low
reg_rst_n  40 ns    asserted at least 40 ns before ``rst_n`` rises whenever
                    ``reg_clk`` is stopped
=========  =======  =========================================================

- At power-on, both resets held low together for 120 ns reset the block
  whether ``reg_clk`` runs or not, and the core reset then asserts as soon as
  both are low.
- With ``reg_clk`` stopped, ``rst_n`` alone cannot close an open register port,
  and the core is not reset.
- The core reset is in effect at most 103.1 ns (4 ``reg_clk`` and 3 ``clk``
  periods) after ``rst_n`` falls. ``dd_ready`` and ``cand_valid`` are low from
  then until the core leaves reset.
- After ``rst_n`` rises, ``dd_ready`` rises at the fifth ``clk`` edge. After
  ``reg_rst_n`` rises, the port opens at the fifth or sixth ``reg_clk`` edge.

The specification (Resets) derives these lengths, and the interface note
(Resets) gives what each reset clears.

Scan and test pins
------------------

The block has full scan with 17 chains that never cross a clock domain. The
ECO moves no flop, so revision B keeps A's chains.

=================================  ========  ==================================
chains                             clock     flops (placement of run r8)
=================================  ========  ==================================
scan_in[15:0] to scan_out[15:0]    clk       1,049 or 1,050 each
scan_in[16] to scan_out[16]        reg_clk   79
=================================  ========  ==================================

- ``test_mode`` and ``scan_en`` must be held low in functional operation.
- Shift mode holds both high and runs both clocks at 40 ns, with 10 ns each way
  of the shift clock for every scan port.
- ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` then resets the
  core straight from the pin.
- ``scan_en`` is the test enable of the clock gates of the normalizer and the
  clusterer.
- The chain lengths move with every placement. Take them from the placement log
  of the run that built the delivered database.

What integration must still check
---------------------------------

- SRAM input antennas. The SRAM abstracts carry no antenna values, so the
  router's antenna check passes the nets into the SRAMs unseen, and the block
  puts no diode on them. The merged GDS must be checked with an antenna deck
  that counts the SRAMs' gate areas.
- Crosstalk. The parasitics hold coupling capacitance, but every timing figure
  here counts it as grounded, and no crosstalk delay or noise was analyzed.
  The long ``cand_*`` wires of revision B are the first to look at.
- Density. The block's GDS has no metal fill, and the kit's density rules and
  extra rules were not run on it. The chip's fill must cover the block's
  outline on every layer.
- Supply. The chip's grid must reach every TopMetal1 strap, and the chip's own
  share of the IR drop must be added to the block's.
- Resets. Both resets must be timed as asynchronous inputs at the chip.
- Revision B's clock arrivals. They differ from A's by more than 5 ps at
  thousands of registers (run record Revision B by ECO), so the chip's clock
  balancing must take B's insertion from B's own views and never from A's.
- Revision B's sign-off. Its whole sign-off has not finished, and its flow
  report misses setup inside the block by 0.057 ns. Until it has run, B's
  figures here are the flow's and the views' only.
