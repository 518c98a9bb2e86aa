Hand-off views of revisions A and B
===================================

The hand-off views of both revisions were built with
``make views VIEW_THREADS=4`` and each of them read back. Revision A's come
from the routed database that the flow scripts of commit f32601b built on the
RTL frozen at 86e3a39 (``build/sps/7_final.odb``), and revision B's from the
database that ``make revb`` built on it with the ECO scripts of the same commit
(``build/sps_revb/7_final.odb``). No stage of the flow or of the ECO ran again.
The views of both revisions took under three minutes on four threads.
On another build machine, ``make views VIEW_THREADS=4`` after ``make signoff``
on a clean checkout of commit 787e5e9, whose flow and ECO scripts are those of
f32601b, printed the same read-back lines below, in 104 s.

The views are in ``build/views/reva/`` and ``build/views/revb/``: the GDS, the
routed database and its DEF, the abstract, the netlists with and without
physical cells, a timing model and a SPEF for the slow, typical and fast
corners, the SDC of both modes, the pin list and the timing reports.

Read-back
---------

Revision A::

    VIEWS PASS lef: sps_top is 3215.040 x 2143.260 um with 376 pins (315 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 358554 instances (184173 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 174381 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0090 ns (cand_data[55] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference -0.0031 ns (cand_data[106] hold), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0022 ns (cand_data[106] hold), tolerance 0.0100 ns

Revision B::

    VIEWS PASS lef: sps_top is 3215.040 x 2143.260 um with 376 pins (315 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 358555 instances (184173 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 174382 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0057 ns (scan_out[12] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference +0.0034 ns (cand_data[127] setup), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0023 ns (cand_data[21] hold), tolerance 0.0100 ns

B has one logic instance more than A, the ECO's hold buffer.

The Liberty check places each model alone in a wrapper with the block's port
names, reads the functional constraints without the input driver, sets every
port's delay to zero at its clock's edge and compares each port's setup and
hold slack with the routed block's, timed the same way in the session that
wrote the model. In A the candidate outputs give the largest difference at
every corner, up to 9.0 ps on the setup side of ``cand_data[55]`` at the slow
corner, and every other port is within 5.7 ps (``scan_out[12]`` setup, slow).
In B the largest is that same 5.7 ps on ``scan_out[12]``, the candidate
outputs reach 5.5 ps at the slow corner (``cand_data[30]`` hold), and they give
the largest differences at the typical and fast corners. Their cause was not
traced.

``make views-selftest`` ran on revision A's views. It fed the checks an
abstract without ``cand_valid`` and a slow model with every number of
``dd_valid``'s check tables raised by 0.5 ns. Both were refused::

    VIEWS FAIL lef: pin cand_valid is missing
    VIEWS FAIL liberty slow: dd_valid setup slack 8.2096 ns in the model against 8.7096 ns in the block
    VIEWS FAIL liberty slow: dd_valid hold slack -2.2351 ns in the model against -1.7350 ns in the block

The resets
----------

With the two resets left in, the comparison fails on them alone. It ran
that way once, on the slow views of v1.0 (revision A of the closing run r8 and
revision B made from it), with the check's own scripts outside ``make`` and
``rst_n`` and ``reg_rst_n`` added to the port list. It was not repeated on the
v1.1 views, which the same scripts wrote and checked. Revision A of v1.0 gave:

=========  ================  ================  ==========
port       block slack (ns)  model slack (ns)  difference
=========  ================  ================  ==========
rst_n      +6.228            +8.460            +2.231
reg_rst_n  +7.362            +8.144            +0.781
=========  ================  ================  ==========

Revision B gave the same block slack, and model slack within 1.2 ps of A's.
Both resets are bounded in the constraints by a maximum delay of one core
period that ignores clock latency. The model cannot carry that bound, so it
shows a plain setup arc that counts the clock insertion, which the block's own
timing leaves out (2.2 ns for ``rst_n``). On the layout of commit 3390eaa,
timing the block with the bound taken out did not reproduce the model either.
Both resets are therefore left out of the comparison, and the integration note
asks the chip to time them as asynchronous inputs. On the v1.1 views the other
367 ports differ by at most 9.0 ps.

What the models contain was also checked, on ``cand_ready`` and ``cand_valid``
of v1.0's revision A at the slow corner, in separate timing sessions on the same
files. Their setup and hold checks include the 5% OCV and leave out the clock
uncertainty (0.722 ns setup in the model, 0.952 ns less 0.23 ns in the block).
Their clock-to-output arcs leave out the OCV. Timed without derates on either
side, ``cand_valid`` arrived at 4.416 ns through the model and at 4.414 ns in
the block, which reached 4.635 ns with its derates. With the block's own
derates on the wrapper, as in the check above, the model gave 4.636 ns. The
scripts that write the models have not changed since, and this check was not
repeated on v1.1.

The arc figures of the integration note are read from the models' tables at
zero input slew, and at 25 fF beyond each output's own pin capacitance, which
the model's load axis starts from. Read that way, v1.0's ``cand_valid`` gave
the 4.416 ns that the timer found through the wrapper.

Timing of the views
-------------------

The reports come from the constraints of each mode with both corners loaded,
as the flow's stage reports time them. Revision A::

    REPORT func slow setup 0.141 ns, TNS 0.00 ns over 0 endpoints
    REPORT func fast hold 0.074 ns, TNS 0.00 ns over 0 endpoints
    REPORT func clk slow latency 2.390 / 2.534 / 2.698 ns over 16813 flops, skew 0.308 ns
    REPORT shift slow setup 1.042 ns, TNS 0.00 ns over 0 endpoints
    REPORT shift fast hold 0.074 ns, TNS 0.00 ns over 0 endpoints

Revision B gives the same five lines. Its worst setup at the fast corner is
2.058 ns, on ``cand_data[55]`` under B's 4.2 ns budget, against 2.751 ns on
``scan_out[2]`` in A.

These equal the final stage reports of the build of f32601b and of
``make revb``. Every port meets its revision's budgets. The closest are
``cand_ready`` (+0.572 ns setup, slow) and ``reg_req`` (+0.119 ns hold, fast)
in A, and ``cand_data[55]`` (+0.167 ns setup, slow) and ``cand_ready``
(+0.096 ns hold, fast) in B. Inside the block both revisions have the same
worst paths, +0.141 ns setup from the readers to the window and +0.074 ns hold
in the output FIFO.

Not run or not checked
----------------------

- ``make views-selftest`` ran on revision A's views only.
- The check of what the models contain ran on v1.0's views only.
- The GDS and the routed databases are copies and were not read back. The mode
  SDCs were written by the router and not read back onto a netlist.
- The SPEF views were read back only by the model session of their own corner.
- The typical corner has a model and a SPEF, but no timing report.
- Shift mode has no timing model.
- The model arcs of ``rst_n`` and ``reg_rst_n`` are left out of the check. They
  were compared once, at the slow corner of v1.0's views, outside ``make``.
