Indigirka-SPS integration note
==============================

Indigirka-SPS (``sps_top``) is delivered to the chip as one hardened block on
IHP SG13G2, with a 130 MHz core clock, a 50 MHz register port clock and 19
SRAMs inside. Revision A keeps today's floorplan. Revision B is made from A's
routed database by an ECO that moves the formatter's port to the north edge,
and both are delivered. This note gives what the chip needs to place, power,
clock and time the block, and what it must still check itself.

Unless a line says otherwise, figures come from the views that
``make views`` built from both routed databases of release 1.2, in a clean
clone of commit 39076d2, whose flow inputs equal those of 954bca9. Revision A's
database (``build/sps/7_final.odb``) was built there by ``make final`` on the
RTL frozen at 3af0e6c, and revision B's (``build/sps_revb/7_final.odb``) is
the one that ``make revb`` built from it. Their records are the run records
Hand-off views of revisions A and B, Clock-gated register banks (v1.2) and
Revision B by ECO. The whole sign-off of each revision ran on the build of
954bca9 and passed every check that applied
(``signoff run signoff/sps.toml --record``, 29 checks, and
``signoff run signoff/sps_revb.toml --record``, 30 checks). Their IR drop,
power, slack and clock figures are quoted from them.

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
routed block's instance and port counts (337,421 instances in A and 337,420 in
B, 374 ports each). Each timing model was placed alone in a wrapper and timed
under the block's own functional constraints. The setup and hold slack of every
port but the two resets then came within 7.2 ps of the routed block's own,
timed from the database and the parasitics of that corner. The largest
difference at each corner was:

=======  ========================  =========================
corner   revision A                revision B
=======  ========================  =========================
slow     7.2 ps, cand_data[50]     5.4 ps, cand_data[55]
typical  3.2 ps, cand_data[80]     2.8 ps, cand_data[125]
fast     2.4 ps, cand_data[55]     2.1 ps, cand_data[125]
=======  ========================  =========================

Outline and pins
----------------

The block is 3215.04 x 2143.26 um. Signal pins are 0.2 x 0.72 um shapes at the
die edge, on Metal3 along the west edge, on Metal3 and Metal5 along the east
edge and on Metal2 along the south and north edges.

==============================================  ======  ==============  ======================
ports (revision A)                              edge    layer           span
==============================================  ======  ==============  ======================
dd_valid, dd_header, dd_data, dd_ready          west    Metal3          y = 714.74 to 1428.94
cand_valid, cand_data, cand_ready               east    Metal3, Metal5  y = 2045.30 to 2099.68
clk, rst_n, reg_*, test_mode, scan_en, scan_*   south   Metal2          x = 40.70 to 302.02
==============================================  ======  ==============  ======================

Spans are in um from the block's lower left corner, from the lower edge of the
first pin shape to the upper edge of the last. The 130 candidate pins of
revision A stand at the top of the east edge, one 0.42 um track apart and on
Metal3 and Metal5 by turns, in name order from ``cand_data[0]`` at the top
(Metal3) down to ``cand_valid`` (Metal5). They face the east end of a strip
along the north edge that holds no cell but A's candidate port buffers. The
output register (259 flops) is held in a 300 x 200 um region at the east end of
the north edge's middle third, and its port buffers stand in the strip right
above it, so A's candidate wires run in the strip from the buffers to the pins,
past no cell and no clock net.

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
sign-off of revision A reports 98.2 mW on the workload at the typical corner
(27.5 mW of it in the clock tree), and a static IR drop of 0.288% on ``VDD``
(3.45 mV) and 0.223% on ``VSS``. B's grid and cells are A's but for one hold
buffer made a delay cell, and its whole sign-off reports the same 98.2 mW and
0.288% on ``VDD``. Those figures assume an ideal supply at every
TopMetal1 pin shape. The chip's own drop down to the straps adds to them, and
the two together must stay within the specification's 3% on each rail.

Clocks
------

``clk`` and ``reg_clk`` each drive a clock tree inside the block, with 16,813
flops and 27 SRAM clock pins on ``clk`` and 79 flops on ``reg_clk``. The
insertion delay from the pin to the register clock pins is as follows, taken
midway between early and late arrival with the 5% OCV of the block's
constraints. Both revisions give the same figures to the picosecond.

=======  ======  ========================  ====================
clock    corner  flops, min / mean / max   SRAM clock pins
=======  ======  ========================  ====================
clk      slow    2.454 / 2.542 / 2.706 ns  2.494 to 2.670 ns
clk      fast    1.121 / 1.177 / 1.238 ns  1.130 to 1.227 ns
reg_clk  slow    0.677 / 0.693 / 0.699 ns
reg_clk  fast    0.282 / 0.290 / 0.295 ns
=======  ======  ========================  ====================

Revision B keeps A's clock tree frozen: no clock buffer or flop is added, moved
or resized. The ECO routes only the 130 nets from the port buffers to the pins
and four nets around the hold buffer it resized and moved, and it holds the
wires of every other net, every clock net among them. B's register clock arrivals are within 5 ps of
A's at every clock pin (16,892 flops and 27 SRAM pins). The comparison on the
two sign-off extractions (``make revb-clock``, rerun in the same clone) gives a
worst shift of 2.50 ps at the slow corner and 0.83 ps at the fast corner (v1.1:
3.08 and 1.13 ps), so the tables here serve
both revisions.

The models carry the insertion as their minimum and maximum clock tree paths,
given here for the rising edge at zero input slew. The two revisions' models
agree to the picosecond here too.

