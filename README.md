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

![placed floorplan of revision A of release 1.5, cells coloured by unit](runs/floorplan.png)

Release 1.5 copies INIT_M and INIT_D when a header is taken on `dd_*`, as it
copies THRESH, STEPS and LINK, so that a register write after the take never
changes that header's row (the case `init`, which fails on release 1.4's RTL),
and its shift mode times `scan_en` into every scan flop and clock gate against
its 10 ns budget. Both changes went into a new run of the flow from `rtl/`,
frozen at commit 36cb844, with the outline, macros and grid of release 1.3 and
one new placement region, for the S/N divider's output buffer
(runs/release-15.rst). Revision B is made on it by its ECO, with its rules
unchanged. The settings copy ECO of release 1.4, which made revision A on
release 1.3's routed layout (`eco/reva.mk`, `eco/settings_copy.tcl`,
`eco/settings_copy_rtl.patch`, `eco/compare_lef.py`), is no longer built; its
files run at commit b440b49 (tag `v1.4`).

Release 1.5 is not signed off. Both whole sign-off runs read `SIGNOFF OPEN`
with one open item of sign-off's own: the locked limit of 7.692 ns on every
`set_max_delay`, which binds shift mode too and so refuses the crossing bound
that `scan_en` needs into the register port's flops (see Open items). The
limit misstates the specification's shift budget for that one port; it is
listed, not relaxed. Every other sign-off check and every own check passed.

`make signoff` on a clean checkout of commit 163c1cc, on an empty build
folder, read `SIGNOFF OPEN sps` (29 passed, `record` 17 of 17, open: `sdc`)
and `SIGNOFF OPEN sps_revb` (30 passed, `record` 17 of 17, open: `sdc`), with
every own script that it runs passing: the four-state run, the scan shift of
all 17 chains, the random start resets (32 of 32), revision B's instance count
(0 changed) and its self-test, its equivalence check, and the clock arrival
comparison (3.84 ps slow, 1.23 ps fast) and its self-test. The `--release`
runs were not made, since a release run admits no open item.

## Targets

The figures come from the runs `signoff run signoff/sps.toml --record` and
`signoff run signoff/sps_revb.toml --record` on one build of commit 74d8ddd, whose flow inputs are those of this commit
(revision B's run with the crossing entry of commit 8c139ff)
(excerpts in runs/signoff-excerpts.rst), unless the run column names another.
Release 1.4's figures stand beside them in parentheses where the release
changed them. Timing is at the slow corner (1.08 V, 125 C, 5% OCV, 0.23 ns
setup uncertainty, extracted wires at maximum RC) for setup and at the fast
corner for hold, in both modes.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup +0.357 ns, hold +0.075 ns (v1.4: +0.306, +0.053) | setup +0.357 ns, hold +0.075 ns (v1.4: +0.306, +0.053) | sign-off `slack` |
| port budgets | A: in 3.1 ns, out 3.5 ns; B: `dd_*` in 3.85 ns, `cand_*` out 4.2 ns | met | met | sign-off `slack`, `sdc` |
| scan ports in shift mode | 10 ns each way of 40 ns, `scan_en` into every scan flop and clock gate | met; `scan_en` +23.318 ns setup (slow), +0.331 ns hold (fast) in the stage report; into the register port's flops under a 40 ns crossing bound, which the locked 7.692 ns limit refuses (open) | same as A (stage report of B), the same open limit | sign-off `slack`, `sdc`; final stage report |
| throughput | row_cycles <= 332 | 313 | 313 | sign-off `bench`, `goals` |
| cells | about 105,000 planned, corrected to the count at WIDTH_COUNT 4 | 122,647 synthesized (v1.4: 121,495), `size` passes | no cell added | sign-off `size`, `make revb-count` |
| utilization | 66% (65.5% to 66.5%) | 66.0%, 2.351 mm2 of cells (v1.4: 66.5%, 2.382 mm2) | same | sign-off `placement` |
| outline | 3:2, die at most 6.85 mm2 | 3196.32 x 2128.14 um, 6.802 mm2 | same | sign-off `goals`, `placement` |
| global route | no overflow at the flow's capacities | 47 tracks (release 1.3: 11), open | n/a (ECO routes) | `6_groute_overflow.rpt` |
| routing | no DRC, Metal1 to Metal5 | 0 violations, 0 antenna | 0 violations, 0 antenna | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 0.371% (VDD), 0.300% (VSS) (v1.4: 0.388%, 0.350%) | 0.372% (VDD), 0.301% (VSS) | sign-off `ir` |
| power | reported | 99.95 mW on the workload, clock tree 28.7 mW (v1.4: 101.7 and 30.8 mW) | 99.94 mW | sign-off `power` |
| clock tree | built, skew bounded | clk mean arrival 2.661 ns, skew 0.169 ns (v1.4: 2.427, 1.057); port skew 0.076 ns; clock slew 54.0 ps typical | frozen | sign-off `clocks` |
| ECO of B | at most 3% of instances, no register, clock arrival within 5 ps of A | n/a | no instance added, resized or moved (0.00%); arrival within 3.84 ps slow, 1.23 ps fast (v1.4: 2.76, 1.02) | `make revb-count`, `make revb-clock` |
| function | lock, design, bench, coverage, mutants | all pass, the case `init` too; coverage 99.7% of lines and 99.3% of branches, mutants 29 of 30 and 19 of 20 | same RTL | sign-off |
| logic | equivalence, structure, crossings, gate-level runs | all pass (crossings after the shift-mode reset entry, see below); `rtl` proves all but 141 of 56,925 compare points, which rest on 20,000 random cycles | all pass, `frozen` too | sign-off, `make equiv`, `make revb-equiv` |
| scan | 17 chains shift | pass, 1,061 or 1,062 flops on each clk chain, 79 on reg_clk | same chains | `make scan-shift` |
| four-state | no control output unknown after reset | pass | same RTL | `make known` |
| random start resets | register and reset tests from seeds 1 to 16 | 32 of 32 pass | same RTL | `make reset-seeds` |

The worst setup path of A runs in the clusterer, from `merge_valid` into the
label map's `free_label[3]`, and the worst hold path from the cluster table's
`store_entry[9]` into CT0's `B_DIN[9]`. The clock tree is the flow's own again,
so the 0.97 ns late arrivals of release 1.4's ECO flops are gone and the skew
is back at release 1.3's level; the mean arrival is 0.23 ns later than
release 1.4's, and the port budgets count from it.

Sign-off's `rtl` check passes with a note. It proves every output, clock,
reset and macro input and all but 141 of the register next states. Those 141
are arithmetic that synthesis builds in another structure than the RTL: each
normalizer width's threshold product K x MAD (128 bits over four widths, an
8 x 31-bit multiply), the count of labels in use (8 bits, a counter of ones
over 256 labels) and the count of flags dropped past the row limit (5 bits, a
counter of ones over 32 flags). The proof gives up on them within its
conflict limit, so they rest on 64 random runs of 20,000 cycles, which found
no difference.

