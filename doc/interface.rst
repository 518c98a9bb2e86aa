Indigirka-SPS interface
=======================

Indigirka-SPS takes dedispersed rows from the dedisperser on its west edge, sends
closed candidate clusters to the formatter on its east edge and is programmed
through a register port on its south edge. This note gives what is seen at the
ports and registers, fully enough to build a testbench from it. The function
behind the ports is in the specification, and the two documents share their
names.

Ports
-----

All core-side ports are timed on the rising edge of ``clk``. Every ``dd_*`` and
``cand_*`` output leaves a flop directly, and every ``dd_*`` input enters a flop
directly. ``cand_ready`` enters one flop directly and also selects the load of
the output register, because the output register must hold a record that was
not taken in the same edge. That select is the only logic behind an input port.

================  ====  =====  =========  ==================================================
port              dir   width  clock      use
================  ====  =====  =========  ==================================================
clk               in    1                 core clock, 130 MHz
rst_n             in    1      async      core reset, active low
dd_valid          in    1      clk        a beat is offered
dd_header         in    1      clk        the beat is a row header
dd_data           in    128    clk        header fields or eight samples
dd_ready          out   1      clk        the beat is taken when valid and ready are high
cand_valid        out   1      clk        a record is offered
cand_data         out   128    clk        candidate record
cand_ready        in    1      clk        the record is taken when valid and ready are high
reg_clk           in    1                 register port clock, 50 MHz, asynchronous to clk
reg_rst_n         in    1      async      register port reset, active low
reg_req           in    1      reg_clk    request, four-phase handshake
reg_write         in    1      reg_clk    1 for a write, 0 for a read
reg_addr          in    6      reg_clk    word address
reg_wdata         in    32     reg_clk    write data
reg_ack           out   1      reg_clk    acknowledge, four-phase handshake
reg_rdata         out   32     reg_clk    read data, valid while reg_ack is high
test_mode         in    1      static     0 in functional operation
scan_en           in    1      static     0 in functional operation
scan_in           in    17     scan       scan chain inputs (16 on clk, one on reg_clk)
scan_out          out   17     scan       scan chain outputs, tied low in the RTL
================  ====  =====  =========  ==================================================

Scan is inserted after synthesis, so the RTL declares the scan ports, ties
``scan_out`` low and leaves ``scan_in`` unread. ``test_mode`` and ``scan_en``
must be held low in functional operation. ``scan_en`` also opens every clock
gate, so that all flops shift. After a scan test the flops hold the scanned-in
state, and both resets must be asserted, for their minimum lengths, before
functional use.

In shift mode ``clk`` and ``reg_clk`` run at 25 MHz (40 ns) with their rising
edges together. ``scan_en`` and ``scan_in`` change between a rising edge and
10 ns after it, and ``scan_out`` is valid from 10 ns before the next rising
edge.

Dedisperser input
-----------------

A row is one beam at one DM trial. It is sent as one header beat
(``dd_header`` high) followed by 264 data beats (``dd_header`` low). The first
8 data beats are the lead-in (samples -64 to -1) and the next 256 carry samples
0 to 2047. Lane ``i`` of data beat ``j`` (counted from 0 after the header) holds
sample ``8j + i - 64`` in ``dd_data[16i+15:16i]``, as an unsigned 16-bit value.
``dd_valid`` may drop between any two beats, and the dedisperser must hold a
beat until it is taken.

Header fields:

===========  =====  ==========================================================
bits         name   meaning
===========  =====  ==========================================================
5:0          beam   beam number, 0 to 63
17:6         dm     DM trial number, 0 to 4095
33:18        block  time block number
127:34              ignored
===========  =====  ==========================================================

The rows of one beam and time block come in ascending DM order. A row whose
beam differs from the previous row's is a beam change, and a row whose block
differs (same beam) is the end of a time block. Both close every open cluster
before the row is processed.

Protocol faults are counted and the block carries on:

- A header that arrives before the 264th data beat of the previous row ends
  that row early (a short row). Hits already found in it stand, and the normalizer
  keeps the updates of the beats it has seen. ``ERRORS[15:0]`` counts it.
- A data beat outside a row (after the 264th beat, or before the first header)
  is taken and discarded. ``ERRORS[31:16]`` counts it.