=======  ===============  ===============  ===============
clock    slow (ns)        typical (ns)     fast (ns)
=======  ===============  ===============  ===============
clk      2.383 to 2.635   1.563 to 1.718   1.098 to 1.214
reg_clk  0.539 to 0.573   0.349 to 0.372   0.242 to 0.259
=======  ===============  ===============  ===============

The chip's tree should balance the block's ``clk`` pin against its own
registers with that insertion, since the port budgets below count from the
block's mean clock arrival. The whole sign-off of revision A puts that mean at
2.544 ns at the slow corner (skew 0.240 ns), 1.674 ns typical and 1.177 ns
fast, and finds the port registers of ``clk`` within 0.142 ns of it at the slow
corner, 0.069 ns typical and 0.049 ns fast. The port registers of ``reg_clk``
lie within 0.016, 0.012 and 0.008 ns of theirs. Revision B's sign-off gives the
same mean, skew and 0.142 ns.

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
dd_valid, dd_header, dd_data                3.1 in   +2.886           +0.092
cand_ready                                  3.1 in   +0.889           +0.241
dd_ready                                    3.5 out  +2.778           +0.228
cand_valid, cand_data                       3.5 out  +0.430           +0.120
reg_req, reg_write, reg_addr, reg_wdata     9 in     +8.885           +0.078
reg_ack, reg_rdata                          9 out    +9.582           +0.204
==========================================  =======  ===============  ==============

Revision B meets its own budgets with this slack, in the views' reports and,
for the ``dd_*`` and ``cand_*`` ports, in the port report of ``make revb``
alike:

==========================================  =======  ===============  ==============
ports (revision B)                          budget   setup slow (ns)  hold fast (ns)
==========================================  =======  ===============  ==============
dd_valid, dd_header, dd_data                3.85 in  +2.136           +0.092
cand_ready                                  3.1 in   +1.209           +0.150
dd_ready                                    3.5 out  +2.778           +0.228
cand_valid, cand_data                       4.2 out  +0.452           +0.102
reg_req, reg_write, reg_addr, reg_wdata     9 in     +8.885           +0.078
reg_ack, reg_rdata                          9 out    +9.582           +0.204
==========================================  =======  ===============  ==============

``reg_wdata[31]`` has no slack and no arc in the models, because no register
has a field in bit 31 and the block never reads it.

Inside the block, revision A has +0.150 ns of setup slack at the slow corner
and +0.029 ns of hold slack at the fast corner in the flow's report, and
+0.174 and +0.022 ns at sign-off. Revision B's flow report gives +0.150 and
+0.058 ns, and its sign-off +0.174 and +0.059 ns.

For timing at the chip the models give each port's arcs at the block's pins,
from the clock edge at ``clk`` (or ``reg_clk`` for the register port and
``scan_in[16]``, ``scan_out[16]``), so the insertion delay is inside them.
The figures below are the worst of each group, at zero input slew and a 25 fF
load, for revision A and, on the candidate port, for revision B. The worst arcs
of B's other groups equal A's to the picosecond.

=======================================  ===============  ===============  ===============
inputs, setup / hold (ns)                slow             typical          fast
=======================================  ===============  ===============  ===============
dd_valid, dd_header, dd_data             -1.135 / 2.110   -0.810 / 1.400   -0.618 / 1.003
cand_ready                               0.594 / 1.821    0.248 / 1.197    0.031 / 0.863
cand_ready (revision B)                  0.517 / 1.892    0.181 / 1.258    -0.021 / 0.909
reg_req, reg_write, reg_addr, reg_wdata  1.197 / 0.235    0.688 / 0.161    0.406 / 0.123
scan_in                                  0.111 / 2.081    0.045 / 1.362    0.008 / 0.954
=======================================  ===============  ===============  ===============

=======================================  ===============  ===============  ===============
outputs, clock to output max / min (ns)  slow             typical          fast
=======================================  ===============  ===============  ===============
dd_ready                                 3.465 / 3.392    2.233 / 2.180    1.536 / 1.509
cand_valid, cand_data                    5.637 / 3.165    3.462 / 2.046    2.243 / 1.426
cand_valid, cand_data (revision B)       4.946 / 3.123    3.098 / 2.019    2.059 / 1.407
reg_ack, reg_rdata                       1.629 / 1.347    1.000 / 0.834    0.644 / 0.552
scan_out                                 5.511 / 1.357    3.365 / 0.840    2.179 / 0.555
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
chains                             clock     flops (placement of v1.2)
=================================  ========  ==================================
scan_in[15:0] to scan_out[15:0]    clk       1,050 or 1,051 each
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

- SRAM input antennas. The SRAM LEF files give every input pin its gate area
  and the metal inside the macro, and the router's antenna check and repair
  judge the nets into the SRAMs at those pins. No net breaks the rule, so no
  diode sits on them, but some come close: ``make sram-antenna`` on the v1.2
  build (clean clone of commit 39076d2) reads 193.26 of 200 on Metal4 for
  ``A_DIN[27]`` of ``u_dsp.u_normalizer.u_stats.u_macro`` (v1.1: 194.86 on
  Metal3 for ``B_DIN[16]`` of ``u_clusterer.u_ct1``). The kit's stricter antenna deck was not run on the
  merged GDS.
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

Revision B adds no item of its own. Its whole sign-off passed, and its clock
arrivals are within 2.50 ps of A's (see Clocks), so one clock balance at the
chip serves either revision.
