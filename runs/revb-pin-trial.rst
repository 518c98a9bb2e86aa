Revision B pin trial
====================

This trial covers DR13. It took revision A's placed database from the
corridor placement (commit 560a536, placement-corridor.rst) and moved the
``cand_*`` pins where revision B puts them, and then timed the port paths at
global route with revision B's budgets. Nothing in the repository changed for
it. The scripts, the copied database and the changed SDC stayed in the build
folder.

What was run:

- The 130 ``cand_*`` pins were moved to the north edge's middle third on
  Metal2, spread evenly from x = 1077.7 to 2143.1 um at an 8.26 um pitch. The
  data bits run from west to east, and ``cand_valid`` and ``cand_ready`` sit at
  the east end.
- A copy of ``constraints/sps.sdc`` took revision B's budgets: 3.85 ns input
  delay on ``dd_*``, 4.2 ns output delay on ``cand_valid`` and ``cand_data``.
  ``cand_ready`` kept its 3.1 ns and ``dd_ready`` its 3.5 ns.
- The design was global routed with the flow's layer adjustments at 4 threads,
  first with the placement as it was, then after a repair of the port paths
  alone.
- In the repair, every net and cell off the ``cand_*`` paths was dont_touch and
  fixed in place, so only the buffers between the pins and their registers
  could be added, resized or moved. The repair ran design-rule repair, setup
  repair and detailed placement. No register was moved or resized, which keeps
  to the ECO's frozen clock tree.
- Revision A's pins were also routed at 4 threads with both budgets, as the
  reference.

Slack is at the slow corner with global-route parasitics and ideal clocks, in
the flow's timing mode (the same as ``4_groute_timing.rpt``), in ns. The pin to
register distance is Manhattan, from the pin to the register that drives or
receives it through buffers.

Results
-------

=================================  ==============  ==============  ===============  ===============
item                               A pins,         A pins,         B pins,          B pins,
                                   A budgets       B budgets       as placed        port paths
                                                                                    repaired
=================================  ==============  ==============  ===============  ===============
``cand_*`` out, worst              +1.891          +1.191          -1.195           +0.448
``cand_*`` out, late of 129        0               0               33, TNS -9.77    0
``cand_*`` out, placed estimate    +2.017          +1.317          -1.625 (117)     +0.322
``cand_ready`` in                  +1.224          +1.224          +0.487           +0.958
``dd_*`` in                        +3.719          +2.969          +2.969           +2.969
``dd_ready`` out                   +3.220          +3.220          +3.219           +3.220
pin to register, um                860 to 1178     860 to 1178     2384 to 3698     2384 to 3698
instances added / removed          0               0               0                115 / 57
instances resized / moved          0               0               0                118 / 107
overflow, tracks                   16,522          16,522          18,952           18,061
north band, edges / tracks over    1,168 / 1,354   1,168 / 1,354   2,916 / 3,557    1,900 / 2,578
of these with a ``cand_*`` net     0               0               625 / 832        265 / 380
east corridor, edges over          85              85              211              105
of these with a ``cand_*`` net     18              18              67               6
design worst at global route       -0.502          -0.502          -1.195           -1.853
=================================  ==============  ==============  ===============  ===============

The repair changed 0.21% of the 162,543 instances, well inside the ECO's 3%.
The mean pin to register distance went from 1001 um to 2999 um.

The worst paths at global route:

================  =========================================  =======  =========  =======
run               path                                       slack    route um   buffers
================  =========================================  =======  =========  =======
B, as placed      ``out_data[0]`` to ``cand_data[0]``        -1.195   3,961      2
B, repaired       ``out_data[19]`` to ``cand_data[19]``      +0.448   3,926      5
B, repaired       ``cand_ready`` to ``out_data[59]``         +0.958   3,674      9
B, either         ``dd_data[60]`` to the ingress register    +2.969   295        1
================  =========================================  =======  =========  =======

