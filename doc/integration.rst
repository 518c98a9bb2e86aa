Indigirka-SPS integration note
==============================

Indigirka-SPS (``sps_top``) is delivered to the chip as one hardened block on
IHP SG13G2, with a 130 MHz core clock, a 50 MHz register port clock and 19
SRAMs inside. Revision A keeps today's floorplan. Revision B is made from A's
routed database by an ECO that moves the formatter's port to the north edge,
and both are delivered. This note gives what the chip needs to place, power,
clock and time the block, and what it must still check itself. All its
figures are those of release 1.4, taken from one build of both revisions and
the checks run on it, as below. A few of release 1.3's stand beside them in
parentheses for comparison.

Release 1.4 changes the block's function in one point: THRESH and STEPS are
now copied when a header is taken on ``dd_*``, as the interface note states
(When settings take effect). It is made by ECO on the routed layout of release
1.3, so the block's outline, pins, supply straps, macros and abstract LEF are
those of release 1.3, equal to them line for line (``make reva-lef``). The
ECO added 48 flops and 88 other cells in the ingress and moved or resized no
flop or macro of release 1.3. What the chip sees change is the timing model's
clock insertion, whose maximum now covers the new flops (see Clocks), and the
port timing by a few picoseconds, since some port registers' clock arrival
moved (see Port timing).

That build rebuilt release 1.3's layout (run t10 of the run record Outline at
66%) from the RTL frozen at 3af0e6c, and ``make reva`` made revision A of
release 1.4 on it (``build/sps_reva/7_final.odb``, run e13 of the run record
Settings copy by ECO). Revision B's database (``build/sps_revb/7_final.odb``)
is the one that ``make revb`` built from A. The whole sign-off of each
revision ran on that build (``signoff run signoff/sps.toml --record`` and
``signoff run signoff/sps_revb.toml --record``). The figures come from:

- the views that ``make views`` built from both routed databases, unless a
  line says otherwise;
- the whole sign-off runs, for IR drop, power, slack inside the block, the
  mean clock arrival and the skew;
- the final stage's report of each revision, for the flow's own slack, and the
  placement log, for the chain lengths;
- ``make reva-clock``, ``make revb-clock`` and ``make sram-antenna`` on that
  build, for the clock shifts and the SRAM antennas.

The runs are recorded in Settings copy by ECO, Hand-off views of revisions A
and B and Sign-off runs (section v1.4).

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
routed block's instance and port counts (349,196 instances, 194,847 of them
physical, and 374 ports in each revision). Each timing model was placed alone
in a wrapper and timed under the block's own functional constraints. The setup
and hold slack of every port but the two resets then came within 6.3 ps of the
routed block's own, timed from the database and the parasitics of that
corner. The largest difference at each corner was:

=======  ========================  =========================
corner   revision A                revision B
=======  ========================  =========================
slow     6.3 ps, cand_data[67]     5.7 ps, scan_out[14]
typical  3.1 ps, cand_data[66]     2.8 ps, cand_data[112]
fast     2.2 ps, cand_data[28]     2.3 ps, cand_data[119]
=======  ========================  =========================

Outline and pins
----------------

The block is 3196.32 x 2128.14 um. Signal pins are 0.2 x 0.72 um shapes at the
die edge, on Metal3 along the west edge, on Metal3 and Metal5 along the east
edge and on Metal2 along the south and north edges.

==============================================  ======  ==============  ======================
ports (revision A)                              edge    layer           span
==============================================  ======  ==============  ======================
dd_valid, dd_header, dd_data, dd_ready          west    Metal3          y = 710.54 to 1359.64
cand_valid, cand_data, cand_ready               east    Metal3, Metal5  y = 2030.18 to 2084.56
clk, rst_n, reg_*, test_mode, scan_en, scan_*   south   Metal2          x = 40.70 to 302.02
==============================================  ======  ==============  ======================

Spans are in um from the block's lower left corner, from the lower edge of the
first pin shape to the upper edge of the last. The 130 candidate pins of
revision A stand at the top of the east edge, one 0.42 um track apart and on
Metal3 and Metal5 by turns, in name order from ``cand_data[0]`` at the top
(Metal3) down to ``cand_valid`` (Metal5). They lie at the east end of a strip
along the north edge. Over the middle third the strip holds no cell but the
130 candidate port buffers, and east of the output register it holds no cell
at all. The output register (259 flops) is held in a 300 x 200 um region at
the east end of the north edge's middle third, and its port buffers stand in
the strip right above it, so A's candidate wires run in the strip from the
buffers to the pins, past no cell and no clock net. The output FIFO that feeds
the register stands beside it in the north-east corner, at the top of the east
column and just south of the strip.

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
sign-off of revision A reports 101.4 mW on the workload at the typical corner
(v1.2: 98.2 mW), 30.6 mW of it in the clock tree (v1.2: 27.5 mW), and a static
IR drop of 0.388% on ``VDD`` (4.66 mV) and 0.350% on ``VSS`` (v1.2: 0.288% and
0.223%). B's grid and cells are exactly A's, since its ECO changed no
instance, and its whole sign-off reports the same 101.4 mW, with 0.389% on
``VDD`` and 0.352% on ``VSS``. Those figures assume an ideal supply at every
TopMetal1 pin shape. The chip's own drop down to the straps adds to them, and
the two together must stay within the specification's 3% on each rail.

