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

![placed floorplan of revision A (release 1.3's placement, which the ECO keeps), cells coloured by unit](runs/floorplan.png)

Release 1.4 copies THRESH and STEPS when a header is taken on `dd_*`, beside
its LINK copy, as the interface note states. Release 1.3 copied them when the
header left the input skid buffer, so a register write that landed while a
taken header waited there changed that header's row (the case `settings`,
which fails on release 1.3). Since the block's views have gone to chip
integration, the change is made by ECO: the RTL of release 1.4 is the frozen
RTL of `rtl/` with `eco/settings_copy_rtl.patch` applied to a copy, the flow
rebuilds the routed layout of release 1.3 from `rtl/`, and
`eco/settings_copy.tcl` adds 48 scan flops, their muxes and their clock taps
and buffers to it, routes only the nets that it changed and repairs hold on
them. Revision B is then made on the new revision A by its own ECO, with its
rules unchanged (specification, Release 1.4 ECO; runs/settings-copy.rst).

Both revisions are signed off on one build of commit 6f49991, whose flow
inputs are those of this commit. The flow rebuilt the layout of release 1.3
from `rtl/`, `make reva` made revision A on it and `make revb` revision B on
A. `signoff run signoff/sps.toml --record` passed every check but `size`,
`equiv` and `gatesim`, which stopped because the synthesized release RTL was
being written again beside the run, and `--only size,equiv,gatesim` then
passed all three. `signoff run signoff/sps_revb.toml --record` read `SIGNOFF
PASS sps_revb` (30 passed). Together they wrote `runs/signoff.csv`.

`make signoff` on a clean checkout of commit b440b49 (tag `v1.4`), on an
empty build folder, then read `SIGNOFF PASS sps` (31 passed, `record` 17 of
17) and `SIGNOFF PASS sps_revb` (31 passed), with every own script that it
runs passing or listed, in 53 minutes (peak 17.1 GB). On that build the ECO's
own checks passed: 145 instances of release 1.3 added, resized or moved
(0.09%, at most 0.5%), none of them a register or macro of release 1.3 (`make
reva-count` and its self-test), the abstract LEF and pin list equal to
release 1.3's (`make reva-lef` and its self-tests), the routed netlist
equivalent to the release RTL (`make reva-equiv`), the scan shift of all 17
chains with the new lengths, the random start resets (32 of 32 runs), and the
clock arrivals of release 1.3's registers within 5 ps at the fast corner
(3.55 ps). At the slow corner 473 registers move by over 5 ps, at most 8.06
ps, which stays open. Revision B's ECO changed no instance of A, and its
equivalence passed.

## Targets

The figures come from the runs `signoff run signoff/sps.toml --record` and
`signoff run signoff/sps_revb.toml --record` on that build (excerpts in
runs/signoff-excerpts.rst), unless the run column names another. Release
1.3's figures, from the sign-off runs of commit 8837f20's build, stand beside
them in parentheses where the release changed them. Timing is at the slow
corner (1.08 V, 125 C, 5% OCV, 0.23 ns setup uncertainty, extracted wires at
maximum RC) for setup and at the fast corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.306 ns, hold +0.053 ns (v1.3: +0.306, +0.060) | setup +0.306 ns, hold +0.053 ns (v1.3: +0.306, +0.060) | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met | met | sign-off `slack`, `sdc` |
| throughput | row_cycles <= 332 | 313 | 313 | sign-off `bench`, `goals` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 121,495 synthesized from the release RTL (v1.3: 122,142), `size` passes | no cell added | sign-off `size`, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 66.5%, 2.382 mm2 of cells (v1.3: 66.4%, 2.378 mm2) | same | sign-off `placement` |
| outline | 3:2, die at most 6.85 mm2 | 3196.32 x 2128.14 um, 6.802 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 11 tracks in release 1.3's layout, open; the ECO routes its nets alone | n/a (ECO routes) | `6_groute_overflow.rpt` |
| routing | no DRC, Metal1 to Metal5 | 0 violations, 0 antenna | 0 violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.388% (VDD), 0.350% (VSS) | 0.389% (VDD), 0.352% (VSS) | sign-off `ir` |
| power | reported | 101.7 mW on the workload, clock tree 30.8 mW (v1.3: 101.4 and 30.6 mW) | 101.7 mW | sign-off `power` |
| clock tree | built, skew bounded | clk mean arrival 2.427 ns; skew 1.057 ns with the 48 new flops, which arrive up to 0.97 ns after the mean (v1.3: 2.420, 0.162); port skew 0.072 ns | frozen | sign-off `clocks` |
| ECO of A | at most 0.5% of instances, no old register or macro moved or resized, ports and LEF unchanged, clock arrival within 5 ps | 145 instances (0.09%), none of them an old register or macro; LEF and 530 pin shapes equal; arrival within 3.55 ps fast, 8.06 ps slow (473 registers over 5 ps, open) | n/a | `make reva-count`, `reva-lef`, `reva-clock` |
| ECO of B | at most 3% of instances, no register, clock arrival within 5 ps of A | n/a | no instance added, resized or moved (0.00%); arrival within 2.76 ps slow, 1.02 ps fast (v1.3: 2.76, 1.01) | `make revb-count`, `make revb-clock` |
| function | lock, design, bench, coverage, mutants | all pass on the release RTL, the case `settings` too; coverage 99.7% of lines, mutants 29 of 30 and 19 of 20 | same RTL | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass; `rtl` proves all but 141 of 56,553 compare points, which rest on 20,000 random cycles (see below) | all pass, `frozen` too | sign-off, `make reva-equiv`, `make revb-equiv` |
| scan | 17 chains shift | pass, chains 6 and 7 at 1,067 and 1,083 flops | same chains | `make scan-shift` |
| four-state | no control output unknown after reset | pass | same RTL | `make known` |
| random start resets | register and reset tests from seeds 1 to 16 | 32 of 32 pass | same RTL | `make reset-seeds` |

The worst setup path of A is still that of release 1.3, from the clusterer's
`input_first` into a hit list reader's `skip_entry`. The worst hold path runs
between two new banks, from `input_settings[13]` into `skid_settings_1[13]`, at
+0.053 ns; the ECO's repair padded the paths into the new flops, which missed
hold by 0.239 ns at first.

The 48 new flops take their clock through a tap and a bank buffer each, so
they arrive up to 0.97 ns after the mean; sign-off times every path into and
out of them with those arrivals. The workload's power rose by 0.3 mW, 0.2 mW
of it in the clock tree.

Sign-off's `rtl` check passes with a note. It proves every output, clock,
reset and macro input and all but 141 of the register next states. Those 141
are arithmetic that synthesis builds in another structure than the RTL: each
normalizer width's threshold product K x MAD (128 bits over four widths, an
8 x 31-bit multiply), the count of labels in use (8 bits, a counter of ones
over 256 labels) and the count of flags dropped past the row limit (5 bits, a
counter of ones over 32 flags). The proof gives up on them within its
conflict limit, so they rest on 64 random runs of 20,000 cycles, which found
no difference in either revision. In release 1.3 the same groups gave 139
points; two boundary bits of the threshold products moved across the limit.

