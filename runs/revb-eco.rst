Revision B by ECO
=================

Revision B is revision A with the candidate port (``cand_valid``,
``cand_ready``, ``cand_data``) on the north edge's middle third, a 4.2 ns
output delay and a 3.85 ns input delay on ``dd_*``. It is made by ``make revb``
on A's routed database (``build/sps/7_final.odb``), with A's RTL and scripts
unchanged, and the frozen tree allows no flop to be added, moved or resized and
at most 3% of instances to change.

What the ECO does (v1.1)
------------------------

A keeps its output register in a region at the east end of the north edge's
middle third, under a 50 um strip along the north edge (commit d7401e2). Since
commit f32601b the strip runs on east of the register to the east edge, 60 um
deep there, A's 130 candidate pins stand on the east edge inside it (Metal3
and Metal5 by turns), and A's port buffers stand in the strip above their
flops, in an exclusive region that no other cell may enter. A's candidate wires
thus run in the strip from the buffers to the pins. The ECO (commit 7fd4d4e,
with f32601b's change) then:

- places the 130 pins on Metal2 from x = 1075.8 to 2139.2 um, 8.24 um apart;
- leaves A's port buffers where they stand (a buffer found outside the strip
  would move into it, and an output buffer takes sg13g2_buf_16), so that only
  the nets from the buffers to the pins change;
- routes only the nets that changed, in a session in which every other net is
  special wiring, new wires two tracks from every clock wire, and splices the
  routes into the patched DEF. The splice fails if a net off the record differs
  from A or a clock net is on it;
- repairs setup and hold anywhere in up to two rounds by sizing and buffering
  cells that are not flops, each routed the same way;
- fills, connects the supplies, and writes GDS, netlist and SPEF.

Figures
-------

From ``make revb revb-count revb-count-selftest revb-clock-flow revb-equiv`` on
A's database built from the scripts of commit f32601b (ECO_THREADS 4, about 5
minutes). Timing is the flow's report with B's budgets.

====================================  ========================================
figure                                value
====================================  ========================================
cells added, resized, moved           1, 0, 0 (1 instance, 0.00%)
registers changed                     none
nets routed                           130 changed pins in the first route,
                                      then 2 in one repair round (a hold
                                      buffer on u_output_fifo.sent)
held nets                             every other net, all 2,892 clock nets
setup, slow corner                    +0.141 ns
hold, fast corner                     +0.074 ns
router violations                     0
clock arrival, slow (flow's RC)       every pin within 5 ps, worst 2.31 ps
clock arrival, fast (flow's RC)       every pin within 5 ps, worst 0.86 ps
clock arrival, slow (sign-off's RC)   every pin within 5 ps, worst 3.08 ps
clock arrival, fast (sign-off's RC)   every pin within 5 ps, worst 1.13 ps
equivalence to the frozen RTL         equivalent (make revb-equiv)
whole sign-off                        SIGNOFF PASS, setup +0.186 ns, hold
                                      +0.069 ns
====================================  ========================================

The sign-off rows come from ``signoff run signoff/sps_revb.toml --record`` on
this database and ``make revb-clock`` on the parasitics of both whole runs
(A's of ``signoff run signoff/sps.toml --record`` on its database). The worst
shifts are at the output register's own flops, whose clock nets run at double
spacing beside the strip. The count's self-test refused a DEF with a moved
flop, and the clock comparison's self-test refused A's slow extraction with
one clock net at twenty times its load (7 pins moved, worst 227.7 ps).

Attempts on the clock arrival
-----------------------------

Every register's clock arrival must stay within 5 ps of A's. All the shifts
measured on v1.1 are earlier arrivals at the label map: its clock leaves lose
the coupling of A's candidate wires, which ran from the output register east
across the north band to A's pins, when the ECO takes them away.

=====================================================  ==================  ==================
attempt                                                slow, worst / over  fast, worst / over
=====================================================  ==================  ==================
v1.0: ECO wires across the band, A's clock wires put   22.5 ps / 5,490     10.6 ps / 2,041
back (sign-off extraction)
held-wire routing with two tracks of clock clearance,  8.7 ps / 2,862      3.1 ps / 0
on v1.0's A (sign-off RC for A, flow for B)
v1.1: register in the north band, B's wires in the     21.1 ps / 1,986     8.1 ps / 1,417
strip, buffers beside the old drivers (trial n1)
as above, buffers moved into the strip (trial n3,      19.0 ps / 943       6.7 ps / 56
strip also blocked for A's wires)
v1.1: A's candidate nets at three times the spacing    17.4 ps / 1,440     7.1 ps / 436
(8ee0a2c)
v1.1 closing: A's candidate pins and wires in the      3.08 ps / 0         1.13 ps / 0
strip, port buffers there in A (f32601b, sign-off      (2.31 ps flow)      (0.86 ps flow)
extraction)
=====================================================  ==================  ==================

Blocking the strip for A's wires (trial n3) left 1,148 router violations and
-2.2 ns in A and was taken out. Three times the spacing on A's candidate nets
lowered the worst shift by about 2 ps only. The path to the worst pin of
8ee0a2c (u_clusterer.u_label_map.close_set[206]), timed on both databases
with the flow's unscaled extraction, showed where the time went: its clock
arrived 15.6 ps earlier in B, and the trunk nets of the label map's tree lost
3 to 8 fF each (clkbuf_5_3_0 0.206 to 0.198 pF, clkbuf_6_14_0 0.118 to 0.111
pF). The candidate wires crossed those trunks, and since spacing on the same
layer hardly changed the shift, the lost capacitance was most likely that of
the crossings. With A's pins, buffers and wires in the strip, where no clock
net lies, the ECO takes away wires that cross no clock net.
