Hand-off views of revisions A and B
===================================

The hand-off views of v1.3 were built with ``make views`` on the build of the
release's layout (run t10 of runs/outline-66.rst, the flow of commit 8837f20),
after ``make final`` and ``make revb`` there, at four threads for the views
(``VIEW_THREADS=4``), in 111 s for both revisions. Revision A's views come from
the routed database of that build (``build/sps/7_final.odb``), on the RTL
frozen at 3af0e6c, and revision B's from the database that ``make revb`` built
from it (``build/sps_revb/7_final.odb``). Each corner's timing model is written
in a session of its own. The v1.2 views came from the build of 39076d2 on the
same RTL and the outline of 3215.04 x 2143.26 um.

The views are in ``build/views/reva/`` and ``build/views/revb/``: the GDS, the
routed database and its DEF, the abstract, the netlists with and without
physical cells, a timing model and a SPEF for the slow, typical and fast
corners, the SDC of both modes, the pin list and the timing reports.

Read-back
---------

Revision A::

    VIEWS PASS lef: sps_top is 3196.320 x 2128.140 um with 376 pins (156 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 349313 instances (195100 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 154213 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0064 ns (cand_data[67] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference -0.0031 ns (cand_data[66] hold), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0022 ns (cand_data[28] hold), tolerance 0.0100 ns

Revision B::

    VIEWS PASS lef: sps_top is 3196.320 x 2128.140 um with 376 pins (156 supply shapes), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    VIEWS PASS physical netlist: sps_top.v linked, 349313 instances (195100 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS logic netlist: sps_top_logic.v linked, 154213 instances (0 physical), 374 ports, 0 logic cell pins on no net
    VIEWS PASS liberty slow: 367 ports compared, largest difference -0.0056 ns (scan_out[14] setup), tolerance 0.0100 ns
    VIEWS PASS liberty typ: 367 ports compared, largest difference -0.0028 ns (cand_data[112] hold), tolerance 0.0100 ns
    VIEWS PASS liberty fast: 367 ports compared, largest difference -0.0022 ns (cand_valid hold), tolerance 0.0100 ns

Both revisions hold the same instances, since revision B's ECO changed no
cell on this layout. The abstract has 156 supply shapes, against 315 in v1.2,
because the TopMetal1 straps stand 120 um apart instead of 60.

The Liberty check places each model alone in a wrapper with the block's port
names, reads the functional constraints without the input driver, sets every
port's delay to zero at its clock's edge and compares each port's setup and
hold slack with the routed block's, timed the same way in the session that
wrote the model. The largest difference is 6.4 ps in A (``cand_data[67]``
setup, slow) and 5.6 ps in B (``scan_out[14]`` setup, slow), against 7.2 and
5.4 ps in v1.2. The cause of the candidate outputs' differences was not
traced.

``make views-selftest`` ran on revision A's v1.3 views. It fed the checks an
abstract without ``cand_valid`` and a slow model with every number of
``dd_valid``'s check tables raised by 0.5 ns, and both were refused::

    VIEWS FAIL lef: pin cand_valid is missing
    VIEWS FAIL liberty slow: dd_valid setup slack 8.4140 ns in the model against 8.9140 ns in the block
    VIEWS FAIL liberty slow: dd_valid hold slack -2.3848 ns in the model against -1.8848 ns in the block

The resets
----------

With the two resets left in, the comparison fails on them alone. It ran
that way once, on the slow views of v1.0 (revision A of the closing run r8 and
revision B made from it), with the check's own scripts outside ``make`` and
``rst_n`` and ``reg_rst_n`` added to the port list. It was not repeated on the
v1.1, v1.2 or v1.3 views, which the same scripts wrote and checked. Revision A of v1.0 gave:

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
asks the chip to time them as asynchronous inputs. On the v1.2 views the other
367 ports differ by at most 7.2 ps (v1.1: 9.0 ps).

What the models contain was also checked, on ``cand_ready`` and ``cand_valid``
of v1.0's revision A at the slow corner, in separate timing sessions on the same
files. Their setup and hold checks include the 5% OCV and leave out the clock
uncertainty (0.722 ns setup in the model, 0.952 ns less 0.23 ns in the block).
Their clock-to-output arcs leave out the OCV. Timed without derates on either
side, ``cand_valid`` arrived at 4.416 ns through the model and at 4.414 ns in
the block, which reached 4.635 ns with its derates. With the block's own
derates on the wrapper, as in the check above, the model gave 4.636 ns. The
scripts that write the models have not changed since, and this check was not
repeated on v1.1 or v1.2.

The arc figures of the integration note are read from the models' tables at
zero input slew, and at 25 fF beyond each output's own pin capacitance, which
the model's load axis starts from. Read that way, v1.0's ``cand_valid`` gave
the 4.416 ns that the timer found through the wrapper.

Timing of the views
-------------------

The reports come from the constraints of each mode with both corners loaded,
as the flow's stage reports time them. Revision A::

    REPORT func slow setup 0.214 ns, TNS 0.00 ns over 0 endpoints
    REPORT func fast hold 0.057 ns, TNS 0.00 ns over 0 endpoints
    REPORT func clk slow latency 2.339 / 2.422 / 2.502 ns over 16813 flops, skew 0.163 ns
    REPORT shift slow setup 0.808 ns, TNS 0.00 ns over 0 endpoints
    REPORT shift fast hold 0.057 ns, TNS 0.00 ns over 0 endpoints

Revision B gives the same lines, since its ECO changed no instance. Its worst
setup at the fast corner among the candidate outputs is +2.491 ns, on
``cand_data[15]`` under B's 4.2 ns budget, where A's whole fast setup is
+3.012 ns.

These equal the final stage reports of that build and the routed figures of
``make revb``. Both revisions have the same worst setup path inside the block,
+0.214 ns from ``u_clusterer.input_first[53]`` into ``g_reader[3]``'s
``skip_entry[2]``, and the same worst hold path, +0.057 ns from
``u_clusterer.store_even_hit[12]`` into ROW4's ``A_DIN[23]``. Every port meets
its revision's budgets:

========  ========================  =======================  ========================================
revision  closest setup, slow (ns)  closest hold, fast (ns)  v1.2 setup / hold (ns)
========  ========================  =======================  ========================================
A         cand_ready +0.848         reg_wdata[9] +0.102      cand_data[30] +0.430 / reg_wdata[28] +0.078
B         cand_ready +1.002         reg_wdata[9] +0.102      cand_data[30] +0.452 / reg_wdata[28] +0.078
========  ========================  =======================  ========================================

In v1.2 both revisions' reports gave +0.150 ns setup, and +0.029 ns (A) and
+0.058 ns (B) hold.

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