The whole run of revision A on this build read 27 checks passed, `sdc` open
and `crossings` failed: with `scan_en` free in shift mode, the crossing search
follows the functional paths there and found both resets reaching the flops
through `test_mode`'s bypass, 1,639 crossings with no entry. Both
configurations now list the resets for shift mode (scheme other, with its
reason), and `signoff run signoff/sps.toml --only crossings` then passed (11
of 11).

## Open items

They stand in `signoff/pending` with their figures and attempts:

- the locked limit of 7.692 ns on every `set_max_delay` (sign-off `sdc`, item
  `limits/shift`, in both revisions). It is one functional core period, but it
  binds shift mode too, where the core period is 40 ns and `scan_en` has 10 ns
  of it. Both shift clocks rise together, so `scan_en`'s paths into the
  register port's 79 scan flops and 3 clock gates cross into `reg_clk`, and the
  `constrained` check asks for a crossing bound, which no bound of 7.692 ns can
  meet with a 10 ns input delay (-8.19 ns). They are bounded at one core
  period of shift mode, 40 ns, and meet it by +24.11 ns at the slow corner; their hold is left
  to the crossing's false path, with the shortest path 1.58 ns against a
  `reg_clk` insertion of 0.27 ns at the fast corner. The limit misstates the
  specification's shift budget for this one port, and is not relaxed;
- global-route overflow: 47 tracks in release 1.5's layout (release 1.3: 11),
  39 of them in eight places of one to twelve tracks at the east column's inner
  edge and in the label map above ROW9 (runs/release-15.rst). Detailed routing
  closes with no violation, and revision B's ECO routes its own nets with no
  violation either.

In every sign-off run the kit's extra DRC rules are left out (a design of over
10,000 cells) and no density is checked.

