Revision B pin trial on the first full pass
===========================================

This repeats the revision B pin trial (DR13) on the layout of the first full
pass, as commit 2ae9a24 placed it (run 10 in first-full-pass.rst; the final run
11 differs only in the tie cells of the constant reset net). Its placed
and clock tree databases were taken, the ``cand_*`` pins moved where
revision B puts them, and the port paths timed at global route with revision
B's budgets. Nothing in the repository changed for it. The scripts, the
changed SDC and the databases stayed in the build folder.

What was run:

- The 130 ``cand_*`` pins were moved to the north edge's middle third on
  Metal2, spread evenly from x = 1075.8 to 2139.2 um at an 8.24 um pitch. The
  data bits run from west to east, and ``cand_valid`` and ``cand_ready`` sit at
  the east end, as in the first trial.
- A copy of ``constraints/sps.sdc`` took revision B's budgets: 3.85 ns input
  delay on ``dd_*``, 4.2 ns output delay on ``cand_valid`` and ``cand_data``.
  ``cand_ready`` kept its 3.1 ns and ``dd_ready`` its 3.5 ns.
- Each case was global routed with the flow's layer adjustments at 4 threads.
  Revision A's pins were routed with both budgets, and revision B's pins as
  placed and after a repair of the port paths alone.
- In the repair every net and cell off the ``cand_*`` paths was dont_touch and
  fixed in place, so only the buffers between the pins and their registers
  could be added, resized or moved. No register was added, moved or resized,
  and no instance off these paths changed.
- The same four cases were run again from the clock tree database, with
  propagated clocks.

Slack is at the slow corner with global-route parasitics and ideal clocks, in
the flow's timing mode, in ns. The pin to register distance is Manhattan, from
the pin to the register that drives or receives it through buffers.
``cand_ready`` enters the handshake logic before any register, so its distance
is taken to the 131 registers that end its paths (the 129 output register
flops, ``u_output_fifo.skid_valid`` and ``u_output_fifo.sent``).

Results
-------

=================================  ==============  ==============  ===============  ===============
item                               A pins,         A pins,         B pins,          B pins,
                                   A budgets       B budgets       as placed        port paths
                                                                                    repaired
=================================  ==============  ==============  ===============  ===============
``cand_*`` out, worst              +1.027          +0.245          -1.857           +0.285
``cand_*`` out, late of 129        0               0               68, TNS -46.92   0
``cand_*`` out, placed estimate    +1.122          +0.422          -2.383 (128)     +0.006
``cand_ready`` in                  +1.486          +1.427          +0.700           +1.004
``dd_*`` in                        +3.121          +2.372          +2.359           +2.317
``dd_ready`` out                   +2.287          +2.207          +2.234           +2.201
``cand_*`` pin to register, um     1296 to 1746    1296 to 1746    2686 to 3876     2686 to 3876
instances added / removed          0               0               0                276 / 127
instances resized / moved          0               0               0                101 / 107
overflow, tracks                   22,544          22,760          27,032           24,122
overflow, gcell edges              13,258          13,523          15,343           14,436
north band, edges / tracks over    2,539 / 4,499   2,383 / 4,269   3,172 / 6,068    3,129 / 5,573
of these with a ``cand_*`` net     0               0               585 / 1,275      270 / 547
east corridor, edges over          535             545             97               490
of these with a ``cand_*`` net     215             145             49               434
design worst at global route       -1.710          -0.990          -1.857           -0.855
=================================  ==============  ==============  ===============  ===============

