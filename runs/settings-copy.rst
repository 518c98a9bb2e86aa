Settings copy by ECO (release 1.4)
==================================

Release 1.4 copies THRESH and STEPS when a header is taken on ``dd_*``, as the
interface note says and the reference model does, where release 1.3 copied them
when the header left the input skid buffer. The change is the patch
``eco/settings_copy_rtl.patch`` on a copy of the RTL, and revision A is made from
the routed layout of release 1.3 by ``eco/settings_copy.tcl`` (specification,
Release 1.4 ECO).

The case
--------

The case ``settings`` (tests/cases/README.rst) holds rows back with
``cand_ready`` low until a header is taken and waits in the skid buffer, and
lands a THRESH write, then a STEPS and a THRESH write, then a STEPS write behind
two waiting headers. It joins the run ``+case=limits,output,settings``. On the
RTL of release 1.3 (``rtl/``) the run failed at its first held row::

    FAIL  bench        15 of 16 items passed, 21 s
            fail run/case=limits,output,settings: %Error: sps_tb.sv:330: Assertion failed in sps_tb:
            record 364: got 78030014014fa1f4000c04014fa00001, expected 78030014016ee5dc002404016ee00001
      got      beam 30 block 0 cause 3 dm 5..5 time 500..500 width 0..0 peak 0301 at dm 5 time 500 width 0 hits 1
      expected beam 30 block 0 cause 3 dm 5..5 time 1500..1500 width 0..0 peak 0901 at dm 5 time 1500 width 0 hits 1

Scratch stimuli with the second and third parts alone also failed on that RTL
("hits 32, expected 200" and "hits 24, expected 200"). On the release RTL the
bench passes 16 of 16 and the run compares 1,098 records. The run took 0.41 to
0.50 s against 0.30 to 0.35 s before, and the bench 19.8 s of its 40 s.

The case depends on the depth of the chain ahead of the hit extractor: if that
changed, a held header could leave the skid buffer before the writes land, and
the case would pass on either RTL. The generator stops unless each write, moved
ahead of its header, changes the held rows' hits and records.

ECO trials
----------

Every trial started from the routed layout of release 1.3 and added the 48 copy
flops and 34 gates. Clock arrivals are those of ``make reva-clock``: the flow's
extraction of both layouts, every register of release 1.3, slow and fast
corner. The bound is 5 ps.

=====  ===============================================================  ============  ============
trial  clock of the new banks, placement, routing                       slow, worst   fast, worst
=====  ===============================================================  ============  ============
e1     buffer on each nearest leaf, cells at their neighbours' places   not measured  not measured
e2     as e1, plain logic within 20 um moved to make room               route failed  n/a
e3     ``sg13g2_buf_4`` on the nearest tree net with room               12.12 ps      7.45 ps
e4     as e3, the tree nets keep their wires as the start               14.78 ps      8.43 ps
e5     ``sg13g2_buf_1`` tap per bank on a leaf, ``sg13g2_buf_8`` per 8  14.71 ps      6.79 ps
e6     as e5, new wires four tracks off clock wires                     26.07 ps      17.20 ps
e7     gates of their own for the skid banks, taps on short leaves      19.85 ps      7.87 ps
e8     tie cells of their own, no cell under Metal2 and Metal3 clocks   14.14 ps      5.64 ps
e9     one tap, its leaf keeps its wires and gains a branch only        9.32 ps       4.11 ps
e10    as e9, tap beside the driver of a ``sg13g2_buf_16`` trunk net    14.15 ps      5.33 ps
e11    as e9, the tap placed at the nearest open site to its driver     9.01 ps       4.05 ps
e12    a tap on each bank's own tree, four flops to a buffer            9.20 ps       4.25 ps
e13    as e12, buffers to flops grouped by distance                     8.06 ps       3.55 ps
=====  ===============================================================  ============  ============

- e1 routed and met timing, but the legalizer set the flops in the nearest
  gaps of 16.8 um, up to 200 um from their neighbours, and a ``sg13g2_buf_2``
  drove each group of eight over that spread: the new flops' clock came 0.6 ns
  after the mean.
