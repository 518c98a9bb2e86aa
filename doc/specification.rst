Indigirka-SPS specification
===========================

Indigirka-SPS is the single-pulse search block of the FRB search chip. It takes
dedispersed rows from the dedisperser, forms boxcar sums at several widths,
normalizes them against a running median and MAD, flags hits, groups the hits
into clusters by friends-of-friends, and sends each closed cluster to the
formatter as one 128-bit record. It is one hardened level, ``sps``, with top
module ``sps_top``, built on IHP SG13G2 for a 130 MHz core clock.

The ports, registers and handshakes are in the interface note, which this
document does not repeat. The reference model in ``model/`` follows this
document to the bit.

Throughput
----------

A row is one header beat and 264 data beats. The block serves 64 beams by 4,096 DM
trials every 2,048 x 327.68 us = 671.09 ms, which is 390,625 rows/s, or 332.8
core cycles per row at 130 MHz. A row costs 265 cycles without stalls, so 67
cycles per row (20%) are left for merge stalls and backpressure.

- The figure is ``FIGURE row_cycles N`` from the workload run of the testbench:
  core cycles from the first header taken to the last beat taken, divided by the
  number of rows and rounded up. The bar is N <= 332.
- The clusterer takes one unit per cycle, plus one cycle for each extra label in
  a merge. A unit is a pair of hits of one sample whose widths lie within
  LINK_WIDTH, or a single hit (see Clusterer). A row with more units than its
  free cycles stalls the input for the excess. Stored rows add only the stored
  hits in reach of the row's own hits (see Pipeline and cycle costs).
- The hit extractor passes at most two hits per cycle, so the beats that hold a
  row's first 512 hits cost at least 256 cycles.

The workload has 34 rows over two beams (17 DM trials each, one time block)
with Gaussian-like noise of mean 1,000 and standard deviation about 30 counts,
four dispersed pulses that cross several trials, RFI bursts that raise all
lanes for 8 to 40 samples, one dense row in which a broad burst gives 512
or more hits, one row with interference over all widths for 250 samples
(about 1,080 hits) and one row flagged at every sample and width (8,192 hits). The settings are K = 4.0, median step 9 and MAD step 7, with the
initial median and MAD set near the noise of one sample (INIT_M = 1,000 x 512,
INIT_D = 20 x 512). It averages at least 64 hits per row. The case generator prints the hit
counts that it produced and the row_cycles of the cycle model, and the same run
gives the activity for power.

Data path
---------

Data moves west to east through these units. Each advances one beat, or one
group of up to two hits, per cycle when the next unit can take it.

=============  ==================  ==========================================================
unit           module              function
=============  ==================  ==========================================================
ingress        sps_ingress         input flops, skid buffer, header decode, beat count, checks
prefix sum     sps_prefix_sum      8-lane prefix plus carry, 23-bit modular sums
boxcar         sps_boxcar          history of 8 beats of sums, B = S[n] - S[n-W]
normalizer     sps_normalizer      median and MAD per width, thresholds, beam save and load
width stats    sps_width_stats     one width's median, MAD and threshold loops
hit extractor  sps_hit_extract     up to two flags per cycle in hit order into a hit queue
S/N divider    sps_snr_divide      (B - m) / d as unsigned 8.8, two lanes, two hits per cycle
clusterer      sps_clusterer       window, label merge, hit lists, cluster table, closure
output FIFO    sps_output_fifo     256 records, output register and skid buffer
register port  sps_register_port   reg_clk front end and four-phase crossing
register file  sps_register_file   registers and counters in the core domain
=============  ==================  ==========================================================

Wrappers hold every cell that is not plain logic: ``sps_sram_1p256x64``,
``sps_sram_2p256x32``, ``sps_sram_1p512x64``, ``sps_clock_gate``
(sg13g2_slgcp_1), ``sps_sync`` (two flops) and ``sps_reset_sync``.

Row sequencing
~~~~~~~~~~~~~~

The ingress numbers the data beats of a row from 0. Beats 0 to 7 are the
lead-in, and beats 8 to 263 are data beats 0 to 255 of the row, carrying
samples 0 to 2047. Only data beats update the statistics and give hits.

Within a row the units downstream of the ingress advance only when a beat
enters, so a pause of ``dd_valid`` freezes them. After the last beat of a row,
and only then, they advance with empty beats until the row has left them. A
row's beats therefore stand next to each other in every pipeline, and every
result below depends only on the data and the settings, never on input timing.

Prefix sum and boxcars
~~~~~~~~~~~~~~~~~~~~~~

The prefix sum restarts at each header. With x[k] the sample at time k (from
-64), S[n] = x[-64] + ... + x[n] modulo 2^23. Width k of N (``WIDTH_COUNT``) is
W_k = round(64^(k/(N-1))):

=====  =======================================
N      widths in samples
=====  =======================================
8      1, 2, 3, 6, 11, 20, 35, 64 (planned)
7      1, 2, 4, 8, 16, 32, 64
6      1, 2, 5, 12, 28, 64
5      1, 3, 8, 23, 64
4      1, 4, 16, 64
=====  =======================================

The boxcar at time n and width W is B = S[n] - S[n-W] modulo 2^23, read as a
signed 23-bit number. With unsigned 16-bit samples B lies in 0 to 4,194,240,
so it never wraps. A hit at time n covers samples n-W+1 to n.

Normalizer
~~~~~~~~~~

Each width keeps a median m and a MAD d, both unsigned 31-bit fixed point with
9 fraction bits. Write X = B x 512 for a boxcar in the same units. For each data
beat j of a row (j = 0 to 255) and each width, with m(j-1) and d(j-1) the values
after beat j-1, and the eight lanes i = 0 to 7:

