Indigirka-SPS integration note
==============================

Indigirka-SPS (``sps_top``) is delivered to the chip as one hardened block on
IHP SG13G2, with a 130 MHz core clock, a 50 MHz register port clock and 19
SRAMs inside. Revision A keeps today's floorplan. Revision B is made from A's
routed database by an ECO that moves the formatter's port to the north edge,
and both are delivered. This note gives what the chip needs to place, power,
clock and time the block, and what it must still check itself. All its
figures are those of release 1.5, taken from one build of both revisions and
the checks run on it, as below. A few of release 1.4's stand beside them in
parentheses for comparison.

Release 1.5 changes what is seen at the ports in two points. INIT_M and
INIT_D are now copied by every header as it is taken on ``dd_*``, as the
interface note states (When settings take effect), and shift mode now times
``scan_en`` (see Scan and test pins). The release is a new run of the flow
from the RTL frozen at 36cb844, not an ECO. Its placement, clock trees, routes
and signal pin positions are its own, and its views replace those of release
1.4 whole. The die, the macro places and the supply straps are those of
release 1.4, since the floorplan script and the routed cell area that sizes
the outline are unchanged. Release 1.4's settings copy ECO is no longer part
of the build.

The build ran the flow from ``rtl/`` to revision A's routed database
(``build/sps/7_final.odb``, run t3 of the run record Release 1.5), and ``make
revb`` made revision B's (``build/sps_revb/7_final.odb``) from it. The whole
sign-off of each revision ran on that build (``signoff run signoff/sps.toml
--record`` and ``signoff run signoff/sps_revb.toml --record``). The figures
come from:

- the views that ``make views`` built from both routed databases, unless a
  line says otherwise;
- the whole sign-off runs, for IR drop, power, slack inside the block, the
  mean clock arrival and the skew;
- the final stage's report of each revision, for the flow's own slack and the
  slack of ``scan_en`` in shift mode, and the placement log, for the chain
  lengths;
- ``make revb-clock`` and ``make sram-antenna`` on that build, for revision
  B's clock shifts and the SRAM antennas.

Neither revision is signed off. ``make signoff`` on a clean checkout of
commit 163c1cc read ``SIGNOFF OPEN`` for both, with 29 checks passed in
revision A and 30 in revision B. In both the ``sdc`` check stays open on the
40 ns bound of ``scan_en`` into ``reg_clk`` in shift mode, which is longer
than the locked bound of one functional period (7.692 ns) and stands in the
open items with its reason. On the build of this note, revision A's whole run
had also failed ``crossings`` on 1,639 crossings of shift mode from ``rst_n``
and ``reg_rst_n`` straight into the flops, through ``test_mode``'s bypass of
the reset synchronizers, before the configuration listed them. Every figure
that this note takes from the sign-off runs comes from a check that passed.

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
routed block's 376 pins and 156 supply shapes. Both netlists linked, with the
routed block's instance and port counts (342,455 instances, 190,651 of them
physical, and 374 ports in each revision, and 151,804 instances in the netlist
without physical cells). Each timing model was placed alone in a wrapper and
timed under the block's own functional constraints. The setup and hold slack
of every port but the two resets then came within 8.2 ps of the routed
block's own, timed from the database and the parasitics of that corner, where
the check allows 10 ps. The largest difference at each corner was:

=======  ========================  =========================
corner   revision A                revision B
=======  ========================  =========================
slow     8.2 ps, scan_out[11]      8.2 ps, scan_out[11]
typical  2.9 ps, scan_out[11]      2.9 ps, scan_out[11]
fast     1.9 ps, cand_data[55]     2.0 ps, cand_data[127]
=======  ========================  =========================

Outline and pins
----------------

The block is 3196.32 x 2128.14 um. Signal pins are 0.2 x 0.72 um shapes at the
die edge, on Metal3 along the west edge, on Metal3 and Metal5 along the east
edge and on Metal2 along the south and north edges.