## Open items

They stand in `signoff/pending` with their figures and attempts:

- clock arrivals of revision A at the slow corner: 473 registers of release
  1.3 move by over 5 ps, at most 8.06 ps in a gated tree of the S/N divider;
  the fast corner passes at 3.55 ps. Thirteen trials (runs/settings-copy.rst)
  cut the shift from 26 ps by holding the tapped leaves' wires, keeping new
  cells from under clock wires and new wires off them. What is left comes
  from the new flops' spread over about 400 um, since their 16.8 um gaps are
  rare in the ingress, and from the new and rerouted nets that cross the
  gated trees' upper nets near the west edge;
- global-route overflow: 11 tracks in release 1.3's layout, one or two on
  Metal2 at each of four macro corners, as in v1.3 (runs/outline-66.rst).
  Detailed routing closes with no violation, and the ECO routes its own nets
  with no violation either.

The release runs `signoff run signoff/sps.toml --release` and `signoff run
signoff/sps_revb.toml --release` on the databases of that `make signoff`, each
with its own `--out` folder, read `SIGNOFF PASS sps: 31 passed` (1,218 s) and
`SIGNOFF PASS sps_revb: 31 passed` (1,194 s); excerpts are in
runs/signoff-excerpts.rst.

In every sign-off run the kit's extra DRC rules are left out (a design of over
10,000 cells) and no density is checked.

Weaknesses not covered by a sign-off check: a row of sparse hits after a
stored row of interleaved lone hits can take more than 332 cycles (design
review, DR20); pairing at odd width counts (DR29); no case lands a flush
request in the cycle after a header's take, which the specification places
ahead of that header with that header's LINK copy (DR43), nor a register write in the cycles between `reg_req` and `reg_ack` around a
header's take (DR42); the case `settings` holds its headers in the skid
buffer only as long as the chain ahead of the hit extractor keeps its depth,
and would pass on either RTL if that changed; the random start check clears
the resets by level through a harness module on every `sps_reset_sync`, so a
reset that bypassed those synchronizers would not be cleared, and sign-off's
own random-start runs do not use the module; the stub strips keep cells out
but not other wires, and revision B's clock rule rests on the arrival
comparison alone (DR37); crosstalk is not timed; the kit's extra and density
DRC rules were not run.