- e2 moved 375 cells of the start to make room, and their cells then sat
  under held wires: the route left 1,571 violations on the routed nets.
- e3 to e5: a net that gains a pin is laid again whole by the router, even when
  it keeps its wires as the start, and a leaf of 12 to 40 fF gained 8 to 22 fF.
  The registers on it moved by 8 to 26 ps.
- e6 to e8: away from the tapped leaves, up to 500 clock nets near the ingress
  gained 1 to 3 fF: cells set under their wires and the crossings of the new
  and rerouted nets. The gated trees of the S/N divider have ``sg13g2_inv_2`` to
  ``sg13g2_buf_8`` drivers, and their registers moved by 8 to 12 ps. A tap on a
  leaf that fed a clock gate moved that gate's whole tree (e8).
- e9 holds the tapped leaf's wires in the routing session and routes only a
  branch from its driver to the tap, which the splice lays beside the leaf's
  wires. Keeping new cells from under clock wires on every layer and new wires
  one track off clock wires on the layers two above and below cut the other
  nets' gain to 1 to 2 fF. Two tracks there left the route with 41 violations
  after four calls, and a 2 um margin beside clock wires pushed the banks so far
  that the taps landed 1.7 mm away.
- e10: a trunk driven by ``sg13g2_buf_16`` gained 9.2 fF from crossings over
  its 128 fF of wire, more than the leaf.
- e7 to e11 clocked the skid banks through gates of their own, with the skid
  entries' enables. Sign-off's ``equiv`` passed them, but the project's
  equivalence check found two clock gates with no partner in the RTL and gave
  no answer. Its option for cloned gates pairs registers, which the check's
  mode leaves free, and the one that reads clock gates as enables did not
  help either. e11 also left eight flops with 590 ps of clock slew at the
  typical corner (eight to a buffer over 300 um) and the two muxes' selects
  with a fanout of 16.
- e12 gave each bank a tap on its own tree, the free clock's for
  ``input_settings`` and each skid entry's gated tree for its bank, so no
  clock gate is added; a buffer drives four flops, and each select drives its
  sixteen muxes through two buffers. Two flops that the legalizer had set 500
  um from their bank still shared a buffer, with 163 ps of clock slew.
- e13 is the release layout. Each bank's flops go to buffers in groups of up
  to four within 100 um of each other, the farthest flop first, and the
  groups are merged so that no tap drives more than eight buffers. Sign-off's
  ``clocks``, ``electrical`` and ``frozen`` pass on it. The worst shift,
  8.06 ps, is in the S/N divider's gated trees near the west edge, and 473
  registers move by over 5 ps at the slow corner; the tapped free-clock leaf
  (``clknet_leaf_69_clk``) moved by under that. The fast corner passes at
  3.55 ps.

The slow corner's miss stays open as ``reva_clock_slow`` in signoff/pending. Five
picoseconds is 0.07% of the period, and the sign-off of revision A times every
path with the moved arrivals.

Release layout
--------------

``make reva`` (run e13), against the layout of release 1.3 (run t10 of
runs/outline-66.rst), in the flow's reports:

===================================  ==============  ==============
figure                               release 1.3     release 1.4 A
===================================  ==============  ==============
instances, fill aside                154,256         154,392
added, resized, moved                n/a             136, 9, 9 (0.09%)
registers added                      n/a             48
setup, flow, slow                    +0.214 ns       +0.214 ns
hold, flow, fast                     +0.057 ns       +0.058 ns
cells                                2.378 mm2       2.382 mm2
nets routed by the ECO               n/a             220
longest scan chain                   1,051           1,083
===================================  ==============  ==============

The ECO added 48 flops, 32 muxes, 2 select gates and 4 select buffers, 3
clock taps and 38 clock buffers and tie cells, and its hold repair 9 cells and
sized 9. The 220 nets are 136 new, 40 whose pins changed, 32 that gave way to
a new pin, 9 of the repair and 3 tapped leaves, routed as branches. ``input_settings``
joined chain 6 (1,067 flops) and both skid banks chain 7 (1,083), against
1,050 and 1,051 for the others. The new flops' clock arrives up to 0.8 ns after
the mean at the slow corner, through the tap and the bank buffers; the paths
into them missed hold by 0.239 ns before the first round of repair and met it
after.