``dd_ready`` is low in core reset and rises at the fifth ``clk`` edge after
``rst_n`` rises (a two-flop core synchronizer, then a two-flop local one in each
unit, then the input's ready flop). It
falls when the block is full downstream, and for a beam change, which needs 17
cycles at four widths to save and load the per-beam statistics (specification,
Pipeline and cycle costs).

Candidate output
----------------

Each closed cluster gives one 128-bit record. Records are sent in the order in
which clusters close (see Record order in the specification). ``cand_valid`` is low in core reset, and
a record that is offered stays on ``cand_data`` until it is taken. With
``cand_ready`` low the output FIFO (256 records) fills, closures then wait, and
the input stalls behind them. No record is lost or repeated.

=========  ==========  ===============================================================
bits       name        meaning
=========  ==========  ===============================================================
127:122    beam        beam of the cluster's rows
121:114    block       time block number, low 8 bits
113:112    cause       0 age, 1 beam change, 2 end of time block, 3 flush
111:110                zero
109:98     dm_first    lowest DM trial of any hit
97:86      dm_last     highest DM trial of any hit
85:75      time_first  lowest sample time of any hit
74:64      time_last   highest sample time of any hit
63:61      width_min   lowest width index of any hit
60:58      width_max   highest width index of any hit
57:42      peak_snr    highest S/N, unsigned 8.8
41:30      peak_dm     DM trial of the peak hit
29:19      peak_time   sample time of the peak hit
18:16      peak_width  width index of the peak hit
15:0       hits        number of hits, saturating at 65535
=========  ==========  ===============================================================

The peak is the hit with the highest S/N, and among hits of equal S/N the one
with the lowest (DM, time, width). When a header is both a beam change and the
end of a time block, the cause is 1.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is high. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and ``reg_ack`` falls
after it. A new request may start once ``reg_ack`` is low. An access takes about
4 ``reg_clk`` cycles and 4 ``clk`` cycles each way.

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes, and
writes to read-only registers are ignored. Fields not listed read 0.

=====  ==========  ====  ============  ===============================================
addr   name        type  reset         fields
=====  ==========  ====  ============  ===============================================
0x00   ID          RO    0x53505331    block identifier
0x01   CMD         RW    0             [0] flush: write 1 to request, reads 1 while pending
0x02   STATUS      RO    0             [0] row open at the input, [1] busy,
                                       [2] current beam valid, [13:8] current beam,
                                       [24:16] records accepted by the output
                                       FIFO and not yet taken on ``cand_*``,
                                       the one on ``cand_data`` included (0 to
                                       256)
0x03   THRESH      RW    0x00000030    [7:0] K, unsigned with 3 fraction bits (6.0)
0x04   STEPS       RW    0x00000809    [3:0] median step, [11:8] MAD step
0x05   INIT_M      RW    0             [30:0] initial median, 9 fraction bits
0x06   INIT_D      RW    0x00000200    [30:0] initial MAD, 9 fraction bits (1.0)
0x07   LINK        RW    0x00020104    [3:0] LINK_TIME, [10:8] LINK_WIDTH, [18:16] LINK_DM
0x08   STAT_SEL    RW    0             [2:0] width index for STAT_M and STAT_D
0x09   STAT_M      RO    0             median of the selected width, current beam
0x0A   STAT_D      RO    0             MAD of the selected width, current beam
0x0B   ROWS        RO    0             headers taken
0x0C   HITS        RO    0             hits found by the normalizer
0x0D   DROPPED     RO    0             hits dropped for want of a free label
0x0E   UNSTORED    RO    0             hits past the 512th of a row, not stored
0x0F   RECORDS     RO    0             records written to the output FIFO
0x10   ERRORS      RO    0             [15:0] short rows, [31:16] beats outside a row
0x11   LABELS      RO    0             [8:0] labels in use
=====  ==========  ====  ============  ===============================================

Counters are 32 bits (ERRORS fields 16 bits), wrap, and are cleared only by the
core reset. ``busy`` is high while any beat, hit, flush or closure is in flight
behind the input, so ``busy`` low with ``STATUS[0]`` low means that every record
of the rows taken so far has reached the output FIFO. A LINK_DM of 0 acts as 1
and one above 4 acts as 4, and the register reads back what was written. A
starting MAD below 512 acts as 512, and a start value above 2^31 - 1
saturates there. STAT_M and STAT_D read 0 while no beam is current, and for a STAT_SEL of WIDTH_COUNT or more.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A write changes the register at once, and the register always reads back the
last value written. The logic takes a working copy at fixed points, so a write
never changes a row in progress:

- THRESH is copied by every header in the cycle in which the header is taken
  on ``dd_*``. The row of that header uses the copy.
- STEPS is copied by every header in the cycle in which the header is taken on
  ``dd_*``. The row of that header uses the copy.
- LINK is copied by every header in the cycle in which the header is taken on
  ``dd_*``, and by every flush at its place in the input stream (see Flush).
  The clusterer works with the copy of the last header or flush that closed
  every cluster: the first header after reset, a beam change, the end of a time
  block or a flush.
- INIT_M and INIT_D are copied by every header in the cycle in which the
  header is taken on ``dd_*``. A header that makes current a beam that has not
  been seen since reset starts that beam from its copies: width k starts from
  INIT_M x W_k and INIT_D x W_k (W_k its width in samples), so both registers
  are given per sample.

A header is taken in the cycle in which ``dd_valid`` and ``dd_ready`` are both
high, and it can then wait in the input buffer while the rows ahead of it are
held. A THRESH, STEPS, INIT_M or INIT_D write that lands after a header has
been taken applies from the next header taken, however long the taken header
waits, also while other headers wait ahead of it, so a THRESH write during a
row applies from the next row taken after the write.

A LINK write between two close-alls has no effect until the next close-all (a
beam change, the end of a time block or a flush). A LINK write that lands after
a close-all header has been taken, or after a flush has taken its place,
applies from the next close-all, however long that header or flush then waits
behind the rows ahead of it.

Flush
~~~~~

A write of 1 to ``CMD[0]`` requests a flush. The flush takes its place in the
input stream at the first row boundary on ``dd_*``: at once if the last row
taken there is complete (or no header has been taken since reset), else with
the last beat of the open row, or ahead of the header that ends it early. It
takes the LINK copy at that place, closes every open cluster with cause 3 and
marks every stored row empty. ``CMD[0]`` reads 1 until the flush has left the
input buffer, which can be some cycles after its place while the input is held,
and ``busy`` stays high until its records are in the output FIFO. A request
while ``CMD[0]`` reads 1 is merged with the pending flush, also when that
flush took its place ahead of a header that has been taken since, so it closes
nothing of that header's row. A host that needs a flush behind that row waits
until ``CMD[0]`` reads 0 before it writes ``CMD`` again. A flush does not
touch the normalizer.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================  =================================================
case                                       outcome
=========================================  =================================================
register write during a row                the row keeps its copies, see above
THRESH, STEPS, INIT_M or INIT_D write      the header keeps the copies taken with it, the
while a taken header waits                 write applies from the next header taken
THRESH, STEPS, LINK, INIT_M or INIT_D      either value: the write lands at a core clock
write as a header is taken                 edge between ``reg_req`` rising and ``reg_ack``
                                           rising, so a header taken after ``reg_ack`` rose
                                           has the new value and one taken before
                                           ``reg_req`` rose the old one
LINK write after a close-all is taken      the close-all header or flush keeps its copy,
                                           the write applies from the next close-all
flush requested during a row               taken after that row's last beat
flush request as a header is taken         either order: the request reaches the input at
                                           a core clock edge between ``reg_req`` rising
                                           and ``reg_ack`` rising of its ``CMD`` write,
                                           so a header taken after ``reg_ack`` rose
                                           follows the flush, and one taken before
                                           ``reg_req`` rose comes ahead of it, with the
                                           flush after that header's row
header with a new beam during a flush      the flush closes first (cause 3), then the beam
                                           change finds nothing open
beam change and end of block together      one closure pass, cause 1
read of STAT_M during a row                the value at the time of the read, not defined
                                           against the row's beats
read of a counter while it counts          the value before or after the count
register request while the core is in      not acknowledged until the core is out of reset,
reset                                      then completed
register request while reg_rst_n is low    not acknowledged, reg_ack stays low
reg_rst_n during a request that the core   the access is made whole or not at all, reg_ack
has seen                                   is not raised for it
rst_n during a register access             an access acknowledged while rst_n is low was
                                           made before the core reset, which erases it. A
                                           request not yet acknowledged is made again after
                                           the reset. A reg_ack already high stays high
                                           until reg_req falls
dd beat or cand transfer in core reset     none: dd_ready and cand_valid are low
=========================================  =================================================

Resets
------

``reg_rst_n`` asserts asynchronously. ``rst_n`` is first seen by the register
port in ``reg_clk``, which drops its request and closes, and only then asserts
in the core. The core reset is therefore in effect at most 103.1 ns (4
``reg_clk`` and 3 ``clk`` periods) after ``rst_n`` falls, or as soon as both
resets are low, and ``dd_ready`` and ``cand_valid`` are low from then on. ``reg_ack`` rises at the latest at the
third ``reg_clk`` edge after ``rst_n`` falls, and a ``reg_ack`` already high
stays high until ``reg_req`` falls. Both resets are released through a
two-flop reset synchronizer in their own clock. In test mode the synchronizers
and the wait for the register port are bypassed.

=========  ==============  ===============================================================
reset      minimum length  what it clears
=========  ==============  ===============================================================
rst_n      120 ns          every core register, counter, label, cluster, queue and the
                           output FIFO's pointers; the per-beam valid vector, so every
                           beam restarts from INIT_M and INIT_D; a register request not
                           yet acknowledged, which is made again after the reset
reg_rst_n  40 ns           the register port's request, acknowledge and read data in
                           ``reg_clk``; no core register
=========  ==============  ===============================================================

``clk`` must run while ``rst_n`` is low. ``reg_clk`` may stop while no access
is in progress. The core runs on meanwhile, and accesses work again once
``reg_clk`` runs. With ``reg_clk`` stopped, ``rst_n``
resets the core only if ``reg_rst_n`` is asserted at least 40 ns before
``rst_n`` rises. Both resets held low together for 120 ns reset the block
whether ``reg_clk`` runs or not. The specification derives these lengths
(Clocks, resets and modes).

After a core reset the registers hold their reset values, no beam is current,
and the SRAM contents are undefined but never read before they are written.
After ``rst_n`` rises, ``dd_ready`` rises at the fifth ``clk`` edge, and a
register request is acknowledged normally. After
``reg_rst_n`` rises, a request can start in the first ``reg_clk`` cycle, and is
acknowledged once the port has opened (fifth or sixth ``reg_clk`` edge) and any
acknowledge left from before the reset has fallen.
