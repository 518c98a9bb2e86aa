Revision B by ECO
=================

Revision B is revision A with the candidate port (``cand_valid``,
``cand_data[127:0]`` and ``cand_ready``) on the middle third of the north edge,
a 4.2 ns output delay on ``cand_valid`` and ``cand_data`` and a 3.85 ns input
delay on ``dd_*``. It is made by ``make revb`` from A's routed database
(``eco/eco.mk``), with A's RTL and scripts unchanged. This record is the ECO on
the closing run of A (run r8 of the closure record, commit 033c199), made by
the scripts of commit a771adb at 4 threads.

What the ECO does
-----------------

- ``eco/revb.tcl`` takes out the fill and moves the 130 pins to the north edge
  on Metal2, 8.24 um apart from x = 1075.8 to 2139.2 um. Each output gets a
  sg13g2_buf_16 beside its old driver at the core's east edge, so that every
  existing net keeps its wires but the pin's own. The port nets alone get a
  design-rule repair, the new buffers alone are legalized with every other cell
  locked, and the touched nets are routed incrementally.
- The router moved the wires of six clock nets in that route, a level-6 trunk
  among them. ``eco/hold_clock_wires.py`` puts A's wires of every clock net back
  into the routed DEF, and ``eco/revb_finish.tcl`` routes again the four signal
  nets that the restored wires crossed, stops if a clock net was routed again,
  fills, checks and writes the results.
- B's SDC is a patch on a copy of A's (``eco/sps_revb_sdc.patch``).

Figures
-------

All timing is at the slow corner for setup and the fast corner for hold, in
functional mode with revision B's budgets. Sign-off figures come from the whole
run ``signoff run signoff/sps_revb.toml --record`` on this layout, the flow's
from ``make revb``.

==================================  =========================================
figure                              value
==================================  =========================================
instances added, resized, moved     129, 0, 0 (0.07% of 174,081; no register)
sign-off ``frozen``                 pass: ports, logic, clock tree, placement
                                    and outline unchanged; 1,160 nets rerouted
router violations, antennas         0, 0
global-route overflow of the ECO    north band 4 tracks, east corridor 0
``cand_*`` out, setup / hold        +0.435 / +0.320 ns (flow)
``cand_ready`` in                   +0.286 / +0.374 ns (flow)
``dd_*`` in                         +1.974 / +0.134 ns (flow)
``dd_ready`` out                    +2.727 / +0.219 ns (flow)
worst setup, sign-off               -0.008 ns, 2 label-map endpoints
                                    (A: +0.184 ns)
worst hold, sign-off                +0.088 ns (A: +0.088 ns)
equivalence (``make revb-equiv``)   proved, and sign-off ``equiv`` passes
clock arrival, slow corner          5,490 pins over 5 ps, worst 22.5 ps
clock arrival, fast corner          2,041 pins over 5 ps, worst 10.6 ps
==================================  =========================================

The whole run's verdict is ``SIGNOFF FAIL sps_revb``: 28 checks pass, and
``slack`` (the -0.008 ns above) and ``goals`` (row_cycles 336, whose pending
row then named revision A alone) fail. Both now stand in ``signoff/pending``.
The self-tests of the instance count (a moved register) and of the clock
comparison (a clock net with twenty times its load) both fail as they must.
The ECO's second session also stops when a supply pin is on no net; it did
so on 389,550 fill-cell pins when the global connection rules were left out.

Attempts on the clock arrival
-----------------------------

The frozen tree requires every register's clock arrival in B to lie within
5 ps of A's. The first ECO, on the first full pass, moved 3,909 register clock
pins by more than 5 ps at the slow corner (worst 39.4 ps) in sign-off's
extraction. We tried:

1. routing the new nets in the die margin with guides of our own, which left
   250 to 520 pins over 5 ps and a worst shift of 35 to 43 ps, and cost 0.1 ns
   of internal slack, because A already routes 715 nets in the margins;
2. three times the spacing on the new nets, which took 26 minutes to route and
   moved clocks by up to 158 ps, and capacity cuts and first-net options of the
   router, which gained nothing;
3. on the closing run of A, putting back A's wires of the six clock nets that
   the router had moved (kept), and in a trial also the wires of the 918 other
   nets it had moved. With the clock wires alone put back, the flow's own
   extraction still finds 4,804 pins over 5 ps (worst 19.9 ps); with every
   untouched net put back, 2,650 (worst 15.0 ps), but the label map's paths then
   lost 0.22 ns to the new wires that now ran beside them.

The remaining shift comes from the new wires themselves, which cross the north
band above the label map and its clock leaves, because the output register
stands in the south-east corner beside FIFO3 (DR13). It stays open with these
figures.
