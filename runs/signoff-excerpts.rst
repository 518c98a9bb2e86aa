Sign-off runs
=============

Newest release first. Each section names the build and commit of its runs.

v1.5: INIT copy, scan_en in shift mode, new run
-----------------------------------------------

On the build of commit 74d8ddd, whose flow built revision A from ``rtl/``
(run t3 of runs/release-15.rst) and ``make revb`` revision B on it,
``signoff run signoff/sps.toml --record``::

    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 24 s
    FAIL  crossings    9 of 10 items passed, 341 s
            fail unlisted/shift: 1639 crossings with no [[crossing]] entry: reg_rst_n
            (asynchronous) to u_register_reset_sync.second_stage (reg_clk), rst_n
            (asynchronous) to u_register_port.u_core_running_sync.first_stage (reg_clk), ...
    PASS  slack        39 of 39 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  constrained  19 of 19 items passed, 794 s
    OPEN  sdc          22 of 23 items passed, 800 s
            fail limits/shift: set_max_delay: 40 (at most 7.692) [open: limit: ...]
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  rtl          7 of 7 items passed, 1350 s
            note: not a full proof: 141 of 56925 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 1440 s
    SIGNOFF FAIL sps (not signed off): 27 passed; failed: crossings; open: sdc

The crossing entry for the resets in shift mode followed (commit 8c139ff), and
``signoff run signoff/sps.toml --only crossings`` on the same build then read
``PASS crossings 11 of 11 items passed``. The first constraints of this
release, with scan_en against both clocks and the pairing cut by false paths,
had failed ``constrained`` (``crossings/shift: clk to reg_clk: no bound on the
paths to u_register_port.acknowledge/SCE ... and 79 more``), which the 40 ns
crossing bound of commit 74d8ddd mended.

