# Indigirka-SPS

Indigirka-SPS is the single-pulse search block of an FRB search chip. It takes
dedispersed rows of 2,048 samples from the dedisperser, forms boxcar sums at
several widths, normalizes them against a running median and MAD per width and
beam, flags hits, groups them into clusters by friends-of-friends across DM
trials, time and width, and sends each closed cluster to the formatter as a
128-bit record. It is one hardened level (`sps`, top module `sps_top`) on IHP
SG13G2 at 130 MHz, with 19 SRAM macros. It comes in two revisions: A, and B,
which moves the candidate port to the north edge by a scripted ECO on A's
routed database (`eco/`).

![routed layout of revision A](runs/final.png)

Neither revision is signed off. Revision A's whole sign-off run reads `SIGNOFF OPEN`: every
check passes but the throughput goal (row_cycles 336 against 332), which is
listed in `signoff/pending`. Revision B's whole run failed on that goal and on
a setup miss of 0.008 ns at two label-map endpoints, both now listed, and its
clock arrivals move by more than the 5 ps that the frozen tree allows. The
RTL is frozen at commit b16d7d2.

## Targets

Figures come from the whole sign-off runs of commit 129a817 (A) and a771adb (B) (revision A:
`signoff run signoff/sps.toml`; revision B: `signoff run signoff/sps_revb.toml`),
unless the run column names another. Timing is at the slow corner (1.08 V,
125 C, 5% OCV, 0.23 ns setup uncertainty, extracted wires at maximum RC) for
setup and at the fast corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.184 ns, hold +0.088 ns | setup -0.008 ns (2 endpoints), hold +0.088 ns | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | all met | met; `cand_*` out +0.435 ns, `cand_ready` in +0.286 ns in `make revb` (a771adb) | sign-off `slack`, `make revb` |
| throughput | row_cycles <= 332 | 336 | same RTL | bench `+case=workload` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 141,453 synthesized, 174,062 placed | 129 buffers added | sign-off `size`, `placement` |
| utilization | 66% (65.5% to 66.5%) | 67.4% (2.499 mm2 of cells) | 67.5% | sign-off `placement` |
| outline | 3:2, die at most 6.9 mm2 | 3215.04 x 2143.26 um, 6.891 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 879 tracks | n/a | routing stage of run r8 (flow of 033c199), `6_groute_overflow.rpt` |
| routing | no DRC, Metal1 to Metal5 | 0 router violations, 0 antenna | 0 router violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass (the kit's extra rules and density not run) | pass | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.16%, fed over every TopMetal1 strap | 0.16% | sign-off `ir` |
| power | reported | 117.5 mW on the workload | 117.5 mW | sign-off `power` |
| clock tree | built, skew bounded | clk 2.38 to 2.65 ns slow, flop skew 0.277 ns | frozen | final stage report of run r8 |
| ECO | at most 3% of instances, no register, clock arrival within 5 ps | n/a | 129 cells added (0.07%), no register; 5,490 clock pins over 5 ps (worst 22.5 ps) | `make revb-count`, `make revb-clock` on both whole runs |
| function | lock, design, bench, coverage, mutants | all pass; 99.6% of lines, 99.0% of branches; mutants 93% and 95% | same RTL | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass | all pass; `frozen` passes | sign-off, `make revb-equiv` |
| scan | 17 chains shift | 16 chains of 1,049 to 1,050 flops and one of 79 pass | same chains | `make scan-shift` on run r8 |
| four-state | no control output unknown after reset | pass | same RTL | `make known` at 129a817 |

## Open items

They stand in `signoff/pending` with their figures, and each has had three
attempts (runs/throughput.rst, runs/closure.rst, runs/revb-eco.rst):

- throughput: row_cycles 336 against 332. The clusterer takes one hit per cycle
  behind its hit queue, and the workload's three rows at the 512-hit limit take
  2,207 of its 11,413 cycles (specification, Known limit);
- utilization: 67.4% against 66%, with the die fixed at 6.891 mm2;
- global-route overflow: 879 tracks at the top of the clusterer's strip
  (19,566 in the first full pass); detailed routing closes with no violation;
- revision B's setup: -0.008 ns at two label-map endpoints, which the
  ECO's new `cand_*` wires run beside; the ECO may repair only the port paths;
- revision B's clock arrivals: 5,490 register clock pins moved by more than
  5 ps at the slow corner (worst 22.5 ps), 2,041 at the fast corner;
- DR13 (design review): the output register stands beside FIFO3, not in the
  north band, which is the cause of both of revision B's items above.

Weaknesses not covered by a sign-off check: mutant survivor `read_pending`
of the output FIFO is not argued in full (tb/README.rst); a row of sparse hits after a stored
row of interleaved lone hits can take more than 332 cycles (design review,
DR20); no antenna diodes guard the SRAM inputs, whose abstracts carry no antenna
values; crosstalk is not timed; the kit's extra and density DRC rules were not
run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking top-level testbench, the four-state bench and the scan shift bench |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model |
| `constraints/` | the SDC for both modes (`func`, `shift`) |
| `flow/` | the layout scripts, stage by stage |
| `tools/` | the tool-specific parts: synthesis script, make include, hooks, versions |
| `eco/` | revision B's ECO, its SDC patch and its own checks |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | specification, interface note, integration note, design review |
| `runs/` | the table of runs, their records and the sign-off record |
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

- the model's self-checks, and a check that the committed cases equal the
  generator's output;
- the sign-off command's function checks (lock, design, bench with twelve
  runs, coverage, mutants);
- the four-state run and its self-test on a copy with one reset removed;
- the flow at full size through the final stage: synthesis, floorplan,
  placement with scan stitching, clock trees, global and detailed routing, the
  repair on the routed design and fill;
- the sign-off command's size, structure, crossings and gate-level checks on
  the routed netlist, the scan shift of every chain and its self-test;
- the flow's check of slack in both modes and corners, utilization,
  unconstrained endpoints, global-route overflow and router violations against
  `signoff/pending`, the layout target check and its self-test, the early
  sign-off on the placed DEF, and the equivalence check of the routed netlist
  against the RTL;
- revision B's ECO through detailed routing and fill, its instance count and
  the count's self-test, the early sign-off on its routed DEF and the
  equivalence check of its netlist.

A clean run of `.ci/run` took 25 minutes on the 15-core build machine
(commit 129a817, with a whole sign-off run beside it), and reproduced the
routed figures of both revisions.

`make signoff` builds everything from a clean checkout to the GDS, runs the
four-state check and the scan shift, and then the whole `signoff run
signoff/sps.toml`, whose report lands in `build/signoff/sps/`. It then builds
revision B, runs its instance count and equivalence check, its whole sign-off
(`build/signoff/sps_revb/`) and the comparison of clock arrivals between the two
runs' extractions. Excerpts of both are in `runs/signoff-excerpts.rst`. `make
views` builds the hand-off views of both revisions into `build/views/`, and
`doc/integration.rst` describes them. Every stage of the flow keeps its database
under `build/sps/` and runs again only when the content of its inputs changes;
the thread count (`THREADS`, 8) is one of them, since results repeat only at a
fixed count.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
