# Indigirka-SPS

Indigirka-SPS is the single-pulse search block of an FRB search chip. It takes
dedispersed rows of 2,048 samples from the dedisperser, forms boxcar sums at
several widths, normalizes them against a running median and MAD per width and
beam, flags hits, groups them into clusters by friends-of-friends across DM
trials, time and width, and sends each closed cluster to the formatter as a
128-bit record. It is one hardened level (`sps`, top module `sps_top`) on IHP
SG13G2 at 130 MHz, with 19 SRAM macros.

![routed layout](runs/final.png)

The block is **not signed off**. The RTL is frozen at commit 696f596. The flow
takes it to a routed, filled GDS with no router DRC, and the whole sign-off run
of commit aac3823 passes 28 checks and fails only the throughput goal, which stands open in
`signoff/pending` (row_cycles 349 against 332). The picture is the routed
design of that run (`make final-picture`, Metal1 to Metal5, TopMetal1 hidden).

## Targets

Figures come from the whole sign-off run of commit aac3823 (`make signoff`),
unless the run column names another. Timing is at the slow corner (1.08 V,
125 C, 5% OCV, 0.23 ns setup uncertainty, extracted wires at maximum RC) for
setup and at the fast corner for hold, in both modes.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup slack +0.082 ns, hold slack +0.089 ns | sign-off `slack` |
| throughput | row_cycles <= 332 | 349 (the workload's two flooded rows cost about 1,600 cycles) | bench `+case=workload` |
| cells | about 105,000 | 138,142 synthesized at WIDTH_COUNT 4, 172,585 routed | sign-off `size`, `placement` |
| cell area | at most 2.45 mm2 | 1.927 mm2 synthesized, 2.505 mm2 routed | sign-off `placement` |
| utilization | 66% | 67.5% | flow report of the final stage |
| outline | 3:2, under 7 mm2 | 3215.0 x 2143.3 um, 6.890 mm2 | sign-off `placement` |
| routing | no DRC, Metal1 to Metal5 | 0 router violations, 0 antenna; global-route overflow 19,566 tracks | sign-off `routing`, `antenna` |
| DRC, LVS | clean | DRC and LVS pass (the kit's extra rules and density not run) | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.046% VDD, 0.035% VSS, fed over every TopMetal1 strap | sign-off `ir` |
| power | reported | 117.7 mW on the workload | sign-off `power` |
| clock tree | built, skew bounded | clk insertion 2.29 to 2.61 ns slow, flop skew 0.325 ns | `7_final_func.figures` |
| function | lock, design, bench, coverage, mutants | all pass; coverage 99.6% lines, 98.9% branches; mutants 27 of 30 and 19 of 20 | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass on the routed netlist | sign-off |
| scan | 17 chains shift | 16 chains of 1,024 to 1,025 flops and one of 79, all pass | `make scan-shift` |
| four-state | no control output unknown after reset | pass | `make known` |

The cell count is above the plan's 105,000 even at four widths, the bottom of
WIDTH_COUNT's range (runs/synthesis-width-count.rst). Open items stand in
`signoff/pending` with their figures:

- row_cycles 349 against 332 with flooded rows in the workload (specification,
  Known limit);
- routed cell area above the 2.45 mm2 budget, at 67.5% utilization;
- global-route overflow at the clusterer core, which detailed routing closes;
- the output register is not in the north band that revision B needs (DR13);
- the planned size of the locked limits (210,000 cells) misstates the
  specification's 105,000.

Weaknesses not covered by a sign-off check: mutant survivor 8 (one extra cycle
at the 512-hit limit) changes only timing, which the specification does not
fix to the cycle; no antenna diodes guard the SRAM inputs, whose abstracts carry
no antenna values; crosstalk is not timed.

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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface note, design review |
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
- the flow's check of slack in both modes and corners, unconstrained endpoints
  and router violations against `signoff/pending`, the layout target check and
  its self-test, the early sign-off on the placed DEF, and the equivalence
  check of the routed netlist against the RTL.

A clean run of `.ci/run` took 17 minutes on the 15-core build machine
(commit 100100e), and reproduced the routed figures of the sign-off run.

`make signoff` builds everything from a clean checkout to the GDS, runs the
four-state check and the scan shift, and then the whole `signoff run
signoff/sps.toml`, whose report lands in `build/signoff/sps/`. Excerpts of the
last one are in `runs/signoff-excerpts.rst`. Every stage of the flow keeps its
database under `build/sps/` and runs again only when the content of its inputs
changes; the thread count (`THREADS`, 8) is one of them, since results repeat
only at a fixed count.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