==============================================  ======  ==============  ======================
ports (revision A)                              edge    layer           span
==============================================  ======  ==============  ======================
dd_valid, dd_header, dd_data, dd_ready          west    Metal3          y = 710.54 to 983.74
cand_valid, cand_data, cand_ready               east    Metal3, Metal5  y = 2030.18 to 2084.56
clk, rst_n, reg_*, test_mode, scan_en, scan_*   south   Metal2          x = 40.70 to 302.02
==============================================  ======  ==============  ======================

Spans are in um from the block's lower left corner, from the lower edge of the
first pin shape to the upper edge of the last. The 131 ``dd_*`` pins are
packed at a pitch of 2.1 um from the lower end of the west edge's middle
third. The 130 candidate pins of revision A stand at the top of the east edge,
one 0.42 um track apart and on Metal3 and Metal5 by turns, in name order from
``cand_data[0]`` at the top (Metal3) down to ``cand_valid`` (Metal5). They lie
at the east end of a strip along the north edge. Over the middle third the
strip holds no cell but the 130 candidate port buffers, and east of the output
register it holds no cell at all. The output register (259 flops) is held in a
300 x 200 um region at the east end of the north edge's middle third, and its
port buffers stand in the strip right above it, so A's candidate wires run in
the strip from the buffers to the pins, past no cell and no clock net. The
output FIFO that feeds the register stands beside it in the north-east corner,
at the top of the east column and just south of the strip.

The pins of release 1.5 were placed anew. Against revision A of release 1.4,
compared pin by pin in the two routed DEF files:

=========================  ==================================  ===================================
pins                       edge, layer and span                moved
=========================  ==================================  ===================================
``dd_*`` (131)             same edge and layer, span now ends  107, by 2.1 to 552.3 um
                           at y = 983.74 (v1.4: 1359.64)
``cand_*`` (130)           unchanged                           none
south edge (113)           unchanged                           40, by 1.92 to 36.48 um
supply (156 shapes)        unchanged                           none
=========================  ==================================  ===================================

A chip floorplan made for release 1.4 must therefore take the new ``dd_*`` and
south edge positions from ``sps_top_pins.txt`` or the abstract.

In revision B, ``cand_valid``, ``cand_data[127:0]`` and ``cand_ready`` lie on
the middle third of the north edge (x = 1065.44 to 2130.88 um), on Metal2 like
the south edge's pins, from x = 1069.34 to 2126.98 um at a pitch of 8.16 or
8.64 um. They run from ``cand_data[0]`` at the west end through
``cand_data[127]`` and ``cand_ready`` to ``cand_valid`` at the east end. The
two pin lists differ in those 130 pins alone, so every other pin and every
supply pin is where it is in A.

The abstract closes Metal1 to TopMetal1 over the whole outline, so the chip may
route over the block on TopMetal2 only. Its pins carry antenna areas for the
chip router's own check.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 2.2 um wide, running the full
height of the block, the same in both revisions. They come in pairs every
120 um. ``VSS`` lies at x = 49.22 to 51.42 um plus a multiple of 120 um (26
straps, the last at 3049.22 um) and ``VDD`` 6.2 um east of it, at x = 55.42 to
57.62 um plus a multiple of 120 um (26 straps, the last at 3055.42 um). Each
strap is one pin shape of its full height and two short shapes at its ends, 156
shapes in all. The straps feed the Metal1 rails directly and the SRAMs through
Metal5 macro grids. TopMetal2 is left to the chip.

The chip must connect every strap of both nets from TopMetal2. The whole
sign-off of revision A reports 99.95 mW on the workload at the typical corner
(v1.4: 101.7 mW), 28.7 mW of it in the clock tree (v1.4: 30.8 mW), and a
static IR drop of 0.371% on ``VDD`` (4.45 mV) and 0.300% on ``VSS`` (v1.4:
0.388% and 0.350%). B's grid and cells are exactly A's, since its ECO changed
no instance, and its whole sign-off reports 99.94 mW, with 0.372% on ``VDD``
and 0.301% on ``VSS``. Those figures assume an ideal supply at every TopMetal1
pin shape. The chip's own drop down to the straps adds to them, and the two
together must stay within the specification's 3% on each rail.

