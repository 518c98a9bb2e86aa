# Indigirka-SPS

Indigirka-SPS is the single-pulse search block of an FRB search chip. It takes
dedispersed rows of 2,048 samples from the dedisperser, forms boxcar sums at
several widths, normalizes them against a running median and MAD per width and
beam, flags hits, groups them into clusters by friends-of-friends across DM
trials, time and width, and sends each closed cluster to the formatter as a
128-bit record. It is one hardened level (`sps`, top module `sps_top`) on IHP
SG13G2 at 130 MHz, with 19 SRAM macros.

![placed layout](runs/place.png)

The block is **not signed off**. CI takes it through placement and global
routing. A first trial of the clock trees and detailed routing (outside CI)
routed with no DRC or antenna violation but missed setup by 0.550 ns
(runs/clock-tree.rst). There is no GDS and no whole sign-off run yet. The
layout picture is the placed design of commit 560a536 (`make pictures`,
`place_small.png`).

## Targets

Figures name the run that made them. Slack is at the slow corner (1.08 V,
125 C, 5% OCV, 0.23 ns uncertainty) with ideal clocks, before the tree.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | placed WNS +0.184 ns func, +0.901 ns shift | CI run of d89b4b0 |
| throughput | row_cycles <= 332 | 321 | bench `+case=workload`, f844c37 |
| cells | about 105,000 | 138,399 synthesized, 162,992 placed, at WIDTH_COUNT 4 | CI run of d89b4b0 |
| cell area | at most 2.45 mm2 | 1.943 mm2 synthesized, 2.347 mm2 placed | CI run of d89b4b0 |
| outline | 3:2 at 66%, under 7 mm2 | 3226.6 x 2150.8 um, 6.940 mm2 | CI run of d89b4b0 |
| routing | no overflow, no DRC | global route overflow 16,346 tracks (CI run of d89b4b0); trial detailed route 0 DRC, 0 antenna | runs/clock-tree.rst |
| routed timing | no negative slack | trial: func setup -0.550 ns slow, shift +0.513 ns; hold 0.000 ns fast | runs/clock-tree.rst |
| static IR drop | at most 3% per rail | not run | |
| hold, fast corner | no violation | -0.690 ns before the tree, +0.096 after it, 0.000 routed (trial) | runs/clock-tree.rst |
| function | lock, design, bench, coverage, mutants | all pass; mutants 28 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, 9ff1c05 |
| logic | size, structure, crossings, gatesim | all pass on the placed netlist | `signoff run --only size,structure,crossings,gatesim`, RTL of 9ff1c05 |
| equivalence | placed netlist equals the RTL | proved in 70 s | `make equiv`, CI run of 2993f00 |
| sign-off | SIGNOFF PASS | whole run not made yet | |

The cell count is above the plan's 105,000 even at four widths, the bottom of
WIDTH_COUNT's range (runs/synthesis-width-count.rst). Open items stand in
`signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model |
| `constraints/` | the SDC for both modes (`func`, `shift`) |
| `flow/` | the layout scripts (setup, floorplan, power grid, scan, placement) |
| `tools/` | the tool-specific parts: synthesis script, make include, versions |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface note, design review |
| `runs/` | the table of runs and their records |
| `scripts/` | the layout target check, the flow's slack check and the congestion picture |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

- the model's self-checks, and a check that the committed cases equal the
  generator's output;
- the sign-off command's function checks (lock, design, bench with twelve
  runs, coverage, mutants);
- the four-state run in which no control output may be unknown after reset,
  and its self-test on a copy with one reset removed;
- synthesis, floorplan, placement and global routing at full size;
- the sign-off command's size, structure, crossings and gate-level checks on
  the placed netlist;
- the flow's slack check, the layout target check and its self-test, the early
  sign-off on the placed DEF, and the equivalence check of the placed netlist
  against the RTL.

A clean run of `.ci/run` took 12 minutes on the 15-core build machine
(commit d89b4b0).

`make cts` builds the clock trees and repairs setup and hold at both corners,
and `make route` routes the result in detail (runs/clock-tree.rst). CI does not
run these two stages yet. Every stage of the flow keeps its database under
`build/sps/` and runs again only when the content of its inputs changes.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` names.