- c = sum over i of sign(X_i - m(j-1)), from -8 to 8.
- m(j) = clamp(m(j-1) + c x 2^MSTEP, 0, 2^31 - 1).
- e_i = abs(X_i - m(j-1)).
- c' = sum over i of sign(e_i - d(j-1)).
- d(j) = clamp(d(j-1) + c' x 2^DSTEP, 512, 2^31 - 1).
- T(j) = floor(K x d(j-3) / 8).
- Lane i is a hit at this width when X_i - m(j-1) > T(j).

Here m(-1) and d(-1), d(-2) and d(-3) are the values at the start of the row, at every header.
The median loop compares, counts, adds and registers in one cycle, and the
deviations e_i are formed in the same stage from the same m and compared with d
one stage later. The threshold T is formed from the registered d by one small
multiplier per width in a stage of its own, which is why it lags d by two beats.
K, MSTEP and DSTEP are the copies taken at the row's header.

The values at the start of a row are those after the last beat of the previous
row of the same beam. At a beam change the old beam's m and d of every width are
written to STATS and the new beam's are read, or set from the INIT_M and
INIT_D copies of the header that makes it current when the new beam has not
been current since reset. Every header copies both registers in the cycle in
which it is taken at the input, as it copies THRESH and STEPS (see Detailed
rules). Width k then starts from m = min(INIT_M x W_k, 2^31 - 1) and
d = min(max(INIT_D x W_k, 512), 2^31 - 1), since the sum of W samples scales
the baseline by W. A 64-bit valid vector,
cleared by reset, records which beams have been saved. Reset leaves no beam
current, so the first header after reset reads and writes nothing in STATS and
starts its beam from its own INIT_M and INIT_D copies.

S/N and hit order
~~~~~~~~~~~~~~~~~

A hit at time t = 8j + i, width index w, has

    snr = min(65535, floor((X_i - m(j-1)) x 256 / d(j-3)))

which is unsigned 8.8. The hits of a beat are taken in (time, width) order:
lane 0 widths 0 to N-1, then lane 1, and so on. So the hits of a row arrive at
the clusterer in (time, width) order, and the rows arrive in the order taken.

Clusterer
~~~~~~~~~

A hit (D, t, w) is a friend of an earlier hit (D', t', w') of the same beam and
time block when

- abs(t - t') <= LINK_TIME,
- abs(w - w') <= LINK_WIDTH, and
- the rows are the same, or the earlier hit's row is stored and
  1 <= (D - D') mod 4096 <= LINK_DM,

where D is the DM trial from the header. The clusters are the sets of hits
joined by chains of friends (friends-of-friends). The clusterer keeps the hit
lists of the current row and the four rows before it, and a hit can only link to
a hit in these.

Groups and pairs. The hit extractor passes the flags of a beat in hit order, two
at a time: flags 0 and 1 of the beat, then flags 2 and 3, and so on, counting
every flag of the beat. Such a group, or the last flag of a beat alone, travels
to the clusterer as one item. A group of two is a pair when both hits have the
same time and their width indices differ by at most LINK_WIDTH. The clusterer
takes a pair as one unit and every other hit as a unit of its own, in arrival
order, so a group of two that is not a pair gives two units.

The two hits of a pair are friends of each other. Another hit is a friend of
either of them exactly when it passes the time and row tests and its width lies
in [w_low - LINK_WIDTH, w_high + LINK_WIDTH], where w_low and w_high are the
pair's widths. This interval is the union of the two width tests, and it is
contiguous because w_high - w_low <= LINK_WIDTH. With LINK_WIDTH 0 no group is a
pair, since the hits of one time have different widths. The groups follow from
the flags of each beat and the pair test from the LINK copy, so units, labels
and records depend only on the data and the settings.

Labels. Each open cluster has a root label from 0 to 255. A label map of 256
entries points every label in use straight at its root. The clusterer takes the
units in arrival order and finds the roots of all earlier friends of the unit's
hits:

- No friend: the unit takes the lowest free label L, which becomes a root with
  map[L] = L. With no free label every hit of the unit is dropped, counted in
  DROPPED, and neither stored nor linked.
- Friends of one root: the unit joins that cluster.
- Friends of several roots: they merge into the lowest root. Every map entry that
  pointed at another of the roots then points at the lowest. A merged root stays
  in use as a label while stored hits that carry it can still be read, and is
  then freed by its age. Each extra root costs one stall cycle.

The unit's hits are then stored in the current row's hit list with its root
label, in hit order. A pair is stored as two consecutive hits in one cycle, with
one write to each of the slot's two ROW SRAMs (even and odd hits). The hit
extractor passes at most 512 hits of a row to the clusterer, so every hit that
is not dropped is stored.

Cluster table. Each root has an entry with the lowest and highest DM, time and
width of its hits, the peak hit and the hit count. A unit widens the box, may
become the peak and adds its one or two hits to the count, which saturates at
65535. For a pair the peak rule is applied to its two hits in hit order, so at
equal S/N the lower width is the peak. A merge combines the entries.

Ages and closure. Each label in use has an age from 0 to 7. A unit that joins or
forms a cluster sets the root's age to 0. A merge sets the age of the surviving
root and of each root that it merges to 0, because hits stored earlier in the
same row carry the merged label. A label that already pointed at a merged root
keeps its age, since no hit has carried it since its own merge. At every header,
before any unit of the new row is taken:

1. If the header is the first after reset, a beam change or the end of a time
   block, every root is closed (cause 1 or 2), every label is freed, every
   stored row is marked empty and the LINK copy that the header's token
   carries is loaded (see Detailed rules for where it is taken). Otherwise
   every label's age goes up by one (held at 7), each root whose age is then
   above LINK_DM is closed (cause 0), and every label whose age is then above
   LINK_DM is freed.
2. The current row's hit list becomes the first previous row, and so on, and the
   oldest is dropped.

An age above LINK_DM means that the rows holding the label are all more than
LINK_DM headers back. With rows in ascending DM order they are also more than
LINK_DM trials back, so no hit reads the label again and it can be reused. A
merged label is never younger than its root, so the labels of a closed root are
freed with it.

A flush does step 1 with cause 3 at its place between rows. A closed root gives
one record. Roots close in ascending label order, and all closures of a header
or flush are done before the next unit is taken.

Record order. Records reach the output in the order of closure: header by
header and flush by flush as they were taken, and within one of them in
ascending root label. This order follows from the data and the settings alone.

Window. The clusterer keeps the hits near the current unit as runs rather than
single hits. For each of the five rows and each width it holds up to two runs
(first time, last time, label). Hits of one width in one row that lie within
LINK_TIME of each other are friends, so a run belongs to one cluster, and a hit
at time t has a friend in a run exactly when t lies within [first - LINK_TIME,
last + LINK_TIME]. Two runs per width cover every span of 2 x LINK_TIME + 1
samples, so the window is exact. The window tests a unit as one entry, with its
time and the union of its hits' width tests. A stored pair extends or opens the
current row's run of each of its two widths in the same cycle. A merge renames
every copy of the merged roots in the same cycle: window entries, map entries
and every entry being written into the window, so that in the next cycle no
copy of a merged root is left.

Stored rows. Each stored row within LINK_DM has a reader, which inserts the
row's hits into the window in hit order ahead of the units being compared.
Below, t is the time of the next unit to compare: the unit at the clusterer's
input, or else the last unit compared. A stored hit below t - LINK_TIME is out
of reach. No unit still to come can reach it, and a unit in the compare or merge
stage already has every stored friend in the window.

- A reader reads one address per cycle, the even and the odd hit at one address
  of its two ROW SRAMs, into a queue of eight hits. It reads only while at most
  six hits are queued or in flight, and an address read reaches the queue three
  cycles after the read.
- Each cycle the window takes the first queued hit and may take the second. A
  first hit out of reach is dropped without a write, together with the second
  when that is out of reach too. Otherwise the first hit enters unless it would
  open a third run of its width while the older run still reaches the earliest
  unfinished unit, and the second enters with it when it extends a run, or opens
  one with the first hit's stored label where a run entry is free.
- While a row is written, the time of every 64th hit (hits 64, 128 and so on to
  448) is kept in an index of seven entries per row slot, which turns over with
  the hit lists. A pair that holds one of these hits gives the entry its time.
  In each cycle a reader finds the last entry of its row below t - LINK_TIME.
  When that entry's address (its hit number divided by two) lies beyond the next
  address the reader would read, the reader drops its queue and the reads in
  flight and goes on from that address. The entry is found in one cycle and the
  jump is made in the next.
- A unit waits at the clusterer's input until the first queued hit of every
  reader lies beyond t + LINK_TIME, or the reader has nothing left.

Dropping and skipping hits out of reach keeps the window exact. Where the
earlier hits of a run were dropped, the run starts at its first kept hit, which
lies within LINK_TIME of a dropped hit and so at or before t. For every unit
still to come it gives the same friend test as the whole run. The index entries
have no reset, because a reader uses an entry only once the row's hit count has
passed it, and the counts are reset.

Pipeline and cycle costs
~~~~~~~~~~~~~~~~~~~~~~~~

The DSP chain advances all its stages on one signal. A beat passes the input
skid buffer, the ingress output register, two prefix-sum stages and the boxcar
register, where the median loop runs, and the MAD stage, where the MAD loop runs
and the flags wait for the hit extractor.

The extractor takes up to two flags per cycle, as one group, into a hit queue of
12 entries. The queue holds one entry per hit or token in two banks of six, so
the two hits of a group lie in different banks, and the first entry of a group
of two is marked. The extractor stops the chain while a beat still has flags to
pass or the queue lacks room for two, which is when more than 10 entries were in
use at the start of the cycle. A beat with no flags, or past the limit below,
goes through even when the queue is full. While the queue has room a beat
therefore holds the chain for half its flags, rounded up, and at least one
cycle. The beat that reaches the limit holds it for half the flags that it
passes, rounded up, and for one cycle more only when flags are left in it after
the 512th hit. It passes the first 512 hits of a row in hit order, counted from
the row's token. When the 512th hit is the first flag of a group, it is pushed
alone. After the 512th it adds the flags left in a beat to HITS and UNSTORED in
one cycle and discards them, so the rest of a flooded row costs one cycle per
beat.

The S/N divider has two lanes of 8 stages of two quotient bits, behind an input
stage and ahead of a two-entry output buffer. Each stage and each buffer entry
holds one group: the first lane divides the group's first hit and the second
lane its second hit, and both share the stage's valid, kind and beat fields. In
every cycle in which it runs, the divider takes the queue's first group whole,
one or two entries, so a group pushed in one cycle can enter it in the next. It
runs while its output buffer held fewer than two groups at the end of the
previous cycle. From a beat taken at the input to its first hit at the
clusterer is 17 cycles. While the input is held, seven beats lie between the
input and the extractor, the beat whose flags the extractor is passing
included: after a beat with flags the input takes six more beats and is then
held, as the cycle model also has it. A flush token enters the chain at the ingress and not
at the input, so it is not counted among them.

A beam change holds the input for 3 x WIDTH_COUNT + 5 cycles when the new beam
has been seen before (a STATS write per width, then a read per width, each
followed by its idle cycle), WIDTH_COUNT + 3 when it has not, and 3 for the
first header after reset. At 4 widths that is 17, 7 and 3 cycles.

The clusterer's input holds two items and takes the buffer's first item in every
cycle in which it holds at most one. Its first group gives the next unit: the
pair, or else the group's first hit and, once that has entered, its second. The
pair test is made at the input with the clusterer's LINK copy. A unit enters the
compare stage when no token is in progress, every reader has passed it, and
the compare stage is empty or its unit moves on in the same cycle. A group
leaves the input in the cycle in which its last unit enters. The compare stage
takes one cycle and the merge stage one cycle plus one for each extra root. In
the merge stage's last cycle the unit is stored. Its hits are written to the ROW
SRAMs in the next cycle, both in that cycle for a pair, and the cluster table
takes one operation for the unit after one for each merged root.

The clusterer's cycles of a row start (or flush) are the cycles in which its
input holds that token or one of the row's units without taking it. With the
output ready they come as follows.

- The token waits until the previous row's last unit has left the merge stage,
  which is at most 2 cycles plus that unit's extra roots, and is then held 4
  cycles and one more per closure.
- Each unit is held one cycle, plus one cycle for each extra root of a merge
  ahead of it, plus the cycles in which it waits for the readers. A group of two
  that is not a pair is therefore held at least two cycles, a pair one. Hits
  past the 512th never reach the clusterer.

A unit's wait follows from the rules of the window and depends only on the
stored hits near it: up to 2 cycles for a jump, 3 for the read, one per address
read from the index entry up to t - LINK_TIME (32 at most), and about one per
stored hit within LINK_TIME of t that the slowest reader has not yet inserted.
A reader that holds a third run of one width, which still reaches the last unit
compared, reads and drops the stored hits before the next unit only once that
unit is at the clusterer's input, so that unit can also wait for up to 32
address reads of stored hits that lie between it and the previous unit. So a row
costs its own units, merges and closures, the stored hits in reach of its own
hits, and at most 32 address reads for each unit that follows a held reader,
however many hits the stored rows hold elsewhere. A reader reads one address
per cycle, so a row of sparse hits after a stored row of interleaved lone hits
can take more than 332 cycles (design review, DR20).

The cycle model in ``model/`` follows these rules cycle by cycle from the hit
extractor to the window. For each row start and flush of a stimulus it gives the
clusterer's cycles and the cycles from the row's header to the next one at the
input, for rows sent back to back with the output ready. A row start or flush
that follows other traffic (register accesses, waits or a reset) gets neither
figure, and a row with such traffic before the next header gets no input
figure. The testbench checks the input figure of every such row of the
committed cases, with no tolerance, and the stalls of every row past 512 hits
against the extractor's rule above. The clusterer's own figure is not checked
by the testbench.

The output FIFO sends records in pairs on consecutive cycles, one every two
cycles on average (256 records in 509 cycles with ``cand_ready`` high), which
is far above the rate at which clusters close.

Hit queue depth. The queue covers the stretches in which the clusterer takes
units more slowly than the extractor passes groups: groups that are not pairs,
merges and waits for the readers. Over a burst at every width the pairs keep
the clusterer at the extractor's pace, so the queue can be shorter than the 24
entries that one hit per cycle needed. The cycle model gives for the workload
(``python3 tests/cases/generate.py`` prints the figure for the chosen depth):

=====  ==========  ==================================
depth  row_cycles  cycles, first header to last beat
=====  ==========  ==================================
8      316         10,721
12     313         10,641
16     312         10,583
24     309         10,491
=====  ==========  ==================================

The queue has 12 entries. An entry holds 78 bits (kind, time, width, X - m and d), so
the 12 entries given up free 936 flops. The second divider lane takes 697 (an
input stage of 62 bits, seven stages of 62 bits of remainder and divisor, the
quotient and the second hit's lane and width, and its half of the output
buffer), and the second hit's fields in the clusterer and the cluster table's
pipeline 87 more. Synthesis of that RTL (``make synth``, WIDTH_COUNT 4) gives
16,719 registers against 16,874 for commit b16d7d2, but 143,724 cells against
141,472 and 1.989 mm2 of cells against 1.973 mm2, because every stage of the
second lane adds two 32-bit subtractions. The design keeps its 19 SRAMs.

Known limit. The clusterer takes one unit per cycle. At the four widths that
the block is built with, a burst at every width gives pairs of widths 0 and 1
and of widths 2 and 3 whenever LINK_WIDTH is 1 or more, so the extractor's two
flags per cycle set the pace, and a row at the 512 limit costs about 510 cycles
from header to header. With LINK_WIDTH 0 nothing pairs, and such a row costs
about 740 cycles, as with one hit per cycle. For the workload the cycle model
gives row_cycles 313, in which its three rows at the 512 limit take 1,529 of
10,641 cycles and its other 31 rows average 294.
The RTL of commit b16d7d2, which takes one hit per cycle behind a 24-entry
queue, measured 336 with 2,207 cycles for those three rows (testbench,
``+case=workload``). The RTL that follows this section measures 313 in the same
run. A row whose own hits lie among dense stored hits of mixed labels still
waits about one cycle per stored hit in reach, since such hits enter the window
one per cycle.

Every group of one time can pair only at an even WIDTH_COUNT. At five and seven
widths every second lane boundary falls inside a group, whose two hits then
differ in time and give two units. In the cycle model a row flagged at every
sample and width costs 552 cycles from header to header at five widths and 542
at seven (511 and 513 at six and eight), and the workload generated with
``--width-count`` 7 and 8 gives row_cycles 345 and 354, above the bar (328 and
331 at five and six). The figures above therefore hold at four widths, with
which the block is built (design review, DR29).

The wait of DR20 is kept. In rows 118 and 128 of the case ``index`` the cycle
model gives 334 and 368 cycles from header to header, against 265 and 300 for
the same rows after an empty trial (rows 123 and 133). Their wait comes from the
reader's one address read per cycle while their hits queue at the clusterer's
input. Taking t from the oldest hit in the S/N divider while that input is
empty, for the readers and the window, was tried in a scratch copy of the cycle
model, which is not kept. It left both rows as they were and gave the workload
10,589 cycles against 10,641 (row_cycles 312 against 313), too little for a
priority select across the divider's stages in front of the readers.

Detailed rules
~~~~~~~~~~~~~~

These settle cases that the sections above leave open. The model and the RTL
follow them.

- A close-all empties all five hit lists, the list of the row that has just
  ended included, before the lists shift. A flush does step 1 only, so the next
  header of the same beam is an ordinary age step with nothing open.
- The first header after reset counts as a beam change. It closes nothing,
  loads the start values and loads the LINK copy that it carries.
- The 512 hits that the extractor passes in a row include those that the
  clusterer then drops. A dropped hit is not stored, is never linked and updates
  no cluster. A hit past the 512th of its row is counted in HITS and UNSTORED
  and has no other effect.
- A group never spans two beats, so tokens lie only between the groups of two
  rows. When the 512th hit of a row is the first flag of its group, it is a unit
  of its own, and its partner is counted in HITS and UNSTORED like every later
  flag of the row.
- The pair test uses the LINK copy that the friend test uses, taken at the last
  close-all, whatever LINK holds at the time.
- DROPPED counts hits, so a pair without a free label adds two. A pair that
  forms a cluster takes one label, HITS counts both its hits, and its cluster's
  count grows by two.
- A core reset empties the hit queue, both lanes of the S/N divider, the
  clusterer's input (a group whose first hit has entered included) and every
  stage of the clusterer. A pair is written to the hit list and to the cluster
  table in one cycle each, so no reset leaves one hit of a pair stored without
  the other.
- D' is the DM trial of the stored row's header. Rows must come in ascending DM
  order within a beam and time block, and other orders (a repeated DM included)
  give undefined links.
- dm_first, dm_last and the peak's tie-break compare DM trials as plain numbers.
- A merge combines the entries with the same peak rule and adds the counts with
  saturation at 65535.
- A short row shifts the hit lists like a full row. The normalizer keeps the
  updates of the beats it has seen.
- The threshold lag restarts at every header, so d(-1), d(-2) and d(-3) all
  equal the row's start value even within one beam.
- HITS counts every hit found, dropped and unstored hits included. LABELS counts
  the labels in use, merged labels that are not yet freed included. A short
  row is counted in ERRORS at the header that ends it, and beats before the first
  header after a core reset count as beats outside a row.
- When a flush is pending at a header that ends an open row early, the flush is
  taken first and the short row is counted once.
- Every header takes its THRESH, STEPS, LINK, INIT_M and INIT_D copies in the
  cycle in which it is taken at the input (``dd_valid`` and ``dd_ready`` high),
  before the input skid buffer, where it can wait while the hit extractor holds
  the chain. The
  input flops load the three registers with every beat (``input_settings``
  beside ``input_link``), each skid entry holds the copies of its beat
  (``skid_settings_0`` and ``_1`` beside ``skid_link_0`` and ``_1``), and the
  beat register takes the copies of the beat that it takes, from the first
  skid entry while the skid buffer holds a beat and from the input flops
  otherwise. THRESH and STEPS travel in bits 53 to 38 of the beat's info field,
  and the normalizer loads them as the header leaves its median stage.
- INIT_M and INIT_D travel in the header's own data word. A header's fields
  use bits 33 to 0, so the input flops load INIT_M and INIT_D into bits 95 to
  34 of every header word, and the skid entries and the beat register hold
  them with the word. A header's sums are never used, since the lead-in's
  eight beats lie between it and the row's first data beat, so the prefix
  sum's two stages and the boxcar register of width 0 pass the two values on
  in bits 61 to 0 in place of the header's sums. The normalizer loads them
  beside K and the steps as the header leaves its median stage, and the beam
  change that the header then makes in the MAD stage, while the chain is held,
  starts a new beam from that copy. Every header in flight thus carries its
  own copy, also while other headers wait ahead of it.
- A flush takes its place and its LINK copy at the input flops, which hold
  each beat in the cycle after its take. While a request waits to be placed,
  the flush is placed in the first cycle in which one of these holds:

  - Every row taken before the beat in the input flops is complete (or no
    header has been taken since reset), so that beat is a header, a beat
    outside a row or no beat at all. The flush goes ahead of it.
  - That beat is the last beat of the open row. The flush goes behind it.
  - That beat is a header that ends the open row early. The flush goes ahead
    of it.

  Its copy is the LINK of the cycle in which that beat was taken, or of the
  current cycle when the input flops hold no beat. A request that reaches
  the ingress in the cycle after a header's take, with the row before that
  header complete, therefore goes ahead of that header with that header's LINK
  copy. The flush then goes ahead of every beat taken after its place. The copy travels in the
  token's fields through the DSP chain, the hit queue and the S/N divider, and
  the clusterer loads it in step 1 of a close-all, so a LINK write that lands
  after the copy was taken never changes the rows before the next close-all.
- A beam's bit in the valid vector is set when its values are saved. The STATS
  word is {2'b00, m[30:0], d[30:0]} at address beam x 8 + width.
- The hit test is done as 8 x (X - m) > K x d, which equals the test against
  T = floor(K x d / 8) for integer values.
- End of block compares all 16 block bits, and the record carries the low 8
  bits of its own rows' block.

Memories
--------

==========  ===============================  =====  ==============================================
name        macro                            count  use
==========  ===============================  =====  ==============================================
ROW0-ROW9   RM_IHPSG13_1P_256x64_c2_bm_bist  10     hit lists, two per row slot (even and odd hits):
                                                    time 11, width 3, S/N 16, label 8 bits
CT0-CT3     RM_IHPSG13_2P_256x32_c2_bm_bist  4      cluster table, 256 x 128 bits
FIFO0-3     RM_IHPSG13_2P_256x32_c2_bm_bist  4      output FIFO, 256 x 128 bits
STATS       RM_IHPSG13_1P_512x64_c2_bm_bist  1      m and d per beam and width, address beam x 8 + width
==========  ===============================  =====  ==============================================

Every SRAM output goes straight into a flop placed beside the macro. STATS is
read in two cycles: its data leaves 0.72 ns after its access time, uncertainty
and derate, so the controller keeps the cycle after a read idle, the
constraints carry a multicycle of 2 from its clock pin, and the testbench
asserts the idle cycle. A_DLY and B_DLY are tied to 1, BIST inputs to 0 and bit
masks to all ones.

Clocks, resets and modes
------------------------

=====  =========  ==========================  ==========
clock  port       func                        shift
=====  =========  ==========================  ==========
core   clk        7.692 ns (130 MHz)          40 ns
reg    reg_clk    20 ns, asynchronous to clk  40 ns
=====  =========  ==========================  ==========

- Uncertainty is 0.23 ns for setup and 0.05 ns for hold on every clock in both
  modes. Timing uses 5% OCV on cells and nets at the slow corner (1.08 V, 125 C,
  maximum RC) and the fast corner (1.32 V, -40 C, minimum RC).
- Modes are ``func``, with test_mode and scan_en held at 0 by case analysis,
  and ``shift``, with test_mode held at 1. In shift mode scan_en is free, with
  its 10 ns input delay against ``clk``, so that its paths into every scan
  flop and clock gate are timed at the shift period at both corners. Both
  shift clocks rise together, so its paths into the register port's flops
  cross into reg_clk, and they take the crossing bound of one core period of
  the mode, 40 ns.
- Crossings are bounded by set_max_delay of at most one core period with
  set_false_path -hold. The register port crosses by a four-phase handshake:
  the request is synchronized into ``clk``, address and data are held stable by
  the front end and qualified by it, and the acknowledge is synchronized back.
  rst_n is synchronized into reg_clk, and the port's open state back into clk.
- The address, write and data flops of the register port front end have no
  reset, so a request cut by reg_rst_n after the core has seen it still lands
  whole.
- Clock gates stop the normalizer and the clusterer between rows, and further
  gates clock the register banks (see Clock gating of register banks). Every
  gate's test enable is scan_en.
- Full scan uses 16 chains on clk, balanced within 10%, and one on reg_clk
  for that domain's flops, never crossing a clock domain and never ending on a synchronizer's first
  stage. test_mode bypasses the reset synchronizers.

Clock gating of register banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load together on one enable take their clock through an
``sps_clock_gate`` of their own, so that no multiplexer holds their value.
In v1.1, 15,057 of the 16,892 flops held their value through such logic, 0.200
mm2 of routed cells (runs/hold-logic.rst). A gate (sg13g2_slgcp_1, 30.8 um2)
costs about as much as the hold logic of three flops, so banks of fewer than
eight flops keep their enable logic.

The gates form up to three levels of the core clock tree:

- clk drives the unit gates of the normalizer and the clusterer, and the bank
  gates of every other core unit.
- Each unit gate drives its unit's free flops and its unit's bank gates, so a
  bank in the normalizer or the clusterer is stopped between rows as before.
- reg_clk drives the two bank gates of the register port's front end.

==============  =====  ======  ==================================================
unit            gates  flops   banks and their enables
==============  =====  ======  ==================================================
ingress         6      533     input beat and skid entries on their loads, beat
                               number, arrival state and flush LINK copy
prefix sum      4      491     both stages on ``advance``, carry on a data or
                               header beat that advances
boxcar          13     2,274   sum history one lane a gate, output register one
                               width a gate, tags, all on ``advance``
normalizer      27     1,878   row settings on a header, tags and STATS capture;
                               per width: median, MAD (load, restore or counted
                               beat), history, threshold, and deviations and
                               flags in two halves of four lanes
hit extractor   12     936     each of the 12 queue entries on its write
S/N divider     11     1,766   input stage and eight stages on ``run``, head and
                               spare entries on push and pop
clusterer       59     2,095   read queue entries on their writes, cluster table
                               records and accumulator, stored-trial index,
                               slot state, header copy, compare and merge
                               stages, store stage, current runs' last times
output FIFO     4      128     write word per FIFO memory on ``accept``
register file   5      88      settings registers on their writes
register port   3      102     read data in clk, request and read data in
                               reg_clk
total           144    10,291
==============  =====  ======  ==================================================

Flop counts are those on the gates' outputs in the synthesized netlist of the
RTL of commit 3af0e6c, with the 32 flops of the THRESH and STEPS copies
behind the two skid gates and the 62 of the normalizer's INIT_M and INIT_D
copy behind its row gate added by the RTL of release 1.5; the 164 and 5,645 flops that the normalizer's and the clusterer's
unit gates drive directly are not counted. Banks left on enable logic, and
why:

- The output register, whose load takes cand_ready from its pin.
- The skid register of the output stage. Revision B's ECO must keep the
  output stage's clock arrival within 5 ps of revision A's, and a gate drives
  its flops' clock more weakly than the tree's buffers.
- The label map's entries and ages, the window's stored runs and the
  clusterer's input and compare registers. Their loads depend on the merge
  rename, the stored-hit insertion or the window compare, which are the
  longest paths of the design, and a gate's enable must settle before its
  clock, which comes ahead of its flops'.
- Counters and set-clear registers (event counters, FIFO counts and pointers,
  label free and close sets, the normalizer's seen vector), whose hold logic
  is part of their increment or update.
- The ingress header registers (first header, last beam and block), 23 flops.
  With a gate of their own the testbench failed in two runs (``+case=limits,output``
  and ``+case=resets,pairs``), also with a plain ``advance`` as enable, and
  the cause was not found, so they keep their enable logic.

Rules for every gate:

- A gate latches its enable while its clock is low, so the enable must settle
  before the clock's rising edge at the gate, less the gate's setup. The gate
  stands ahead of its flops in the tree, so its clock edge comes earlier than
  theirs by the delay of its own branch. The layout places each gate beside its
  bank and times every enable as a clock gating check at both corners, and
  scan_en into every test enable in shift mode.
- An enable is formed from registers of its own clock domain, except the
  register file's writes, which take the port's held address and write bit
  after the synchronized request has qualified them, as the flops behind them
  did before.
- Banks with an asynchronous reset keep it, and a reset acts on them without
  a clock edge. The gate of every such bank, and both unit gates, also open
  while that reset is asserted, so that the reset value is also taken at a
  clock edge. A two-state simulation can start with the synchronized reset
  already low, and then it never falls.
- In shift mode scan_en opens every gate, so every flop shifts on each clock
  edge. When scan_en falls with the clock high, a gate's latch is closed and
  holds the open state until the clock falls, so no edge is cut short or
  added, and from the next rising edge the gate follows its enable. The state
  after a scan test is the scanned-in state, and the block must be reset
  before functional use.

Resets
~~~~~~

reg_rst_n asserts asynchronously in the register port front end and is
released through ``sps_reset_sync`` in reg_clk. rst_n never acts on a reg_clk
flop directly, because an asynchronous clear in the middle of a handshake could
raise reg_ack without loading reg_rdata, or drop reg_ack at any point of the
host's cycle. Every reg_clk flop changes only at a reg_clk edge or when
reg_rst_n asserts. The core reset is passed through the register port first:

1. The front end sees rst_n low through an ``sps_sync`` in reg_clk, at the
   second or third reg_clk edge after rst_n falls.
2. At the next reg_clk edge it drops its request and closes the port. From that
   edge on it takes no acknowledge while rst_n is low.
3. The closed port reaches clk through an ``sps_sync``. Only then does the core
   reset assert, asynchronously in every unit, within three clk edges. While
   reg_rst_n holds the front end in reset it takes no acknowledge, so the core
   reset then asserts as soon as rst_n is low, without waiting for either clock.
4. When rst_n rises the core leaves reset through ``sps_reset_sync`` as before,
   and the front end opens the port at the third or fourth reg_clk edge.

The core reset therefore takes effect at most 4 reg_clk and 3 clk periods
(103.1 ns) after rst_n falls, and dd_ready and cand_valid are low from then
until the core leaves reset. Until then the core runs normally, and a beat
taken or a record sent in that time belongs to the traffic before the reset.
For the register port this gives the following rules:

- reg_ack can rise up to the third reg_clk edge after rst_n falls, and never
  later while rst_n is low. An access acknowledged while rst_n is low was made
  before the core reset, which then erases it. A read returns the value from
  before the reset.
- A request that has not been acknowledged when the port closes is made again
  once the core has left reset. A write lands, and a read returns the state
  after the reset, which beats taken since the core left reset may already
  have changed: ``dd_ready`` rises at the fifth ``clk`` edge after rst_n rises,
  before the port opens and the request made again reaches the core, so a
  header can already be counted in ROWS.
- A reg_ack that is already high stays high until reg_req falls, through a core
  reset too. Only reg_rst_n drops it at once.
- A closed port takes no access in the core. A reg_rst_n alone therefore
  changes no core register, and a request the core has seen is either made
  whole or not at all. After reg_rst_n rises the port opens at the fifth or
  sixth reg_clk edge, and a request waits for any acknowledge left from before
  the reset to fall.

In test mode rst_n resets the core straight from the pin, without waiting for
the port, so that scan controls every reset.

Each reset must last long enough for what it clears:

=========  =======  ===========================================================
reset      minimum  derivation
=========  =======  ===========================================================
rst_n      120 ns   4 reg_clk edges for the port to close (80 ns), 3 clk edges
                    for the core to see it (23.1 ns) and 2 clk cycles in reset
                    (15.4 ns), 118.5 ns in all
reg_rst_n  40 ns    with rst_n low it asserts the core reset at once, and must
                    last until the core has seen the port closed (3 clk edges,
                    23.1 ns), rounded up to two reg_clk periods
=========  =======  ===========================================================

clk must run while rst_n is low, because the core reset waits for a clk
synchronizer. With reg_clk stopped rst_n alone cannot close an open port and
the core is not reset, so reg_rst_n must then be asserted at least 40 ns before
rst_n rises. At power-on both resets held low together for 120 ns meet both
rules whether reg_clk runs or not, and the core reset asserts as soon as both
are low.

Port budgets
~~~~~~~~~~~~

=============  =====  =====================  ======================
interface      edge   revision A             revision B
=============  =====  =====================  ======================
dd_* in        west   3.1 ns input delay     3.85 ns input delay
cand_* out     east   3.5 ns output delay    north, 4.2 ns
reg_*          south  9 ns each way of 20    9 ns each way of 20
scan           south  10 ns each way of 40   10 ns each way of 40
=============  =====  =====================  ======================

In shift mode every port, the functional ones included, has 10 ns each way of
the 40 ns period against its own clock, scan_en against ``clk``. Budgets count from the mean clock arrival at the registers, so only a port
flop's offset from that mean enters them. Ports are driven by sg13g2_buf_4 and
loaded with 25 fF.

On the placement of commit 2ae9a24 (run 10 of the first full pass, which the
final run changes only in the constant net's tie cells) the port paths measure
as below, at global route and the slow corner with ideal clocks. Revision B's pins are those of the
trial in runs/revb-pin-trial-full-pass.rst, after a repair of the port paths
alone (as placed in parentheses). The path runs from the pin to the register
for inputs, and from the clock edge to the pin for outputs.

=================  ========  ==================  ======  =============  ==============
port group         revision  pin to register     wire    longest path   worst slack
                             um, min/mean/max    budget  ns             ns
=================  ========  ==================  ======  =============  ==============
dd_* in            A         599 / 1055 / 1600   4.36    0.770          +3.121
dd_* in            B         599 / 1055 / 1600   3.61    0.807          +2.317
dd_ready out       A         1635                3.96    1.675          +2.287
dd_ready out       B         1635                3.96    1.761          +2.201
cand_* out         A         1296 / 1518 / 1746  3.96    2.935          +1.027
cand_* out         B         2686 / 3314 / 3876  3.26    2.977 (5.119)  +0.285 (-1.857)
cand_ready in      A         1386 / 1580 / 2615  4.36    2.390          +1.486
cand_ready in      B         2060 / 2772 / 2979  4.36    2.884 (3.063)  +1.004 (+0.700)
=================  ========  ==================  ======  =============  ==============

In those runs the output register was placed in the south-east corner beside
FIFO3, not in the north band that the floorplan keeps for it (design review,
DR13), and the ingress register beside FIFO0, up to 1.6 mm from the dd_* pins.
Both ports still met revision A's budgets, but revision B's outputs met theirs
only after the port-path repair. From v1.1 a placement region keeps the output
register in the north band (see Floorplan).

On the closing layouts, revision A's run r8 (runs/closure.rst) and revision B
made from it by the ECO (runs/revb-eco.rst), the flow's report on extracted
wires gives this worst setup slack at the slow corner in functional mode:

=================  ==========  ==========
port group         revision A  revision B
=================  ==========  ==========
dd_* in            +2.738      +1.974
dd_ready out       +2.714      +2.727
cand_* out         +1.542      +0.435
cand_ready in      +0.871      +0.286
=================  ==========  ==========

Floorplan
---------

The outline is a 3:2 rectangle at 66% utilization, where utilization is standard
cells (without fill and decap) plus macros over the core area. The macros total
1.852 mm2 by their LEF sizes. The floorplan script derives the outline from the
routed cell area of the closing run, which the Makefile holds as
``ROUTED_CELL_AREA``, so that the die follows the routed cells:

==================================  ===========================================
item                                value
==================================  ===========================================
routed cells, sign-off of v1.2      2,353,014 um2
macros                              1,852,041 um2
core at 66%                         4,205,055 / 0.66 = 6,371,295 um2
margin                              40.32 um across (84 sites), 41.58 um up (11 rows)
core                                3115.68 x 2044.98 um (6,491 sites, 541 rows), 6.372 mm2
die                                 3196.32 x 2128.14 um, 6.802 mm2
routed cells at 65.5% to 66.5%      2.321 to 2.385 mm2
==================================  ===========================================

The script solves (1.5 h - 2 mx) (h - 2 my) = core area for the die height h,
with the margins mx and my, rounds the core height to whole rows and takes the
core width in whole sites that gives the core area at that height. The outline
of v1.0 to v1.2 (3215.04 x 2143.26 um, 6.891 mm2) came from the cells of the
first freeze, before the clock-gated register banks took 0.165 mm2 out of the
routed cells. A new closing run whose routed cells fall outside 2.321 to
2.385 mm2 gets its own figure in ``ROUTED_CELL_AREA`` and a new outline.

Cell growth. In the first full pass the routed cells came to 1.16 times the
synthesized area with its scan flops, 2.505 mm2 and 67.5%. The run record of
the cell area growth gives the growth by class and stage. It was recovered at
its causes:

- The scan enable tree was timed at the core clock. Functional mode holds
  scan_en low and shift mode gives it 30 ns of 40, so the flow now gives it the
  shift budget (constraints, scan enable) and its 2,060 leaf buffers are
  sg13g2_buf_2 instead of sg13g2_buf_8.
- The design repair split the SRAM tie groups of eight pins into one tie cell
  a pin. The tie cells are now kept as placed.
- Margins follow the measured correlation between the flow's report and
  sign-off (see Margins below) instead of fixed allowances.

Margins. The flow's stage report reads the extracted wires with the slow
corner's capacitance 12% above nominal and the fast corner's 12% below, as
sign-off's maximum and minimum RC. In the first full pass it read setup 0.074 ns
below sign-off (+0.008 against +0.082 ns) and hold 0.047 ns above it (+0.136
against +0.089 ns). The margins are set from those figures:

- Hold is repaired to 0.1 ns after the tree and on global routes: the 0.047 ns
  by which the flow read hold too high, and 0.05 ns for the SRAMs' hold times
  at the fast corner, the least sure part of their models. On the extracted
  wires the stage report now takes the fast corner's capacitance 12% below
  nominal, and in v1.0's closing run it read hold within 1 ps of sign-off
  (+0.087 against +0.088 ns). The repair on extracted wires therefore keeps the
  0.05 ns for the SRAMs alone. At 0.1 ns it had put in up to 4,300 hold buffers
  (runs/area-congestion.rst).
- The repair on extracted wires works on nominal capacitance. On the label
  map's paths, which are driven by small cells over long wires, nominal and the
  slow corner's capacitance differed by up to 0.5 ns, more than any fixed margin
  would cover. That repair therefore puts the slow corner's 12% on the wire
  capacitance of the paths near its target, and aims at 0.1 ns of setup slack,
  a little above the 0.074 ns by which the stage report read below sign-off.
- The repair after the tree keeps 0.4 ns and the repair on global routes
  0.2 ns. With 0.2 and 0.0 ns, on the RTL of v1.1, the detailed routes read up
  to 1.7 ns below the global routes on the clusterer's paths and the repair on
  extracted wires ended 0.29 to 0.41 ns short (runs/area-congestion.rst).

Layer adjustments. Global routing and the placer's congestion estimate both
take Metal2 at 35% of its tracks, Metal3 at 50% and Metal4 and Metal5 at 85%.
Metal2 is the first layer above the cells' Metal1 pins and carries the SRAMs'
pins along their bottom edges, so most of it is left for pin access. Metal3 is
shared between access to Metal2 and horizontal routing. With these capacities,
detailed routing takes well under a minute, and global routing must end with no
overflow against them, so that the repair on global routes sees routes that
detailed routing can keep. Three causes of the first pass's 19,566 tracks of
overflow were fixed:

- The supply stacks from the Metal1 rails to the TopMetal1 straps were as wide
  as the 4 um straps on every layer, which closed the tracks under each strap.
  The straps are now 2.2 um wide, the least that still takes a via from the
  SRAMs' Metal5 straps, and each stack has at most two cuts a layer.
- The placer did not know the reduced capacities, so it packed the clusterer's
  strip to the placement density. It now swells cells where global routes would
  pass 70% of those capacities, up to a density of 0.9.
- The 128 candidate wires crossed the east corridor of that floorplan, which
  the placer had filled with label map logic. A soft blockage kept the global
  placer out of it, and the clusterer's strip became 630 um wide instead of
  500. The FIFO now stands beside the output register and the corridor is
  gone.

The overflow of v1.2 (1,795 tracks) lay in four places, each traced to the nets
that pass there in the run record of the new floorplan: the strip's west mouth
above ROW8, the normalizer's side of ROW1 and CT0, the channel above FIFO1 and
FIFO2, and the label map north of ROW8. The floorplan above takes away the
FIFO row, its channel and the corridor, and gives the north band the room of
the FIFO row and of the channels' outer mouths.

The macros are arranged as follows.

- Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 and TopMetal1
  stripes and macro grids on Metal5 across the SRAMs' Metal4 pins. Block supply
  pins are on TopMetal1, and TopMetal2 is left to the chip.
- All SRAMs lie horizontal (R0 or MX) with their pin edge facing logic.
- Two memory columns stand either side of the clusterer's strip, 630 um wide.
  Each column is a stack of pairs, one macro in MX under one in R0, whose pins
  face each other across a channel that opens onto the strip. The west column
  stands on the south edge and holds, from the south up, ROW3 and ROW2, CT1 and
  CT0, ROW1 and ROW0, ROW8 and ROW9. West of it the DSP region is 917 um wide.
- The east column stands flush with the core's east edge and hangs from the
  strip along the north edge, with FIFO0's halo on the strip's edge, so that no
  placeable row is left east of the output register. From the south up it
  holds ROW7 and ROW6, CT3 and CT2, ROW5 and ROW4, and the output FIFO as FIFO3
  and FIFO2, FIFO1 and FIFO0. The 200 um of the south edge under ROW7 belong to
  the strip's south end, where the clusterer's own logic stands.
- The S/N divider's output buffer (its head and spare entries, 158 flops),
  which drives the hit stream into the clusterer's own logic, is kept in a
  region of 200 x 100 um in the south-east corner of the DSP region, beside
  the strip's south end. It fixes the direction of the DSP chain, from the
  ingress on the west edge and the boxcars under STATS in the north-west down
  to the divider on the south edge. Without it the placer may turn the chain
  round, with the divider under STATS, and then pulls the clusterer north,
  away from its memories (runs/release-15.rst).
- Both columns align their pairs on the outer edge, so the CT and FIFO macros'
  81 um of shorter width opens onto the strip. The wires out of their channels
  turn there, before they meet the strip's own north-south wires, which
  overflowed at the west CT pair's mouth while the pair stood on the inner
  edge.
- STATS lies in the north-west corner, pins down over the normalizer.
- The output FIFO, its capture flops and the output register are one data path
  in the north-east. The FIFO's channels open west towards the output
  register's region, the capture flops stand in the channels in front of the
  read pins, and the read data reaches the output register in one cycle over
  0.36 to 1.62 mm. In v1.2 the FIFO lay along the south edge and its read data
  went up to 3.3 mm, along the FIFO's channel and north through a corridor
  beside the east column. The write data (128 bits) comes from the cluster
  table, beside the CT macros, into the write register of each FIFO macro
  (up to 1.44 mm), and from there to the FIFO's data pins (up to 1.14 mm). The
  RTL's comment that these write
  registers sit by their memories on the south edge dates from v1.2, and the
  RTL stays frozen at 3af0e6c.
- The label map stands in the north band, between STATS and the FIFO, over the
  west column and the strip's north end. The FIFO and the strip along the north
  edge leave no placeable rows east of the output register, where v1.2 kept the
  label map out by a soft blockage of 0.473 mm2.
- The output stage of the FIFO (output register, skid buffer and the cand_ready
  flop, 259 flops) is held by a placement region of 300 x 200 um at the east
  end of the north edge's middle third, 50 um below the core's top. Its clock
  nets are routed at double spacing.
- A strip 50 um deep along the north edge, from the middle third's west end to
  the region's east end, holds no cell but the 130 buffers of the candidate
  port, each above the flop or gate on its far side (an exclusive placement
  region). East of the region the strip runs on to the core's east edge, 60 um
  deep, and holds no cell. Revision A's candidate pins stand on the east edge
  within that strip, so A's wires from the port buffers to its pins run in the
  strip, and revision B's wires from the same buffers to its pins on the middle
  third run there too, past no cell and no clock net. A's wires once crossed
  the label map's clock trunks in the north band, and B's ECO, by taking them
  away, moved those clocks' arrival by up to 17.4 ps.
- Channels and their mouths carry soft placement blockages, so that the placer
  leaves them to the SRAMs' pin escapes. Only the capture flops, the tie cells
  of constant SRAM pins and buffers of SRAM pins are placed there, each in
  front of its pin. The outer end of a channel opens onto no logic of its
  SRAMs and has no mouth. The north edge's middle third carries no macro, so
  revision B's ``cand_*`` pins there reach the output register through
  placeable rows.
- ``dd_*`` pins lie in the middle third of the west edge, where the pin
  placer puts them beside the ingress (710 to 984 um in release 1.5), ``cand_*``
  pins over the top 55 um of the east edge (Metal3 and Metal5 by turns, one
  track apart), and the register port, clock, reset and test pins over the
  west 263 um of the south edge, under the register port's logic.

Blockages. Each placement blockage is sized from the wires that it carries.
Along a channel the wires run east-west on Metal3 and Metal5, which global
routing takes at 50% and 85% of their tracks, 3.21 tracks per um of height.
At a mouth they turn north or south onto Metal2 and Metal4, at 35% and 85%,
2.50 tracks per um of width. The wire counts are the nets on the macros' pins
in the routed netlist of v1.2, without the pins that tie cells hold and the
outputs that nothing reads.

=====================  =====  ==============  ===========================================  ============  ======
blockage               count  size (um)       what it carries                              needs (um)    margin
=====================  =====  ==============  ===========================================  ============  ======
ROW pair channel       5      784 x 64        144 wires: a macro's 38 data in, 22 data     45            43%
                                              out, 8 address, 3 controls and the clock
CT pair channel        2      703 x 90        172 wires: a macro's 32 data in, 32 data     54            67%
                                              out, 16 address, 4 controls, 2 clocks
FIFO pair channel      2      703 x 80        172 wires, as a CT pair                      54            50%
channel mouth          9      70 beyond the   the pair's wires turning onto Metal2 and     58 (ROW),     21% (ROW),
                              inner end       Metal4                                       69 (CT,       2% (CT,
                                                                                           FIFO)         FIFO)
stub strip, middle     1      1216 x 50       B's 130 candidate wires east-west, and the   40            24%
third                                         130 port buffers in its 13 rows
stub strip, east       1      875 x 60        A's 130 pins on Metal3 and Metal5 by         55            10%
                                              turns, one track apart, and their wires
=====================  =====  ==============  ===========================================  ============  ======

The margins leave tracks for the pins' access from Metal2, the capture flops'
and tie cells' own wiring and the clock nets, and the channels come out up to
two rows taller, since each macro's corner goes up to the next row. The CT
pairs carry the clusterer's own wires between the strip and the capture flops
too. At 80 um the west CT pair's channel read 393 tracks of demand against 374
at its inner end, 5% short, in two layouts of this floorplan, so the CT
channels are 90 um. CT3 uses 14 bits of its word, so its pair carries 136
wires. The blockages total 0.669 mm2, 10.5% of the core. In v1.2 they held 1.263 mm2, 19.6%: the band east of the
output register (0.473 mm2), six channels of 100 um with mouths at both ends
(0.530 mm2), the east corridor (0.146 mm2) and the stub strip (0.114 mm2).

Power grid. The grid keeps its structure on the new outline: Metal1 rails,
TopMetal1 straps 2.2 um wide over the whole core, which are also the block's
supply pins, and a Metal5 macro grid at a 12 um pitch over each SRAM, the moved
FIFO macros included. Every TopMetal1 strap pair costs the signal layers
below it tracks, since each rail meets each strap through a via stack with a
pad on every layer. The stripes of v1.2's overflow over the label map and the
FIFO channel each lay on a strap pair, where global routing had 19 tracks a
gcell in place of 22. The straps are therefore 120 um apart instead of 60.

Every strap is a supply pin, and the drop lies mostly along the straps, from
their ends to the middle of the core's height, since the rails between two
straps carry little current (about 10 uV across a span of 60 um). At twice the
pitch each strap carries twice the current over the same height, so the drop
of 0.288% (VDD) and 0.223% (VSS) in v1.2, at 98.2 mW, doubles to about 0.6%
and 0.45%, and the rails' part grows four times, to some 40 uV. That is under
a quarter of the limit of 3% per rail and leaves the chip its share. The
sign-off run of the release layout read 0.388% (VDD) and 0.350% (VSS) at
101.4 mW.

Release 1.5
-----------

Release 1.5 is a new run of the flow from the RTL frozen below and from the
constraints that time scan_en in shift mode, with the outline, macro places
and grid of the floorplan above. Its placement, clock tree, routes and pin
positions are its own, so its views replace those of earlier releases whole.
Revision B is made on its revision A by the ECO described above, with its
rules unchanged.

The settings copy ECO of release 1.4, which made revision A on the routed
layout of release 1.3 (``eco/reva.mk``, ``eco/settings_copy.tcl``,
``eco/settings_copy_rtl.patch`` and ``eco/compare_lef.py``), is no longer
part of the build. Its files run at commit b440b49 (tag ``v1.4``).

Size
----

The plan gave the block about 105,000 cells. Synthesis gives 122,647 cells at
WIDTH_COUNT 4, the bottom of its range, for the RTL of release 1.5 (commit
36cb844, sign-off's count), 122,142 (1.812 mm2) for the RTL of commit 3af0e6c,
144,597 for the RTL of 86e3a39, 141,472 for the RTL
of b16d7d2 and 138,142 for the RTL of the first freeze. The planned size is corrected to the synthesized count at
four widths, neither padded nor cut. The locked limit of cells is a ceiling on
size, which the sign-off's size check holds the synthesized count to, and the
design is well inside it.

RTL freeze
----------

The RTL was first frozen at commit 696f596 and went through the first full pass
to a routed GDS and a whole sign-off run (runs/first-full-pass.rst). It changed
four times since, each for a failing test, a review finding or an open
item:

- b16d7d2: the workload's row_cycles of 349 against the bar of 332, and the case
  ``stored``, whose rows after a dense stored row waited for every stored hit
  to be read (design review, DR20 onwards).
- b01aeef: the pair intake, for the workload's row_cycles of 336 against 332.
  Its specification (4d17a8d) was reviewed by concrete cases before the RTL
  (DR26 to DR30), and the workload now measures 313.
- 86e3a39: the LINK copy taken with the header (DR26).
- 3af0e6c: the clock-gated register banks, for the utilization of 67.7%
  against 66% (the cell area row of the open items) and the split of the
  logic in runs/hold-logic.rst. Its specification (485550c) was reviewed by
  concrete cases before the RTL was committed (DR31 to DR35, 42ccf3e).

The RTL was frozen again at commit 3af0e6c, and the layouts of releases 1.0 to
1.4 are built from it, release 1.4's by an ECO with the patch
``eco/settings_copy_rtl.patch``, which copies THRESH and STEPS when a header
is taken (the case ``settings``, DR42 onwards). ``rtl/`` holds the RTL of
release 1.5, frozen with the commit that brought it there: that patch, and INIT_M and INIT_D
copied when a header is taken, for the case ``init`` of the testbench, which
failed on release 1.4's RTL because the normalizer set a new beam's start
values from the registers as they stood when the beam change reached it
(DR53 onwards). From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.
