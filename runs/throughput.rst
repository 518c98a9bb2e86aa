Throughput of the workload
==========================

The throughput figure comes from the testbench's ``+case=workload`` run, which
``signoff run signoff/sps.toml --only bench`` records as ``bench_row_cycles``.
The workload has 32 rows over two beams, 93.4 hits per row on average and one
dense row of 632 hits (beam 3, DM trial 8). The bar is 332 cycles per row.

===========================================  ==========  =========
RTL                                          hit queue   row_cycles
===========================================  ==========  =========
8 widths, commit ccaaa26                     64 entries  314
4 widths, cases regenerated                  64 entries  306
4 widths, queue cut for area                 16 entries  328
4 widths, commit f844c37                     24 entries  321
===========================================  ==========  =========

The figure follows the hit queue's depth, because the extractor stops the
normalizer while a beat still has flags it cannot queue, and the clusterer
drains the queue at one hit per cycle. We chose 24 entries, which costs about
310 flops more than 16 and leaves 11 cycles per row of margin.

DR9 is met for the workload only. The dense row is stored and read again by the
next LINK_DM rows, which wait behind it because its mixed labels are read at
about one hit per cycle (see Known limit in the specification). A block that
sent dense rows more often than the workload does would fall below the bar.
