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

Release 1.2 puts 10,197 of the 16,892 flops behind 144 clock gates of their
register banks, in place of the multiplexers that held their values (RTL of
commit 3af0e6c; specification, Clock gating of register banks). That took
0.165 mm2 out of the routed cells and 21 mW out of the workload's power, for
the utilization of 67.7% that v1.1 left open (runs/hold-logic.rst,
runs/gated-banks.rst). Revision B is made again by ECO on the new revision A.

Both revisions are signed off. `make signoff` on a clean checkout of commit
6043dd8 (tag `v1.2`), on an empty build folder, read `SIGNOFF PASS sps` (30
passed, `record` 17 of 17) and `SIGNOFF PASS sps_revb` (31 passed), and every
own check that it runs passed: four-state, scan shift, random start resets,
revision B's instance count, equivalence and clock arrivals (2.50 ps slow,
0.83 ps fast). It took 52 minutes. Its figures equal those of the table below.

Before that, `make signoff` on a clean checkout of commit
954bca9, on an empty build folder, ran every check of revision A and failed
only sign-off's `record`, because `runs/signoff.csv` still held v1.1's
figures. `signoff run signoff/sps.toml --record` and `signoff run
signoff/sps_revb.toml --record` on that build, with revision B made by `make
revb`, then read `SIGNOFF PASS sps` and `SIGNOFF PASS sps_revb` and wrote the
csv that this commit holds. The project's own checks passed: four-state and scan
shift in that `make signoff`; random start resets on this
checkout; revision B's instance count and equivalence on that build; and
`make flow-check`, `make check-layout` (624 items), clock arrivals, clock
spread, SRAM antennas and the self-tests of the layout check, the scan shift,
the four-state run, the instance count and the clock comparison on the build of a clean clone of commit
39076d2, whose flow and ECO inputs equal those of 954bca9 and whose layout came
out the same (2,353,014 um2, 1,795 tracks). Two of the project's own targets stay open:
utilization, now 65.1%, under the range of 65.5% to 66.5%, and global-route
overflow (1,795 tracks, against none).

The RTL is frozen at commit 3af0e6c. The README of release 1.1 (tag `v1.1`)
describes the pair intake, the output register in the north band and the stub
strip, which stay as they were.

## Targets

The figures come from the runs `signoff run signoff/sps.toml --record` and
`signoff run signoff/sps_revb.toml --record` on the build that `make signoff`
made on a clean checkout of commit 954bca9 (excerpts in
runs/signoff-excerpts.rst), unless the run column names another. v1.1's
figures, from the make signoff of commit 787e5e9, stand beside them where the
release changed them. Timing is at the slow corner (1.08 V, 125 C, 5% OCV,
0.23 ns setup uncertainty, extracted wires at maximum RC) for setup and at the
fast corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.174 ns, hold +0.022 ns (v1.1: +0.192, +0.069) | setup +0.174 ns, hold +0.059 ns | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met | met | sign-off `slack`, `sdc` |
| throughput | row_cycles <= 332 | 313 | 313 | sign-off `bench`, `goals` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 122,142 synthesized (v1.1: 144,578), `size` passes | no cell added | sign-off `size`, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 65.1%, 2.353 mm2 of cells, open (v1.1: 67.7%, 2.518 mm2) | same | sign-off `placement` |
| outline | 3:2, die at most 6.9 mm2 | 3215.04 x 2143.26 um, 6.891 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 1,795 tracks, open (v1.1: 1,586) | n/a (ECO routes) | `6_groute_overflow.rpt` of 954bca9's build |
| routing | no DRC, Metal1 to Metal5 | 0 violations, 0 antenna | 0 violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.288% (VDD), 0.223% (VSS) | 0.288% (VDD) | sign-off `ir` |
| power | reported | 98.2 mW on the workload, clock tree 27.5 mW (v1.1: 118.9 and 28.5 mW) | 98.2 mW | sign-off `power` |
| clock tree | built, skew bounded | clk mean arrival 2.544 ns, skew 0.240 ns (v1.1: 2.530, 0.313); 146 clock gates | frozen | sign-off `clocks`; `make clock-spread` reads 2.544 and 0.241 ns |
| ECO | at most 3% of instances, no register, clock arrival within 5 ps | n/a | 1 instance resized and moved (0.00%), no register; arrival within 2.50 ps slow, 0.83 ps fast (v1.1: 3.08, 1.13) | `make revb-count`, `make revb-clock` |
| function | lock, design, bench, coverage, mutants | all pass; coverage 99.7% of lines, mutants 29 of 30 and 19 of 20 | same RTL, all pass | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass | all pass, `frozen` too | sign-off, `make revb-equiv` |
| scan | 17 chains shift | pass | same chains | `make scan-shift` |
| four-state | no control output unknown after reset | pass | same RTL | `make known` |
| random start resets | register and reset tests from seeds 1 to 16 | pass but 4 listed runs | same RTL | `make reset-seeds` |

