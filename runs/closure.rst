Closure of revision A: area, congestion and timing
==================================================

The first full pass (run 11, commit aac3823) routed clean but left 2.505 mm2 of
standard cells (67.5% of the core) and 19,566 tracks of global-route overflow,
with setup slack of +0.008 ns in the flow's report and +0.082 ns at sign-off.
This record follows the trial runs that fixed the causes, first on the RTL of
696f596 and then on the RTL of b16d7d2, which added the stored-row index. Every
run used 8 threads and ``make final`` (or ``make groute cts``) in a build folder
of its own. Slack is the flow's report (extracted wires, slow corner at 112% of
nominal capacitance for setup, fast corner at 88% for hold).

Where the area went
-------------------

runs/area-growth.rst measured the 0.578 mm2 of growth of run 11 by class. The
classes that could be recovered were the scan enable network (0.077 mm2, timed
at the core clock with buf_8 leaves and repair buffers behind them), the SRAM
tie cells that the design repair split into one cell a pin (0.029 mm2), and
hold and setup margins that exceeded the measured flow-to-sign-off correlation.

Where the routes overflowed
---------------------------

The congestion map of run 11 (congestion-run11.png) shows three regions:

- the north band over the clusterer, in stripes 60 um apart under the TopMetal1
  straps. Of its horizontal overflow, 8,289 of 10,869 tracks lay within 10 um
  of a strap. Each rail met each strap through a stack of vias 4 um wide on
  every layer;
- the east corridor beside the top ROW pairs, where the 128 candidate wires
  climb to their pins, which stood packed at 0.84 um;
- channel mouths above the FIFO row.

The placer did not know the capacities that global routing uses (Metal2 at 35%,
Metal3 at 50%, Metal4 and Metal5 at 85%), so its routability mode saw nothing to
make room for.

Trials
------

On the RTL of 696f596:

======  ========================================================  =========  =========  ==========  ========
trial   change                                                    overflow   setup ns   hold ns     area mm2
======  ========================================================  =========  =========  ==========  ========
run 11  first full pass                                           19,230     +0.008     +0.136      2.505
t1      two-cut supply stacks, pins 1.9 um apart                  25,180     n/a        n/a         n/a
t2      2 um straps; placer sees the capacities; scan enable      15,633     +0.283 *   +0.098 *    2.403 *
        budget and buf_2 leaves; tie cells kept; margins
t3      clusterer strip 630 um instead of 500                     3,859      -0.471 *   n/a         2.414 *
t4      strip 580 um, east corridor 170 um                        11,198     -0.546 *   n/a         2.408 *
t5      strip 630 um, corridor 120 um with a soft blockage,       1,248      -0.119     +0.131      2.405
        buf_2 leaves on the scan enable tree alone                (1,006)