Clocks
------

``clk`` and ``reg_clk`` each drive a clock tree inside the block, with 16,861
flops and 27 SRAM clock pins on ``clk`` and 79 flops on ``reg_clk``. The
insertion delay from the pin to the register clock pins is as follows, taken
midway between early and late arrival with the 5% OCV of the block's
constraints. Both revisions give the same figures to the picosecond.

=======  ======  ========================  ====================
clock    corner  flops, min / mean / max   SRAM clock pins
=======  ======  ========================  ====================
clk      slow    2.341 / 2.427 / 3.393 ns  2.377 to 2.470 ns
clk      fast    1.066 / 1.113 / 1.503 ns  1.092 to 1.143 ns
reg_clk  slow    0.631 / 0.641 / 0.646 ns
reg_clk  fast    0.252 / 0.263 / 0.270 ns
=======  ======  ========================  ====================

The maximum belongs to the 48 flops that release 1.4 added in the ingress,
which take their clock through a tap on a leaf of the tree and a buffer of
their own; without them the maximum is release 1.3's, 2.502 ns slow and 1.183
ns fast. The ECO kept the clock arrival of release 1.3's registers within
3.55 ps at the fast corner; at the slow corner 473 of them moved by over 5 ps,
at most 8.06 ps (``make reva-clock`` on the flow's extraction of both
layouts).

Revision B keeps A's clock tree frozen: no clock buffer or flop is added, moved
or resized. On this layout the ECO changed no instance at all. It routes only
the 130 nets from the port buffers to the pins, and it holds the wires of every
other net, every clock net among them. B's register clock arrivals are within
5 ps of A's at every clock pin (16,940 flops and 27 SRAM pins). The comparison
on the two sign-off extractions (``make revb-clock``) gives a worst shift of
2.76 ps at the slow corner (``u_output_fifo.out_data[10]``) and 1.02 ps at the
fast corner (``u_output_fifo.out_data[4]``), so the tables here serve both revisions.

The models carry the insertion as their minimum and maximum clock tree paths,
given here for the rising edge at zero input slew. The two revisions' models
agree to the picosecond here too.

=======  ===============  ===============  ===============
clock    slow (ns)        typical (ns)     fast (ns)
=======  ===============  ===============  ===============
clk      2.274 to 3.326   1.494 to 2.144   1.043 to 1.481
reg_clk  0.473 to 0.506   0.301 to 0.331   0.205 to 0.230
=======  ===============  ===============  ===============

The chip's tree should balance the block's ``clk`` pin against its own
registers with that insertion, since the port budgets below count from the
block's mean clock arrival. The whole sign-off of revision A puts that mean at
2.427 ns at the slow corner, 1.589 ns typical and 1.114 ns fast (v1.3: 2.420,
1.584 and 1.111 ns), and finds the port registers of ``clk`` within 0.072 ns of
it at the slow corner (v1.3: 0.070 ns). Its skew over all registers is 1.057
ns, from the new flops (v1.3: 0.162 ns). Revision B's sign-off gives the same
means and skews within 0.1 ps.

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
dd_valid, dd_header, dd_data                3.1 in   +2.764           +0.151
cand_ready                                  3.1 in   +0.843           +0.230
dd_ready                                    3.5 out  +1.963           +0.400
cand_valid, cand_data                       3.5 out  +1.974           +0.206
reg_req, reg_write, reg_addr, reg_wdata     9 in     +8.379           +0.102
reg_ack, reg_rdata                          9 out    +9.758           +0.197
==========================================  =======  ===============  ==============

Revision B meets its own budgets with this slack, in the views' reports and,
for the ``dd_*`` and ``cand_*`` ports, in the port report of ``make revb``
alike:

==========================================  =======  ===============  ==============
ports (revision B)                          budget   setup slow (ns)  hold fast (ns)
==========================================  =======  ===============  ==============
dd_valid, dd_header, dd_data                3.85 in  +2.014           +0.151
cand_ready                                  3.1 in   +0.997           +0.178
dd_ready                                    3.5 out  +1.963           +0.400
cand_valid, cand_data                       4.2 out  +1.472           +0.163
reg_req, reg_write, reg_addr, reg_wdata     9 in     +8.379           +0.102
reg_ack, reg_rdata                          9 out    +9.758           +0.197
==========================================  =======  ===============  ==============

``reg_wdata[31]`` has no slack and no arc in the models, because no register
has a field in bit 31 and the block never reads it. The ``dd_*`` and
``cand_*`` rows are release 1.4's, from the views' reports; they moved from
release 1.3's by at most 4.7 ps, with the clock arrival of the port
registers. The register port's rows are release 1.3's, which the ECO left
within 1.3 ps.

