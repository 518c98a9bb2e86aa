Sign-off of the first full pass
===============================

This is the whole sign-off run of commit aac3823 (the flow of run 11 in
first-full-pass.rst), made with ``signoff run signoff/sps.toml --record`` on
``build/sps/7_final.def`` and ``7_final.gds``, in both modes at the slow,
typical and fast corners. The project's own checks ran before it in
``make signoff``: the four-state run (``KNOWN PASS``) and the scan shift of all
17 chains of the routed netlist (``SCAN PASS``). ``runs/signoff.csv`` holds its
figures.

Verdict
-------

::

    SIGNOFF FAIL sps (not signed off): 28 passed; failed: goals; not applicable:
    frozen, rebuilt, levels, faults, record

The one failing check is the throughput goal, which stands in
``signoff/pending`` (``sps:goals:bench_row_cycles``), so the run reads as open
once that row is in place::

    FAIL  goals        0 of 1 items passed
            fail bench_row_cycles: 349 (at most 332)

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions.

Worst paths by mode and corner
------------------------------

Slack in ns, from the ``slack`` check's items.

======  ======  ==============================================================  ========
mode    corner  worst setup path                                                 slack
======  ======  ==============================================================  ========
func    slow    ``u_clusterer.g_reader[1].u_hit_list.queue_read[2]`` to the      +0.082
                window's ``g_stored_slot[1]...u_run_pair.label[11]``
func    typ     ``cand_ready`` to ``u_output_fifo.out_data[55]``                 +2.340
func    fast    ``cand_ready`` to ``u_output_fifo.out_data[43]``                 +3.064
shift   slow    ``u_register_port.request_address[4]`` to ``core_read_data[13]`` +1.865
shift   typ     ``u_register_port.request_address[4]`` to ``core_read_data[12]`` +4.212
shift   fast    ``u_register_port.request_address[4]`` to ``core_read_data[12]`` +5.517
======  ======  ==============================================================  ========

======  ======  ==============================================================  ========
mode    corner  worst hold path                                                  slack
======  ======  ==============================================================  ========
both    slow    ``dd_data[100]`` to ``u_dsp.u_ingress.input_data[100]``          +0.359
both    typ     ``dd_data[100]`` to ``u_dsp.u_ingress.input_data[100]``          +0.188
both    fast    ``dd_data[100]`` to ``u_dsp.u_ingress.input_data[100]``          +0.089
======  ======  ==============================================================  ========

Recovery is +1.048 ns (func, slow) and removal +0.339 ns (fast). Port
registers lie within 0.130 ns of the mean clock arrival (limit 0.5 ns), and
the clock slew at registers is at most 61 ps at the typical corner.

Other figures
-------------

- Area: die 6.891 mm2, core 6.457 mm2, cells 2.505 mm2, from 138,142
  synthesized cells; 12.95 m of signal wire.
- Power: 117.7 mW on the workload, func mode, typical corner, with activity on
  100% of 598,933 pins (zero-delay simulation, so glitches are left out).
- Static IR drop: 0.046% on VDD and 0.035% on VSS. The run feeds each net over
  all of its TopMetal1 pin shapes (156 and 159), as if the chip's grid reached
  every strap; the chip-level share of the 3% is not modelled.
- DRC: the kit's main rules, with no marker. The extra rules and the density
  rules were not run (``decks.extra_rules = false``; no metal fill is drawn).
- LVS: clean; the SRAMs are the kit's black boxes.
- The ``exceptions`` check names the STATS multicycle of ``constraints/sps.sdc``
  as needing the project's own proof; the assertion ``stats_read_idle`` in
  the normalizer checks the idle cycle after each STATS read in every bench
  run.