t6      placer swells cells from 90% of the capacities            419        -0.398 *   n/a         2.424 *
t7      routed repair aims at 0.25 ns                             (509)      -0.069     +0.128      2.429
t8      reset tree drivers moved to their trees; aim 0.4 ns       662 (798)  +0.089     +0.130      2.433
t9      placer keeps none of its timing buffers                   (1,272)    -0.644     +0.111      2.424
t10     swelling from 80% (from t8's floorplan)                   432        +0.107 *   +0.100 *    2.405 *
======  ========================================================  =========  =========  ==========  ========

Overflow is that of the global route of the placed design (``make groute``),
or in brackets that of the routing stage after its repair. Figures marked * are
those after the clock tree, before routing. From t3 on, synthesis had read the
scan enable budget too, which made it build the netlist for speed at 0.028 mm2
more; synthesis now keeps the functional budget (commit fedae8a), which gives a
netlist identical to the one before the change.

- t1 alone made things worse: with narrower stacks the placer moved the
  clusterer's logic into the strip between the memory columns, which overflowed
  vertically. From t2 on the placer judges the same capacities as routing.
- t3 widened the strip at the cost of the DSP region (945 to 815 um), which the
  plan allows. The overflow moved to the east corridor, and t4 showed that a
  wider corridor only drew more logic into it; the soft blockage of t5 kept it
  free for the candidate wires.
- In t3, t4 and t6 recovery missed on reset trees. buf_2 leaves are fit for the
  scan enable tree alone, and the fifo reset's synchronizer stood beside the
  reset pin, 2.7 mm from its tree, behind a chain of 20 repair buffers. Since t8
  the synchronizer flops and the bypass mux move to the middle of their tree.
- t5 and t7 missed setup on the label map's paths, which small cells drive over
  long wires. The routed repair works on nominal extraction, where those paths
  read 0.29 to 0.35 ns better than at the slow corner's capacitance.
- t9 lost 0.6 ns and gained 0.009 mm2, so the placer's timing buffers stay.

On the RTL of b16d7d2 (synthesized cells 1.926 to 1.973 mm2):

======  ========================================================  =========  =========  ==========  ========
run     change                                                    overflow   setup ns   hold ns     area mm2
======  ========================================================  =========  =========  ==========  ========
r1      flow of t10 with the routed repair aiming at 0.4 ns       7,486      -0.097     +0.101      2.481
r2      repair with 12% on wire capacitance, aim 0.1 ns;          5,239      -0.122     +0.070      2.472
        swelling up to a density of 0.9
r3      swelling from 70%                                         7,561      +0.108     +0.082      2.486
a1      as r3, setup repair gives spare slack back as area        6,529      +0.117     +0.085      2.487
r4      TopMetal1 straps 2.2 um wide, so that the SRAMs reach     9,152      +0.108     +0.082      2.486
        the grid
r5      placement density 0.60 in place of 0.65                   605        +0.262     +0.101      2.481
d2      placement density 0.57                                    1,646      +0.258     +0.092      2.513
a3      as r5, repairs price a period at half the usual area      1,418      -0.398     +0.116      2.472
o1      as r5, swelling from 60%                                  708        +0.154     +0.092      2.503
o2      as r5, channel mouths 90 um deep                          2,235      n/a        n/a         n/a
r6      as r5, the repairs keep every port's buffer               935        -0.871     +0.096      2.489
r7      as r5, the register port's input buffers kept as placed   1,935      -1.208     +0.070      2.455
r8      as r7 without the port's reset (closing run)              879        +0.147     +0.087      2.499
======  ========================================================  =========  =========  ==========  ========

All overflow figures here are those of the routing stage. The index flops and the
skip logic sit in the readers, beside the top ROW pairs, and in r1 to r4 the strip
there overflowed again. The routed repair in r1 saw +0.432 ns on nominal wires
where the report read -0.097 ns. Putting the slow corner's 12% on the wires near
the target made the repair see it, and r3's stronger swelling gave the label map
shorter wires.

A whole sign-off run of r3 failed its grid and macros checks: with 2 um straps
pdngen had put no via between the SRAMs' Metal5 straps and TopMetal1, with a
warning only. The straps are 2.2 um wide from r4 on, and the floorplan stops when
``check_power_grid`` finds a supply net in pieces (seen to stop on the 2 um grid).

With the index the design needed more room than a placement density of 0.65
leaves in the strip. At 0.60 (r5) the placer spread the clusterer and the global
route needed none of the extra tracks on Metal4 that the router adds to a die
that is too full, which it had used in r1 to r4 (Metal4 capacity 1,322,241
against 1,114,789). A density of 0.57 (d2) was worse again. r5 was run in a trial
folder and in ``build/sps`` with identical results.

A partial sign-off of r5 (``--only timing,layout,decks,logic``) passed grid,
slack and the rest up to electrical, which failed: the setup repair had taken
out the buffer behind ``reg_req``, which feeds gates rather than a flop. Keeping
every port's buffer (r6) cost 0.9 ns, because it also holds the input buffers at
the pins. Keeping the register port's input buffers as inserted (r7) also froze
the buffer of ``reg_rst_n``, whose net reaches the core's reset synchronizers,
and recovery missed by 2.7 ns at placement. r8 keeps those of ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` alone, which have a 9 ns budget.
r8 is the closing run, and its routed picture and congestion map are final.png
and congestion-closing.png.

What is open
------------

- Area: 2.499 mm2, 67.4% of the fixed core against 66% (r8). The new read's logic
  (0.047 mm2 synthesized, about 0.05 mm2 routed) came after the flow had
  reached 66.4% on the old RTL, and neither spare slack given back as area (a1)
  nor cheaper repairs (a3) recovered it.
- Congestion: 879 tracks of overflow (r8; 605 in r5), at the top of the
  clusterer's strip, against 19,566 in run 11. Detailed routing closes with no violation.
- Both stand in signoff/pending with these figures.
