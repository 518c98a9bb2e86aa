Design review
=============

The first plan was read against the requirements three times, once for faults in
ordinary operation, once at limits, errors and mode changes, and once against
the budgets. Each finding below was shown with a failing case and changed the
plan. Severity is high where the block would fail a requirement or could not be
built as planned, and medium where it would work only with a change the plan did
not allow for. The last column names the testbench run or the layout run that
covers the finding. Testbench runs are named by their plusargs, and layout runs
by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - LINK_TIME 15, LINK_WIDTH 1: a spike at sample 1000 flags all widths and a
       weak one at 1008 flags width 1 in the next trial. A window of the 16
       latest single hits reaches back only to 1004 and misses (1000, w1), so two
       records come out where friends-of-friends gives one.
     - high
     - The window holds up to two runs (first, last, label) per row and width,
       which is exact.
     - ``+case=directed``, the window case, against the model
   * - DR2
     - A baseline of 40,000 counts gives a width-64 sum of 2,560,000, beyond a
       signed 22-bit range, so B and m wrap and width 64 never flags.
     - high
     - Samples are unsigned 16-bit, sums, boxcars and the median's integer part
       23 bits.
     - ``+case=directed``, full-scale rows and a width-64 pulse
   * - DR3
     - Hits to clusters A, B, A on consecutive cycles. The third hit reads A on
       the edge of the first hit's write, the two-port macro has no conflict
       handling and the write stage holds B, so the first update is lost.
     - high
     - Every write that a read cannot yet see is forwarded, youngest first.
     - ``+case=directed``, A-B-A and A-B-C-A sequences and a merge two hits
       after a hit to A
   * - DR4
     - In the cycle of a merge of B into A, a stored hit whose label maps to B
       enters the window with B, and the next hit joins the dead label.
     - medium
     - The rename also applies to every entry written into the window in that
       cycle.
     - ``+case=directed``, merges while stored rows are read; ``+case=limits``,
       many merges in one row; the assertion ``merged_root_renamed`` on every
       window entry. No case yet inserts a new stored run with a merged root in
       the rename cycle (open)
   * - DR5
     - LINK_DM 1: cluster X (label 5, trial 10) closes and label 5 is reused.
       LINK_DM is then raised to 4, and trial 10's stored hits come back within
       reach with label 5.
     - medium
     - LINK takes effect only when every cluster is closed (beam change, end of
       block, flush, first header after reset).
     - ``+case=directed``, a LINK_DM write between rows of one beam
   * - DR6
     - The front end latches a write to 0x05, the core sees the request, and
       reg_rst_n then clears address and data, so the core writes a mix of bits
       to a register nobody named.
     - high
     - Only the request flop is reset, so a request that the core has seen lands
       whole.
     - ``+test=resets``, reg_rst_n in each cycle of a write, every register
       checked
   * - DR7
     - The core acknowledges, rst_n falls 5 ns later and clears the register
       just written, yet reg_ack still rises.
     - medium
     - rst_n also clears the reg_clk side's request and acknowledge state.
     - ``+test=resets``, rst_n in each cycle of a transfer
   * - DR8
     - A flush frees label 42 while trial 10's hit list still carries it. In row
       11 a noise hit takes 42 and a hit next to the old entry joins it, giving a
       record that spans samples 20 to 501.
     - high
     - Whenever every cluster closes, the stored rows are marked empty.
     - ``+case=directed``, a flush, a beam change and an end of block with hits
       at the same times on both sides
   * - DR9
     - A 512-hit trial read at one hit per cycle in each of the next four rows
       costs about 900 cycles against 67 cycles of slack per row.
     - medium
     - Even and odd hits in two SRAMs read two per cycle, only rows within
       LINK_DM read, and a dense row in the workload.
     - ``+case=workload``, its dense row and ``FIGURE row_cycles`` (321, runs
       throughput record); met for the workload only, see the specification's
       known limit
   * - DR10
     - After reset the normalizer's current beam reads 0 with reset values. A
       first header for beam 0 is no beam change, so the row runs with d at one
       LSB and flags nearly every sample.
     - medium
     - Reset leaves no current beam, so the first header always loads.
     - ``+case=directed``, first rows after reset for beam 0 and another beam,
       and a core reset in mid-beam
   * - DR11
     - Survivor and closure rules used each cluster's start DM and last DM, held
       only in the cluster table SRAM, inside the one-cycle merge loop.
     - high
     - The survivor is the lowest label, and each label has a 3-bit age in flops.
     - ``+case=directed``, clusters of different ages closing at one header;
       the merge loop's placed slack, +0.222 ns (placement with the east
       corridor)
   * - DR12
     - The window and label map alone are about 4,100 flops (0.26 mm2) against
       0.32 mm2 of clear band, and with their logic about 160% of it.
     - medium
     - The clusterer core has its own compact region of about 0.9 mm2 between
       the two memory columns.
     - the first placement and the placement with the east corridor, their
       congestion maps and global routes (overflow still open)
   * - DR13
     - Row 1 held 2,353 um of SRAMs on a 3,070 um north edge, covering the
       middle third where revision B puts the ``cand_*`` pins.
     - medium
     - The north edge's middle third carries no macro, and the north band holds
       the output register and a corridor.
     - the trial of revision B's pins at global route: +0.448 ns after a
       port-path repair, but the north band overflows because the output
       register is placed in the east corridor (open)
   * - DR14
     - With 40 um from die to core, 2.5 mm2 of cells gives a 7.02 mm2 die.
     - medium
     - The cell area budget is 2.45 mm2.
     - the synthesis record and the placement with the east corridor: 1.94 mm2
       synthesized, 2.347 mm2 placed, die 6.915 mm2