``make signoff`` on a clean checkout of commit 163c1cc, on an empty build
folder, in 51 minutes (peak 16.1 GB)::

    SIGNOFF OPEN sps (not signed off): 29 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN sps_revb (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, faults
    ARRIVAL slow: 17064 flop pins, 27 sram pins compared, worst shift 3.84 ps at u_clusterer.u_label_map.age[436]$_DFFE_PP_/CLK
    ARRIVAL fast: 17064 flop pins, 27 sram pins compared, worst shift 1.23 ps at u_clusterer.u_label_map.age[423]$_DFFE_PP_/CLK

with ``PASS record 17 of 17`` in both runs and the own scripts passing (four-state,
scan shift, random start resets 32 of 32, revision B's count, equivalence and
clock comparison with their self-tests).

Main figures of revision A, against release 1.4's:

==========================  =================  =================
figure                      v1.4 A             v1.5 A
==========================  =================  =================
setup, slow                 +0.306 ns          +0.357 ns
hold, fast                  +0.053 ns          +0.075 ns
synthesized cells           121,495            122,647
placed cells                154,373            151,814
cell area, utilization      2.382 mm2, 66.5%   2.351 mm2, 66.0%
power, workload             101.7 mW           99.95 mW
clock tree power            30.8 mW            28.7 mW
IR drop VDD, VSS            0.388%, 0.350%     0.371%, 0.300%
clock mean, skew (slow)     2.427, 1.057 ns    2.661, 0.169 ns
port skew                   0.072 ns           0.076 ns
clock slew, typical         95.9 ps            54.0 ps
rtl points on random runs   141 of 56,553      141 of 56,925
==========================  =================  =================

The worst setup path runs from ``u_clusterer.merge_valid`` into
``u_clusterer.u_label_map.free_label[3]``, the worst hold path from
``u_clusterer.u_cluster_table.store_entry[9]`` into CT0's ``B_DIN[9]``.

``signoff run signoff/sps_revb.toml --record`` after ``make revb`` on that
revision A, whose ECO changed no instance (``make revb-count``), with the
crossing entry of commit 8c139ff::

    PASS  crossings    11 of 11 items passed, 302 s
    PASS  slack        39 of 39 items passed, 401 s
    OPEN  sdc          22 of 23 items passed, 712 s
            fail limits/shift: set_max_delay: 40 (at most 7.692) [open: the same limit ...]
    PASS  frozen       5 of 5 items passed, 726 s
    PASS  ir           2 of 2 items passed, 1124 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  lvs          12 of 12 items passed, 1349 s
    SIGNOFF OPEN sps_revb (not signed off): 29 passed; open: sdc

Revision B reads setup +0.357 ns and hold +0.075 ns, 99.94 mW and 0.372% and
0.301% of IR drop. ``make revb-clock`` on the parasitics of both runs (A's
extracted again by ``--only parasitics`` on the same layout) found every clock
pin within 3.84 ps at the slow corner and 1.23 ps at the fast corner, and its
self-test refused a clock net with twenty times its load.

v1.4: settings copy by ECO
--------------------------

On the build of the commit that README.md names, whose flow rebuilt the layout
of release 1.3 from ``rtl/``, ``make reva`` made revision A (run e13 of
runs/settings-copy.rst) and ``make revb`` revision B on it.
``signoff run signoff/sps.toml --record`` ran while the synthesis of the
release RTL, its ``files.synth``, was being written again, and its ``size``,
``equiv`` and ``gatesim`` stopped on the missing file; every other check
passed::

    PASS  frozen       7 of 7 items passed, 486 s
            note: clock_tree: frozen.except allows 70 changes
            note: placement: frozen.except allows 9 changes
    PASS  clocks       16 of 16 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 1062 s
            note: not a full proof: 141 of 56553 compare points rest on 20000 random cycles
            (u_clusterer.u_label_map.labels_used[0], ... and 138 more)
    PASS  lvs          12 of 12 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  goals        2 of 2 items passed, 0 s

``signoff run signoff/sps.toml --only size,equiv,gatesim`` on the same build,
once the synthesis had been written, read ``PASS size``, ``PASS equiv`` (6 of
6) and ``PASS gatesim`` (24 of 24), and ``--only size --record`` added the
synthesized count (121,495 cells) to ``runs/signoff.csv``.

Main figures of revision A, against release 1.3's:

==========================  =================  =================
figure                      v1.3 A             v1.4 A
==========================  =================  =================
setup, slow                 +0.306 ns          +0.306 ns
hold, fast                  +0.060 ns          +0.053 ns
synthesized cells           122,142            121,495
placed cells                154,237            154,373
cell area, utilization      2.378 mm2, 66.4%   2.382 mm2, 66.5%
power, workload             101.4 mW           101.7 mW
clock tree power            30.6 mW            30.8 mW
IR drop VDD, VSS            0.388%, 0.350%     0.388%, 0.350%
clock mean, skew (slow)     2.420, 0.162 ns    2.427, 1.057 ns
port skew                   0.070 ns           0.072 ns
clock slew, typical         53.9 ps            95.9 ps
rtl points on random runs   139 of 56,409      141 of 56,553
==========================  =================  =================

The worst hold path runs from ``input_settings[13]`` into
``skid_settings_1[13]``; the worst clock slew is at ``input_settings[10]``.
The skew comes from the 48 new flops, which arrive up to 0.97 ns after the
mean through their tap and bank buffers.

``signoff run signoff/sps_revb.toml --record`` after ``make revb`` on that
revision A, whose ECO changed no instance (``make revb-count``)::

    PASS  frozen       5 of 5 items passed, 592 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  lvs          12 of 12 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1383 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sps_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B reads setup +0.306 ns and hold +0.053 ns, IR drop 0.389% (VDD) and
0.352% (VSS) and 101.7 mW, and its port targets pass. ``make revb-clock`` on
the parasitics of both whole runs puts every clock arrival of B within 2.76 ps
of A's at the slow corner (``u_output_fifo.out_data[10]``) and 1.02 ps at the
fast corner, over 16,940 flop pins and 27 SRAM pins, and its self-test refused
a clock net with twenty times its load.

v1.4 from a clean checkout, and release runs
--------------------------------------------

``make signoff`` on a clean checkout of commit b440b49 (tag ``v1.4``), on an
empty build folder, rebuilt the layout of release 1.3, revision A by the
settings copy ECO and revision B on it, identical to the build above in every
ECO figure (145 instances, 220 nets, 8.06 and 3.55 ps), and read::

    KNOWN PASS: 1165 core cycles and 1 records judged, no control output unknown
    SCAN PASS
    RESET SEEDS PASS 32 of 32 runs passed, 0 listed misses
    COUNT 145 instances added, resized or moved, 0.09% against 0.5%
    ARRIVAL LISTED slow: 473 clock pins moved by over 5 ps or changed clock, the worst
        u_dsp.u_snr_divide.g_stage[7].g_lane[0].quotient[15]$_DFF_P_/CLK by 8.06 ps, listed under reva_clock_slow
    ARRIVAL PASS fast: every clock pin within 5 ps
    LEF PASS the abstract equals the frozen layout's: 376 pins, 28 other lines
    EQUIV exit 0
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults
    ARRIVAL slow: 16940 flop pins, 27 sram pins compared, worst shift 2.76 ps at u_output_fifo.out_data[10]$_DFFE_PN0P_/CLK
    ARRIVAL fast: 16940 flop pins, 27 sram pins compared, worst shift 1.02 ps at u_output_fifo.out_data[4]$_DFFE_PN0P_/CLK

It took 52.5 minutes, with a peak of 17.1 GB. The self-tests that it runs
(the count's, the clock comparison's, the LEF and pin comparisons') refused
their bad inputs. ``.ci/run`` on a clean clone of the same commit, with an
empty HOME, passed in 1,369 s beside it.

On the same databases, one at a time, each with its own ``--out`` folder::

    signoff run signoff/sps.toml --release --out build/signoff_release/sps
    SIGNOFF PASS sps: 31 passed; not applicable: rebuilt, levels, faults        (1,218 s)
    signoff run signoff/sps_revb.toml --release --out build/signoff_release/sps_revb
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults   (1,194 s)

Both left out the kit's extra DRC rules (a release of over 10,000 cells).

v1.3: outline at 66%, FIFO beside the output register
------------------------------------------------------

On the build of commit 8837f20 (run t10 of runs/outline-66.rst),
``signoff run signoff/sps.toml --record`` (1,122 s) and, after ``make revb``,
``signoff run signoff/sps_revb.toml --record`` (1,465 s) wrote
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 327 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    COUNT 0 instances added, resized or moved, 0.00% against 3%
    COUNT PASS
    EQUIV exit 0
    SIGNOFF PASS sps_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    ARRIVAL slow: 16892 flop pins, 27 sram pins compared, worst shift 2.76 ps at u_output_fifo.out_data[10]$_DFFE_PN0P_/CLK
    ARRIVAL PASS slow: every clock pin within 5 ps
    ARRIVAL fast: 16892 flop pins, 27 sram pins compared, worst shift 1.01 ps at u_output_fifo.skid_data[5]$_DFFE_PP_/CLK
    ARRIVAL PASS fast: every clock pin within 5 ps

The die-area goal reads 6,802,216 um2 (at most 6,850,000). Main figures of
both runs, against v1.2's:

==========================  ==================  ==================  ==================
figure                      v1.2 (A)            v1.3 A              v1.3 B
==========================  ==================  ==================  ==================
die                         6.891 mm2           6.802 mm2           6.802 mm2
setup, func, slow           +0.174 ns           +0.306 ns           +0.306 ns
hold, func, fast            +0.022 ns           +0.060 ns           +0.060 ns
standard-cell area          2.353 mm2, 65.1%    2.378 mm2, 66.4%    2.378 mm2, 66.4%
static IR drop, VDD / VSS   0.288% / 0.223%     0.388% / 0.350%     0.389% / 0.352%
power, workload             98.2 mW             101.4 mW            101.4 mW
clock tree power            27.5 mW             30.6 mW             30.6 mW
clock mean arrival, skew    2.544 / 0.240 ns    2.420 / 0.162 ns    2.420 / 0.162 ns
port register skew          0.142 ns            0.070 ns            0.070 ns
wire length                 11.9 m              11.4 m              11.4 m
==========================  ==================  ==================  ==================

The worst setup path of A runs from ``u_clusterer.input_first[53]`` into
``g_reader[3]``'s ``skip_entry[2]`` (+0.306 ns), and the worst hold path from
``u_clusterer.store_even_hit[12]`` into ROW4's ``A_DIN[23]`` (+0.060 ns). The
worst drop is 4.66 mV on ``VDD``, next to the output register. Revision B's
ECO changed no instance on this layout, since its repair found nothing to
repair after the pins moved (``frozen``: 0 changes in each of its five items).

v1.3 from a clean checkout, and release runs
--------------------------------------------

``make signoff`` on a clean checkout of commit d7bfb98 (tag ``v1.3``), on an
empty build folder, ended with exit status 0 after 37 minutes (2,201 s), and
the largest process peaked at 16.1 GB. Its layout equals that of the
``--record`` runs (setup +0.214 ns and hold +0.057 ns in the flow's report,
11 tracks of overflow)::

    KNOWN PASS: 1165 core cycles and 1 records judged, no control output unknown
    SCAN PASS
    RESET SEEDS PASS 28 of 32 runs passed, 4 listed misses
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults
    COUNT 0 instances added, resized or moved, 0.00% against 3%
    COUNT PASS
    EQUIV exit 0
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults
    ARRIVAL PASS slow: every clock pin within 5 ps
    ARRIVAL PASS fast: every clock pin within 5 ps

The worst shift of a clock arrival from A to B is 2.76 ps at the slow corner
(``u_output_fifo.out_data[10]``) and 1.01 ps at the fast corner
(``u_output_fifo.skid_data[5]``).

On the same databases, one at a time, each with its own ``--out`` folder:

``signoff run signoff/sps.toml --release --out build/signoff_release/sps``
(839 s)::

    PASS  slack        39 of 39 items passed, 213 s
    PASS  lvs          12 of 12 items passed, 756 s
    PASS  drc          3 of 3 items passed, 827 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/sps_revb.toml --release --out build/signoff_release/sps_revb``
(960 s)::

    PASS  slack        39 of 39 items passed, 255 s
    PASS  frozen       5 of 5 items passed, 391 s
    PASS  lvs          12 of 12 items passed, 886 s
    PASS  drc          3 of 3 items passed, 945 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults

v1.2: clock-gated register banks
--------------------------------

``make signoff`` on a clean checkout of commit 954bca9 (RTL of 3af0e6c, flow
with the gates placed at their registers) rebuilt revision A from an empty
build folder and ran the four-state and scan shift checks and the whole
sign-off. Every check passed but ``record``, which still compared with v1.1's
figures, so the run stopped before revision B::

    KNOWN PASS: 1165 core cycles and 1 records judged, no control output unknown
    SCAN PASS
    PASS  slack        39 of 39 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 620 s
    PASS  drc          3 of 3 items passed, 1255 s
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL sps (not signed off): 29 passed; failed: record

On the same build, ``signoff run signoff/sps.toml --record`` and, after ``make
revb``, ``signoff run signoff/sps_revb.toml --record`` wrote ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 266 s
    PASS  ir           2 of 2 items passed, 840 s
    SIGNOFF PASS sps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    COUNT 1 instances added, resized or moved, 0.00% against 3%
    COUNT PASS
    EQUIV exit 0
    PASS  frozen       6 of 6 items passed, 513 s
    SIGNOFF PASS sps_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Main figures of both runs, against v1.1's:

==========================  ==================  ==================  ==================
figure                      v1.1 (A)            v1.2 A              v1.2 B
==========================  ==================  ==================  ==================
setup, func, slow           +0.192 ns           +0.174 ns           +0.174 ns
hold, func, fast            +0.069 ns           +0.022 ns           +0.059 ns
synthesized cells           144,578             122,142             122,142
standard-cell area          2.518 mm2, 67.7%    2.353 mm2, 65.1%    2.353 mm2, 65.1%
static IR drop, VDD / VSS   0.201% / 0.169%     0.288% / 0.223%     0.288%
power, workload             118.9 mW            98.2 mW             98.2 mW
clock tree power            28.5 mW             27.5 mW             27.5 mW
clock mean arrival, skew    2.530 / 0.313 ns    2.544 / 0.240 ns    2.544 / 0.240 ns
port register skew          0.130 ns            0.142 ns            0.142 ns
coverage, lines             99.7%               99.7%               99.7%
mutants caught              27 of 30            29 of 30            29 of 30
wire length                 13.1 m              11.9 m              11.9 m
==========================  ==================  ==================  ==================

The worst setup path of A is still the hit-list reader into the window
(``g_reader[2]`` ``queue_read[1]`` to a stored run's ``label[0]``). The worst hold
path is ``u_clusterer.store_time[5]`` into ROW5's ``A_DIN[5]`` at +0.022 ns.
Revision B's ECO added no cell: its hold repair made one hold buffer
(``hold84236``) a delay cell (sg13g2_buf_1 to sg13g2_dlygate4sd2_1) and moved
it, and B's worst hold is +0.059 ns into STATS.

v1.2 from a clean checkout, and release runs
--------------------------------------------

``make signoff`` on a clean checkout of commit 6043dd8 (tag ``v1.2``), on an
empty build folder, ended with exit status 0 after 52 minutes, and the
largest process peaked at 17.4 GB::

    RESET SEEDS PASS 28 of 32 runs passed, 4 listed misses
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults
    COUNT 1 instances added, resized or moved, 0.00% against 3%
    COUNT PASS
    EQUIV exit 0
    PASS  frozen       6 of 6 items passed, 565 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults
    ARRIVAL PASS slow: every clock pin within 5 ps
    ARRIVAL PASS fast: every clock pin within 5 ps

The worst shift of a clock arrival from A to B is 2.50 ps at the slow corner
and 0.83 ps at the fast corner, both at ``u_clusterer.u_label_map.age[390]``.

On the same databases, one at a time, each with its own ``--out`` folder:

``signoff run signoff/sps.toml --release --out build/signoff_release/sps``
(1,274 s)::

    PASS  slack        39 of 39 items passed, 261 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 1243 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/sps_revb.toml --release --out build/signoff_release/sps_revb``
(1,608 s)::

    PASS  slack        39 of 39 items passed, 576 s
    PASS  frozen       6 of 6 items passed, 993 s
    PASS  lvs          12 of 12 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1588 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults

v1.1 runs
---------

Revision A of v1.1, ``signoff run signoff/sps.toml --record`` on the database
built by ``make final gds`` with the flow of commit f32601b (RTL of 86e3a39).
The run took 33 minutes and 15.6 GB of memory on 8 threads, with nothing else
of its size on the machine::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed, 634 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1998 s
    PASS  lvs          12 of 12 items passed, 2012 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the configuration passed. Its main figures:

==========================  ==========================================
figure                      value
==========================  ==========================================
setup, func, slow           +0.192 ns, ``u_clusterer.g_reader[0].u_hit_list.queue_read[0]``
                            to the window's ``label[12]``
hold, func, fast            +0.069 ns, ``u_output_fifo.write_data[68]`` into
                            FIFO2's ``B_DIN[4]``
setup, shift, slow          +0.970 ns
throughput                  313 row cycles (goal at most 332)
synthesized cells           144,578 (sign-off's count)
placed cells                174,382
standard-cell area          2.518 mm2, 67.7% of the core
static IR drop              0.201% on VDD (2.41 mV), 0.169% on VSS
power, workload             118.9 mW (clock tree 28.5 mW)
clock latency, skew         2.530 ns mean arrival, 0.313 ns skew (slow)
port register skew          0.130 ns
coverage                    99.7% of lines, 99.4% of branches
mutants                     90% caught (27 of 30), 95% in control logic
wire length                 13.1 m, 1,504,519 vias, 0 router violations
==========================  ==========================================

Revision B of v1.1, ``signoff run signoff/sps_revb.toml --record`` on the
database that ``make revb`` built from the one above with the ECO scripts of
the same commit::

    PASS  frozen       5 of 5 items passed, 856 s
    PASS  slack        39 of 39 items passed, 660 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  lvs          12 of 12 items passed, 1832 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sps_revb: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change to ports, logic, clock tree, placement or outline.
Setup is +0.186 ns (same path as A), hold +0.069 ns, the IR drop 0.201% and
power 118.9 mW. The clock comparison on the parasitics of both runs (``make
revb-clock``) passed::

    ARRIVAL PASS slow: every clock pin within 5 ps
    ARRIVAL fast: 16892 flop pins, 27 sram pins compared, worst shift 1.13 ps at u_output_fifo.out_data[0]$_DFFE_PN0P_/CLK
    ARRIVAL PASS fast: every clock pin within 5 ps

with a worst shift of 3.08 ps at the slow corner (``u_output_fifo.out_data[63]``).

The whole run of commit 8ee0a2c's layout before it, with ``--record``, passed
every check but ``record``, which failed on the pending row that listed the
record as open; the row was then taken out.

v1.1 from a clean checkout
--------------------------

``make signoff`` on a clean checkout of commit 787e5e9 (flow and ECO scripts of
f32601b), on another build machine of 15 cores with an empty build folder,
rebuilt both revisions and ran both whole sign-offs, without ``--record``. It
ended with exit status 0 after 46 minutes, at a peak of 17.9 GB of memory::

    SCAN PASS
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults
    COUNT 1 instances added, resized or moved, 0.00% against 3%
    COUNT PASS
    EQUIV exit 0
    PASS  frozen       5 of 5 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1175 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults
    ARRIVAL PASS slow: every clock pin within 5 ps
    ARRIVAL PASS fast: every clock pin within 5 ps

The ``record`` check compared each run's 17 figures with ``runs/signoff.csv``
(the ``--record`` runs of f32601b's build above) and found them equal: setup
+0.192 and +0.186 ns, hold +0.069 ns, 2.518 mm2 of cells, 118.9 mW, 313 row
cycles. The clock arrivals moved by at most 3.08 ps (slow) and 1.13 ps (fast),
as before.

Release runs (v1.1)
-------------------

On the same databases, each release run with its own ``--out`` folder, one at a
time:

``signoff run signoff/sps.toml --release --out build/signoff_release/sps``
(1,314 s, 15.4 GB)::

    PASS  slack        39 of 39 items passed, 321 s
    PASS  lvs          12 of 12 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/sps_revb.toml --release --out build/signoff_release/sps_revb``
(1,532 s, 18.9 GB)::

    PASS  slack        39 of 39 items passed, 410 s
    PASS  frozen       5 of 5 items passed, 661 s
    PASS  lvs          12 of 12 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sps_revb: 31 passed; not applicable: rebuilt, levels, faults

In all four runs of this section the sign-off left out the kit's extra DRC
rules (``decks.extra_rules`` is false in a design of over 10,000 cells) and
checked no density; each says so in a note under ``drc``.

v1.0: revision A
----------------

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
func    slow    ``u_clusterer.g_reader[0].u_hit_list.queue_read[0]``        +0.184
                to the window
func    typ     ``cand_ready`` to ``u_output_fifo.out_data[85]``            +2.276
func    fast    ``cand_ready`` to ``u_output_fifo.out_data[85]``            +2.999
shift   slow    ``u_register_port.request_address[5]`` to                   +1.807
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

v1.0: revision B
----------------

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

v1.0: release runs
------------------

``signoff run signoff/sps.toml --release`` on revision A's closing layout
(commit 5e6826f) reads ``SIGNOFF FAIL sps (not signed off): 29 passed; failed:
goals``, since a release allows no open item and the throughput goal is open.

``signoff run signoff/sps_revb.toml --release`` on revision B was stopped after
14 minutes, when the build machine's disk filled, and gave no verdict. Up to
then it had failed ``slack`` (the same -0.008 ns) and passed the other checks it
had reached. With revision B's open items it cannot pass either.