The SRAM inputs' antennas are checked. The SRAM LEF files give every input pin
its gate area and the metal inside the macro, and the router's antenna check and
repair judge the nets into the SRAMs at those pins. `make sram-antenna` checks
each of those nets alone: on revision A of this build all 1,384 nets and 5,568
SRAM input pins were checked, none breaks the rule, and the tightest is
`A_DIN[6]` of ROW5 at 193.64 of 200 on Metal4 (96.8%), as in release 1.3,
since the ECO touched no net into an SRAM.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL frozen for release 1.3, one module per file, listed in `rtl/files.f`; release 1.4's RTL is it with `eco/settings_copy_rtl.patch`, applied by make to a copy in `build/sps_reva/rtl/` |
| `tb/` | the self-checking top-level testbench, the four-state bench and the scan shift bench |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model; `row_cycles.py` prints the workload's cycles per row |
| `constraints/` | the SDC for both modes (`func`, `shift`) |
| `flow/` | the layout scripts, stage by stage |
| `tools/` | the tool-specific parts: synthesis script, make include, hooks, versions |
| `eco/` | the RTL patch and the settings copy ECO that make revision A of release 1.4, revision B's ECO and its SDC patch, the route, splice and repair scripts that both share, and their own checks |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | specification, interface note, integration note, design review |
| `runs/` | the table of runs, their records and the sign-off record |
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture, overflow places, cell area by class and by unit, logic split by unit, clock spread, random start reset check and its harness module |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

- the model's self-checks, and a check that the committed cases equal the
  generator's output;
- the four-state run on the release RTL and its self-test on a copy with one
  reset removed;
- the flow at full size through the final stage on the frozen RTL: synthesis,
  floorplan, placement with scan stitching, clock trees, global and detailed
  routing, the repair on the routed design and fill;
- the settings copy ECO on that layout through detailed routing, repair and
  fill (revision A);
- the sign-off command's function checks on the release RTL (lock, design,
  bench with twelve runs, coverage, mutants);
- the sign-off command's size, structure, crossings and gate-level checks on
  revision A's netlist, the scan shift of every chain and its self-test;
- the flow's check of revision A's slack in both modes and corners,
  utilization, unconstrained endpoints and router violations, and of the
  frozen layout's global-route overflow, against `signoff/pending`, the layout
  target check and its self-test, and the early sign-off on revision A's DEF;
- the ECO's bounds: its instance count and the count's self-tests, the clock
  arrivals against the frozen layout, the abstract LEF and pins and their
  self-tests, and the equivalence check of revision A's netlist against the
  release RTL;
- revision B's ECO on revision A through detailed routing and fill, its
  instance count and the count's self-test, the early sign-off on its routed
  DEF and the equivalence check of its netlist.

`.ci/run` on a clean checkout of commit b440b49 (tag `v1.4`), with an empty
HOME, passed in 1,369 s (23 minutes), beside `make signoff` of the same
commit; v1.3's (d7bfb98) passed in 865 s. The settings copy ECO and its checks
take most of the difference.

`make signoff` builds everything from a clean checkout to the GDS: the layout
of release 1.3 from `rtl/`, and revision A on it by the settings copy ECO. It
runs the four-state check, the scan shift and the random start reset check,
the ECO's bounds (`reva-count` and its self-test, `reva-clock`, `reva-lef`,
`reva-equiv`), and then the whole `signoff run signoff/sps.toml`, whose report
lands in `build/signoff/sps/`. It then builds revision B, runs its instance
count and equivalence check, its whole sign-off (`build/signoff/sps_revb/`)
and the comparison of clock arrivals between the two runs' extractions. Excerpts of both are in `runs/signoff-excerpts.rst`. `make
views` builds the hand-off views of both revisions into `build/views/`, and
`doc/integration.rst` describes them; `make view-files REV=base` builds those
of release 1.3's layout beside them, to compare. `make overflow-places` lists the global
route's places of overflow with the nets that pass there, and `make
repair-by-unit` each cell class's area by unit. Every stage of the flow keeps its database
under `build/sps/`, and the ECO its own under `build/sps_reva/`, and each runs
again only when the content of its inputs changes; the thread count (`THREADS`,
8; the ECOs run at 4) is one of them, since results repeat only at a fixed
count.

On the 15-core build machine the flow from the synthesized netlist takes under
3 minutes to the GDS, the settings copy ECO 7 to 8 minutes, revision B's ECO 2
and `make views` 4 at four threads. `make signoff` of commit b440b49 took 53
minutes in all, with a peak of 17.1 GB of memory (v1.3: 37 minutes). The sign-off runs run one at a time. `make signoff` leaves
about 13 GB under `build/`, and `make views` adds 3.6 GB. A `--release` run
needs the same room as the whole run of its revision, in the folder that
`--out` names, or in the whole run's folder, which it empties and refills.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
