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

Release 1.3 lays revision A out on the outline that 66% gives for the routed
cells of v1.2: a 3:2 die of 3196.32 x 2128.14 um (6.802 mm2, against 6.891).
The output FIFO moved from the south edge to the top of the east column,
beside the output register that it feeds, which took away the FIFO row, its
channel, the corridor that carried its read data north and the blockage of
the north band east of the register. Each remaining blockage is sized from the
wires it carries, and the TopMetal1 straps stand 120 um apart instead of 60
(specification, Floorplan; design review, DR36 to DR41; runs/outline-66.rst).
The RTL stays frozen at commit 3af0e6c, and revision B is made again by ECO on
the new revision A.

Both revisions are signed off on the build of commit 8837f20, whose flow
inputs are those of this commit: `signoff run signoff/sps.toml --record` read
`SIGNOFF PASS sps` (29 passed) and, after `make revb`, `signoff run
signoff/sps_revb.toml --record` read `SIGNOFF PASS sps_revb` (30 passed), and
together they wrote `runs/signoff.csv`. `make signoff` on a clean checkout of
commit d7bfb98 (tag `v1.3`), on an empty build folder, then read `SIGNOFF
PASS sps` (30 passed, `record` 17 of 17) and `SIGNOFF PASS sps_revb` (31
passed), with the four-state run, the scan shift, the random start resets
(the four listed misses), revision B's instance count, equivalence and clock
arrivals passing, in 37 minutes. On that build the project's own checks
passed: revision B's instance count (no change) and equivalence, the clock
arrivals of B against A (2.76 ps slow, 1.01 ps fast), clock spread, SRAM
antennas, the layout check (625 items) and its self-test, the flow check, the
overflow places' self-test and the views of both revisions with their
self-test. The utilization target, open in v1.2, is met at 66.4%; global-route
overflow stays open at 11 tracks against none.

## Targets

The figures come from the runs `signoff run signoff/sps.toml --record` and
`signoff run signoff/sps_revb.toml --record` on the build of commit 8837f20
(run t10 of runs/outline-66.rst; revision B by `make revb` on it; excerpts in
runs/signoff-excerpts.rst), unless the run column names another. v1.2's
figures, from the make signoff of commit 6043dd8, stand beside them where the
release changed them. Timing is at the slow corner (1.08 V, 125 C, 5% OCV,
0.23 ns setup uncertainty, extracted wires at maximum RC) for setup and at the
fast corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.306 ns, hold +0.060 ns (v1.2: +0.174, +0.022) | setup +0.306 ns, hold +0.060 ns (v1.2: +0.174, +0.059) | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met | met | sign-off `slack`, `sdc` |
| throughput | row_cycles <= 332 | 313 | 313 | sign-off `bench`, `goals` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 122,142 synthesized, `size` passes | no cell added | sign-off `size`, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 66.4%, 2.378 mm2 of cells (v1.2: 65.1%, 2.353 mm2) | same | sign-off `placement`, `make flow-check` |
| outline | 3:2, die at most 6.85 mm2 | 3196.32 x 2128.14 um, 6.802 mm2 (v1.2: 3215.04 x 2143.26, 6.891) | same | sign-off `goals`, `placement` |
| placement blockages | sized from what they carry | 0.669 mm2, 10.5% of the core (v1.2: 1.263 mm2, 19.6%) | same | `2_floorplan.log`, runs/outline-66.rst |
| global route | no overflow at the flow's capacities | 11 tracks, open (v1.2: 1,795) | n/a (ECO routes) | `6_groute_overflow.rpt`, `make overflow-places` |
| setup repair | reported | 0.170 mm2 (v1.2: 0.166 mm2) | same | `make repair-by-unit` |
| routing | no DRC, Metal1 to Metal5 | 0 violations, 0 antenna | 0 violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.388% (VDD), 0.350% (VSS) (v1.2: 0.288%, 0.223%) | 0.389% (VDD), 0.352% (VSS) | sign-off `ir` |
| power | reported | 101.4 mW on the workload, clock tree 30.6 mW (v1.2: 98.2 and 27.5 mW) | 101.4 mW | sign-off `power` |
| clock tree | built, skew bounded | clk mean arrival 2.420 ns, skew 0.162 ns (v1.2: 2.544, 0.240); 146 clock gates | frozen | sign-off `clocks`; `make clock-spread` reads 2.420 and 0.162 ns |
| ECO | at most 3% of instances, no register, clock arrival within 5 ps | n/a | no instance added, resized or moved (0.00%); arrival within 2.76 ps slow, 1.01 ps fast (v1.2: 1 instance, 2.50, 0.83) | `make revb-count`, `make revb-clock` |
| function | lock, design, bench, coverage, mutants | all pass; coverage 99.7% of lines, mutants 29 of 30 and 19 of 20 | same RTL, all pass | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass | all pass, `frozen` too | sign-off, `make revb-equiv` |
| scan | 17 chains shift | pass | same chains | `make scan-shift` |
| four-state | no control output unknown after reset | pass | same RTL | `make known` |
| random start resets | register and reset tests from seeds 1 to 16 | pass but 4 listed runs | same RTL | `make reset-seeds` |