As placed, the old port buffer drives 3 mm of wire to the new pin::

     3    0.198    1.244    1.173    1.173 ^ u_output_fifo.out_data[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.004    0.080    0.416    1.589 ^ rebuffer33318/X (sg13g2_buf_1)
     1    0.483    2.921    1.376    2.965 ^ output192/X (sg13g2_buf_1)
                   3.991    1.492    4.457 ^ cand_data[0] (out)
                                    -1.195   slack (VIOLATED)

After the repair the same kind of path has a repeater chain, and its last
segment is still 1.4 mm long::

     2    0.013    0.112    0.345    0.345 ^ u_output_fifo.out_data[19]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     2    0.119    0.383    0.382    0.727 ^ rebuffer33331/X (sg13g2_buf_2)
     1    0.126    0.407    0.624    1.350 ^ output230/X (sg13g2_buf_2)
     1    0.063    0.212    0.427    1.777 ^ load_slew58028/X (sg13g2_buf_2)
     1    0.118    0.327    0.361    2.138 v rebuffer58104/Y (sg13g2_inv_2)
     1    0.245    0.415    0.464    2.602 ^ rebuffer58105/Y (sg13g2_inv_4)
                   0.577    0.212    2.814 ^ cand_data[19] (out)
                                     0.448   slack (MET)

Cause
-----

The floorplan reserves the north band for the output register, but placement
did not put the register there. ``u_output_fifo.out_data[*]`` and
``out_valid`` sit in the east corridor at y = 527 to 716 um, beside the east
memory column and near the FIFO whose read data they take. ``cand_ready`` ends
on the same registers. Every revision B net therefore climbs the corridor for
about 0.9 mm and then crosses 1.0 to 2.1 mm of the north band westwards. This
makes 2.4 to 3.7 mm in all, against the 3.26 ns that revision B leaves for
clock-to-output and wire.

Moving the pins alone misses by 1.2 ns. The repair of the port paths closes
them with 0.45 ns to spare, but the band does not carry the nets cleanly. 265
overflowing gcell edges in the north band carry a ``cand_*`` net, mostly on
horizontal layers between x = 2000 and 2750 um, where the nets turn west from
the corridor and run along the top of the band. The band's overflow rose from
1,168 to 1,900 edges. The corridor itself takes the nets with 6 overflowing
edges.

The design worst of -1.853 ns in the repaired run is not on a port path. It is
the write enable of ROW6 (``u_clusterer.u_row6.u_macro/A_WEN``). Two of its
nets took routes 0.5 and 1.05 mm longer, through the overflowing corner of the
FIFO band (x = 1750 to 2540 um, y = 150 to 890 um). No gcell there
carries a ``cand_*`` net, and no cell or net of that path was touched, so it is
taken for the run-to-run variation of the router noted in
placement-corridor.rst.

What the ECO will need
----------------------

- The ECO cannot move the register, so revision A must place it where the
  floorplan intends. A placement region for the output register (and the
  ``cand_ready`` enable logic) in the north band near the east end of the
  middle third brings the revision B pins within about 1.1 mm. The east pins of
  revision A would then be about 1.4 mm away, with 3.96 ns to spend. Revision A
  must then show that the FIFO read data still reaches the register in one
  cycle.
- If the register stays in the corridor, the ECO needs about 115 buffers on
  these paths and would leave 0.45 ns of slack. It must then space the
  repeaters along the band itself, since the repair left final segments up to
  1.4 mm long. It also has to clear the band's horizontal overflow before
  detailed routing.
- A pin order that follows the register's rows would shorten the crossing a
  little but cannot bring it under 2.4 mm.

A repair of the whole design was also tried. It reached +0.783 ns with 141
overflowing band edges that carry a ``cand_*`` net, but it resized or moved 64%
of the instances, so it is no model for the ECO.

Not checked
-----------

- Hold, the fast corner and shift mode. The clocks were ideal and no tree was
  built.
- Revision A's routed database. The trial started from the placement, and the
  ECO will route incrementally on the routed design instead of routing it all
  again.
- Detailed routing, equivalence and the 5 ps clock arrival rule.
