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

![placed floorplan of revision A, cells coloured by unit](runs/floorplan.png)

Neither revision is signed off. Revision A's whole sign-off run of commit
8ee0a2c passed every check that it reached (27, slack and electrical among
them) and was then stopped by the machine's memory limit while three runs shared
it, before IR drop, DRC, LVS, goals and the record; the throughput goal, which
failed in v1.0, now measures 313 against 332. Revision B passed every check of
its partial run. The project's own items still open are utilization, global-route
overflow and revision B's clock arrivals.

The RTL is frozen at commit 86e3a39. Since v1.0 the clusterer takes two hits of
one sample per cycle (pair intake), the LINK copy travels with the header, the
output register stands in the north band, and revision B's ECO routes only the
nets it changes. See runs/area-congestion.rst, runs/revb-eco.rst and
runs/throughput.rst.

## Targets

Revision A's figures come from the whole sign-off run of commit 8ee0a2c
(`signoff run signoff/sps.toml --record`, stopped before its end, so runs/signoff.csv still holds v1.0's figures), revision B's from `make revb` on
that database and the partial run `signoff run signoff/sps_revb.toml --only
lock,design,bench,goals,frozen,equiv,slack,electrical,corners,parasitics,routing,antenna,placement`,
unless the run column names another. Timing is at the slow corner (1.08 V,
125 C, 5% OCV, 0.23 ns setup uncertainty, extracted wires at maximum RC) for
setup and at the fast corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.180 ns, hold +0.047 ns | setup +0.186 ns, hold +0.047 ns | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met (8ee0a2c) | met in the partial run of 8ee0a2c | sign-off `slack` |
| throughput | row_cycles <= 332 | 313 (336 in v1.0) | 313, `goals` passes | bench `+case=workload` in A's run of eba71d5 and B's partial run of 8ee0a2c |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 144,597 synthesized, `size` passes | no cell added | `make synth` and sign-off `size` of 8ee0a2c, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 68.0% (2.538 mm2 of cells), open | same cells, 139 resized | final stage report of 8ee0a2c |
| outline | 3:2, die at most 6.9 mm2 | 3215.04 x 2143.26 um, 6.891 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 1,120 tracks, open | n/a | `6_groute_overflow.rpt` of 8ee0a2c |
| routing | no DRC, Metal1 to Metal5 | 0 router violations, 0 antenna | 0 router violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | not reached (run stopped) | not run | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | not reached (run stopped) | not run | sign-off `ir` |
| power | reported | check passed (8ee0a2c); 119.5 mW on the workload in the run of eba71d5 | not run | sign-off `power` |
| clock tree | built, skew bounded | clk 2.38 to 2.65 ns slow, flop skew 0.27 ns | frozen | final stage report of 8ee0a2c |
| ECO | at most 3% of instances, no register, clock arrival within 5 ps | n/a | 139 instances (0.08%), no register; arrival 17.4 ps slow, 7.1 ps fast (flow's RC), open | `make revb-count`, `make revb-clock-flow` |
| function | lock, design, bench, coverage, mutants | all pass (8ee0a2c); mutants 27 of 30 and 19 of 20 (`--only mutants` on 86e3a39) | same RTL | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass (8ee0a2c) | `frozen` and `equiv` pass (8ee0a2c) | sign-off |
| scan | 17 chains shift | pass | same chains | `make scan-shift` on 8ee0a2c |
| four-state | no control output unknown after reset | pass | same RTL | `make known` on 86e3a39 |

## Open items

They stand in `signoff/pending` with their figures and attempts:

- utilization: 68.0% against 66%, with the die fixed at 6.891 mm2
  (runs/area-congestion.rst);
- global-route overflow: 1,120 tracks; detailed routing closes with no
  violation;
- the record: runs/signoff.csv still holds v1.0's figures, since no whole run
  of v1.1 recorded its own;
- revision B's clock arrivals: 1,440 register clock pins earlier by more than
  5 ps at the slow corner (worst 17.4 ps), 436 at the fast corner, because A's
  candidate wires to its east pins cross the label map's clock leaves
  (runs/revb-eco.rst).

Not run in this round: revision B's whole sign-off (so its DRC, LVS, IR drop
and power, and the clock comparison on sign-off's extraction), the `--release`
runs of both revisions, and `make views` for the v1.1 databases (the views and
doc/integration.rst still describe v1.0). Weaknesses not covered by a sign-off
check: a row of sparse hits after a stored row of interleaved lone hits can
take more than 332 cycles (design review, DR20); pairing at odd width counts
(DR29); no antenna diodes guard the SRAM inputs, whose abstracts carry no
antenna values; crosstalk is not timed; the kit's extra and density DRC rules
were not run.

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

A clean run of `.ci/run` of commit ecd1782 passed in 29 minutes (1,737 s) on
the 15-core build machine with nothing else running.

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