Clocks
------

``clk`` and ``reg_clk`` each drive a clock tree inside the block, with 16,985
flops and 27 SRAM clock pins on ``clk`` and 79 flops on ``reg_clk``. The
insertion delay from the pin to the register clock pins is as follows, taken
midway between early and late arrival with the 5% OCV of the block's
constraints. Both revisions give the same figures to the picosecond.

=======  ======  ========================  ====================
clock    corner  flops, min / mean / max   SRAM clock pins
=======  ======  ========================  ====================
clk      slow    2.589 / 2.662 / 2.758 ns  2.555 to 2.699 ns
clk      fast    1.163 / 1.203 / 1.242 ns  1.163 to 1.223 ns
reg_clk  slow    0.589 / 0.594 / 0.596 ns
reg_clk  fast    0.240 / 0.249 / 0.252 ns
=======  ======  ========================  ====================

The trees were built anew, and without release 1.4's 48 flops on their own
tap and buffer the latest flop of ``clk`` is back within 0.1 ns of the mean
(v1.4: 3.393 ns slow against a mean of 2.427 ns).

Revision B keeps A's clock tree frozen: no clock buffer or flop is added, moved
or resized. On this layout the ECO changed no instance at all (``make
revb-count``). It routes only the 130 nets from the port buffers to the pins,
and it holds the wires of every other net, every clock net among them. B's
register clock arrivals are within 5 ps of A's at every clock pin (17,064 flops
and 27 SRAM pins). The comparison on the two sign-off extractions (``make
revb-clock``) gives a worst shift of 3.84 ps at the slow corner
(``u_clusterer.u_label_map.age[436]``) and 1.23 ps at the fast corner
(``u_clusterer.u_label_map.age[423]``), against 2.76 and 1.02 ps in release
1.4, so the tables here serve both revisions. Its self-test refused a copy of
A's slow extraction with one clock net at twenty times its load.

The models carry the insertion as their minimum and maximum clock tree paths,
given here for the rising edge at zero input slew. The two revisions' models
agree to the picosecond here too.

=======  ===============  ===============  ===============
clock    slow (ns)        typical (ns)     fast (ns)
=======  ===============  ===============  ===============
clk      2.483 to 2.686   1.630 to 1.756   1.139 to 1.218
reg_clk  0.448 to 0.471   0.289 to 0.308   0.197 to 0.214
=======  ===============  ===============  ===============

The chip's tree should balance the block's ``clk`` pin against its own
registers with that insertion, since the port budgets below count from the
block's mean clock arrival. The whole sign-off of revision A puts that mean at
2.661 ns at the slow corner, 1.733 ns typical and 1.203 ns fast (v1.4: 2.427,
1.589 and 1.114 ns), and finds the 294 port registers of ``clk`` within 0.076
ns of it at the slow corner in functional mode (v1.4: 0.072 ns). Its skew
over all registers is 0.169 ns (v1.4: 1.057 ns, from the 48 flops of the
ECO). Revision B's sign-off gives the same means, skew and port skew within
0.1 ps.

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
dd_valid, dd_header, dd_data                3.1 in   +2.852           +0.113
cand_ready                                  3.1 in   +0.660           +0.285
dd_ready                                    3.5 out  +2.492           +0.322
cand_valid, cand_data                       3.5 out  +1.909           +0.184
reg_req, reg_write, reg_addr, reg_wdata     9 in     +9.409           +0.086
reg_ack, reg_rdata                          9 out    +9.730           +0.186
==========================================  =======  ===============  ==============