At sign-off (runs/signoff-excerpts.rst, section v1.4) revision A reads setup
+0.306 ns and hold +0.053 ns (release 1.3: +0.306 and +0.060 ns). The worst
setup path is still release 1.3's; the worst path through the new logic is
the hold path from ``input_settings[13]`` into ``skid_settings_1[13]``, the
worst hold path of the block. The workload's power rose from 101.4 to 101.7
mW, the clock tree's from 30.6 to 30.8 mW. Revision B's ECO changed no
instance of the new A, and B reads the same slack.

Views
-----

``make views`` built and read back both revisions' views, and ``make
view-files REV=base`` those of release 1.3's layout beside them. The abstract
LEF and the pin list equal release 1.3's (``make reva-lef``). The timing
models differ from release 1.3's in the clock and by the clock:

- the maximum clock tree path of ``clk`` rose by 0.891 ns slow, 0.517 ns
  typical and 0.320 ns fast, and its minimum pulse width by 69 ps slow, from
  the new flops behind their tap and buffers;
- the port arcs moved with their registers' clock arrival, by at most 5.2 ps
  on ``dd_*``, ``cand_*`` and the register port and up to 19.5 ps on the scan
  ports (``scan_in[8]`` setup, slow), compared at the first point of each
  table; the port slacks of the views' reports moved by at most 4.7 ps.

Random start resets
-------------------

The four runs of ``make reset-seeds`` that failed since v1.1 (``+test=registers``
and ``+test=resets``, seeds 13 and 14) stopped in the two-state simulator, not
in the design. Both resets are low from time zero, and the simulator clears a
flop only on a falling reset edge, so every reset synchronizer and every flop
behind one kept its random start value until its first clock edge. At that edge
the normalizer's ``stats_read_idle`` sampled ``dsp_rst_n`` of 1 with
``read_wait`` and ``read_capture`` of 1 (seed 13). In seed 14 the core
synchronizer's output started at 0, so a fall on the pin alone would not have
reached the units' synchronizers. Verilator's own option for an edge at time
zero also fires a rising clock edge at time zero, and seeds 13 and 14 then
failed at 0 ns.

The harness now binds ``scripts/reset_seeds_start.sv`` into every
``sps_reset_sync``. It holds the synchronizer's input and output high for the
first picosecond and then releases them, so that every reset that is low falls
once before the first clock edge, as the clear acts by level in silicon. The
pins and the assertion are unchanged. All 32 runs pass on the release RTL. The
old self-test input, the ingress's arrival gate shut in reset, no longer fails,
because a level clear no longer needs the clock edge that the gate withholds;
the self-test now also takes out the arrival flops' reset, which the check
refuses on nine register-test seeds (1, 2, 4, 6, 7, 11, 12, 14 and 15). The fix
relies on every asynchronous reset being a port of ``sps_reset_sync``, which
holds for this RTL. Sign-off's own random-start runs do not use the file.

Ingress header registers on a gate
----------------------------------

The specification left the ingress header registers (``first_header``,
``last_beam``, ``last_block``, 23 flops) on enable logic after a bench failure
whose cause was not found. On a scratch copy of the RTL we gated them again
and ran all twelve runs. With ``advance & offer_header`` or a plain
``advance`` as enable, ``+case=limits,output``, ``+case=limits,output,pairs
+gaps=1 +seed=9`` and ``+case=resets,pairs`` failed, first on LABELS read
0x001 against 0x100 and STAT_M read 0 against 0x7ce00. With ``| ~rst_n`` added
to either enable, all twelve passed, as they did with only ``last_beam`` and
``last_block`` gated without it.

The bench holds the core reset low from time zero, so a register's reset
branch is taken only at a clock edge while the reset is low. A gate that is
shut in reset gives no such edge, and ``first_header`` kept its start value of
0 instead of 1. The first header (beam 0, block 0) was then closed by age
instead of by beam, and the normalizer and the clusterer skipped that row's
beam change. This is the power-on fault of DR31, which the rule that gates of
banks with a reset also open in reset answers; the original trial came before
that rule. Silicon was never affected. This release makes no gating change.