The mean clock arrival rose by 14 ps: the gated banks add a gate and its branch
below the normalizer's and the clusterer's unit gates, and the tree brings
every branch to the latency of the deepest (runs/gated-banks.rst).

## Open items

They stand in `signoff/pending` with their figures and attempts:

- utilization: 65.1%, under the range of 65.5% to 66.5%, with the die fixed at
  6.891 mm2. The gates took out more than the excess of v1.1, and no cell is
  added to reach the range (runs/gated-banks.rst);
- global-route overflow: 1,795 tracks; detailed routing closes with no
  violation;
- random start resets: four runs of `make reset-seeds` (seeds 13 and 14 of both
  tests) stop on the STATS read assertion at the first clock edge, before the
  reset takes effect in the two-state simulator, as on v1.1's RTL.

The release runs `signoff run signoff/sps.toml --release` and `signoff run
signoff/sps_revb.toml --release` on the databases of that `make signoff`, each
with its own `--out` folder, read `SIGNOFF PASS sps: 30 passed` (1,274 s) and
`SIGNOFF PASS sps_revb: 31 passed` (1,608 s).

In every sign-off run the kit's extra DRC rules are left out (a design of over
10,000 cells) and no density is checked.

Weaknesses not covered by a sign-off check: a row of sparse hits after a
stored row of interleaved lone hits can take more than 332 cycles (design
review, DR20); pairing at odd width counts (DR29); THRESH and STEPS are copied
when a header leaves the skid buffer, not when it is taken, so a register write
that lands while a header waits there differs from the model; the random start
check does not notice a beat gate of the ingress left shut in reset (its
self-test uses the arrival gate); hold at the fast corner is +0.022 ns in
revision A; crosstalk is not timed; the kit's extra and density DRC rules were
not run.

The SRAM inputs' antennas are checked. The SRAM LEF files give every input pin
its gate area and the metal inside the macro, and the router's antenna check and
repair judge the nets into the SRAMs at those pins. `make sram-antenna` checks
each of those nets alone: on the build of commit 954bca9 all 1,460 nets and
5,568 SRAM input pins were checked, none breaks the rule, so no diode sits on
them, and the tightest is `A_DIN[27]` of STATS at 193.26 of 200 on Metal4
(96.6%; v1.1: `B_DIN[16]` of CT1 at 194.86 on Metal3).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking top-level testbench, the four-state bench and the scan shift bench |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model; `row_cycles.py` prints the workload's cycles per row |
| `constraints/` | the SDC for both modes (`func`, `shift`) |
| `flow/` | the layout scripts, stage by stage |
| `tools/` | the tool-specific parts: synthesis script, make include, hooks, versions |
| `eco/` | revision B's ECO, its SDC patch and its own checks |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | specification, interface note, integration note, design review |
| `runs/` | the table of runs, their records and the sign-off record |
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture, cell area by class, logic split by unit, clock spread, random start reset check |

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

`.ci/run` on a clean checkout of commit 6043dd8 (v1.2), with an empty HOME,
passed in 1,273 s (21 minutes), while `make signoff` of the same commit ran
beside it on the build machine. v1.1's (commit 396ed36) passed in 1,292 s
alone.

`make signoff` builds everything from a clean checkout to the GDS, runs the
four-state check, the scan shift and the random start reset check, and then
the whole `signoff run
signoff/sps.toml`, whose report lands in `build/signoff/sps/`. It then builds
revision B, runs its instance count and equivalence check, its whole sign-off
(`build/signoff/sps_revb/`) and the comparison of clock arrivals between the two
runs' extractions. Excerpts of both are in `runs/signoff-excerpts.rst`. `make
views` builds the hand-off views of both revisions into `build/views/`, and
`doc/integration.rst` describes them. Every stage of the flow keeps its database
under `build/sps/` and runs again only when the content of its inputs changes;
the thread count (`THREADS`, 8) is one of them, since results repeat only at a
fixed count.

On the 15-core build machine, the flow of commit 954bca9 from an empty build
folder took 4 minutes from synthesis to the GDS, revision B's ECO about 3 and
`make views` under 1; a whole sign-off run took about 21 minutes (A 1,255 s, B
1,258 s). `make signoff` of commit 787e5e9 (v1.1) took 46 minutes in all,
with a peak of 17.9 GB of memory. The sign-off runs run one at a
time. `make signoff` leaves 13 GB under `build/` (the flow's databases 2.7 GB,
revision B's 1.9 GB, the sign-off folders of A and B 3.6 and 4.1 GB), and
`make views` adds 3.6 GB. A `--release` run needs the same room as the whole run
of its revision, in the folder that `--out` names, or in the whole run's folder,
which it empties and refills.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