Revision B meets its own budgets with this slack, in the views' reports and,
for the ``dd_*`` and ``cand_*`` ports, in the port report of ``make revb``
alike:

==========================================  =======  ===============  ==============
ports (revision B)                          budget   setup slow (ns)  hold fast (ns)
==========================================  =======  ===============  ==============
dd_valid, dd_header, dd_data                3.85 in  +2.102           +0.113
cand_ready                                  3.1 in   +1.059           +0.159
dd_ready                                    3.5 out  +2.492           +0.322
cand_valid, cand_data                       4.2 out  +1.252           +0.134
reg_req, reg_write, reg_addr, reg_wdata     9 in     +9.409           +0.086
reg_ack, reg_rdata                          9 out    +9.730           +0.186
==========================================  =======  ===============  ==============

``reg_wdata[31]`` has no slack and no arc in the models, because no register
has a field in bit 31 and the block never reads it.

Inside the block, revision A has +0.331 ns of setup slack at the slow corner
and +0.078 ns of hold slack at the fast corner in the flow's report, and
+0.357 and +0.075 ns at sign-off (v1.4: +0.306 and +0.053 ns). Revision B's
flow report and sign-off give the same figures.

For timing at the chip the models give each port's arcs at the block's pins,
from the clock edge at ``clk`` (or ``reg_clk`` for the register port and
``scan_in[16]``, ``scan_out[16]``), so the insertion delay is inside them.
The figures below are the worst of each group, at zero input slew and 25 fF
beyond each output's own pin capacitance, for revision A and, on the candidate
port, for revision B. The worst arcs of B's other groups equal A's to the
picosecond.

=======================================  ===============  ===============  ===============
inputs, setup / hold (ns)                slow             typical          fast
=======================================  ===============  ===============  ===============
dd_valid, dd_header, dd_data             -1.333 / 2.136   -0.915 / 1.408   -0.682 / 1.000
cand_ready                               0.594 / 1.773    0.276 / 1.176    0.097 / 0.856
cand_ready (revision B)                  0.510 / 1.880    0.187 / 1.267    0.020 / 0.928
reg_req, reg_write, reg_addr, reg_wdata  0.720 / 0.160    0.430 / 0.109    0.270 / 0.083
scan_in                                  0.173 / 2.062    0.034 / 1.371    0.004 / 0.975
=======================================  ===============  ===============  ===============

=======================================  ===============  ===============  ===============
outputs, clock to output max / min (ns)  slow             typical          fast
=======================================  ===============  ===============  ===============
dd_ready                                 3.885 / 3.765    2.460 / 2.377    1.662 / 1.621
cand_valid, cand_data                    4.363 / 3.402    2.730 / 2.205    1.815 / 1.515
cand_valid, cand_data (revision B)       4.321 / 3.298    2.703 / 2.119    1.793 / 1.462
reg_ack, reg_rdata                       1.393 / 1.176    0.863 / 0.730    0.559 / 0.487
scan_out                                 5.101 / 1.311    3.170 / 0.801    2.057 / 0.523
=======================================  ===============  ===============  ===============

The models were written from the functional constraints without the input
driver, one corner a session. Their setup and hold checks include the block's
5% OCV, and their clock-to-output arcs do not. Time them as the read-back did,
with a cell and net delay derate of 0.95 early and 1.05 late, no check derate,
and the chip's own clock uncertainty, and they reproduce the figures above.
Functional mode holds ``scan_en`` and ``test_mode`` low, so the models have no
arc on either. Shift mode has no model, and its port timing is in
``reports/``.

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
placement log of revision A gives their lengths, and the scan shift
simulation of the routed netlist passed through every chain with them.
Revision B's ECO moves no flop, so B keeps A's chains.

=================================  ========  ==================================
chains                             clock     flops
=================================  ========  ==================================
scan_in[15:0] to scan_out[15:0]    clk       1,061 or 1,062 each
scan_in[16] to scan_out[16]        reg_clk   79
=================================  ========  ==================================