The repair changed 0.29% of the 166,793 instances, well inside the ECO's 3%.
The mean ``cand_*`` pin to register distance went from 1518 um to 3314 um. The
band and corridor counts come from the router's congestion report. The north
band is the area above ROW8 and ROW9 (y from 1524.9 um to the core's top), and
the east corridor lies between the east memory column and the core's east
edge.

For the port budgets, this table gives each group's distance, the wire
budget from the Ports section of the plan, and the longest path at global
route. The path runs from the pin to the register for inputs, and from the
clock edge to the pin for outputs, so it holds the clock-to-output delay.
Revision B is the repaired case, with the as-placed figure in parentheses
where the two differ.

=================  ========  ======================  ===========  ===============  ================
port group         revision  pin to register, um     wire budget  longest path     worst slack
                             (min / mean / max)      ns           ns               ns
=================  ========  ======================  ===========  ===============  ================
``dd_*`` in        A         599 / 1055 / 1600       4.36         0.770            +3.121
``dd_*`` in        B         599 / 1055 / 1600       3.61         0.807            +2.317
``dd_ready`` out   A         1635                    3.96         1.675            +2.287
``dd_ready`` out   B         1635                    3.96         1.761            +2.201
``cand_*`` out     A         1296 / 1518 / 1746      3.96         2.935            +1.027
``cand_*`` out     B         2686 / 3314 / 3876      3.26         2.977 (5.119)    +0.285 (-1.857)
``cand_ready`` in  A         1386 / 1580 / 2615      4.36         2.390            +1.486
``cand_ready`` in  B         2060 / 2772 / 2979      4.36         2.884 (3.063)    +1.004 (+0.700)
=================  ========  ======================  ===========  ===============  ================

The ``cand_ready`` path holds the handshake logic and its buffer tree as well
as the wire.

The worst paths at global route:

================  ==============================================  =======  =========  =======
run               path                                            slack    route um   buffers
================  ==============================================  =======  =========  =======
A, A budgets      ``out_data[24]`` to ``cand_data[24]``           +1.027   2,860      2
B, as placed      ``out_data[19]`` to ``cand_data[19]``           -1.857   4,330      2
B, repaired       ``out_data[52]`` to ``cand_data[52]``           +0.285   4,140      5
B, repaired       ``cand_ready`` to ``out_data[124]``             +1.004   4,348      9
B, either         ``dd_valid`` to the ingress register            +2.317   1,706      1
================  ==============================================  =======  =========  =======

As placed, the old port buffer drives 3.3 mm of wire to the new pin::

     3    0.049    0.318    0.514    0.514 ^ u_output_fifo.out_data[19]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    0.123    0.777    0.758    1.271 ^ rebuffer1801/X (sg13g2_buf_1)
     1    0.622    3.808    2.121    3.393 ^ output230/X (sg13g2_buf_1)
                   4.942    1.726    5.119 ^ cand_data[19] (out)
                                    -1.857   slack (VIOLATED)

After the repair the path has two inverter pairs, and its last segment is
still 1.5 mm long::

     3    0.023    0.165    0.397    0.397 ^ u_output_fifo.out_data[52]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    0.093    0.253    0.299    0.696 v rebuffer68063/Y (sg13g2_inv_2)
     1    0.250    0.789    0.705    1.401 ^ rebuffer68064/Y (sg13g2_inv_2)
     1    0.034    0.141    0.515    1.916 ^ output267/X (sg13g2_buf_2)
     1    0.065    0.183    0.229    2.145 v rebuffer68139/Y (sg13g2_inv_2)
     1    0.264    0.833    0.666    2.811 ^ rebuffer68140/Y (sg13g2_inv_2)
                   0.882    0.166    2.977 ^ cand_data[52] (out)
                                     0.285   slack (MET)

With the clock tree
-------------------

From the clock tree database (169,990 instances) the port budgets count from
the mean clock arrival, as in sign-off. The picture is the same:

==========================  ==============  ==============  ===============  ===============
item                        A pins,         A pins,         B pins,          B pins,
                            A budgets       B budgets       as placed        repaired
==========================  ==============  ==============  ===============  ===============
``cand_*`` out, worst       +1.105          +0.308          -1.979 (83)      +0.343
``cand_ready`` in           +1.132          +1.171          +0.590           +0.790
``dd_*`` in                 +2.683          +1.922          +1.925           +1.894
``dd_ready`` out            +2.270          +2.218          +2.255           +2.340
overflow, tracks            25,671          26,196          30,233           28,390
==========================  ==============  ==============  ===============  ===============

Here the repair added 230, removed 91, resized 122 and moved 118 instances
(0.28%). Its worst path (``out_data[73]``) ends in a 1.77 mm segment.

Cause
-----

The floorplan puts the output register in the north band near the east end of
the middle third, but this placement put it in the south-east corner.
``u_output_fifo.out_data[*]`` and ``out_valid`` sit at x = 2800 to 3158 um and
y = 189 to 306 um, just above FIFO3, next to the FIFO read data. That is
further from both pin sets than in the first trial, where the register sat in
the east corridor at y = 527 to 716 um. Revision A's east pins are now 1.3 to
1.75 mm away instead of 0.86 to 1.18 mm, and revision B's pins 2.7 to 3.9 mm
instead of 2.4 to 3.7 mm. Every revision B net has to rise about 1.3 mm from
the register to the band and then run up to 2.1 mm westwards along it.

Moving the pins alone misses by 1.86 ns, with 68 of 129 outputs late. The
repair of the port paths closes them with 0.29 ns to spare (0.34 ns with the
tree), less than the 0.45 ns of the first trial. It leaves final segments of
1.5 to 1.8 mm, and 434 overflowing corridor edges and 270 band edges carry a
``cand_*`` net. Revision A's own margin shrank too, so the ``cand_*`` outputs
keep only +0.245 ns when revision A's pins are timed with revision B's
budgets.

The north band is crowded before any revision B net enters it. With
revision A's pins, 2,539 of its gcell edges overflow, 2,056 of them in the
middle third, and 844 of those lie in its lowest 100 um. The tightest area of
the die (118% of what detailed routing can fill) is at x = 1800 to 1829 um
on the band's lower edge, between ROW8 and ROW9. The band's middle third
holds about 25,000 cells, and the clusterer's label map has 1,502 named
cells among them, since the plan gives the band's area to the clusterer
core.

The ``dd_*`` side keeps ample margin in both revisions (+2.32 ns with
revision B's budgets), but its registers also moved. The ingress register lies
at x = 49 to 926 um and y = 43 to 372 um, beside FIFO0, while its pins span
y = 715 to 1069 um on the west edge, so the pin to register distance reaches
1.6 mm. ``dd_ready`` comes from a register 1.6 mm from its pin.

The design worst at global route is on a port path only in the as-placed
revision B run. In the other three it is inside the clusterer
(``u_label_map.free_label``, ROW8's address and ``u_label_map.close_set``),
where no cell or net was touched. The two runs with revision A's pins share
the placement and differ only in budgets, yet their worst moved from -1.710 to
-0.990 ns, so these figures are taken for the router's run-to-run variation,
not for an effect of the pins.

What the ECO will need
----------------------

- The output register (and the ``cand_ready`` logic with ``skid_valid`` and
  ``sent``) must be held in the north band by revision A's placement, because
  the ECO cannot move it. A block of 129 flops ending at the east end of the
  middle third would be at most about 1.1 to 1.4 mm from the revision B pins
  and about 1.5 to 2.0 mm from revision A's east pins. That is somewhat more
  than today's revision A distance of up to 1.75 mm, which meets its budget
  with 1.0 ns to spare. The FIFO read data would then travel about 1.9 mm
  from the south edge to the register, and revision A must show that it
  still arrives in one cycle. These distances come from the geometry alone,
  and no run was made with the register there.
- The north band's middle third must have free tracks for 130 nets. The
  clusterer's spill into the band has to come down in revision A, or the
  revision B routes have to keep to Metal4 and Metal5.
- If the register stays where it is, the ECO needs about 150 more buffers on
  these paths (276 added and 127 removed in the repair) and leaves under
  0.35 ns. It must then space the repeaters along the corridor and the band,
  and clear their overflow before detailed routing.

Not checked
-----------

- Hold, the fast corner and shift mode.
- Revision A's routed database. The trial started from the placed and clock
  tree databases and routed them globally, while the ECO will route
  incrementally on the routed design.
- Detailed routing, equivalence and the 5 ps clock arrival rule. The repair
  touched no register and no clock net, but arrivals were not compared.
- The register placement proposed above.
