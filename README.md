# Indigirka-SPS

Indigirka-SPS is the single-pulse search block of an FRB search chip. It takes
dedispersed rows of 2,048 samples from the dedisperser, forms boxcar sums at
several widths, normalizes them against a running median and MAD per width and
beam, flags hits, groups them into clusters by friends-of-friends across DM
trials, time and width, and sends each closed cluster to the formatter as a
128-bit record. It is one hardened level (`sps`, top module `sps_top`) on IHP
SG13G2 at 130 MHz, with 19 SRAM macros.

![placed layout](runs/place.png)

The block is **not signed off**. It is placed, not yet routed.

## Targets

Figures name the run that made them. Slack is at the slow corner (1.08 V,
125 C, 5% OCV) in func mode.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | placed WNS: open | |
| throughput | row_cycles <= 332 | 314 | testbench `+case=workload`, commit ccaaa26 |
| cells | about 105,000 | 161,426 at WIDTH_COUNT 4 (first synthesis) | runs/synthesis-width-count.rst |
| cell area | at most 2.45 mm2 | 2.331 mm2 before scan (first synthesis) | runs/synthesis-width-count.rst |
| outline | 3:2 at 66%, under 7 mm2 | open | |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | lock, design, bench pass | `signoff run --only lock,design,bench` |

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
| `scripts/` | the layout target check |

## Running

The test command is `make ci`. It runs the model's self-checks, the testbench
through the sign-off command (lock, design, bench and mutants), synthesis,
floorplan and placement at full size, the early sign-off on the placed DEF, the
layout target check and the equivalence check. `.ci/run` calls it.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, plus the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` names.
