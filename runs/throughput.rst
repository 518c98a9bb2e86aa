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
drains the queue at one hit per cycle. The queue got 24 entries, which costs about
310 flops more than 16 and leaves 11 cycles per row of margin.

DR9 is met for the workload only. The dense row is stored and read again by the
next LINK_DM rows, which wait behind it because its mixed labels are read at
about one hit per cycle (see Known limit in the specification). A block that
sent dense rows more often than the workload does would fall below the bar.

Closing the bar with flooded rows
---------------------------------

The workload later gained a 1,080-hit interference row and a fully flagged row
(34 rows), and the bar was missed. Three attempts followed, each measured with
``+case=workload`` in ``signoff run signoff/sps.toml --only bench``.

===============================================  =========  ==========  ==========
attempt                                          commit     row_cycles  cells
===============================================  =========  ==========  ==========
1. extractor passes 512 hits a row               696f596    349         138,142
2. readers skip stored hits out of reach         b16d7d2    336         141,472
3. as 2, with a 30-entry hit queue (not kept)    scratch    333         not made
4. pair intake, 12-entry hit queue (kept)        86e3a39    313         144,578
===============================================  =========  ==========  ==========

Attempt 2 keeps, for each row slot, the times of hits 64, 128 to 448 in an index
of seven entries, and a reader jumps past the stored hits that lie before the
current hit's time minus LINK_TIME. The window also drops queued stored hits out
of reach, two per cycle. Header-to-header cycles of the rows that follow the
workload's dense and flooded rows, before and after:

===================================  ======  =====  =============================
row                                  before  after  cycles waiting for the readers
===================================  ======  =====  =============================
beam 2, DM 8 (flooded, 1,090 hits)   723     723    0 and 0
beam 2, DM 9                         467     309    209 and 44
beam 2, DM 10                        456     326    205 and 36
beam 3, DM 8 (dense, 632 hits)       733     733    4 and 3
beam 3, DM 9                         283     283    195 and 41
beam 3, DM 10                        280     280    187 and 40
beam 3, DM 11                        427     291    9 and 5
beam 3, DM 16 (8,192 hits)           750     751    0 and 0
===================================  ======  =====  =============================

The directed case ``stored`` (a 512-hit row of about 180 clusters, then sparse
rows) shows the same: its rows after the dense one took 346 and 612 cycles with
the old read, and take 336 and 319 with the new one, as the model predicts.

What is left is not the read. A scratch copy in which stored rows cost no cycles
at all still measured 334, because the clusterer takes one hit per cycle behind
its 24-entry hit queue, and the workload's three rows at the 512 limit take
2,207 of its 11,413 cycles. Attempt 3, a hit queue of 30 entries, measured 333
in a scratch copy. It was not kept: it does not reach the bar and costs about
470 flops, while the routed cells are already above their budget. The bar needs
a clusterer that takes two hits per cycle.

Attempt 4: pair intake
----------------------

From commit b01aeef the clusterer takes two hits of one sample at widths no
more than LINK_WIDTH apart as one unit, with one window entry, one label and one
write per ROW SRAM (the specification's Clusterer and Throughput sections; RTL
frozen at 86e3a39 with the LINK copy). The hit queue went from 24 to 12 entries;
the cycle model gives row_cycles 316, 313, 312 and 309 at depths 8, 12, 16 and
24 (``python3 tests/cases/row_cycles.py --hit-queue N``, last line). Sign-off's
``bench`` and ``goals`` read 313 on the builds of f32601b and 787e5e9, and the
row ``sps:goals:bench_row_cycles`` left ``signoff/pending``.

The rows of the table above, before (RTL of b16d7d2, testbench, as above) and
after (RTL of 86e3a39, cycle model, ``python3 tests/cases/row_cycles.py``):

===================================  ==========  ===========
row                                  b16d7d2     86e3a39
===================================  ==========  ===========
beam 2, DM 8 (flooded, 1,090 hits)   723         510
beam 2, DM 9                         309         305
beam 2, DM 10                        326         325
beam 3, DM 8 (dense, 632 hits)       733         511
beam 3, DM 9                         283         283
beam 3, DM 10                        280         280
beam 3, DM 11                        291         292
beam 3, DM 16 (8,192 hits)           751         508 (header to last beat)
===================================  ==========  ===========

The three rows at the 512 limit now cost about 510 cycles each, against 720 to
750, and take 1,529 of the workload's 10,641 cycles (2,207 of 11,413 before).
The flooded and dense rows pair at every width, since LINK_WIDTH is 1 or more in
the workload. With LINK_WIDTH 0 nothing pairs, and such a row still costs about
740 cycles (the specification's Throughput section).
