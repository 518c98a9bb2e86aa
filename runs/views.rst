Hand-off views of revisions A and B
===================================

We built the hand-off views of both revisions with
``make views VIEW_THREADS=4`` and read each of them back. Revision A's come
from the routed database of the closing run r8 (``make final gds``, flow of
commit 033c199), and revision B's from the database that ``make revb`` built
on it with the ECO scripts of commit dc15eff. No stage of the flow or of the
ECO ran again. A's views were already current when the run reached them, and
B's took 2 min 25 s on four threads.

The views are in ``build/views/reva/`` and ``build/views/revb/``: the GDS, the
routed database and its DEF, the abstract, the netlists with and without
physical cells, a timing model and a SPEF for the slow, typical and fast
corners, the SDC of both modes, the pin list and the timing reports.

Read-back
---------

Revision A::

    VIEWS PASS lef: sps_top is 3215.040 x 2143.260 um with 376 pins (315 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 369248 instances (195212 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 174036 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0089 ns (scan_out[10] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference -0.0024 ns (scan_out[14] hold), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0018 ns (cand_data[14] hold), tolerance 0.0100 ns

Revision B::

    VIEWS PASS lef: sps_top is 3215.040 x 2143.260 um with 376 pins (315 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 368985 instances (194820 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 174165 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0089 ns (scan_out[10] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference -0.0054 ns (cand_data[125] hold), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0044 ns (cand_data[121] setup), tolerance 0.0100 ns

The Liberty check places each model alone in a wrapper with the block's port
names, reads the functional constraints without the input driver, sets every
port's delay to zero at its clock's edge and compares each port's setup and
hold slack with the routed block's, timed the same way in the session that
wrote the model. In both revisions the largest difference is on the setup side
of ``scan_out[10]`` at the slow corner (8.9 ps). In A every other port is
within 5.6 ps (``scan_out[14]``). In B the candidate outputs come next, up to
7.1 ps at the slow corner (``cand_data[30]`` setup), and they give the largest
differences at the typical and fast corners. We did not trace their cause.

``make views-selftest`` ran on revision A's views. It fed the checks an
abstract without ``cand_valid`` and a slow model with every number of
``dd_valid``'s check tables raised by 0.5 ns. Both were refused::

    VIEWS FAIL lef: pin cand_valid is missing
    VIEWS FAIL liberty slow: dd_valid setup slack 8.2889 ns in the model against 8.7889 ns in the block
    VIEWS FAIL liberty slow: dd_valid hold slack -2.2974 ns in the model against -1.7974 ns in the block

The resets
----------

With the two resets left in, the comparison fails on them alone. We ran it
that way once more on the slow views of both revisions, with the check's own
scripts outside ``make`` and ``rst_n`` and ``reg_rst_n`` added to the port
list. Revision A gives:

=========  ================  ================  ==========
port       block slack (ns)  model slack (ns)  difference
=========  ================  ================  ==========
rst_n      +6.228            +8.460            +2.231
reg_rst_n  +7.362            +8.144            +0.781
=========  ================  ================  ==========

Revision B gives the same block slack, and model slack within 1.2 ps of A's.
Both resets are bounded in the constraints by a maximum delay of one core
period that ignores clock latency. The model cannot carry that bound, so it
shows a plain setup arc that counts the clock insertion, which the block's own
timing leaves out (2.2 ns for ``rst_n``). On the layout of commit 3390eaa,
timing the block with the bound taken out did not reproduce the model either.
We therefore leave both resets out of the comparison, and the integration note
asks the chip to time them as asynchronous inputs. The other 367 ports differ
by at most 8.9 ps.

We also checked what the models contain, on ``cand_ready`` and ``cand_valid``
of revision A at the slow corner, in sessions of our own on the same files.
Their setup and hold checks include the 5% OCV and leave out the clock
uncertainty (0.722 ns setup in the model, 0.952 ns less 0.23 ns in the block).
Their clock-to-output arcs leave out the OCV. Timed without derates on either
side, ``cand_valid`` arrives at 4.416 ns through the model and at 4.414 ns in
the block, which reaches 4.635 ns with its derates. With the block's own
derates on the wrapper, as in the check above, the model gives 4.636 ns.

The arc figures of the integration note are read from the models' tables at
zero input slew, and at 25 fF beyond each output's own pin capacitance, which
the model's load axis starts from. Read that way, ``cand_valid`` gives the
4.416 ns that the timer found through the wrapper.

Timing of the views
-------------------

The reports come from the constraints of each mode with both corners loaded,
as the flow's stage reports time them. Revision A::

    REPORT func slow setup 0.147 ns, TNS 0.00 ns over 0 endpoints
    REPORT func fast hold 0.087 ns, TNS 0.00 ns over 0 endpoints
    REPORT func clk slow latency 2.375 / 2.487 / 2.652 ns over 16795 flops, skew 0.277 ns
    REPORT shift slow setup 1.407 ns, TNS 0.00 ns over 0 endpoints
    REPORT shift fast hold 0.087 ns, TNS 0.00 ns over 0 endpoints

Revision B::

    REPORT func slow setup -0.057 ns, TNS -0.10 ns over 2 endpoints
    REPORT func fast hold 0.087 ns, TNS 0.00 ns over 0 endpoints
    REPORT func clk slow latency 2.376 / 2.491 / 2.669 ns over 16795 flops, skew 0.292 ns
    REPORT shift slow setup 1.395 ns, TNS 0.00 ns over 0 endpoints
    REPORT shift fast hold 0.087 ns, TNS 0.00 ns over 0 endpoints

These equal the stage reports of r8 and of ``make revb``. Every port meets its
revision's budgets. The closest are ``cand_ready`` (+0.871 ns setup, slow) and
``dd_data`` (+0.129 ns hold, fast) in A, and ``cand_ready`` (+0.286 ns) and
``cand_data[30]`` (+0.435 ns) setup at the slow corner and ``dd_data``
(+0.134 ns hold, fast) in B. Inside the block, B misses setup at the slow corner
on two endpoints of the label map (``free_label[4]`` and ``free_label[0]``,
both from ``age[291]``). Timed alone on both revisions' slow views, the path to
``free_label[4]`` has +0.194 ns in A and -0.057 ns in B. Its launch and capture
clocks both arrive 12 to 13 ps later in B, and its data path is 0.25 ns slower,
almost all of it on the nets driven by three gates of the label map. We did not
trace which of the ECO's wires slowed them.

Not run or not checked
----------------------

- Revision B's whole sign-off has not finished, so its figures are the flow's
  and the views' only. Revision A's whole sign-off ran on the same layout.
- ``make views-selftest`` ran on revision A's views only.
- The GDS and the routed databases are copies and were not read back. The mode
  SDCs were written by the router and not read back onto a netlist.
- The SPEF views were read back only by the model session of their own corner.
- The typical corner has a model and a SPEF, but no timing report.
- Shift mode has no timing model.
- The model arcs of ``rst_n`` and ``reg_rst_n`` are left out of the check. They
  were compared once, at the slow corner, outside ``make``.