Inside the block, revision A has +0.214 ns of setup slack at the slow corner
and +0.058 ns of hold slack at the fast corner in the flow's report, and
+0.306 and +0.053 ns at sign-off (v1.3: +0.306 and +0.060 ns). Revision B's
flow report and sign-off give the same figures.

The timing models of release 1.4 differ from release 1.3's in three ways, all
from the ECO's clock changes. The maximum clock tree path of ``clk`` rose by
0.891 ns slow, 0.517 ns typical and 0.320 ns fast, and the minimum pulse width
of ``clk`` by 69 ps slow, both from the new flops' later clock. The port arcs
moved with their registers' clock arrival: by at most 5.2 ps on ``dd_*``,
``cand_*`` and the register port (``cand_data[69]`` at the slow corner,
compared at the tables' first point), and by up to 19.5 ps on the scan ports
(``scan_in[8]`` setup at the slow corner). The tables below are release 1.3's
and hold for release 1.4 within those amounts.

For timing at the chip the models give each port's arcs at the block's pins,
from the clock edge at ``clk`` (or ``reg_clk`` for the register port and
``scan_in[16]``, ``scan_out[16]``), so the insertion delay is inside them.
The figures below are the worst of each group, at zero input slew and a 25 fF
load, for revision A and, on the candidate port, for revision B. The worst arcs
of B's other groups equal A's to the picosecond.

=======================================  ===============  ===============  ===============
inputs, setup / hold (ns)                slow             typical          fast
=======================================  ===============  ===============  ===============
dd_valid, dd_header, dd_data             -0.955 / 1.877   -0.709 / 1.236   -0.576 / 0.884
cand_ready                               0.806 / 1.512    0.386 / 1.061    0.145 / 0.809
cand_ready (revision B)                  0.756 / 1.568    0.344 / 1.097    0.112 / 0.838
reg_req, reg_write, reg_addr, reg_wdata  1.720 / 0.141    0.992 / 0.101    0.576 / 0.081
scan_in                                  0.170 / 1.819    0.064 / 1.236    0.022 / 0.895
=======================================  ===============  ===============  ===============

=======================================  ===============  ===============  ===============
outputs, clock to output max / min (ns)  slow             typical          fast
=======================================  ===============  ===============  ===============
dd_ready                                 4.108 / 3.941    2.576 / 2.458    1.719 / 1.663
cand_valid, cand_data                    4.108 / 3.143    2.608 / 2.061    1.770 / 1.454
cand_valid, cand_data (revision B)       3.918 / 3.076    2.531 / 2.002    1.753 / 1.408
reg_ack, reg_rdata                       1.453 / 1.176    0.894 / 0.731    0.577 / 0.484
scan_out                                 4.484 / 1.327    2.822 / 0.811    1.872 / 0.532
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

The block has full scan with 17 chains that never cross a clock domain.
Release 1.4's ECO stitched its 48 flops into chains 6 and 7, next to the
links that passed nearest to them. Revision B's ECO moves no flop, so B keeps
A's chains.

=================================  ========  ==================================
chains                             clock     flops
=================================  ========  ==================================
scan_in[5:0], scan_in[15:8]        clk       1,050 or 1,051 each
scan_in[6], scan_in[7]             clk       1,067 and 1,083
scan_in[16] to scan_out[16]        reg_clk   79
=================================  ========  ==================================

- ``test_mode`` and ``scan_en`` must be held low in functional operation.
- Shift mode holds both high and runs both clocks at 40 ns, with 10 ns each way
  of the shift clock for every scan port.
- ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` then resets the
  core straight from the pin.
- ``scan_en`` is the test enable of every clock gate of the block (specification,
  Clocks, resets and modes, and the rules for every gate under Clock gating of
  register banks).
- The chain lengths move with every placement and ECO. Take them from the placement log
  of the run that built the delivered database.

What integration must still check
---------------------------------

- SRAM input antennas. The SRAM LEF files give every input pin its gate area
  and the metal inside the macro, and the router's antenna check and repair
  judge the nets into the SRAMs at those pins. No net breaks the rule, so no
  diode sits on them, but some come close. ``make sram-antenna`` on revision
  A of release 1.4 checks 1,384 nets into 5,568 SRAM input pins and reads 193.64 of 200
  (96.8%) on Metal4 for ``A_DIN[6]`` of ``u_clusterer.u_row5.u_macro`` (v1.2:
  193.26 on Metal4 for ``A_DIN[27]`` of ``u_dsp.u_normalizer.u_stats.u_macro``).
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
  showed no difference. Synthesis merged, duplicated or moved none of these
  registers, and none depends on SRAM read data. The equivalence of the
  layout netlist with the synthesized netlist (``equiv``) and the project's
  own equivalence check of the routed netlist against the RTL leave no point
  undecided.

Revision B adds no item of its own. Its whole sign-off passed, and its clock
arrivals are within 2.76 ps of A's (see Clocks), so one clock balance at the
chip serves either revision.