Weaknesses not covered by a sign-off check: a row of sparse hits after a
stored row of interleaved lone hits can take more than 332 cycles (design
review, DR20); pairing at odd width counts (DR29); no case lands a flush
request in the cycle after a header's take, which the specification places
ahead of that header with that header's LINK copy (DR43), nor a flush request
or a register write in the cycles between `reg_req` and `reg_ack` around a
header's take (DR42, DR64), nor a flush request across a row's last beat
(DR62); the case `settings` holds its headers in the skid buffer only as long
as the chain ahead of the hit extractor keeps its depth, and would pass on
either RTL if that changed; the case `init` holds its header in the frozen
chain with no beat behind it, and covers neither a header that waits in the
input buffer behind held rows with an INIT write, nor a start value above
2^31 - 1 (DR56), and its STATUS reads (0x3, 0x7) come from the specification's
row sequencing, not from the model; the random start check clears the resets
by level through a harness module on every `sps_reset_sync`, so a reset that
bypassed those synchronizers would not be cleared, and sign-off's own
random-start runs do not use the module; the stub strips keep cells out but
not other wires, and revision B's clock rule rests on the arrival comparison
alone (DR37); crosstalk is not timed; the kit's extra and density DRC rules
were not run.

The SRAM inputs' antennas are checked. The SRAM LEF files give every input pin
its gate area and the metal inside the macro, and the router's antenna check and
repair judge the nets into the SRAMs at those pins. `make sram-antenna` checks
each of those nets alone: on revision A of this build all 1,402 nets and 5,568
SRAM input pins were checked, none breaks the rule, and the tightest is
`A_DIN[17]` of ROW9 at 197.81 of 200 on Metal3 (98.9%; release 1.4: 96.8%).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL frozen for release 1.5, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking top-level testbench, the four-state bench and the scan shift bench |
| `model/` | the bit-exact reference model and its self-checks |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model; `row_cycles.py` prints the workload's cycles per row |
| `constraints/` | the SDC for both modes (`func`, `shift`) |
| `flow/` | the layout scripts, stage by stage |
| `tools/` | the tool-specific parts: synthesis script, make include, hooks, versions |
| `eco/` | revision B's ECO and its SDC patch, the route, splice and repair scripts of ECOs and their checks; the settings copy ECO of release 1.4 and its RTL patch, which run at commit b440b49 |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the open items |
| `doc/` | specification, interface note, integration note, design review |
| `runs/` | the table of runs, their records and the sign-off record |
| `scripts/` | GDS merge, layout target check, the flow's slack check, congestion picture, overflow places, cell area by class and by unit, logic split by unit, clock spread, random start reset check and its harness module |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

- the model's self-checks, and a check that the committed cases equal the
  generator's output;
- the four-state run on the RTL and its self-test on a copy with one reset
  removed;
- the flow at full size through the final stage: synthesis, floorplan,
  placement with scan stitching, clock trees, global and detailed routing, the
  repair on the routed design and fill (revision A);
- the sign-off command's function checks (lock, design, bench with twelve
  runs, coverage, mutants);
- the sign-off command's size, structure, crossings and gate-level checks on
  revision A's netlist, the scan shift of every chain and its self-test;
- the flow's check of revision A's slack in both modes and corners,
  utilization, unconstrained endpoints, router violations and global-route
  overflow against `signoff/pending`, the layout target check and its
  self-test, the early sign-off on revision A's routed DEF and the
  equivalence check of its netlist against the RTL;
- revision B's ECO on revision A through detailed routing and fill, its
  instance count and the count's self-test, the early sign-off on its routed
  DEF and the equivalence check of its netlist.

`.ci/run` on a clean checkout of commit 163c1cc, with an empty HOME, passed in
1,145 s (19 minutes), beside `make signoff` of the same commit; release 1.4's
(b440b49), which built the settings copy ECO too, took 1,369 s.

`make signoff` builds everything from a clean checkout to the GDS. It runs the
four-state check, the scan shift and the random start reset check, and then
the whole `signoff run signoff/sps.toml`, whose report lands in
`build/signoff/sps/`. It then builds revision B, runs its instance count and
equivalence check, its whole sign-off (`build/signoff/sps_revb/`) and the
comparison of clock arrivals between the two runs' extractions. Excerpts of
both are in `runs/signoff-excerpts.rst`. `make views` builds the hand-off views
of both revisions into `build/views/`, and `doc/integration.rst` describes
them. `make overflow-places` lists the global route's places of overflow with
the nets that pass there, and `make repair-by-unit` each cell class's area by
unit. Every stage of the flow keeps its database under `build/sps/`, and
revision B's ECO its own under `build/sps_revb/`, and each runs again only
when the content of its inputs changes; the thread count (`THREADS`, 8; the
ECO runs at 4) is one of them, since results repeat only at a fixed count.

On the 15-core build machine the flow takes about 3 minutes from the RTL to
the GDS, revision B's ECO 2 and `make views` 4 at four threads. `make signoff`
of commit 163c1cc took 51 minutes in all, with a peak of 16.1 GB of memory
(release 1.4: 53 minutes). The sign-off runs run one at a time. `make signoff`
leaves about 11 GB under `build/`, and `make views` adds 3.6 GB.

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
OpenSTA, KLayout with its Python module, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names.