The worst setup path of A runs from the clusterer's `input_first` into a hit
list reader's `skip_entry`; the normalizer's deviation loop, v1.2's worst,
reads +0.330 ns in the flow's report. The worst hold path is
`u_clusterer.store_even_hit[12]` into ROW4's `A_DIN[23]` at +0.060 ns.

The mean clock arrival fell by 124 ps and the skew by 78 ps, although the FIFO
and its capture flops now stand at the corner farthest from the clk pin. The
workload's power rose by 3.2 mW, 3.1 mW of it in the clock tree, which has 204
buffers more (3,522 against 3,318) to reach the FIFO in the north-east and the
clusterer's logic under ROW7. The static drop rose with the strap pitch, to
0.388%, under the 0.6% that the specification estimated.

## Open items

They stand in `signoff/pending` with their figures and attempts:

- global-route overflow: 11 tracks, one or two on Metal2 at each of four macro
  corners where a ROW pair's channel meets the strip, and at one strap pair.
  v1.2's four places of overflow (1,732 of its 1,795 tracks) read 0, 0, 0 and
  1 after their fixes (runs/outline-66.rst). Detailed routing closes with no
  violation;
- random start resets: four runs of `make reset-seeds` (seeds 13 and 14 of both
  tests) stop on the STATS read assertion at the first clock edge, before the
  reset takes effect in the two-state simulator, as on v1.1's RTL.

The release runs `signoff run signoff/sps.toml --release` and `signoff run
signoff/sps_revb.toml --release` on the databases of that `make signoff`, each
with its own `--out` folder, read `SIGNOFF PASS sps: 30 passed` (839 s) and
`SIGNOFF PASS sps_revb: 31 passed` (960 s); excerpts are in
runs/signoff-excerpts.rst.

In every sign-off run the kit's extra DRC rules are left out (a design of over
10,000 cells) and no density is checked.

Weaknesses not covered by a sign-off check: a row of sparse hits after a
stored row of interleaved lone hits can take more than 332 cycles (design
review, DR20); pairing at odd width counts (DR29); THRESH and STEPS are copied
when a header leaves the skid buffer, not when it is taken, so a register write
that lands while a header waits there differs from the model; the random start
check does not notice a beat gate of the ingress left shut in reset (its
self-test uses the arrival gate); the stub strips keep cells out but not other
wires, and revision B's clock rule rests on the arrival comparison alone
(DR37); the RTL's comment on the output FIFO's write registers still places
them on the south edge; crosstalk is not timed; the kit's extra and density
DRC rules were not run.

The SRAM inputs' antennas are checked. The SRAM LEF files give every input pin
its gate area and the metal inside the macro, and the router's antenna check and
repair judge the nets into the SRAMs at those pins. `make sram-antenna` checks
each of those nets alone: on the build of commit 8837f20 all 1,384 nets and
5,568 SRAM input pins were checked, none breaks the rule, so no diode sits on
them, and the tightest is `A_DIN[6]` of ROW5 at 193.64 of 200 on Metal4
(96.8%; v1.2: `A_DIN[27]` of STATS at 193.26 on Metal4).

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
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture, overflow places, cell area by class and by unit, logic split by unit, clock spread, random start reset check |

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

`.ci/run` on a clean checkout of commit d7bfb98 (v1.3), with an empty HOME,
passed in 865 s (15 minutes), while `make signoff` of the same commit ran
beside it on the build machine. v1.2's (commit 6043dd8) passed in 1,273 s.

`make signoff` builds everything from a clean checkout to the GDS, runs the
four-state check, the scan shift and the random start reset check, and then
the whole `signoff run
signoff/sps.toml`, whose report lands in `build/signoff/sps/`. It then builds
revision B, runs its instance count and equivalence check, its whole sign-off
(`build/signoff/sps_revb/`) and the comparison of clock arrivals between the two
runs' extractions. Excerpts of both are in `runs/signoff-excerpts.rst`. `make
views` builds the hand-off views of both revisions into `build/views/`, and
`doc/integration.rst` describes them. `make overflow-places` lists the global
route's places of overflow with the nets that pass there, and `make
repair-by-unit` each cell class's area by unit. Every stage of the flow keeps its database
under `build/sps/` and runs again only when the content of its inputs changes;
the thread count (`THREADS`, 8) is one of them, since results repeat only at a
fixed count.

On the 15-core build machine, the flow of commit 8837f20 from its synthesized
netlist took under 3 minutes to the GDS, revision B's ECO 2 and `make views`
2 at four threads; the whole sign-off runs took 1,122 s (A) and 1,465 s (B).
`make signoff` of commit d7bfb98 (v1.3) took 37 minutes in all, with a peak of
16.1 GB of memory (v1.2: 52 minutes). The sign-off runs run one at a time. `make signoff` leaves
about 13 GB under `build/`, and `make views` adds 3.6 GB. A `--release` run
needs the same room as the whole run of its revision, in the folder that
`--out` names, or in the whole run's folder, which it empties and refills.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
