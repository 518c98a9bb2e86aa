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

A now keeps its output register in a region at the east end of the north
edge's middle third, with a 50 um cell-free strip along the north edge above it
(commit d7401e2). The ECO of commit 7fd4d4e, with the port buffers of 8ee0a2c's
run, then:

- places the 130 pins on Metal2 from x = 1075.8 to 2139.2 um, 8.24 um apart;
- moves A's buffer of each candidate port from the east edge into the strip
  above the flop that feeds it, and sizes the output buffers up to
  sg13g2_buf_16, so the wire to each pin runs in the strip;
- routes only the nets that changed, in a session in which every other net is
  special wiring, new wires two tracks from every clock wire, and splices the
  routes into the patched DEF. The splice fails if a net off the record differs
  from A or a clock net is on it;
- repairs setup and hold anywhere in up to two rounds by sizing and buffering
  cells that are not flops, each routed the same way;
- fills, connects the supplies, and writes GDS, netlist and SPEF.

Figures
-------

From ``make revb revb-count revb-count-selftest revb-clock-flow`` on A's
database of commit 8ee0a2c (ECO_THREADS 4, about 5 minutes). Timing is the
flow's report with B's budgets.

====================================  ========================================
figure                                value
====================================  ========================================
cells added, resized, moved           0, 139, 132 (139 instances, 0.08%)
registers changed                     none
nets routed                           259 changed pins in the first route,
                                      then 20 in two repair rounds
held nets                             every other net, all 3,377 clock nets
setup, slow corner                    -0.268 ns before repair, +0.137 ns after
hold, fast corner                     +0.052 ns
shift mode setup                      +0.718 ns
router violations                     0
clock arrival, slow (flow's RC)       1,440 pins over 5 ps, worst 17.4 ps
clock arrival, fast (flow's RC)       436 pins over 5 ps, worst 7.1 ps
====================================  ========================================

The count's self-test refused a DEF with a moved flop.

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
v1.1 closing: A's candidate nets at three times the    17.4 ps / 1,440     7.1 ps / 436
spacing (8ee0a2c)
=====================================================  ==================  ==================

Blocking the strip for A's wires (trial n3) left 1,148 router violations and
-2.2 ns in A and was taken out. Three times the spacing on A's candidate nets
lowered the worst shift by about 2 ps only. The remaining cause is A's own
candidate route across the label map, which a revision of A's floorplan would
have to move (for example A's east pins at the strip's height, with a
cell-free corridor to them). The item stays in signoff/pending as
``revb_clock_arrival``.
