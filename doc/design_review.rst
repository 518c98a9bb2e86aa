Design review
=============

The first plan was read against the requirements three times, once for faults in
ordinary operation, once at limits, errors and mode changes, and once against
the budgets. A second reading of the plan found DR15 to DR19. Each finding up to DR19 was shown with a failing case and changed the
plan. A reading of the stored-row read and its index (specification, Clusterer)
found DR20, which is open, and DR21, which corrected the specification, and DR22 to DR25 record the parts of that
reading that showed no fault, with the cases that were run. The pair intake
(DR26 to DR30) and the clock-gated register banks (DR31 to DR35) were each
read in the same way before their RTL was committed, the floorplan of
release 1.3 (DR36 to DR41) before its scripts were, the settings copy of
release 1.4 with its ECO plan (DR42 to DR52) before the RTL patch and the ECO
script were committed, and the INIT_M and INIT_D copy, the shift-mode timing of
scan_en and the restated flush rule of release 1.5 (DR53 to DR65) before the
RTL and the constraints were committed. Severity is high
where the block would fail a requirement or could not be built as planned,
medium where it would work only with a change the plan did not allow for, and
low where only a figure of the plan is wrong. The last column names the testbench run or the layout run that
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
     - ``+case=directed``, merges while stored rows are read, and 16 groups
       that insert a waiting stored run carrying the merged label in the merge
       cycle (a copy without that rename fails them); ``+case=limits``, many
       merges in one row; the assertion ``merged_root_renamed`` on every window
       entry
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
     - rst_n reaches the reg_clk side through a synchronizer, which closes the
       port before the core reset asserts (see DR19).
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
     - ``+case=workload``, its dense row and ``FIGURE row_cycles``: 321 before
       the flooded rows of DR18 joined the workload, 349 with them (open, see
       the specification's known limit)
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
     - the first placement, the placement with the east corridor and the first
       full pass (runs/first-full-pass.rst): routed with no DRC, 25,975 tracks
       of global-route overflow left at the clusterer core
   * - DR13
     - Row 1 held 2,353 um of SRAMs on a 3,070 um north edge, covering the
       middle third where revision B puts the ``cand_*`` pins.
     - medium
     - The north edge's middle third carries no macro, and the north band holds
       the output register and a corridor.
     - the trials of revision B's pins at global route (runs/revb-pin-trial.rst
       and runs/revb-pin-trial-full-pass.rst), and revision B's ECO on the
       closing layout of A (runs/revb-eco.rst): the cand_* outputs meet B's
       budget with +0.435 ns in the flow's report, and the ECO's routes add 4
       tracks of overflow in the north band. The output register stands beside
       FIFO3, so the 130 new wires cross the north band above the label map,
       and clock arrivals move by more than 5 ps at thousands of registers.
       From v1.1 a region holds the output register in the north band and the
       layout check holds it there (check-layout); B's wires run in a
       cell-free strip. Clock arrivals then still moved by up to 17.4 ps,
       from A's own candidate wires to its east pins. Since f32601b A's
       pins and wires lie in the strip too, and the flow's extraction gives
       2.3 ps slow and 0.9 ps fast (runs/revb-eco.rst)
   * - DR14
     - With 40 um from die to core, 2.5 mm2 of cells gives a 7.02 mm2 die.
     - medium
     - The cell area budget is 2.45 mm2.
     - the synthesis record and the first full pass: 1.927 mm2 synthesized,
       2.505 mm2 routed at 67.5%, die 6.890 mm2; the routed cells exceed the
       budget (open)
   * - DR15
     - LINK_TIME 2, LINK_DM 1, one width: a burst drifts by three samples a trial,
       so each trial takes a new label and merges it into the cluster. Merged
       labels stayed in use until their root closed, so after 256 trials one
       cluster held every label and every new hit in the beam was dropped.
     - high
     - Each label has an age. A merge restarts the merged root's age, and every
       label whose age passes LINK_DM is freed at the header, since no readable
       row can hold it.
     - ``+case=sweeps,drift``, a 300-trial drift with isolated hits late in it,
       LABELS and DROPPED read every 50 trials; model self-checks of the exact
       step at which a merged label is freed
   * - DR16
     - Record A is on the output and B waits. If the output register saw only a
       registered cand_ready, it would send A twice when ready rises and lose A
       when ready falls, and the 4.36 ns input budget would leave out the select.
     - medium
     - cand_ready selects the output register's load in the same cycle; the
       interface note states it, and the input path is timed with that select.
     - ``+case=limits,output``, 1,920 records under ready toggling each cycle,
       random and held low (a copy with a registered ready fails at the first
       record); the cand_ready path in the routed timing of both revisions
   * - DR17
     - A flush in mid-row freed the row's labels while the current row's list
       kept them, so a hit at time 10 of the next row joined an unrelated cluster
       that reused the label.
     - high
     - A flush is taken only between rows, and a close-all empties all five
       lists, the current one included. With no row open it is taken at once.
     - ``+case=directed``, a flush written at beat 70 of a row with hits at 10
       and 1000 and the next row's hits at 10 and 1001; a flush with no row open
   * - DR18
     - Interference flags all widths for 250 samples. Every hit past the 512
       that a row can store still passed the clusterer at one a cycle, so such
       rows cost about 1,700 cycles each and a few beams of them broke real time.
     - high
     - The hit extractor passes the first 512 hits of a row and counts the flags
       left in a beat in one cycle, so the rest of a flooded row costs one
       cycle a beat.
     - ``+case=limits,output``, a 1,080-hit row and a fully flagged row with the
       counters read; ``+case=workload`` with both kinds of row: row_cycles 349
       against 332 (open, see the specification's known limit)
   * - DR19
     - rst_n cleared the reg_clk side's synchronizer asynchronously, so a reset
       just before a reg_clk edge could leave reg_ack set while reg_rdata held
       old data, or drop reg_ack at any point of the host's cycle.
     - medium
     - rst_n reaches the register port through a synchronizer in reg_clk, the
       port closes, and only then does the core reset assert, within 103.1 ns.
       rst_n lasts at least 120 ns.
     - ``+test=resets``, rst_n falling at eight phases in every reg_clk cycle of
       a read and a write; the port checker's rule that reg_ack and reg_rdata
       change only at a reg_clk edge or when reg_rst_n asserts
   * - DR20
     - LINK_TIME 0, LINK_WIDTH 0, LINK_DM 1. Trial D-1 holds 160 lone hits at
       the even samples 400 to 718, and trial D holds 95 lone hits at odd
       samples every 8 samples from 401, so no stored hit lies within LINK_TIME
       of a hit of trial D. The reader stops at the third width-0 run beyond
       the last hit compared and reads and drops the stored hits before the
       next hit only once that hit is at the input. Trial D waits 78 cycles for
       the reader and takes 322 cycles from header to header, against 265 after
       an empty trial. With 140 stored hits and 115 hits every 4 samples it
       takes 369 cycles against 301, above the bar of 332. The specification
       says that stored rows add only the stored hits in reach of a row's own
       hits.
     - medium
     - Open. The specification's cost rules now count the wait of up to 32
       pairs a hit after a held reader. The change that would remove it, readers
       that take t from the next hit in the S/N divider while the clusterer's
       input is empty, is not made; the workload measures row_cycles 336.
     - ``+case=index`` in the run ``+case=directed,stored,index``, rows 118
       and 128: 322 and 369 cycles from header to header against 265 and 301
       (rows 123 and 133), equal to the cycle model
   * - DR21
     - A trial of 512 hits that end by sample 470, whose third width-0 run
       holds the reader until the only hit of the next trial, at sample 2000,
       is at the input. The reader jumps to hit 448 and drops the 32 pairs from
       there, so the hit waits 37 cycles (2 for the jump, 3 for the read and
       one per pair). The specification allows at most 31 pairs.
     - low
     - The specification gives 32 pairs at most, as the model's own test
       assumes. Of about 13,000 hits that waited in random rows, none
       waited longer than 37 cycles plus the stored hits within LINK_TIME of it.
     - ``+case=index``, the row with the hit at 2000. The wait was seen with a
       probe on the clusterer's input in simulation, since the testbench sees
       only the row's 265 cycles.
   * - DR22
     - No fault found in the window's exactness with the index. Stored rows of
       63 to 65 hits, of 127 to 129 and so on to 447 to 450, and of 511 and
       512 hits, with LINK_TIME 0, 1, 4 and 15 and every LINK_WIDTH, were read
       by hits at every index entry's time and its neighbours' times plus and
       minus LINK_TIME and LINK_TIME + 1, at the first and last stored hit and
       at samples 0 and 2047. An index entry whose time is exactly
       t - LINK_TIME follows an in-reach width-0 hit of the same time. About
       1,200 random rows of spikes, bursts, combs of lone hits and sparse rows
       with random LINK settings were run as well. Every record and every
       row's cycle count equals the model.
     - none
     - None needed. No committed case places an index entry at exactly
       t - LINK_TIME. A copy of the reader that takes such an entry as out of
       reach passes all of them and fails ``+case=index`` at record 63.
     - ``+case=index`` in the run ``+case=directed,stored,index`` and its
       ``+gaps=1 +seed=5`` twin, the entry groups. The reach
       and random rows were run from generated stimuli that are not kept.
   * - DR23
     - No fault found in the rename of merged roots while readers insert,
       drop or jump. In 1,200 rows with LINK_TIME 4, 7 and 15, LINK_WIDTH 3 and
       LINK_DM 4, bright spikes merge roots among rows of separate clusters.
       They gave 482 merge cycles in which a reader inserted one stored hit,
       1,208 in which it inserted two, 74 with a hit dropped out of reach and
       5 with a jump.
     - none
     - None needed. Records and cycle counts equal the model, and
       ``merged_root_renamed`` held with assertions enabled.
     - ``+case=directed``, the DR4 groups. The merge rows were run from
       generated stimuli that are not kept.
   * - DR24
     - No fault found in the index's turnover and its entries without reset.
       A row of 512 hits is followed by one of exactly 64, 128 and so on to 448
       hits, whose later entries still hold times left by earlier rows in that
       slot (the five slots turn over against a three-row pattern), and then by
       a hit next to the second row's last hit. A flush, a beam change and a
       core reset at beat 80 of a row each follow a row of 512 hits and come
       before shorter rows that are read. The random rows of DR22 add flushes,
       beam and block changes, short rows, core resets and LINK writes.
     - none
     - None needed. A copy of the reader that uses an entry once the row's
       count equals its hit number fails ``+case=index`` and the DROPPED count
       of ``+case=limits``.
     - ``+case=index``, also from a random start state
       (``+verilator+rand+reset+2``, three seeds) and with ``+gaps=1``
   * - DR25
     - No fault found in labels freed by age while stored hits are dropped.
       With LINK_DM 1 to 4 and DM steps of 1 and 2, rows of 120 to 250
       single-hit clusters alternate with sparse rows, so labels are freed and
       reused at each header while most stored hits are dropped unread. In 96
       rows 2,377 hits found no free label and 4,765 stored hits were dropped
       out of reach. Records equal the model, whose check that no stored
       friend carries a freed label held.
     - none
     - None needed.
     - ``+case=index``, its label rows with LINK_DM 1 and 2. The rows with
       LINK_DM 3 and 4 were run from a generated stimulus that is not kept.

Pair intake
-----------

The pair intake of commit 4d17a8d, in which the clusterer takes two hits of one
sample as one unit, was reviewed by concrete cases before its RTL was written.
The cases were worked through the specification step by step, run through
the reference model and its cycle model, and the figures that the change
states were recomputed. DR26 to DR29 are the faults found, and DR30 lists the cases that
showed none. The RTL followed (commits b01aeef and 86e3a39, the latter for DR26),
and the last column names the bench runs that now cover each row.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR26
     - LINK 0x10004 (LINK_TIME 4, LINK_WIDTH 0). Row 10 of beam 9 ends with
       a plateau of 40 counts over samples 1980 to 2039 (226 single units).
       The header of row 11, which ends the time block, is taken, and LINK
       is written to 0x10000 before the row's first beat. Row 11 holds lone
       hits at 500 and 502. The clusterer takes its LINK copy in step 1 of
       the header, which the cycle model places 212 cycles after the header
       is taken at the input, long after the write has landed. Row 11 then
       links with LINK_TIME 0 and gives two records, where the interface
       note (a write never changes a row in progress) and the model give one
       record of two hits. A LINK write behind a flush, or behind the first
       header after reset, does the same. The copy's timing predates the
       pair intake, but the pair test now reads the copy too.
     - medium
     - Take the LINK copy when the header or flush leaves the input skid
       buffer, as THRESH and STEPS are taken, and carry it with the token
       (10 bits of its hit queue entry) to the clusterer, which loads it in
       step 1. The specification and the interface note should name that
       point.
     - ``+case=pairs``, a LINK write after the header of an end-of-block
       row and of a beam-change row behind a backlog of single units, after
       a flush taken behind such a backlog, and after the first header that
       follows a core reset
   * - DR27
     - LINK 0x10100 (LINK_TIME 0, LINK_WIDTH 1, LINK_DM 1), then LINK
       written to 0x10000 after row 0, so the copy changes at the next
       close-all. In beam 9 and block 0, row 1 holds 512 hits that end by
       sample 470 (the stored row of DR21) and row 2 one lone hit at 2000,
       which waits at the clusterer's input for row 1's reader. Row 3 starts
       block 1 with a spike at sample 0, whose first group is widths 0 and 1
       of time 0. In the cycle model that group reaches the clusterer's
       input at cycle 1160, behind the token, whose step 1 takes the new
       copy at cycle 1163. A pair test made as the group enters the input,
       with the copy held then, pairs the two hits, and the flush gives 84
       records for block 1, the first with widths 0 to 1 and 2 hits. The
       detailed rule (the copy of the last close-all) gives 85 records, with
       four single hits at time 0. The specification says only that the test
       is made at the input with the clusterer's copy.
     - medium
     - The specification should say that the pair test of a group is made
       when its first unit enters the compare stage, after any token ahead
       of it has taken its copy. With the fix of DR26 the hit extractor can
       instead make the test with the copy carried by the row's token and
       mark the pair in the queue entry.
     - ``+case=pairs``, close-alls that change LINK_WIDTH from 1 to 0 and
       from 0 to 1 while the new row's first group waits at the input behind
       its token
   * - DR28
     - A row has 504 hits by data beat 60, then 40 data beats without flags,
       then a beat of exactly 8 flags (hits 505 to 512), and more flags in
       later beats. The specification says that the beat which reaches the
       limit holds the chain for half the flags that it passes, rounded up,
       plus one cycle, which is 5 cycles here. The model, its cycle model and
       the case generator add the cycle only when flags are left in the beat
       after the 512th hit, which gives 4. The row's STALLS window starts 11
       beats before this beat, so the two readings expect different stall
       counts. The sentence predates the pair intake, which kept it.
     - low
     - The specification adds the cycle only when the beat has flags left
       after the 512th hit, as the model does.
     - ``+case=pairs``, a row whose 512th hit is the last of exactly eight
       flags in its beat after 54 beats without flags, with its STALLS entry
   * - DR29
     - WIDTH_COUNT 5, LINK_WIDTH 1, a row flagged at every sample and width.
       Each beat has 40 flags, and the groups of flags 4 and 5, 14 and 15,
       24 and 25, and 34 and 35 join the last width of one lane to width 0
       of the next, so they are not pairs. The row's 512 hits give 307 units
       for 256 groups, and the cycle model gives 552 cycles from header to
       header against 505 at four widths (542 at seven widths, 511 and 513
       at six and eight). The known limit says that a burst at every width
       pairs whenever LINK_WIDTH is 1 or more and costs about 510 cycles.
       The workload generated for 7 and 8 widths gives row_cycles 345 and
       354 in the cycle model, above the bar of 332 (328 at five widths, 331
       at six). With one hit per cycle, the earlier cycle model gave the
       rows at eight widths 385 cycles from header to header on average,
       against 351 now.
     - low
     - None in the design, since the block is built at WIDTH_COUNT 4, and
       groups that restart at each lane would cost the extractor as many
       cycles as the unpaired groups cost the clusterer. The known limit
       should say that its figures hold at four widths, that an odd width
       count leaves every second lane boundary unpaired, and that the
       workload misses the bar at seven and eight widths.
     - ``test_odd_width_counts_leave_lane_boundaries_unpaired`` in
       ``model/test_model.py``, a flooded row at five and seven widths. The
       generator's row_cycles with ``--width-count`` 5 to 8 are given in
       the note on the test cases
   * - DR30
     - No fault found in the pair rules at their limits. A pair at widths w
       and w + LINK_WIDTH links to current-row and stored hits at
       w - LINK_WIDTH and w + 2 x LINK_WIDTH and at times plus and minus
       LINK_TIME, and not at w - LINK_WIDTH - 1, w + 2 x LINK_WIDTH + 1 or
       LINK_TIME + 1. LINK_WIDTH 0 pairs nothing, LINK_WIDTH 3 to 7 at four
       widths pairs every group of one time, and lane 7 never groups with
       lane 0 of the next beat. A pair that reaches two to four roots merges
       them with one extra cycle for each root after the first, and the
       merge's rename covers the two runs that the pair writes in the same
       cycle. A pair whose first hit alone has no friend joins through its
       second without a free label, and one with no friend adds two to
       DROPPED. The 512th hit as either hit of a group, an index
       entry written by a pair across hits 64m - 1 and 64m, the peak at equal
       S/N, the count at 65534 plus a pair, and HITS, DROPPED, UNSTORED,
       LABELS and RECORDS follow the specification. A core reset in a burst
       of pairs leaves nothing that the first header after it does not
       clear, reg_rst_n alone touches no pair, and the minimum lengths of
       both resets are unchanged.
       These figures were recomputed and agree: 332.8 cycles a row, room for
       two at 10 of 12 entries, 936 flops freed, at least 256 cycles for 512
       hits, row_cycles 316, 313, 312 and 309 at depths 8 to 24, 1,529 of
       10,641 cycles for the rows at the limit, 505 and 738 cycles for a
       flooded row at LINK_WIDTH 1 and 0, and 334 and 368 cycles for rows
       118 and 128 of the case ``index``.
     - none
     - None needed. The cases were worked through the specification and the
       model only.
     - ``+case=limits``, the 512th hit on either hit of a pair;
       ``+case=resets``, the core reset with pairs in flight;
       ``+case=directed``, the bursts of pairs around flushes;
       ``+case=sweeps``, pairs through their second width and to two roots.
       ``+case=pairs``, a pair across each index entry with LINK_WIDTH 1,
       pairs over three and four roots, and a cluster count of 65534 plus a
       pair and of 65535 plus pairs; ``+test=resets``, each reset of minimum
       length alone and both together in a burst of pairs, with reads of
       HITS, LABELS and DROPPED from the first reg_clk cycle after.

Clock-gated register banks
--------------------------

The clock gates of the register banks (specification, Clock gating of
register banks) were read against the requirements, the specification and the
RTL change before the change was committed. The cases were worked through the
RTL cycle by cycle, and the testbench was run on the released and the changed
RTL side by side, also from random start states. DR31 to DR34 are the faults
found and DR35 lists the cases that showed none.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR31
     - Both resets low from time zero in the testbench's two-state simulator,
       with flops started at random (``+verilator+rand+reset+2``). A reset
       synchronizer's output can start at 0 and never fall, so a flop with an
       asynchronous reset behind a gate whose enable is low in reset
       (``advance``, ``run``, the clusterer's row step) never takes its reset
       value: seed 1 leaves the ingress's arrival state open and the S/N
       divider's input valid, seed 11 leaves the beat valid and every stage
       valid set. The flush is then never placed, and ``+test=registers``
       fails on seeds 1, 7 and 11, which pass on the released RTL. Silicon is
       not affected, because the asynchronous clear acts by level.
     - medium
     - Every gate whose bank holds a flop with an asynchronous reset is open
       while that reset is asserted, so the reset value is also taken at a
       clock edge.
     - ``make reset-seeds``: ``+test=registers`` and ``+test=resets`` from
       random start states, seeds 1 to 16
   * - DR32
     - The output register and the skid register of the candidate FIFO on
       clock gates. The gate cell drives its 128 flops' clock about four times
       more weakly per fF than a tree buffer, and revision B's ECO lays new
       wires beside the output register, whose clock arrival may move by at
       most 5 ps (v1.1: 3.08 ps). The output register's enable also takes
       cand_ready from its pin, and the gate's clock comes ahead of the
       register's, so the port budget would be spent on a clock gating check.
       The first layout of the change missed that check by 1.03 ns.
     - medium
     - Both registers keep their enable logic (256 flops). The specification
       lists them among the banks left on enable logic.
     - ``make revb-clock``; sign-off ``slack`` of both revisions
   * - DR33
     - The specification's table gave the normalizer 1,980 gated flops, its
       whole flop count. 164 of them (the seen vector, the STATS write data and
       address, state and read pipeline) sit behind no bank gate.
     - low
     - The table takes its flop counts from the gates' outputs in the
       synthesized netlist.
     - ``make synth``; the table of the specification
   * - DR34
     - Statements left behind by the change: the specification said every
       enable is formed in its own domain with one exception, while the output
       register's took cand_ready from the pin; the need for a core reset
       after a scan test stood in the specification only, not in the interface
       note; and the ingress header registers were said to be left ungated for
       a bench failure whose cause was not found.
     - low
     - The output register keeps its enable logic (DR32). The interface note
       states the reset after scan. The header registers are listed with the
       banks left on enable logic, 23 flops, and the reason given is the one
       that was seen.
     - reading of the specification and the interface note
   * - DR35
     - No fault in these cases. The first load after each reset (rst_n alone,
       reg_rst_n alone, both) happens at the same edge as before, for a gate on
       clk, a gate under a unit gate and a gate on reg_clk, and no register
       without a reset is read before its first load. scan_en falling with the
       clock high, at one and two gate levels: the latches hold the open state
       until the clock falls, so no edge is gained or cut. Merges in
       consecutive cycles: the label map, the stored runs and the forwarded
       label are not gated, merge_low and merge_same load on the same
       conditions as before, and a store and a merge step never coincide. A
       cand_ready stall that starts in the load cycle and one of a single
       cycle hold the output exactly. No path between a gated and an ungated
       flop is both setup and hold critical by the RTL. Every converted bank
       loads in exactly the cycles of its old load conditions, also where a
       synchronous clear was folded into the enable.
     - none
     - None needed.
     - ``+case=directed,stored,index`` and ``+case=limits,output,pairs`` with
       gaps (merges, stalls); ``+test=resets``; ``make scan-shift``;
       sign-off ``slack`` (hold at the fast corner)

Floorplan of release 1.3
------------------------

The floorplan that moves the output FIFO beside the output register and
derives the outline from the routed cells (specification, Floorplan) was read
against the requirements and the specification, with the floorplan script and
a trial placement on it. The read buses of the row SRAMs, the FIFO's read path
to the output register and both revisions' output budgets, revision B's
corridor, and the supply straps and static drop were worked through with
numbers, with a global route of the trial placement and a timing run at the
slow corner with ideal clocks. The reading saw 80 um CT channels and a 60 um
strap pitch, which the layout runs then changed to 90 um and 120 um
(runs/outline-66.rst). DR36 to DR40 are the faults found and DR41 lists the
cases that showed none.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR36
     - Six rows (y 2003.40 to 2026.08 um, x 2281 to 3156 um) lay between
       FIFO0's halo and the strip east of the output register, where the
       specification said none lay. The column's height counted two rows of
       rounding a pair that the stack did not use, so it ended 33.6 um under
       the strip. The trial put 623 cells there, 36 label map flops among
       them, whose clock leaves stood 4.2 um under revision A's lowest
       candidate wire, which revision B's ECO takes away.
     - medium
     - After stacking, the east column moves up by the whole rows between
       FIFO0's halo and the strip. The layout check holds that no cell
       stands over the macros east of the output register, above the highest
       of them.
     - ``make check-layout``; ``make revb-clock`` (every flop within 5 ps)
   * - DR37
     - The stub strips keep out cells, not wires. In the trial's global
       route 21 other signal nets passed the strip over the middle third and
       59 the strip east of the register, and no rule keeps clock nets out.
     - low
     - None in the plan. Revision B's rule is on each flop's clock arrival,
       which is measured after the ECO, as in v1.1 and v1.2.
     - ``make revb-clock``
   * - DR38
     - The specification gave the FIFO's read data 0.1 to 1.3 mm to the
       output register and the write data 0.6 to 1.9 mm. The trial placement
       gave 0.36 to 1.62 mm from capture flop to output register, up to
       1.44 mm from the cluster table to the write registers and up to
       1.14 mm from there to the FIFO's data pins. Slack was +4.375 ns,
       +5.039 ns and +6.263 ns on these paths.
     - low
     - The specification gives the trial's figures.
     - sign-off ``slack``
   * - DR39
     - The blockage table gave the channel mouths no margin. A 70 um mouth
       takes 175 tracks, 21% over a ROW pair's 144 wires and 2% over a
       two-port pair's 172. CT3 has 50 signal nets, so its pair carries 136
       wires, not 134.
     - low
     - The table gives the margins and the count.
     - reading of the specification
   * - DR40
     - The specification said that the static drop does not follow the
       outline. A rail between two straps 60 um apart drops about 9.5 uV, so
       the drop lies along the TopMetal1 straps, which scales with the core's
       height squared and the current density (0.998 of v1.2's here).
     - low
     - The specification derives the drop from the straps, also for the
       strap pitch of 120 um that the layout runs chose.
     - sign-off ``ir``
   * - DR41
     - No fault in these cases. Outline: the quadratic gives a height of
       2129.5 um, 541 rows and 6,491 sites, a die of 3196.32 x 2128.14 um
       (6.802 mm2), as in the DEF. Blockages: 0.651 mm2, 10.2% of the core,
       and every need and margin of the table recomputes. Row read buses:
       a ROW pair's 144 wires use 110 (ROW8 and ROW9) to 175 (ROW7 and ROW6)
       of the channel's 213 tracks at its inner end and the CT1 and CT0 pair
       232 of 264, and the trial's global route had no overflow. FIFO read:
       the SRAM's read takes 5.537 ns, +1.59 ns with ideal clocks and about
       +1.33 ns with 2.5 to 2.6 ns of latency and 5% OCV. Outputs: revision
       A's worst candidate output has +1.050 ns before repair, revision B's
       about +0.3 ns on 1.26 mm of wire, and cand_ready into the output
       register +0.898 ns. Corridor: the strip covers the middle third and
       holds only the 130 port buffers, and B's wires need 40.5 of its 50 um.
       Supply: the FIFO macros lie under 11 VDD and 12 VSS straps and their
       macro grid stays clear of the strip east of the register.
     - none
     - None needed.
     - sign-off ``slack``, ``routing``, ``ir``; the global-route report of
       each layout run
   * - DR42
     - THRESH holds 0x30 (K 6.0) and the host writes 0x40. reg_req rises and
       a header is taken on ``dd_*`` 5 clk cycles later, while reg_ack is
       still low. The write lands at a clk edge that no port shows (after the
       request's synchronizer, before reg_ack), so the row may use K 6.0 or
       8.0. "Where requests meet" gives the outcome for a write during a row
       and behind a waiting header, but for this meeting neither the outcome
       nor that it is free, so a testbench cannot check it from the note.
       STEPS and LINK are the same, and so is a write made again after rst_n.
     - medium
     - The interface note's table of meetings gives either value for a
       THRESH, STEPS or LINK write as a header is taken, the new one after
       ``reg_ack`` rose and the old one before ``reg_req`` rose.
     - reading of the interface note; the bench's cases keep headers away
       from that window, so it has no test
   * - DR43
     - The last row at the input is complete. Header H is taken at edge n
       (LINK_DM 4), a LINK_DM 1 write lands at edge n and a flush request
       reaches the ingress in cycle n+1, with H in the input flops.
       ``arrival_open`` is still 0 and ``input_header`` is 1, so the flush is
       placed ahead of H and ``flush_copy`` is ``input_link`` (LINK_DM 4, of
       cycle n). The Detailed rules put a flush requested after H was taken
       behind H's row, with the LINK of the request's cycle (LINK_DM 1). The
       interface note allows either order, but the specification, which the
       model follows, differs from the RTL.
     - low
     - The Detailed rules now state the RTL's rule: the flush takes its place
       and its LINK copy at the input flops, so a request in the cycle after a
       header's take, with the row before it complete, goes ahead of that
       header with its LINK copy. The interface note gives the window in
       which either order may occur. No case lands a request in that cycle,
       so the README lists it among the weaknesses.
     - reading of the specification and the RTL; no test
   * - DR44
     - Interface note: "So a LINK_DM write between rows of one beam has no
       effect until the next beam change or flush". Beam 9, rows of DM 0 to
       16, LINK_DM 4 written to 1 after row 5's header, row 6 starts block 1.
       Row 6's header is a close-all (end of time block) and loads LINK_DM 1
       before any beam change or flush. The sentence also does not follow
       from the THRESH and STEPS rule before it.
     - low
     - The interface note says that a LINK write between close-alls has no
       effect until the next close-all (beam change, end of a time block or
       flush), in a sentence of its own.
     - reading of the interface note
   * - DR45
     - The ECO's cell table lists 98 cells (48 flops, 32 muxes, 2 decode
       gates), but its text also adds 2 clock gates (sg13g2_slgcp_1), at
       least 3 taps (sg13g2_buf_1) and 6 sg13g2_buf_8, so at least 109 cells
       before repair. The bound holds: 0.5% of 154,000 is 770, and 109 is
       0.071%.
     - low
     - The specification's table lists the clock gates, taps, buffers and tie
       cells, and the count of the layout.
     - ``make reva-count``
   * - DR46
     - Clock gating table: ingress 6 gates and 501 flops (139 + 139 skid
       entries, 10 arrival, 10 flush LINK, 9 beat number, 194 beat register)
       is the RTL of 3af0e6c. Release 1.4's RTL gives 533 flops on 6 gates,
       its layout 8 gates and 533 flops, and the section names "the RTL
       freeze", which is now both.
     - low
     - The table names 3af0e6c, and the ECO section gives release 1.4's
       ingress gates and flops.
     - reading of the specification
   * - DR47
     - No fault in these cases. Header H taken at edge n: ``input_settings``
       loads {mad_step, median_step, thresh_k} at edge n beside
       ``input_link``. A write that loads THRESH at edge n-1 is in H's copy,
       one at edge n (the take edge) or n+1 is not. While H waits,
       ``skid_load_0`` stays low, so entry 0 keeps the copy through THRESH
       then STEPS or STEPS then THRESH. One write at n-1 and the other at n
       gives H one new and one old copy, as the per-register rule says.
       Bypass: ``beat_info_q[53:38]`` takes ``input_settings`` at edge n+1,
       so a write at edge n no longer reaches H's row. Bits 53:50, 49:46 and
       45:38 keep the old order and the field keeps 54 bits.
     - none
     - None needed.
     - ``+case=limits,output,settings``
   * - DR48
     - No fault in these cases. Chain held, H1 taken at edge 1 (THRESH A),
       a write landing at edge 1, H2 taken at edge 2 (THRESH B). Entry 0
       loads A at edge 2, entry 1 loads B at edge 3 (count 1, no unload),
       dd_ready is low from cycle 3. An unload at count 2 loads entry 0 from
       entry 1 (H2, B) with its link and data, and a store in that cycle
       refills entry 1. H1 leaves with A and H2 with B. H1's row has no data
       beat, so A is never used, H2's row uses B and the short row is counted
       at H2. A discard shifts the copies with their beats.
     - none
     - None needed.
     - ``+case=limits,output,settings``
   * - DR49
     - No fault in these cases. A flush placed ahead of a waiting header H
       carries its own LINK copy, and H keeps its THRESH, STEPS and LINK
       from its take cycle. A flush requested while H waits is placed with
       the last beat of H's row or the header that ends it, and H's copies
       are untouched. A flush beat's bits 53:38 hold the head's copy (a
       waiting beat's, or a stale ``input_settings``). The normalizer loads
       them only from a header and a flush does not touch it, so they do not
       matter.
     - none
     - None needed.
     - ``+case=limits,output,settings``; ``+case=pairs``
   * - DR50
     - No fault in these cases. rst_n with H in entry 0: ``skid_count``
       clears, and ``skid_settings_0`` and ``_1`` keep stale or scanned-in
       values. ``skid_any`` is 0, so ``head_settings`` is ``input_settings``,
       which loads the reset values 0x8930 (MAD step 8, median step 9,
       K 6.0) at every clk edge in reset. The beat gate opens in reset, so
       ``beat_info_q[53:38]`` is known one edge later, within the 2 clk
       cycles in reset. Entry 0 loads at the edge that ``skid_count`` leaves
       0 and entry 1 only at count 1 or 2, so neither is read before its
       first load. The first header after reset (edge 5 at the earliest)
       gets the reset values unless a write landed first. The new flops'
       reset pins are tied high by tie cells of their own, as the RTL gives
       them no reset.
     - none
     - None needed.
     - ``+case=resets,pairs``; ``make reset-seeds``; sign-off equiv
   * - DR51
     - No fault in these cases. In shift, scan_en opens the skid entries'
       gates, whose trees clock the skid banks, and ``input_settings`` is on
       the free clock, so all 48 flops shift. At capture the skid banks load
       on ``skid_load_0`` or ``_1`` from the scanned-in state, exactly when
       ``skid_link_0`` and ``_1`` do. A chain that took all
       48 would grow from 1,050 to 1,098 flops, 4.4% above the mean and within
       10% of the others. Chain ends and clock domains are unchanged.
     - none
     - None needed.
     - ``make scan-shift`` (chain lengths from the ECO's log)
   * - DR52
     - No fault in these cases. The interface note's three bullets and the
       Detailed rules name one point for THRESH, STEPS and LINK (the cycle
       in which dd_valid and dd_ready are high, before the skid buffer), and
       the registers they name match the patch. The table's 16-bit counts
       match the patch. Not computed here: the clock arrival shift on the
       tapped leaves.
     - none
     - None needed.
     - ``make reva-count``; ``make reva-clock``; sign-off equiv
   * - DR53
     - The plan loaded INIT_M and INIT_D into bits 95 to 34 of a header word
       at the input flops, so each of those 62 flops took a select driven by
       ``dd_header``. The interface note promises that every ``dd_*`` input
       enters a flop directly, and the port figures were measured that way.
     - medium
     - The input flops stay plain. ``input_init`` loads both registers in
       every cycle, as ``input_settings`` does, and the header's bits 95 to
       34 take it where the word leaves the input flops, into the skid
       entries and the beat register (specification, Detailed rules).
     - sign-off ``slack`` on the ``dd_*`` ports of both revisions;
       ``+case=limits,output,settings,init``
   * - DR54
     - An INIT_M write lands while a header of a new beam waits behind a held
       chain. The specification starts the beam from the take's copy, but the
       interface note said only that INIT_M and INIT_D are used when the beam
       becomes current, so a testbench written from it expects the new value.
       The table of requests that meet had no INIT row.
     - medium
     - The interface note copies INIT_M and INIT_D with every header as it is
       taken, and both table rows name them.
     - ``+case=limits,output,settings,init``
   * - DR55
     - The plan named no release for the change, and its gating table and
       the ECO table of release 1.4 did not count the new flops, so the 0.5%
       bound of that ECO was not shown.
     - medium
     - Release 1.5 is a new run of the flow from the frozen RTL, which holds
       the change, and revision B is made on it by its ECO. The gating table
       counts the new flops (specification, Release 1.5).
     - sign-off ``size``; ``make revb-count``; sign-off ``frozen`` of
       revision B
   * - DR56
     - INIT_M = 2^30 at W = 2: the interface note gave the start value as
       INIT_M x W_k with no limit, the specification clamps it at 2^31 - 1.
     - low
     - The interface note says that a start value saturates at 2^31 - 1.
     - no case sets a start value above 2^31 - 1
   * - DR57
     - The Normalizer section said that the first header after reset loads
       nothing, where it loads its INIT_M and INIT_D copies.
     - low
     - It reads and writes nothing in STATS and starts its beam from its own
       copies.
     - ``+case=init`` (its first header is the first after reset)
   * - DR58
     - With scan_en free in shift mode, the functional paths into the port
       flops are timed at 40 ns, and the Port budgets gave shift mode only the
       scan row.
     - low
     - Shift mode gives every port 10 ns each way against its own clock, as
       the constraints already did.
     - sign-off ``constrained`` and ``slack`` in shift mode; the flow's count
       of unconstrained endpoints
   * - DR59
     - The 10 ns against both clocks holds only if the shift clocks rise
       together, and the interface note gave no window for scan_en.
     - low
     - The interface note gives both shift clocks at 25 MHz with their rising
       edges together, the window for scan_en and scan_in and the valid time
       of scan_out.
     - sign-off ``slack`` in shift mode; ``make scan-shift``
   * - DR60
     - The rules for every gate timed enables at the slow corner only, where
       the modes time scan_en into every test enable at both corners.
     - low
     - Both corners in the rules for every gate.
     - sign-off ``slack`` (gating checks) at both corners
   * - DR61
     - "16 chains on clk and one on reg_clk, balanced within 10%": the
       reg_clk domain has 79 flops, so its chain cannot be within 10% of the
       others.
     - low
     - The 10% applies to the 16 chains on clk.
     - the layout check's scan targets; ``make scan-shift``
   * - DR62
     - The restated flush rule placed the flush ahead of the beat in the input
       flops when "the last row ahead of" it was complete. With R1's 264th
       beat in the input flops that reads either as ahead of the beat or, by
       the next clause, behind it.
     - medium
     - The rule names the three cases by what the input flops hold: a header,
       a beat outside a row or nothing, with every row before it complete
       (ahead), the open row's last beat (behind), and a header that ends the
       open row early (ahead).
     - ``+case=directed,stored,index`` (flushes in mid-row and with no row
       open); no case moves a request across a row's last beat
   * - DR63
     - The restated rule did not name a flush with no header since reset, or
       with the input flops empty.
     - low
     - Both are in the first case of the rule, and the copy is that of the
       current cycle when the input flops hold no beat.
     - ``+case=directed,stored,index``; ``+test=registers``
   * - DR64
     - The interface note's "flush request as a header is taken: either
       order" gave no window, so a header taken at edge e with the request at
       the ingress at e+1 had no stated outcome.
     - low
     - The row gives the window, from ``reg_req`` rising to ``reg_ack``
       rising of the ``CMD`` write, as for the settings.
     - no case lands a request in that window (README, weaknesses)
   * - DR65
     - No fault in these cases. Back-to-back headers with rows of no data
       beats: the beam change holds the chain with the next header in the
       median stage, so one normalizer copy is enough. A header that is no
       beam change, or of a beam seen before, loads the copy and does not use
       it. The first header after reset takes the reset values unless a write
       landed first. A header behind a held chain keeps its take's copy in the
       skid entry or the beat register. A flush ahead of a header leaves the
       header's copy alone. A data beat outside a row gets no INIT bits. Width
       0 is one sample at every width count, and its 184-bit register and the
       prefix stages hold the 62 bits. The widest width reaches back eight
       beats, so data beat 0 reads lead-in beat 0 and never the header, nine
       beats back. No part of the plan uses a header's sums or its bits 127
       to 34. A core reset discards the words in flight and clears the valid
       vector. scan_en has about 29.8 ns of setup budget, and its hold is
       timed from a change at the clock edge itself. At the first edge after
       scan_en changes, each gate's latch holds while its clock is high, so no
       edge is cut short or added, also through two levels of gates.
     - none
     - None needed.
     - ``+case=limits,output,settings,init``; sign-off ``slack`` in shift
       mode
