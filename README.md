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

Both revisions are signed off: `make signoff` on a clean checkout of commit
787e5e9, on an empty build folder, read `SIGNOFF PASS sps` and `SIGNOFF PASS
sps_revb`, and the project's own checks that it runs passed (four-state, scan
shift, revision B's instance count, equivalence and clock arrivals). The flow
and ECO scripts of that commit are those of commit f32601b, whose build gave the
same figures. On the same build `make flow-check` (slack in both modes and
corners, utilization, unconstrained endpoints, overflow and router violations
against `signoff/pending`), `make check-layout` (624 items) and the self-tests
of the layout check, the scan shift, the four-state run and the clock
comparison passed.
Two of the project's own targets stay open: utilization (67.7% against 66%)
and global-route overflow (1,586 tracks, against none).
Release 1.1 is tag `v1.1`; it adds records and documents to commit 787e5e9 and
changes no input of the flow, the ECO or the sign-off configurations.

The RTL is frozen at commit 86e3a39. Since v1.0 the clusterer takes two hits of
one sample per cycle (pair intake), the LINK copy travels with the header, the
output register stands in the north band, revision A's candidate pins and wires
lie in a cell-free strip along the north edge, and revision B's ECO routes only
the nets it changes. See runs/area-congestion.rst, runs/revb-eco.rst and
runs/throughput.rst.

## Targets

The figures come from the whole sign-off runs that `make signoff` made on a
clean checkout of commit 787e5e9 (flow and ECO scripts of commit f32601b;
excerpts in runs/signoff-excerpts.rst), unless the run column names another.
They equal those of the runs `signoff run signoff/sps.toml --record` and
`signoff run signoff/sps_revb.toml --record` on the build of f32601b, and
sign-off's `record` check, which compares them with `runs/signoff.csv`, passed
17 of 17 items in both.
Timing is at the slow corner (1.08 V, 125 C, 5% OCV, 0.23 ns setup
uncertainty, extracted wires at maximum RC) for setup and at the fast corner
for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.192 ns, hold +0.069 ns | setup +0.186 ns, hold +0.069 ns | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met | met | sign-off `slack`, `sdc` |
| throughput | row_cycles <= 332 | 313 (336 in v1.0) | 313 | sign-off `bench`, `goals` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 144,578 synthesized, `size` passes | 1 cell added | sign-off `size`, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 67.7% (2.518 mm2 of cells), open | same, 1 hold buffer added | sign-off `placement` |
| outline | 3:2, die at most 6.9 mm2 | 3215.04 x 2143.26 um, 6.891 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 1,586 tracks, open | n/a (ECO routes) | `6_groute_overflow.rpt` of 787e5e9's build |
| routing | no DRC, Metal1 to Metal5 | 0 violations, 0 antenna | 0 violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.201% (VDD), 0.169% (VSS) | 0.201%, 0.169% | sign-off `ir` |
| power | reported | 118.9 mW on the workload (clock tree 28.5 mW) | 118.9 mW | sign-off `power` |
| clock tree | built, skew bounded | clk mean arrival 2.530 ns, skew 0.313 ns (slow) | frozen | sign-off `clocks` |
| ECO | at most 3% of instances, no register, clock arrival within 5 ps | n/a | 1 instance (0.00%), no register; arrival within 3.08 ps slow, 1.13 ps fast | `make revb-count`, `make revb-clock` on both runs' parasitics |
| function | lock, design, bench, coverage, mutants | all pass; coverage 99.7% of lines, mutants 27 of 30 and 19 of 20 | same RTL, all pass | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass | all pass, `frozen` too | sign-off, `make revb-equiv` |
| scan | 17 chains shift | pass | same chains | `make scan-shift` in `make signoff` of 787e5e9 |
| four-state | no control output unknown after reset | pass | same RTL | `make known` in `make signoff` of 787e5e9 |

## Open items

They stand in `signoff/pending` with their figures and attempts:

- utilization: 67.7% against 66%, with the die fixed at 6.891 mm2
  (runs/area-congestion.rst);
- global-route overflow: 1,586 tracks; detailed routing closes with no
  violation.

The release runs `signoff run signoff/sps.toml --release` and `signoff run
signoff/sps_revb.toml --release` on the same databases, each with its own
`--out` folder, read `SIGNOFF PASS sps: 30 passed` (1,314 s) and `SIGNOFF PASS
sps_revb: 31 passed` (1,532 s). In every run the sign-off leaves out the kit's
extra DRC rules (a design of over 10,000 cells) and checks no density.

Weaknesses not covered by a sign-off check: a row of sparse hits after a
stored row of interleaved lone hits can take more than 332 cycles (design
review, DR20); pairing at odd width counts (DR29); THRESH and STEPS are copied
when a header leaves the skid buffer, not when it is taken, so a register write
that lands while a header waits there differs from the model; crosstalk is not
timed; the kit's extra and density DRC rules were not run.

The SRAM inputs' antennas are checked. The SRAM LEF files give every input pin
its gate area and the metal inside the macro, and the router's antenna check and
repair judge the nets into the SRAMs at those pins. `make sram-antenna` checks
each of those nets alone: on the build of commit 787e5e9 all 1,454 nets and
5,568 SRAM input pins were checked, none breaks the rule, so no diode sits on
them, and the tightest is `B_DIN[16]` of `u_clusterer.u_ct1` at 194.86 of 200
on Metal3 (97.4%).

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
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture, cell area by class |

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

`.ci/run` on a clean checkout of commit 396ed36, with an empty HOME and
nothing else running on the build machine, passed in 1,292 s (22 minutes);
CI of commit 787e5e9 passed in 1,379 s.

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

On the 15-core build machine, `make signoff` of commit 787e5e9 from an empty
build folder took 46 minutes, with a peak of 17.9 GB of memory: the flow from
synthesis to the GDS 2.2 minutes, revision B's ECO 2.5, and each whole sign-off
run about 20 (A 1,172 s, B 1,175 s); on the build machine of earlier sessions
the flow took 17 minutes and a sign-off run 33. The sign-off runs run one at a
time. `make signoff` leaves 13 GB under `build/` (the flow's databases 2.7 GB,
revision B's 1.9 GB, the sign-off folders of A and B 3.6 and 4.1 GB), and
`make views` adds 3.6 GB. A `--release` run needs the same room as the whole run
of its revision, in the folder that `--out` names, or in the whole run's folder,
which it empties and refills.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
