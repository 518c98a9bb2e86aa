Runs
====

One row per run that decided something. Slack is at the slow corner in func
mode, in ns. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area mm2
     - record
   * - synth W8, W6, W4
     - 348adab+
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.105, 2.710, 2.331
     - synthesis-width-count.rst
   * - first placement
     - b9743b3+
     - placement
     - +0.445
     - 0
     - n/a
     - 42,688 (trial global route)
     - n/a
     - 2.368
     - placement-first.rst
   * - workload throughput
     - f844c37
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - throughput.rst (row_cycles 321)
   * - east corridor
     - 560a536
     - global route
     - +0.093 (placed), -0.50 (global route)
     - 0
     - -0.690 (before the tree)
     - 16,522
     - n/a
     - 2.347
     - placement-corridor.rst
   * - revision B pins
     - 560a536
     - global route
     - cand_* -1.195 (pins moved), +0.448 (port paths repaired), B budgets
     - -9.77 (pins moved), 0 (repaired)
     - n/a
     - 18,952 (pins moved), 18,061 (repaired)
     - n/a
     - n/a
     - revb-pin-trial.rst
   * - clock trees, first detailed route
     - d872ac0+
     - detailed route
     - -0.364 (tree), -0.550 (routed)
     - -9.14 (tree), -69.5 (routed)
     - +0.096 (tree), -0.000 (routed)
     - 20,582
     - 0
     - 2.408
     - clock-tree.rst
   * - first full pass, run 6 (soft channels)
     - 696f596+
     - final repair
     - +0.183 (flow, nominal RC), -0.513 (sign-off)
     - -28.7 (sign-off)
     - +0.101
     - 53,647
     - 0
     - 2.517
     - first-full-pass.rst
   * - first full pass, run 10
     - 2ae9a24
     - final repair, GDS, whole sign-off
     - -0.009
     - -0.009
     - +0.074
     - 25,975
     - 0
     - 2.532
     - first-full-pass.rst
   * - revision B pins, first full pass
     - 2ae9a24
     - global route
     - cand_* -1.857 (pins moved), +0.285 (port paths repaired), B budgets
     - -46.9 (pins moved), 0 (repaired)
     - n/a
     - 27,032 (pins moved), 24,122 (repaired)
     - n/a
     - n/a
     - revb-pin-trial-full-pass.rst
   * - first full pass, run 11, whole sign-off
     - aac3823
     - GDS, sign-off
     - +0.008 (flow), +0.082 (sign-off)
     - 0
     - +0.136 (flow), +0.089 (sign-off)
     - 19,566
     - 0
     - 2.505
     - first-full-pass.rst, signoff-excerpts.rst
   * - closure trials t1 to t10 on the RTL of 696f596
     - d3aa260 and trials
     - final
     - -0.644 to +0.089 (flow)
     - n/a
     - +0.111 to +0.131 (flow)
     - 25,180 to 419
     - 0
     - 2.405 to 2.433
     - closure.rst
   * - stored-row index, throughput
     - b16d7d2
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - row_cycles 349 to 336
     - throughput.rst
   * - closure runs r1 to r7, a1, a3, d2, o1, o2
     - 0a17eb1 to a3afade and trials
     - final
     - -1.208 to +0.262 (flow)
     - n/a
     - +0.070 to +0.116 (flow)
     - 9,152 to 605
     - 0
     - 2.455 to 2.513
     - closure.rst
   * - closing run r8 of revision A, whole sign-off
     - 033c199
     - GDS, sign-off
     - +0.147 (flow), +0.184 (sign-off)
     - 0
     - +0.087 (flow), +0.088 (sign-off)
     - 879
     - 0
     - 2.499
     - closure.rst, signoff-excerpts.rst
   * - revision B by ECO on r8
     - dc15eff
     - GDS, sign-off
     - -0.057 (flow), -0.008 (sign-off)
     - -0.10 (flow)
     - +0.087 (flow)
     - 4 (ECO routes)
     - 0
     - 2.505
     - revb-eco.rst, signoff-excerpts.rst
   * - a3, revision A of v1.1
     - 8ee0a2c
     - GDS, sign-off (all checks pass, record open)
     - +0.147 (flow), +0.180 (sign-off)
     - 0.0
     - +0.052 (flow), +0.047 (sign-off)
     - 1,120
     - 0
     - 2.538
     - area-congestion.rst, signoff-excerpts.rst
   * - revision B by ECO on a3
     - 8ee0a2c
     - GDS, partial sign-off
     - +0.137 (flow), +0.186 (sign-off)
     - 0.0
     - +0.052 (flow), +0.047 (sign-off)
     - n/a (ECO routes)
     - 0
     - 2.538
     - revb-eco.rst, signoff-excerpts.rst
   * - a4, revision A of v1.1 (closing run), whole sign-off
     - f32601b
     - GDS, sign-off (SIGNOFF PASS)
     - +0.141 (flow), +0.192 (sign-off)
     - 0.0
     - +0.074 (flow), +0.069 (sign-off)
     - 1,586
     - 0
     - 2.518
     - area-congestion.rst, signoff-excerpts.rst
   * - revision B by ECO on a4, whole sign-off
     - f32601b
     - GDS, sign-off
     - +0.141 (flow), +0.186 (sign-off)
     - 0.0
     - +0.074 (flow), +0.069 (sign-off)
     - n/a (ECO routes)
     - 0
     - 2.518
     - revb-eco.rst, signoff-excerpts.rst
   * - g1, a4 routed with up to 200 rounds against overflow
     - 787e5e9+
     - global and detailed route
     - n/a
     - n/a
     - n/a
     - 1,586 (same database as a4)
     - 0
     - 2.516 (routing stage)
     - area-congestion.rst
   * - both revisions of v1.1, ``make signoff`` on a clean checkout, and release runs
     - 787e5e9
     - GDS, sign-off (SIGNOFF PASS for both, and at release)
     - +0.141 (flow), +0.192 and +0.186 (sign-off)
     - 0.0
     - +0.074 (flow), +0.069 (sign-off)
     - 1,586
     - 0
     - 2.518
     - signoff-excerpts.rst, views.rst
   * - k1 to k8, layouts of the clock-gated register banks (trials)
     - 3af0e6c and earlier drafts
     - GDS
     - -1.633 to +0.189 (flow)
     - n/a
     - +0.020 to +0.080 (flow)
     - 1,204 to 3,289
     - 0
     - 2.340 to 2.371
     - gated-banks.rst
   * - k9, revision A of v1.2, ``make signoff`` on a clean checkout and ``--record``
     - 954bca9
     - GDS, sign-off (SIGNOFF PASS with ``--record``)
     - +0.150 (flow), +0.174 (sign-off)
     - 0.0
     - +0.029 (flow), +0.022 (sign-off)
     - 1,795
     - 0
     - 2.353
     - gated-banks.rst, signoff-excerpts.rst
   * - a1 to a3, outline of 66%, FIFO beside the output register
     - 8837f20+
     - global route
     - n/a
     - n/a
     - n/a
     - 1,518, 977, 122
     - n/a
     - n/a
     - outline-66.rst
   * - t2, channels sized from their wires
     - 8837f20+
     - GDS
     - +0.115 (flow)
     - 0.0
     - +0.093 (flow)
     - 33
     - 0
     - 2.362
     - outline-66.rst
   * - t3, routed repair aiming at 0.15 ns
     - 8837f20+
     - GDS
     - +0.201 (flow)
     - 0.0
     - +0.077 (flow)
     - 33
     - 0
     - 2.351
     - outline-66.rst
   * - t4 to t9, CT and FIFO channels, pairs on outer edges, column lifted, straps 120 um
     - 8837f20+
     - GDS
     - +0.200 to +0.297 (flow)
     - 0.0
     - +0.054 to +0.088 (flow)
     - 39 to 166
     - 0
     - 2.344 to 2.372
     - outline-66.rst
   * - t10, revision A of v1.3
     - 8837f20
     - GDS
     - +0.214 (flow)
     - 0.0
     - +0.057 (flow)
     - 11
     - 0
     - 2.378
     - outline-66.rst
   * - e1 to e12, settings copy ECO trials
     - c0d55c2+
     - ECO on t10
     - +0.188 to +0.214 (flow)
     - 0.0
     - +0.052 to +0.057 (flow)
     - n/a
     - 0 (e2: route failed)
     - 2.382
     - settings-copy.rst
   * - e13, revision A of v1.4
     - 0b41eb5
     - ECO on t10, GDS
     - +0.214 (flow)
     - 0.0
     - +0.058 (flow)
     - n/a (ECO routes)
     - 0
     - 2.382
     - settings-copy.rst
   * - r1, first RTL of v1.5, no anchor
     - 6284295+
     - final, GDS
     - +0.175 (flow)
     - 0.0
     - +0.021 (flow)
     - 1,708
     - 0
     - 2.399
     - release-15.rst
   * - r2, S/N divider flops in 917 x 450 um
     - 6284295+
     - final, GDS
     - +0.186 (flow)
     - 0.0
     - +0.020 (flow)
     - 5,473
     - 0
     - 2.382
     - release-15.rst
   * - r3, final RTL, no anchor
     - 6284295+
     - placement (stopped, chain turned round)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-15.rst
   * - t1, S/N divider flops in 917 x 450 um
     - 6284295+
     - final
     - +0.175 (flow)
     - 0.0
     - +0.041 (flow)
     - 4,635
     - 0
     - 2.374
     - release-15.rst
   * - t2, S/N divider flops in 917 x 200 um
     - 6284295+
     - final
     - +0.213 (flow)
     - 0.0
     - +0.087 (flow)
     - 3,358
     - 0
     - 2.372
     - release-15.rst
   * - t3, S/N output buffer in 200 x 100 um, revision A of v1.5
     - 36cb844
     - final, GDS
     - +0.331 (flow)
     - 0.0
     - +0.078 (flow)
     - 47
     - 0
     - 2.351
     - release-15.rst
