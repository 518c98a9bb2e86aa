Sign-off of the closing runs
============================

Revision A
----------

This is the whole sign-off run of the closing layout of revision A (run r8 of
the closure record, the flow of commit 033c199 built by ``make final gds``),
made with ``signoff run signoff/sps.toml`` at commit 129a817, after a run with
``--record`` over the checks that give the recorded figures had renewed
``runs/signoff.csv``. The project's own checks ran on the same layout:
``make known`` (``KNOWN PASS``), ``make scan-shift`` (all 17 chains pass) and its
self-test.

::

    OPEN  goals        1 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sps (not signed off): 29 passed; open: goals; not applicable:
    frozen, rebuilt, levels, faults

The one open item is the throughput goal, which stands in ``signoff/pending``
(``sps:goals:bench_row_cycles``)::

    fail bench_row_cycles: 336 (at most 332)

The die-area goal passes (6,890,667 um2, at most 6,900,000). Every other check
passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
and record.

Worst paths, slack in ns (``slack`` check):

======  ======  ==========================================================  ========
mode    corner  worst setup path                                            slack
======  ======  ==========================================================  ========
func    slow    ``u_clusterer.g_reader[0].u_hit_list.queue_read[0]`` to      +0.184
                the window
func    typ     ``cand_ready`` to ``u_output_fifo.out_data[85]``            +2.276
func    fast    ``cand_ready`` to ``u_output_fifo.out_data[85]``            +2.999
shift   slow    ``u_register_port.request_address[5]`` to                  +1.807
                ``core_read_data[21]``
======  ======  ==========================================================  ========

Hold is +0.211 ns at the slow corner, +0.134 typical and +0.088 fast
(``u_output_fifo.write_data[99]`` into FIFO3's ``B_DIN[3]``). Recovery is +2.382
ns and removal +0.284 ns in functional mode; in shift mode ``rst_n`` reaches the
label map's resets with +1.406 ns.

Other figures of the run:

==========================  ==========================================
figure                      value
==========================  ==========================================
synthesized cells           141,453 (sign-off's count)
placed cells                174,062
standard-cell area          2.499 mm2, 67.4% of the core
die                         3215.04 x 2143.26 um, 6.891 mm2
static IR drop              0.161% (1.94 mV), fed at every TopMetal1 strap
power, workload             117.5 mW (clock tree 28.0 mW)
clock latency, skew         2.484 ns mean arrival, 0.291 ns skew (slow)
port register skew          0.085 ns
coverage                    99.6% of lines, 99.0% of branches
mutants                     93% caught, 95% in control logic
wire length                 12.7 m, 1,475,886 vias, 0 router violations
==========================  ==========================================

Revision B
----------

This is the whole sign-off run of revision B, built by ``make revb`` from the
layout above with the ECO scripts of commit a771adb, made with ``signoff run
signoff/sps_revb.toml --record``, which also wrote revision B's rows of
``runs/signoff.csv``.

::

    FAIL  slack        38 of 39 items passed, 470 s
            fail setup/func/slow_1p08V_125C: -0.008165 ns (at least 0),
            u_clusterer.u_label_map.age[291] to u_clusterer.u_label_map.free_label[0];
            2 of 34711 endpoints miss, by 0.01317 ns in all
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_row_cycles: 336 (at most 332)
    PASS  frozen       5 of 5 items passed, 698 s
    SIGNOFF FAIL sps_revb (not signed off): 28 passed; failed: slack, goals;
    not applicable: rebuilt, levels, faults, record

The goal failed because its pending row named revision A alone; the row now
covers both names, and the setup miss has a row of its own, so both are listed.
A later run of ``--only bench,placement,goals`` on the same layout reads ``OPEN
goals``, so the widened row matches revision B.
Every other check passed, the port targets of revision B among them (``slack``
and ``sdc``), and ``frozen`` found no change to ports, logic, clock tree,
placement or outline, with 129 cells added and 1,160 nets rerouted. Hold is
+0.088 ns, the static IR drop 0.161%, power 117.5 mW and utilization 67.5%.

The project's clock comparison on the parasitics of both whole runs (``make
revb-clock``) fails: 5,490 register clock pins moved by more than 5 ps at the
slow corner (worst 22.5 ps) and 2,041 at the fast corner (worst 10.6 ps). It
stands in ``signoff/pending`` as ``revb_clock_arrival`` (runs/revb-eco.rst).

Release runs
------------

``signoff run signoff/sps.toml --release`` on revision A's closing layout
(commit 5e6826f) reads ``SIGNOFF FAIL sps (not signed off): 29 passed; failed:
goals``, since a release allows no open item and the throughput goal is open.

``signoff run signoff/sps_revb.toml --release`` on revision B was stopped after
14 minutes, when the build machine's disk filled, and gave no verdict. Up to
then it had failed ``slack`` (the same -0.008 ns) and passed the other checks it
had reached. With revision B's open items it cannot pass either.


v1.1 runs
---------

Revision A, ``signoff run signoff/sps.toml --record`` on the database of commit
8ee0a2c. The run was stopped by the machine's memory limit after the power
check, while revision B's partial run and a CI run shared the machine, so IR
drop, DRC, LVS, goals and the record were not reached and it gave no verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  antenna      1 of 1 items passed, 200 s
    PASS  crossings    8 of 8 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  macros       15 of 15 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 658 s
    PASS  gatesim      24 of 24 items passed, 731 s
    PASS  parasitics   3 of 3 items passed, 788 s
    PASS  electrical   19 of 19 items passed, 789 s
    PASS  slack        39 of 39 items passed, 795 s
    PASS  corners      12 of 12 items passed, 797 s
    PASS  power        4 of 4 items passed, 1074 s

Worst slack in its timing reports: setup +0.180 ns (func, slow), hold +0.047 ns
(fast, both modes).

Revision B, ``signoff run signoff/sps_revb.toml --only
lock,design,bench,goals,frozen,equiv,slack,electrical,corners,parasitics,routing,antenna,placement``
on the ECO of that database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  frozen       6 of 6 items passed, 396 s
    PASS  electrical   19 of 19 items passed, 577 s
    PASS  parasitics   3 of 3 items passed, 582 s
    PASS  slack        39 of 39 items passed, 586 s
    PASS  corners      12 of 12 items passed, 586 s
    PASS  routing      6 of 6 items passed, 1185 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PARTIAL sps_revb (not signed off): 13 passed; not run: coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid, power, ir, drc, lvs, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

Worst slack: setup +0.186 ns (func, slow), hold +0.047 ns (fast).