- ``test_mode`` and ``scan_en`` must be held low in functional operation.
- Shift mode holds ``test_mode`` high and runs both clocks at 40 ns, with 10 ns
  each way of the shift clock for every scan port.
- ``scan_en`` is timed in shift mode with its 10 ns input delay against
  ``clk``, into every scan flop's scan enable and every clock gate's test
  enable. Its paths into the register port's flops in ``reg_clk`` take the
  crossing bound of one shift period, 40 ns. The final stage's report of
  revision A gives it +23.318 ns of setup slack at the slow corner and
  +27.191 ns at the fast corner, both at the clusterer's copy gate, and
  +0.945 ns and +0.331 ns of hold slack, both at scan enables of the
  normalizer's flag flops. Revision B's report gives the same figures.
  Sign-off's shift-mode setup report has the same worst path from
  ``scan_en``, at +23.297 ns slow and +27.185 ns fast. Its hold report lists
  no ``scan_en`` path among its worst paths, so the hold figures are the stage
  report's alone.
- ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` then resets the
  core straight from the pin.
- ``scan_en`` is the test enable of every clock gate of the block (specification,
  Clocks, resets and modes, and the rules for every gate under Clock gating of
  register banks).
- The chain lengths move with every placement. Take them from the placement
  log of the run that built the delivered database.

What integration must still check
---------------------------------

- SRAM input antennas. The SRAM LEF files give every input pin its gate area
  and the metal inside the macro, and the router's antenna check and repair
  judge the nets into the SRAMs at those pins. No net breaks the rule, so no
  diode sits on them, but some come close. ``make sram-antenna`` on revision
  A checks 1,402 nets into 5,568 SRAM input pins and reads 197.81 of 200
  (98.9%) on Metal3 for ``A_DIN[17]`` of ``u_clusterer.u_row9.u_macro``
  (v1.4: 193.64 on Metal4 for ``A_DIN[6]`` of ``u_clusterer.u_row5.u_macro``).
  The kit's stricter antenna deck was not run on the merged GDS.
- Crosstalk. The parasitics hold coupling capacitance, but every timing figure
  here counts it as grounded, and no crosstalk delay or noise was analyzed.
  The long ``cand_*`` wires, which run side by side in the north strip in
  both revisions, are the first to look at.
- Density. The block's GDS has no metal fill, and the kit's density rules and
  extra rules were not run on it. The chip's fill must cover the block's
  outline on every layer.
- Supply. The chip's grid must reach every TopMetal1 strap, and the chip's own
  share of the IR drop must be added to the block's.
- Resets. Both resets must be timed as asynchronous inputs at the chip.
- Logic. Sign-off's ``rtl`` check compares the final netlist with the RTL
  register by register and passes on both revisions with a note. It proves
  every output, clock, reset and macro input and all but 141 of the register
  next states of the release RTL. The other 141 points, listed in
  ``points.txt`` in the check's folder of each sign-off run, are arithmetic
  that synthesis builds in another structure than the RTL: the 8 x 31-bit
  product K x MAD that loads each width's threshold register (128 bits over
  four widths), the count of labels in use, a counter of ones over 256 labels
  (8 bits), and the count of flags dropped past the 512-hit row limit, a
  counter of ones over 32 flags (5 bits). The proof gives up on these within
  its conflict limit, so they rest on 64 random runs of 20,000 cycles, which
  showed no difference. None of them depends on SRAM read data. The same file
  also names 12 low bits of the threshold registers, three a width, that stand
  in the RTL alone. The equivalence of the layout netlist with the synthesized
  netlist (``equiv``) and the project's own equivalence check of the routed
  netlist against the RTL leave no point undecided.

Revision B adds no item of its own. Its whole sign-off passed every check but
the open ``sdc`` item that it shares with A, and its clock arrivals are within
3.84 ps of A's (see Clocks), so one clock balance at the chip serves either
revision.
