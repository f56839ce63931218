==========================
Baseline-FCE specification
==========================

Baseline-FCE is the fail-cluster capture engine of the memory tester's
fail-capture ASIC. Four DUT sites each send one fail lane into the block. Each
lane feeds its own cluster partition, which folds every fail into a
bounding-box record. A partition keeps its busy records in a small hot array of
flops and parks the others in a two-way, 256-set store built from SRAM. Records
that are evicted from the store, or that a flush empties out, travel over a
spine to a drain buffer in the top and leave the block on a 64-bit valid/ready
stream to the DMA neighbor. An AHB-Lite port on its own clock holds the
configuration and the statistics counters.

The block is built in IHP SG13G2 and closes at 6.666 ns (150 MHz) at the slow
corner (1.08 V, 125 C). It is hierarchical. One partition is hardened once and
placed four times above a spine of shared logic.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 18 30 22 18

   * - level
     - module
     - instances
     - own cells (estimate)
     - SRAMs
   * - top
     - ``fce``
     - one
     - 11,000
     - 2 (drain)
   * - partition
     - ``fce_cluster``
     - ``u_cluster0`` to ``u_cluster3`` (P0 to P3)
     - 18,000 at ``HOT_ENTRIES`` = 8
     - 4 (store)

Every SRAM is the true two-port ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (256
words of 32 bits) behind the wrapper ``fce_sram_2p``. Port A only reads in this
design. Port B reads and writes. Both macro clocks run on ``clk``, both delay
selects are 1, the bit masks are all ones and the BIST inputs are tied off.

The ports and registers are specified in the *Baseline-FCE interface*
document. This document describes how the design works, how it is floorplanned
and clocked, and where its numbers come from.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 16 36

   * - clock
     - use
     - func mode
     - shift mode
     - uncertainty (hold, setup)
   * - ``clk``
     - everything except the AHB side of the bridge
     - 6.666 ns
     - 40 ns
     - 0.05 ns, 0.25 ns
   * - ``hclk``
     - AHB-Lite slave
     - 10 ns
     - 40 ns
     - 0.05 ns, 0.3 ns

The two clocks are asynchronous. The only crossing is the register bridge. In
``func`` mode ``scan_en`` and ``test_mode`` are low. In ``shift`` mode both are
high and the tester drives both clocks at 25 MHz. The 150 MHz grade runs
``clk`` at 6.666 ns. The specification's locked limit is 7.5 ns (133 MHz), at
which release 2.0.1 and earlier closed.

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Both are asserted asynchronously and released through
an ``fce_reset_sync`` in the top (asynchronous assertion, release after two
flops). The partitions receive ``clk`` and the synchronized ``rst_n`` only, so
a partition has no synchronizer of its own. Every reset must be held for at
least four periods of the slower clock (40 ns). What a reset of one domain does
on its own is described under `Resets`_.

Fail word, tile and record
==========================

A descrambled fail word carries the bank, row and column of one failing bit.

.. list-table:: Fail word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - note
   * - 31:28
     - ``bank``
     - 16 banks
   * - 27:12
     - ``row``
     - 65,536 rows
   * - 11:0
     - ``col``
     - 4,096 columns

.. list-table:: Record (64 bits, also the report format)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - even parity, bit 63 is the XOR of bits 62:0
   * - 62:61
     - site, the partition number (``cfg_site``)
   * - 60:57
     - bank
   * - 56:41
     - lowest row
   * - 40:33
     - row extent, highest row minus lowest row
   * - 32:21
     - lowest column
   * - 20:13
     - column extent, highest column minus lowest column
   * - 12:0
     - fail count, saturating at 8191

Tiles
-----

Each bank is cut into tiles of 256 rows by 256 columns, aligned to multiples of
256. A fail's tile is ``{bank, row[15:8], col[11:8]}``. A record never leaves
the tile of the fail that opened it, so both extents fit in 8 bits. A cluster
that straddles a tile edge is reported as one record on each side of the edge.
We accept that split because a set-associative store can only find a record
through a fixed index, and the tile is that index.

The set index of a fail, and of every record in its tile, is

``set = row[15:8] ^ {col[11:8], bank}``

Every record that could cover a fail therefore lies in the set that the fail
reads.

Cover, extend and touch
-----------------------

With ``r`` the merge radius (``RADIUS``, 0 to 15), a record covers a fail when
both are in the same tile and

``row_lo - r <= row <= row_hi + r`` and ``col_lo - r <= col <= col_hi + r``.

The compare is made on the 8-bit offsets inside the tile, with the fail's grown
coordinates (``row - r``, ``row + r``, ``col - r``, ``col + r``) clamped to 0 and
255. Clamping gives the same answer as a compare without wrap, because a
covering record lies in the fail's tile.

Extending a record by a fail grows its box to include the fail and adds one to
its count, saturating at 8191. The box cannot leave the tile because the fail is
inside it.

Two hot records touch when they are in the same tile and the box of one,
grown by ``r``, overlaps the box of the other. Merging them gives the union of
the boxes and the saturating sum of the counts.

Example: bank 3, row 0x1234, column 0x5A6 is the fail word 0x312345A6. Its tile
is bank 3, tile row 0x12, tile column 0x5. Its set is
0x12 ^ 0x53 = 0x41.

Partition pipeline
==================

Every stage is one register stage of ``clk``. A fail on the top's pins in cycle
0 updates its record at the end of cycle 4, after five register stages, which
leaves one cycle of the six allowed. The next fail in C4 sees that update in
the following cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 62

   * - stage
     - cycle
     - unit
     - work, ending in the stage's register
   * - L1
     - 0
     - ``fce_lane`` (top)
     - pins through the descramble permutation into the lane register at the
       west end of the spine
   * - C1
     - 1
     - ``fce_cluster_input``
     - lane wire to the partition and its input register, with the set index
       driving port A of all four store macros, which take the address at the
       same edge
   * - C2
     - 2
     - ``fce_store``
     - macro read data into flops with no logic in between, and the fail's
       grown coordinates computed from C1
   * - C3
     - 3
     - ``fce_store``
     - two-way compare of the stored records, each replaced first by the
       newest port B write to its slot in the last three cycles
   * - C4
     - 4
     - ``fce_hot_array``
     - hot compare and victim compare, then extend, promote or open, written
       back in the same cycle (the loop)

L1
--

Each of the four ``fce_lane`` units selects, for every descrambled bit ``i``,
the raw input bit named by its 5-bit field in the ``PERMn_k`` registers. After
reset the permutation is the identity. The lane register captures
``fail_valid & ENABLE`` and the permuted word. A fail captured in L1 is counted
in ``FAILSn``.

C1
--

``fce_cluster_input`` registers the fail together with its own copies of
``cfg_enable``, ``cfg_radius`` and ``cfg_site``, which sit behind one clock gate
that opens when a pin differs from its copy. C1 takes a fail when
``fail_valid`` is high and its copy of the enable is set. That copy follows
``ENABLE`` one cycle after the lane register does, which is the same cycle
offset as the fail itself, so every fail that L1 takes (and ``FAILSn`` counts)
enters C1. A new ``cfg_radius`` applies to fails on the partition's pins in the
cycle in which it arrives and later, and to merge checks from the next cycle.
The copies load on the first edge after reset, so a fail on the pins in the
first cycle after ``rst_n`` rises is ignored (``ENABLE`` is low then anyway).

The set index is an XOR of the pins (``fail_data``) and drives ``A_ADDR`` of
all four store macros directly, so the macros and the C1 flops take the same
edge. This is the one partition input that does not go straight to a flop. Port
A reads every cycle while the partition is enabled. The lane from L1 to P3 is
about 2.8 mm long and has the whole of cycle 1 (see `Timing budget`_).

While a flush runs, C1 takes no fail. A fail that arrives is turned into a drop
token that travels down the pipeline with no fail attached and is counted in
``DROPPEDp`` when it reaches C4. Counting at C4 keeps ``evt_drop`` to one pulse
per cycle, since a C4 drop and a flush drop can never fall in the same cycle.

C2
--

The two words of each way land in flops at the macros' pin edge, with no logic
between the macro outputs and the flops. In the same cycle the fail's grown
coordinates are computed from C1 and the radius, so that C3 and C4 only
compare.

C3 and the write history
------------------------

C3 compares the fail with the stored record of each way. A port A read that
meets a port B write to the same address in the same cycle returns undefined
data, and a read is also stale for any write that lands after its address was
taken. C3 therefore keeps, for each way, the port B writes of the last three
cycles (the fail's C1, C2 and C3 cycles). The newest of these writes to the
fail's set in a way, including one issued in the C3 cycle itself, replaces the
word read from that way's macros before the compare. A stale or undefined word
can then never produce a hit, and so never promotes a record.

Note that the kit's simulation model returns the old word on a read that meets a
write, so only a test of the bypass itself shows the hazard.

A word taken from the macro must also pass its parity check. A stored record
with bad parity is never hit, so it cannot be promoted. It stays in the store
until an eviction or the flush reads it out, which reports and counts it.

C3 counts a slot as valid when its valid bit is set and no eviction or walk
reads it in this cycle, or when a write to it issues in this cycle. A clear
that the fail now in C4 makes at the end of this cycle (its promotion of the
same slot, or a victim promotion that turns this cycle's write into a clear)
also removes the hit. A way hits when its slot is valid in this sense and its
record covers the fail. Way 0 is taken first. C3 registers the hit and the
record, already extended by the fail.

C4 and the hot array
--------------------

The hot array holds ``HOT_ENTRIES`` records (8 planned, 6 to 12 allowed) in
flops. An entry keeps its tile and both edges of its box as 8-bit offsets, so
the loop has comparators and no adders. Every entry has its own cover and
extend logic.

The fail in C4 is compared with every valid hot entry and every record in the
victim buffer in the same cycle, and exactly one outcome is taken.

.. list-table:: C4 outcomes, in priority order
   :header-rows: 1
   :widths: 6 30 64

   * - #
     - condition
     - action
   * - 1
     - a hot entry covers the fail
     - the lowest-numbered covering entry is extended
   * - 2
     - a victim-buffer record covers the fail
     - the lowest-numbered covering victim is promoted back into the hot array,
       extended. Its store write is cancelled, or, if the write issues in this
       same cycle, the write goes ahead and the slot's valid bit is cleared at
       the same edge instead.
   * - 3
     - C3 hit a store record whose valid bit is still set
     - the record is promoted into the hot array, extended, and its valid bit is
       cleared. No macro write is needed.
   * - 4
     - none of the above
     - a new entry is opened with a box of one fail and a count of 1

Outcomes 2 to 4 need an entry. They take the lowest-numbered free entry, or
else displace the least recently written entry into the victim buffer. The
displaced record goes into the lowest-numbered victim slot that is free at the
end of the cycle. A slot counts as free when it is empty, when its victim's
store write issues in this cycle, or when this fail promotes its victim. When a
displacement is needed and no slot is free in that sense, the fail is dropped
and counted. A hot hit (outcome 1) and a victim hit (outcome 2) are therefore
never dropped.

An entry counts as written when the loop opens, extends or fills it, or when a
merge writes it. A loop write is newer than a merge write of the same cycle.
Promotions and openings raise ``evt_promote`` and ``evt_open``.

Outcome 3 acts only on a slot that is still valid when C4 acts on it. C3
already takes out every clear that lands before then (an eviction read, the
previous fail's promotion, a cancelled write), so its hit stands in C4. The
one clear that can meet a promotion in the C4 cycle is an eviction read of the
same slot, and the promotion wins it (see `Victim buffer and evictions`_). A
fail whose hit was taken away opens a record of its own, and the old record
leaves as a report. Every fail still lands in exactly one record.

Store
-----

The store has two ways of 256 sets. Way 0 is the macro pair M0 (record bits
31:0) and M1 (bits 63:32), way 1 is M2 and M3. Inside ``fce_store`` the macros
are ``u_way0_lo``, ``u_way0_hi``, ``u_way1_lo`` and ``u_way1_hi``. The valid
bits sit in 512 flops, so a promotion is a bit clear and a reset empties the
store at once. Port A serves lookups. Port B of each way serves the victim
writes, the eviction reads and the flush walk.

Parity is written with every record. Every record that port B reads out for
the report queue, by an eviction or by the flush walk, is checked, and a
mismatch raises ``evt_parity``. The record is reported as it was read.

Victim buffer and evictions
---------------------------

The victim buffer holds four displaced records with their tile. The store
control decides the port B commands one cycle ahead, so the macro pins and the
write history are driven from flops. Each cycle it considers two victims in
age order: the oldest waiting one, and the one that C4 displaces in this same
cycle.

* If the victim's set has a free way whose port B is free in the next cycle,
  one port B write puts it there, way 0 first. A way is free when its valid bit
  is clear and its port B has no command on that set. If the only free way's
  port is busy, the victim waits a cycle. The valid bit is set at the end of
  the write cycle.
* If both ways are taken, the victim evicts. It takes the way that alternates
  with the partition's previous eviction, whatever set that one was in, and
  way 0 for the first eviction after a reset. When a victim that starts in
  the same cycle has taken that way's port B, the eviction takes the other
  way if its port can take the read in the next cycle, which it cannot while
  it writes the second half of the previous eviction, and the victim waits a
  cycle if not. The next eviction alternates with the way actually taken.
  Port B reads the old record and clears its valid bit at the end of the read
  cycle. In the next cycle the same port writes the victim into the slot. The
  old record reaches the report queue two cycles after the read. An eviction
  is decided only when the report queue has a credit for that record.
* Two victims can start in one cycle on different ways, with at most one of
  them evicting. When both are in one set, the way that the older one takes
  counts as taken for the younger, which writes the other way if it is free
  and evicts it if not. Consecutive evictions alternate between the ways at
  one per cycle.

A victim displaced in C4 in cycle 4 can be decided in that same cycle and
issue in cycle 5 at the earliest. A write into a free way leaves then. An
eviction reads in cycle 5 and writes in cycle 6, and its old record is first
offered on the partition's ``rpt_valid`` in cycle 8.

A victim leaves the buffer when its write issues. A lookup that read the set
before or during that write meets the victim either in the buffer at C4 or in
the write history at C3. A victim stays one cycle for a write into a free way
or two for an eviction.

At one eviction a cycle the two ports are busy in every cycle, so a victim that
waits a cycle for its port is made up for only by a cycle with two starts. It
starts in the next cycle beside the next displaced victim, which is often in
the same set when the fails keep to one or two sets, and that is why a second
start in the first one's set is allowed. While every eviction finds a report
credit and at most one record is displaced a cycle, the buffer then holds at
most two victims at the end of every cycle, whatever the fails promote (see
`Model checking`_). The other two entries absorb evictions that wait for a
credit.

When a promotion from the store and an eviction read take the same slot in the
same cycle, the promotion wins. The eviction discards what it read, returns its
credit at the end of the read cycle, reports nothing, and writes its victim into
the freed slot in the next cycle. An eviction read likewise reports nothing when the slot's valid bit was
already clear when it issued.

When a victim is promoted back, a command decided for it in the same cycle is
squashed. If its eviction read has already issued, the read goes ahead and its
old record is reported, but no write follows and the slot stays free. That
way's port B takes no other command in the cycle that the write would have
used. If its
write issues in that same cycle, the write is made but the valid bit ends
clear. In a cycle in which the fail in C4 promotes the oldest waiting victim,
that victim is not scheduled. The victim displaced in the same cycle may then
start alone, and the eviction way stays as it was.

Merge unit
----------

Every write to a hot entry, by the loop or by a merge, sets its check-pending
bit and makes it the most recently written entry. The merge unit works in two
steps. In cycle m it takes the newest pending entry, the one written most
recently, and clears its bit,
compares its box grown by the radius with every other valid entry, and
registers the lowest-numbered entry that touches it as the partner. In cycle
m+1 it joins the partner into the checked entry (union of the boxes, saturating
sum of the counts) and frees the partner, unless either entry was opened,
promoted into or freed at the end of cycle m, or the loop writes either of them
in cycle m+1. An aborted merge sets the checked entry's pending bit again if
the entry still holds a record. Freeing an entry clears its pending bit. A
merge sets the merged entry pending, so it is checked again, and raises
``evt_merge`` in cycle m+2. Records in the victim buffer or in the store are
never merged.

Example at radius 2: E1 is extended over three cycles until it overlaps E2,
and the union of E1 and E2 also overlaps E3. The first merge leaves the union in
E1 and pending, the next check finds E3, and a second merge joins it. No two
overlapping hot records are left apart.

Drops and back-pressure
-----------------------

The fail lanes have no ready, so drops are the only answer to a stalled DMA
neighbor. A low ``rpt_ready`` at the block's port stops the drain, then the
spine queues, then the partition's report queue. Evictions then stop because
their old record has nowhere to go, the victim buffer fills, and from then on
every fail that needs an entry while none is free is dropped. Hot hits go on.

Without back-pressure no fail may be dropped. In any pattern whose reports from
all four partitions stay within one per cycle, with ``rpt_ready`` high, every
partition takes one fail per cycle, sustained. A fail displaces at most one
record, and while evictions find report credits the store control holds at
most two victims (`Victim buffer and evictions`_), so a displacing fail always
finds a victim slot. The
``workload`` run measures this with random clusters on all four lanes and with
a single-lane stream that promotes records back from the store of two sets, and
the ``store`` run has a short case of the same kind. Bursts above that rate are absorbed up to the bounds in `Report
bursts`_, and a stall at the port reaches the partitions only once the drain is
full.

Report queue and the link to the spine
--------------------------------------

``fce_report_queue`` holds four records in flops. Its head entry is the
partition's output register, so ``rpt_valid`` and ``rpt_data`` come straight
from flops. Records enter one per cycle. Store reads for evictions and for the
flush walk take a credit when they are decided and return it when the record
leaves, so an eviction is never decided without a place for its record. A
record read by the flush walk in a read decided in cycle d is first offered in
cycle d+4, and a hot entry or victim sent by the flush in cycle s in cycle
s+1. ``evt_parity`` is high in the cycle after a store record with bad parity
enters the queue. The link to the spine is
credit-style over two cycles. The partition registers ``rpt_ready`` and may
drive ``rpt_valid`` in cycle t only when ``rpt_ready`` was high in cycle t-2.
Every cycle with ``rpt_valid`` high carries one record, and ``evt_report``
pulses once for it. The spine's three-entry queue drives ``rpt_ready`` from a
flop and lowers it early enough for every record launched under an earlier
ready to fit, so a single partition can still send a record every cycle.

Flush
-----

A one-cycle ``cfg_flush`` pulse, from a write of ``CTRL.FLUSH``, starts a flush
in every partition that is not already flushing. A pulse that arrives during a
flush is ignored. With the pulse on the partition's pin in cycle f,
``flush_busy`` is high from cycle f+2, and every fail on the pins from cycle
f+1 until ``flush_busy`` falls is dropped. The flush runs in this order:

#. Drain. The flush waits until C1 to C4 hold no fail, no hot entry has its
   check-pending bit set and the merge unit holds no pair in its second step.
   Merges that were owed are finished first, so a record never leaves while a
   merge could still change it. Victims are still written back in this phase,
   and evictions still report.
#. Quiesce. No new victim is scheduled. The flush waits until port B issues
   no command and no store read is on its way to the report queue.
#. Every valid hot entry is sent to the report queue, one a cycle,
   lowest-numbered first, as report credits allow.
#. Every record left in the victim buffer is sent, one a cycle,
   lowest-numbered slot first.
#. The store is walked on port B from set 0 to set 255. Each valid slot takes
   one cycle (way 0 before way 1) and a set with no valid slot takes one
   cycle. Every valid record is read, reported and its bit cleared when the
   read issues. A read waits for a report queue credit.
#. ``flush_busy`` falls in the second cycle after the last record's
   ``rpt_valid`` cycle, once the walk is done, port B is idle and the report
   queue is empty.

Each step ends in the cycle after the one in which its condition holds, judged
on the state at the start of that cycle. The hot entry and victim steps send one
record a cycle. The walk decides its first read in the second cycle after the
one in which the victim step's condition holds, and is done in the cycle after
it steps past set 255. A flush never changes the eviction way. With the pulse in cycle f, a flush
of an empty partition keeps ``flush_busy`` high from cycle f+2 to f+264, about
265 cycles. The walk of a full store takes 512 cycles, one per
record, which matches the report rate.

Every record that existed when the flush started, and every record that fails
still in C1 to C4 create or extend, leaves the partition exactly once before
``flush_busy`` falls. Fails that arrive during the flush are counted in
``FAILSp`` and ``DROPPEDp`` and appear in no record.

When ``flush_busy`` falls, the last record still has to cross the spine and
the drain. Software therefore polls ``STATUS`` until it reads 0x00000010 (no
partition busy and ``DRAINED`` set). The flush's records have then left the
block (see `Drain status`_).

Events
------

Each partition drives six one-cycle event pulses from flops (``evt_open``,
``evt_merge``, ``evt_promote``, ``evt_report``, ``evt_drop`` and
``evt_parity``), at most one of each per cycle. The spine registers them and
counts them in ``fce_stats``.

A useful check follows from these counts. When partition p was empty at the
last clear of the counters, then after its next flush, with no count
saturated, the counts of the records that it reported since the clear add up to
``FAILSp - DROPPEDp``, and ``OPENEDp`` equals ``MERGEDp + REPORTEDp``.

Worked example
--------------

Take ``RADIUS`` = 2 and a fail of bank 3, row 0x1234, column 0x5A6 on lane 2.
Way 0 of set 0x41 holds a valid record R of bank 3 with rows 0x1230 to 0x1233,
columns 0x5A0 to 0x5A4 and a count of 9. The hot array of P2 is full and
covers nothing in this tile.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - what happens
   * - 0
     - L1
     - ``fail_valid[2]`` is high with the raw word on ``fail_data[95:64]``.
       The permutation (identity here) gives 0x312345A6, and L1 takes it at the
       end of the cycle. ``FAILS2`` will count it.
   * - 1
     - C1
     - The word crosses the spine to ``u_cluster2``. Its set index 0x41
       reaches ``A_ADDR`` of M0 to M3, and the macros and the C1 flops take it
       at the same edge.
   * - 2
     - C2
     - The macros return set 0x41 of both ways, which lands in the C2 flops.
       The grown offsets are rows 0x32 to 0x36 and columns 0xA4 to 0xA8.
   * - 3
     - C3
     - No port B write to set 0x41 in the last three cycles, so the macro words
       stand. Way 0 is valid and covers the fail (rows 0x30 to 0x33 against
       0x32 to 0x36, columns 0xA0 to 0xA4 against 0xA4 to 0xA8). C3 registers a
       hit on way 0 with R already extended by the fail.
   * - 4
     - C4
     - No hot entry or victim covers the fail, and the valid bit of set 0x41,
       way 0, is still set. R is promoted, extended to rows 0x1230 to 0x1234
       and columns 0x5A0 to 0x5A6 with a count of 10, into the place of the
       least recently written entry E. E moves to the victim buffer and the
       valid bit is cleared. ``evt_promote`` pulses in cycle 5.
   * - 5
     - 
     - A fail of the same cluster in C4 now extends R in the hot array. E's set
       is full, and the store control, which decided E's eviction in cycle 4,
       reads the old record on port B of one way and clears its valid bit.
   * - 6
     - 
     - E is written into that slot and leaves the victim buffer.
   * - 8
     - 
     - The old record, which entered the report queue in cycle 7, is offered
       on the partition's ``rpt_valid``.

If R is later flushed, it leaves as 0x46246008B400C00A: site 2, bank 3, lowest
row 0x1230, row extent 4, lowest column 0x5A0, column extent 6, count 10, and a
parity bit of 0.

Top
===

Fail lanes
----------

The four ``fce_lane`` units (``u_lane0`` to ``u_lane3``) sit at the west end of
the spine next to the fail pins. Each output bit has a 32-way select, a 5-bit
field in ``PERMn_k``. Lane n feeds partition n.

Spine and arbiter
-----------------

Each partition's reports enter a three-entry queue in the spine
(``fce_spine_queue``), which drives that partition's ``rpt_ready`` from a flop.
The queue counts the records that may still arrive under the readies it has
already given, less the pop that the arbiter has already granted for the next
cycle, and raises ready only while all of them fit. ``fce_report_arbiter``
chooses the next queue one cycle ahead, round robin starting after the last
one served (partition 0 first after a ``clk`` domain reset), and grants only
while the drain has room, so every granted pop is certain. The drain has room
for a grant chosen in cycle g while fewer than 256 granted records are still
unread in its macros at the start of g, and a macro read in cycle x frees its
place for the grant chosen in x+1. Counting that pop as space lets one partition send a record every
cycle while its queue holds one record. The granted record goes through a
write register into the drain, one a cycle. With the spine idle, a record
reaches the block's ``rpt_valid`` six cycles after the partition's
``rpt_valid``.

Drain
-----

``fce_drain`` is a 256-entry FIFO of 64-bit records in two macros,
``u_drain_lo`` (record bits 31:0) and ``u_drain_hi`` (bits 63:32). Port B
writes and port A reads. The read data are registered at the macros' pin edge,
as in C2, and then enter a four-entry output FIFO of flops at the east edge.
The output FIFO's registered count of held and in-flight records issues the
reads, which keeps one report a cycle flowing across the two-cycle macro read.
``rpt_valid`` and ``rpt_data`` come from flops, and ``rpt_ready`` only selects
the head's next value and the counts. The drain reserves a place for every
grant, so it never overflows. The macro FIFO's occupancy (0 to 256, not
counting the read register and the output FIFO) feeds ``DRAIN_HWM``.

Between the partitions and the port the top holds up to 3 records in each spine
queue, 1 in the drain's write register, 256 in the macros, 2 in the read
pipeline and 4 in the output FIFO. A record in the write register already has
its place in the macros, and a record in the read pipeline its place in the
output FIFO, so the drain holds at most 260 records at once.

Report bursts
-------------

A fail makes a report when it needs a hot entry, the displaced record's set in
the store is full, and the eviction sends the set's old record out. The arbiter
moves one record a cycle from the spine queues into the drain, so partitions
that report at the same time share that cycle. Reports that the arbiter has
not yet taken wait in their partition, and a fail is dropped once they fill it.
A partition's report path holds these records:

.. list-table:: Places for reports in one partition
   :header-rows: 1
   :widths: 24 10 66

   * - place
     - records
     - freed by
   * - victim buffer
     - 4
     - the victim's store write, two cycles after its eviction is decided
   * - report queue credits
     - 4
     - the record leaving on the partition's ``rpt_valid``
   * - spine queue
     - 3
     - the arbiter's grant

Take a burst that starts with the partition's report path empty, one evicting
fail a cycle, the first in C4 in cycle 0. The first four evictions take the
report queue's credits, and the queue passes three records on to the spine
queue, which returns three credits. Seven evictions are therefore decided in
cycles 0 to 6 without any help from the arbiter. From then on a credit comes
back only when a record leaves the partition, and the new victims wait. The
fail of cycle 11 finds four waiting victims and is dropped. A partition that
gets no grant thus absorbs 4 + 3 + 4 = 11 back-to-back reports.

A grant helps only if it comes early. A grant chosen in cycle g raises the
partition's ``rpt_ready`` in g+1. The partition sends a record in g+3, decides
the oldest victim's eviction in the same cycle, and that victim's write frees
its slot in g+5. The first record enters the spine queue in cycle 4, and the
arbiter serves the queues in turn from then on, so with n partitions bursting
in step the one served last gets grants chosen in cycles 3+n, 3+2n and so on.
The fail of cycle k, from cycle 11 on, finds a slot only if k - 10 slots have
been freed by then.

.. list-table:: Bursts absorbed with ``rpt_ready`` high, partitions in step
   :header-rows: 1
   :widths: 20 30 25 25

   * - partitions
     - grants to the last one served
     - reports per partition
     - reports in all
   * - 1
     - 4, 5, 6 ...
     - any number
     - one a cycle
   * - 2
     - 5, 7, 9 ...
     - 13
     - 26
   * - 3
     - 6, 9, 12 ...
     - 12
     - 36
   * - 4
     - 7, 11, 15 ...
     - 11
     - 44

With four partitions, for example, the last one served gets its first grant in
cycle 7. Its first freed slot comes in cycle 12, one cycle after its twelfth
fail found the buffer full. The three partitions served before it fare
better, but the bound is the same for every partition, because any of them can
be the one served last. Bursts that start at different times, or that leave a
cycle free now and then, do better than these. A partition gets the full bound
again only once its report path is empty, and after 44 reports the arbiter
needs about 48 cycles to take them all.

While ``rpt_ready`` is low the arbiter goes on filling the drain, one record a
cycle, until it holds 260 records. Until then a stall makes no difference to
the partitions, and the table above holds. Once the drain is full the arbiter
grants nothing, and every partition whose report path was empty absorbs 11
reports, 44 across the four, however long the stall lasts. When ``rpt_ready``
rises in cycle r, the port takes a record in r, a macro read issues in r+1 and
frees a place, and the next grant is chosen in r+2, so no record leaves a
spine queue in cycles r to r+2.

The longest stall for one partition that sends one report a cycle, the most
that one partition may, follows from this. At that rate two of its victim
slots are spare, so it rides out two cycles without a grant and drops a fail at
the third. The drain holds five records on their way through (two written or
being written, three being read out), which leaves 255 places. ``rpt_ready``
can stay low for 254 cycles: the drain takes 255 records during the stall, and
the partition then goes 254 - 255 + 3 = 2 cycles without a grant. Note that the
drain does not empty again while the partition keeps its rate, because it then
takes and gives one record a cycle. It regains places only in cycles in which
the partitions report less than one record in all, so a second stall soon
after the first reaches the partitions within a few cycles.

Every fail dropped this way is counted in ``DROPPEDp``, so the check in
`Events`_ holds after a burst too. The ``burst`` run drives every bound of this
section exactly, and the ``overrun`` run one report or one stall cycle beyond
each, where it checks that the partition served last drops and that each
dropped fail is counted.

Register bridge
---------------

``fce_ahb_bridge`` is an AHB-Lite slave on ``hclk``. It passes each access to
``fce_regs`` on ``clk`` with a four-phase request and acknowledge through
two-flop ``fce_sync`` synchronizers, and inserts wait states until the
acknowledge returns. The address, direction and write data stay in flops while
the request is high. On the ``clk`` side, in the cycle in which the
synchronized request first appears, the word index and the direction are copied
into ``clk`` flops. In the next cycle, the access cycle, the register is
written, or read into a read data register, and the acknowledge rises at the
end of it. Every ``clk``-side write enable and clock-gate enable is decoded from
those copies and never from the ``hclk`` flops, so that no decode of an ``hclk``
bus can glitch into a ``clk`` edge. The write data are used only as flop data.
Reading a counter in one ``clk`` cycle makes every read coherent.

Each step of the handshake takes a fixed number of edges, so the cycle of every
access follows from the edges of the two clocks. The request rises at the
``hclk`` edge after the address phase, or later at the first edge before which
the bridge is idle, sees the ``clk`` domain out of reset and sees the
synchronized acknowledge low. The first ``clk`` edge after the request rises
takes it into the synchronizer's first flop, and the access cycle is the third
cycle after that edge. The acknowledge rises at the end of the access cycle and
falls at the end of the first ``clk`` cycle in which the synchronized request is
low. On the ``hclk`` side, the first edge after the acknowledge rises takes it
into the first flop, the bridge lowers the request at the second edge after
that one, and the data phase ends with OKAY at the third. With ``clk`` at
6.666 ns and ``hclk`` at 10 ns, a transfer on a quiet bus therefore makes its
access 4 or 5 ``clk`` cycles after the cycle of its address phase and waits 6
``hclk`` cycles. It waits 5 when the ``clk`` edge that takes the request comes
less than 2 ps after the request's ``hclk`` edge, because three ``clk`` periods
(19.998 ns) are then over before the second ``hclk`` edge. The clocks are asynchronous, so an edge of one that meets an
edge of the other may be taken at either.

The bridge has to know when the ``clk`` domain is in reset. A flag on the
``hclk`` side is set asynchronously by the ``clk`` domain's synchronized reset
and cleared through two ``hclk`` flops after that reset releases, so it always
clears after the ``clk`` domain has left reset. The flag then passes two more
``hclk`` flops before any ``hclk`` logic reads it, so its setting edge is
synchronized as well and every flop that reads it sees the same value. This is
a listed crossing.

Some flops in the bridge have no reset, on purpose:

* The ``clk``-side read data register, so that a read whose acknowledge is
  already on its way when ``rst_n`` asserts still returns the word it read.
* The request payload on the ``hclk`` side (address, direction and write
  data), so that an ``hresetn`` cannot change it under a request that the
  ``clk`` side has already seen.
* The address-phase register on the ``hclk`` side, so that an address phase in
  the first ``hclk`` cycles after ``hresetn`` rises is kept while the bridge's
  own synchronized reset is still asserted. ``hreadyout`` stays low for that
  transfer until the reset releases, and the transfer then completes normally.
  While ``hresetn`` itself is low, ``hreadyout`` must be high whatever that
  register holds.

After its own reset the bridge starts no request until it sees the synchronized
acknowledge low, so it never pairs a new access with an old acknowledge. The
acknowledge synchronizer resets high for that reason.

The acknowledge and the reset flag race when ``rst_n`` asserts during an
access. We define an access as in flight until its acknowledge has reached the
``hclk`` side. An access whose acknowledge arrives no later than the flag ends
OKAY (its read data are valid, and a write is then undone by the reset), and
one whose acknowledge has not arrived ends with ERROR.

.. list-table:: Listed crossings
   :header-rows: 1
   :widths: 10 10 44 36

   * - from
     - to
     - signals
     - scheme
   * - ``hclk``
     - ``clk``
     - ``u_bridge.request_q``
     - two-flop synchronizer ``u_regs.u_request_sync``
   * - ``hclk``
     - ``clk``
     - ``u_bridge.write_q``, ``index_q``, ``wdata_q``
     - held while the request is high, no reset, sampled by ``u_regs.index_q``
       and ``u_regs.write_q`` and as data by the registers
   * - ``clk``
     - ``hclk``
     - ``u_regs.ack_q``
     - two-flop synchronizer ``u_bridge.u_ack_sync``, resets high
   * - ``clk``
     - ``hclk``
     - ``u_regs.host_rdata``
     - held after the acknowledge, no reset
   * - ``clk`` reset
     - ``hclk``
     - ``u_clk_reset`` output
     - reset flag ``u_bridge.u_clk_reset_flag``, then
       ``u_bridge.u_clk_reset_sync``

The held words are timed with a maximum delay of 6.666 ns between the clocks,
the shorter period, rather than a false path, so that they settle a full cycle
before the synchronized control selects them.

Registers and counters
----------------------

``fce_regs`` holds ``CTRL``, ``STATUS``, ``RADIUS``, the reset flag ``INIT``
and the 24 permutation registers. ``fce_stats`` holds the 28 event counters and the drain high-water
mark. The map, fields and reset values are in the *Baseline-FCE interface*
document. The event pulses are registered in the spine, and each counter
advances behind its own clock gate one cycle later. ``CLEAR`` wins over an
event in the same cycle.

Drain status
------------

``STATUS[4]`` (``DRAINED``, added in release 1.1) tells software that no record
is held anywhere between the spine queues and the report port. It is the AND of
two terms from flops:

* ``queues_empty`` from ``u_arbiter``, high when every spine queue's count is 0.
  A popped record stays counted in its queue until the edge that loads it into
  the drain's write register.
* ``drain_empty`` from ``u_drain``, high when the reserved count (records
  granted and not yet read from the macros, so the write register and the
  macros), the output count (macro reads in flight, the read register and the
  output FIFO) and the head's valid flop are all 0.

The bit has no register of its own. It goes straight into the read select at
word 0x001, so a read sees it as it stands in the access cycle, never older than
the registered ``flush_busy`` beside it. After a ``clk`` domain reset nothing is
held, so ``STATUS`` resets to 0x00000010. The software rule and its cycle
timing are in the *Baseline-FCE interface*, section Drain status.

Reset flag
----------

``STATUS[5]`` (``INIT``) tells software whether a ``clk`` domain reset came
since it configured the block. It reads 0 after any ``clk`` domain reset, that
is ``rst_n`` through ``u_clk_reset``, or the pin itself in test mode, as every
register of ``u_regs`` takes it. An AHB write to ``STATUS`` (0x004) with
``hwdata[5]`` set makes it 1 in the ``clk`` cycle in which ``u_regs`` takes the
write, as every register write is taken. A write with bit 5 clear leaves it as
it is, ``hresetn`` alone does not clear it, and no other bit of ``STATUS``
becomes writable. Software sets the bit once it has configured the block, and
a later read of 0 shows that a ``clk`` domain reset came in between. In RTL
terms it is one register of ``fce_regs``::

    init_q <= init_q | (write_access && index_q == 10'h001 && host_wdata[5]);

with ``init_q`` in bit 5 of the read select at word 0x001.

The sense is chosen for the drivers already written. ``STATUS`` still reads
0x00000010 after reset, so a driver of release 1.1 or 2.0, which never writes
the bit, polls a flush to its end as before. A bit that read 1 after reset
would make such a driver poll forever. A driver that sets ``INIT`` reads
0x00000030 at rest and must test bits 4:0 at the end of a flush.

The flag came first as a metal-only change to release 2.0 (release 2.0.1,
section `Metal-only ECO: init flag (release 2.0.1)`_). From release 3.0 it is
part of the RTL in ``rtl/`` and is synthesized and laid out with the rest.

Resets
======

``rst_n`` alone
  The whole ``clk`` domain returns to its reset state. The store is emptied
  (valid bits cleared), and the hot array, victim buffer, report queues, spine
  queues and drain lose their records. The registers return to their reset
  values and every counter reads 0. While ``rst_n`` is low, and until
  software sets ``ENABLE`` again, fails are ignored, and ``rpt_valid`` is low.
  A record offered on the report port when the reset asserts is withdrawn. On
  the ``hclk`` side the reset flag is set, so every AHB transfer ends with the
  two-cycle ERROR and has no effect until the flag clears, which happens only
  after the ``clk`` domain has left reset.

``hresetn`` alone
  Only the bridge's ``hclk`` side resets. The registers keep their values and
  fails keep flowing. A request in flight either completes once or never
  starts. After the reset the bridge issues no request until it sees the
  acknowledge low, and an address phase that arrives while the bridge's own
  synchronized reset is still asserted is held as described above.

The two resets may be asserted and released in any order. Each must last at
least four periods of the slower clock.

Timing budget
=============

From release 3.0 ``clk`` runs at 6.666 ns (150 MHz) at the slow corner, and a
register-to-register stage has about 5.2 ns for logic and wire before the stage
margin. Release 2.0.1 and earlier ran at 7.5 ns, with about 6.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - 3.0 (ns)
     - 2.0.1 (ns)
   * - clock period
     - 6.666
     - 7.50
   * - setup uncertainty
     - -0.25
     - -0.25
   * - clock to output of the launching flop
     - about -0.45
     - about -0.45
   * - setup of the capturing flop
     - -0.20
     - -0.20
   * - 5% OCV on the data path and the unshared clock paths
     - about -0.55
     - about -0.6
   * - logic and wire, before the stage margin
     - about 5.2
     - about 6.0

The flow carries its own setup margin at each stage before routing, so the
design must close with that margin taken from the 5.2 ns. The margins stay at
0.50 ns after placement, 0.30 ns after the clock tree and 0.10 ns at global
route. They cover the planned partition skew of 0.4 ns and the wire estimate's
error, neither of which shrinks with the period, and ``scripts/check_stage_margin``
finds no endpoint that met them and fails after routing at 6.666 ns.

RTL freeze for release 3.0 is at commit dceb66a. Placed timing at the slow
corner, with scan, clock gates, OCV and uncertainty in, is +0.051 ns in the
partition and +0.085 ns at the top in that commit's layout (``rpt_ready``
+0.960 ns), against the 5% of the period (-0.33 ns) that a freeze asks for. A
later RTL change needs a reason from a report, a review or a failing test. One
came after the freeze: commit 1662f1c takes out a ring pop of the drain that no
state reaches (the ring holds records only behind a valid head), because
sign-off's coverage report left its three arms uncovered and its mutant check a
survivor in them.

Release 3.0 changes two things for speed, each for a path class of the placed
trial.

* ``rpt_ready`` steers the drain's head register, its valid flop, the ring's
  count and pointers and the output count. The next value of each is computed
  for both values of the port, and the port selects between them with a kit
  ``mux2`` at each register (``fce_ready_select``), so that it reaches select
  pins only, in one polarity. Its hold delay is one cell on the port's own
  net, behind its input buffer, sized at the tree stage (a ``buf_2`` in run
  ``route-33``), and hold repair pads the ends that need more.
* The strips beside the macros M0, M1 and M2 of the partition carry no cells
  (`Partition`_), since the nets that cross those macros need all their
  tracks.

Three paths set the pipeline.

* The store read in C2. The macros take 5.25 to 5.55 ns from clock to data at
  the slow corner. With 5% OCV and setup that comes to about 6.2 ns of the
  6.666 ns, so nothing goes between a macro output and its flop, and the flop
  sits at the macro's pin edge. The drain read register follows the same rule.
* The C4 loop. It compares, selects and writes back in one cycle. We estimate
  5.5 to 6.2 ns for 8 to 12 entries with both box edges kept in flops and the
  grown fail already computed in C2. ``HOT_ENTRIES`` above 12 does not fit.
* The lane to P3. L1 sits at the west end of the spine and P3's pins are about
  2.8 mm away. The lane has the whole of cycle 1, from L1 to C1 and to the
  macro address of the far partition.

The macros need about 1.0 ns of hold on their data and address inputs at the
slow corner (1.00 to 1.06 ns), against about 0.38 ns of clock to output from a
flop. Clocking the macros later cannot supply that, because 0.67 to 0.71 ns of
lag plus 0.4 ns of flop skew would break the skew limit. We therefore keep the
macros in the same clock window as the flops and plan about two delay cells on
each driven macro input. Each macro has 53 driven inputs (port A enable, read
enable and 8 address bits, port B enable, write enable, read enable, 8 address
bits and 32 data bits), which makes 954 in the block, 212 in each partition and
106 in the top.

Every partition port is registered, so the partition's port budgets follow from
the top's floorplan. They are listed with the partition ports in the *Baseline-FCE
interface* document. They are given as delays relative to a clock that reaches
the outside flop at the same time as the partition's own flops. In the layout
of record the top's registers are clocked about 0.25 ns after the partitions'
on average (see `Clocking and insertion`_). The flat timing of both levels
uses the real arrivals and covers that difference.

Clocking and insertion
======================

The comparator and DMA neighbors balance their clock trees to 5.1 ns, which is
also our limit for insertion at every flop and macro. The skew limit is 0.7 ns,
measured flat across the hierarchy. Our port registers (L1, the drain's output
FIFO and the flops that take ``rpt_ready``) must be clocked at 4.9 to 5.1 ns,
or the port budgets lose the difference to the neighbors' edge. A tree that is
early by 1.3 ns, for example, makes the report outputs fail hold at the DMA
flop by about 0.8 ns and takes 1.3 ns from the fail lanes' input budget.

.. list-table:: Insertion of ``clk``, planned and built (run ``route-33`` on the partition of ``route-25``, flat, sign-off parasitics of runs ``signoff-30`` and ``signoff-31``)
   :header-rows: 1
   :widths: 40 18 12 30

   * - part
     - plan
     - limit
     - built
   * - top, clock pin to each partition clock pin
     - 3.0 ns
     - 
     - 2.90 to 2.95 ns (flow extraction)
   * - partition, clock pin to every sink
     - 1.8 ns
     - 
     - 1.6 to 2.1 ns
   * - every flop and macro, from the block's clock pin
     - about 4.8 ns
     - 5.1 ns
     - 4.51 to 5.07 ns
   * - skew over all sinks
     - 0.4 ns
     - 0.7 ns
     - 0.56 ns

The ``clk`` pin is on the west edge at the spine. The tree is planned in three
parts. A root chain sits at the pin (two ``dlygate4sd3``, a ``dlygate4sd2``
and a ``buf_2``), and a trunk of five ``buf_8`` runs east along the spine to
x = 1,590 um. Every sink shares these.
From the trunk's end, branches of our own run to the four partition clock pins
at the middle of each partition's south edge: one buffer for all four, a
``buf_16`` each way, a ``buf_8`` at the middle of each half and a ``buf_8`` at
each pin, the same on both sides. The first buffer is sized once the branches
stand. Each of six cells (``buf_1`` to ``buf_16`` and a ``dlygate4sd1``) is
tried, and the one whose estimated mean arrival at the partition clock pins is
nearest 2.94 ns is kept (a ``buf_8`` in run ``route-33``). The top's own
registers, clock gates and drain macros hang below a delay of their own (a
``dlygate4sd3``, three trim cells), under which the tree builder makes their
tree.

The partition clock pins are taken off the clock net while the tree builder
works. Left on, they carry the partitions' internal insertion, and the builder
matched it with a deep chain of buffers sized from the wire estimate, which
moved the top's registers by 0.5 ns between layouts. The top's own delay
stands in for the partitions' insertion instead. It is trimmed twice. After the
tree is built, cells 1 and 2 are sized: every pair of eight candidates
(``buf_1`` to ``buf_16`` and the three delay cells) is tried against the
estimated mean arrival at the top's registers, with 4.955 ns as the target.
The routed tree came up to 0.09 ns away from that estimate, because the repairs
and routes around it differ from layout to layout, while sign-off reads the
earliest top register a steady 0.09 ns after the routed flow. So cells 1 to 3
are sized once more after routing, on extracted wires, so that the earliest top
register arrives at 4.857 ns in the flow, and the nets they touch are routed
again. In run ``route-33`` the cells are a ``dlygate4sd2`` and two ``buf_1``.

No register is clocked later on purpose. Latency asked of the tree builder for
the port registers moved the rest of the tree as well, and late drain registers
put hold delay on the ``rpt_ready`` paths, so the port registers sit near the
top's mean, at its early end. No macro gets a late clock. Inside a partition a
trunk runs north through the middle to bands S, A and B and to the macro clock
pins, which sit near the middle of each macro's pin edge. The store macros are
clocked about 0.13 ns ahead of the partition's registers and set the early end
of the tree.

The window for the top's registers is narrow. They spread over 0.09 to 0.13 ns
in sign-off, so the earliest must land between about 4.93 and 4.97 ns to keep
the port registers over 4.9 ns, ``rpt_ready`` at least 0.2 ns inside the
neighbors' edge and the latest register under 5.1 ns. What was built is later
than planned, with the top's registers at 5.01 ns on average, and its 0.56 ns of
skew is over the planned 0.4 ns. Both stay within the limits.

.. list-table:: ``clk`` arrival at the slow corner, run ``route-33`` (``scripts/check_clock`` in the sign-off of runs ``signoff-30`` and ``signoff-31``)
   :header-rows: 1
   :widths: 50 14 36

   * - sinks
     - count
     - arrival
   * - top registers, port registers included
     - 3,023
     - 4.956 to 5.069 ns (mean 5.011)
   * - fail lane registers
     - 132
     - 4.992 to 5.034 ns
   * - registers behind ``rpt_ready``
     - 74
     - 4.998 to 5.043 ns
   * - report stream registers
     - 65
     - 4.998 to 5.043 ns
   * - drain macros
     - 2
     - 5.00 to 5.02 ns
   * - partition registers
     - 4 x 2,473
     - 4.65 to 4.99 ns (mean 4.76)
   * - store macros
     - 4 x 4
     - 4.51 to 4.72 ns

The constraints count the port budgets from the mean clock arrival of the
layout, as sign-off does. The interface check in the *Baseline-FCE integration
notes* times the lane and report ports against the neighbors' 5.1 ns instead.
At the fast corner the DMA flop may be clocked after our mean arrival, so the
flow repairs the report outputs' hold 0.2 ns beyond the budget.

``hclk`` has no insertion target. It enters at the east edge next to the AHB
pins, and its tree serves only the bridge's ``hclk`` side (103 sinks at 0.845 to
0.877 ns in run ``route-33``).

Floorplan
=========

Top
---

The die is 3,200 by 1,650 um. The four partitions stand in a row above the
spine, P0 at the west, with 40 um channels between them and 20 um margins to
the west, east and north edges. Their lower edge sits on the row grid at
226.80 um, which leaves the spine about 230 um high along the south edge. The
fail pins, ``clk`` and ``rst_n`` enter at the west end of the spine, within
its height. The report stream, the AHB port, ``hclk`` and ``hresetn`` leave at
its east end, also within its height. The test pins are on the south edge.

.. list-table:: Top placement (lower left corners)
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - object
     - x (um)
     - y (um)
     - size (um)
     - orientation
   * - ``u_cluster0``
     - 20.00
     - 226.80
     - 760 x 1,400
     - R0
   * - ``u_cluster1``
     - 820.00
     - 226.80
     - 760 x 1,400
     - R0
   * - ``u_cluster2``
     - 1,620.00
     - 226.80
     - 760 x 1,400
     - R0
   * - ``u_cluster3``
     - 2,420.00
     - 226.80
     - 760 x 1,400
     - R0
   * - ``u_drain/u_drain_lo/u_macro``
     - 1,648.80
     - 6.28
     - 702.83 x 136.97
     - MX, pins north
   * - ``u_drain/u_drain_hi/u_macro``
     - 2,448.80
     - 6.28
     - 702.83 x 136.97
     - MX, pins north

The top's core is inset 3 um at the south and 20 um at the west and east. The
drain macros lie side by side at the south edge of the spine, one centered
under P2 and one under P3, with their pins facing the spine's rows and the same
halos as the store macros. The drain's write register sits above them, and the
output FIFO at the east end. The partition row, the channels and the north
margin carry no cells, so the top's logic stays in the spine. A net between two
channels would have to cross a partition, which blocks every signal layer. The
spine's rows stop one pin-edge halo (7.56 um) below the partitions.

Above ``u_drain_lo`` the macro leaves only the upper 105 um of the spine for
the horizontal routes between the west partitions, the arbiter, the drain and
the east pins. From release 2.0 a soft placement blockage keeps global
placement out of that band, so that the arbiter's queues settle west of the
macro where the spine has its full height. The legalizer and the repairs may
still place cells there. Release 1.0 left about 2,200 gcells over the adjusted
capacity in that band, and release 2.0 leaves 560 in the whole top.

Partition
---------

A partition is 760 um wide and at most 1,400 um high, with all its pins on the
south edge. Its core is inset 10 um from the outline. Each macro is 702.83 by
136.97 um with every pin on one long edge. The macros are stacked one above the
other and centered, with every pin edge facing a logic band. Each macro is the
``u_macro`` inside its wrapper, for example ``u_store/u_way0_lo/u_macro``.

Every macro has a halo of two rows (7.56 um) on its pin edge, where the C2
flops and the delay cells crowd, and 2.5 um on its other three edges. A macro
with its halos takes a slot of 39 rows (147.42 um). The strips beside M3 (about
16 um on each side) hold cells. From release 3.0 the strips beside M0, M1 and M2
hold none. About 290 nets cross M1 and M2 between bands A and B and about 240
cross M0, more than the tracks over the macros carry, so the rest run down the
strips. With cells there, global route at 6.666 ns left 67 gcell edges with more
wires than free tracks at the strips' mouths; with the strips kept free it left
none. This takes about 1 point of starting utilization.

The partition's pins stand where release 3.0 placed them, from a table written
from that layout, as the top's stand where release 1.0 placed them. Its
registers start the timing-driven placement from their places in release 3.0
as well. Placed from scratch, the netlist of the repaired store control drew
hot entries under M0 and report queue entries above it, about 705 nets then
crossed M0 against 583, and global route left hundreds of edges short of free
tracks over it.

.. list-table:: Partition stack at 1,400 um, from the south
   :header-rows: 1
   :widths: 26 12 14 14 34

   * - band or macro
     - rows
     - height (um)
     - y (um)
     - contents
   * - core margin
     - 
     - 11.34
     - 0
     - 
   * - band S
     - 21
     - 79.38
     - 11.34
     - partition pins, C1, report queue and its output flops
   * - M0, ``u_way0_lo``, MX
     - 39
     - 147.42
     - 93.22
     - pins face north into band A
   * - band A
     - 162
     - 612.36
     - 238.14
     - C2 and C3, write history of way 0, hot array, merge unit, victim
       buffer, valid bits, store control, flush
   * - M1, ``u_way0_hi``, R0
     - 39
     - 147.42
     - 858.06
     - pins face south into band A
   * - M2, ``u_way1_lo``, MX
     - 39
     - 147.42
     - 1,000.42
     - back to back with M1, pins face north into band B
   * - band B
     - 25
     - 94.50
     - 1,145.34
     - way 1's C2 word, write history, compare and port B read
       register
   * - M3, ``u_way1_hi``, R0
     - 39
     - 147.42
     - 1,247.40
     - pins face south into band B

The y column gives the lower edge of each band and of each macro itself (not
its slot). M3's slot ends at 1,387.26 um, which leaves 12.74 um to the
outline.

Band sizes
----------

The bands are sized from cell area for a starting utilization of 52%. We define
utilization as the standard-cell area of the netlist as placed (scan flops in,
no clock tree or repair buffers) over the core area less the macros and their
halos.

Until RTL freeze the floorplan script measured the synthesized netlist, with
every flop counted as its scan twin and the synthesized buffers left out, added
two delay cells (``sg13g2_dlygate4sd3_1``, 16.33 um²) on every macro input that
logic drives, and sized the bands from that. Band S keeps its 21 rows, the
macro slots are the macro with its halos, and the rest is split between bands A
and B in the ratio 520 to 190. Since the freeze the outline and the bands are
fixed at the sizes below, and the script only reports the starting utilization
of the netlist that it is given. For the netlist of the RTL at HOT_ENTRIES = 8
(run ``place-4``):

.. list-table:: Partition bands from the measured netlist
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - cell area with scan flops, no buffers
     - 310,125 um²
   * - macro inputs driven by logic, and their delay cells
     - 212, 6,924 um²
   * - band S, A, B
     - 79.38, 510.30, 189.00 um
   * - macro slot (136.97 um, halos 7.56 um on the pin edge and 2.5 um elsewhere)
     - 147.42 um
   * - partition outline
     - 760.00 x 1,375.14 um
   * - starting utilization, floorplan estimate and placed (floorplan check)
     - 51.7%, 51.2%

The measured netlist is smaller than the planning estimate below, so the
partition comes out 25 um lower than the 1,400 um that the top leaves it. The
tables that follow are the planning estimate that set the first floorplan,
built from the planned cell counts of the two levels (18,000 in a partition,
11,000 in the top) and the kit's cell areas.

.. list-table:: Partition cell area (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - band S
     - band A
     - band B
   * - scan flops, at 63.5 um² (``sg13g2_sdfrbpq_1``)
     - 372
     - 2,051
     - 274
   * - other cells, at about 9 um²
     - 1,100
     - 12,500
     - 1,700
   * - delay cells for macro hold, at 16.3 um² (``sg13g2_dlygate4sd3_1``)
     - 0
     - 212
     - 212
   * - cell area (um²)
     - 33,500
     - 246,200
     - 36,200

The flops come from the units in each band (hot array 8 x 78, valid bits 512,
victim buffer 4 x 75, write history 2 x 2 x 70, report queue 4 x 64 and so on),
about 2,700 in all. The other cells are the remaining 15,300 of the 18,000, at
about the average that the top's estimate gives for its own logic (see `Top
area`_). Bands A and B each face two macros and hold two delay cells for each
of their 106 driven inputs. The total is 315,900 um².

.. list-table:: Partition derivation (estimates)
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - core width, 760 um less two 10 um margins, on the site grid
     - 739.68 um
   * - strips beside each macro slot, both sides together
     - 31.85 um
   * - area needed at 52%, 315,900 / 0.52
     - 607,500 um²
   * - less the strips beside four macro slots, 4 x 31.85 x 147.42
     - -18,780 um²
   * - band height needed, over the core width
     - 796 um
   * - partition height for that, with four slots and the margins
     - about 1,412 um
   * - band height available at 1,400 um, in whole rows
     - 208 rows (786.24 um)
   * - starting utilization at 1,400 um
     - 52.4%

The partition's height is the one at which the cells fill 52%, but never more
than the 1,400 um that the top's outline leaves. With the estimates the cap
applies and the partition starts at 52.4%, which is within rounding of the
target.

Band S keeps 21 rows, which the pins and the registers next to them set. Bands A
and B share the rest in proportion to their cell area, 87% and 13%, which gives
162 and 25 rows. On their own the bands then start at about 57% (S), 54% (A)
and 52% (B), and the strips beside the macros bring the partition to 52.4%. The first floorplan had
guessed 520 um for band A and 190 um for band B. The estimate moves about 100
um from band B to band A, because band B holds only way 1's registers and
compare while band A holds the loop.

Top area
--------

The top's own logic comes to 247,000 to 267,000 um² by the same method: about
2,250 scan flops (143,000 um²), the permutation muxes of the four lanes (about
51,000 um²) and 7,300 other cells at 7.3 to 10.0 um² each. The 212 delay cells
on the drain macros add 3,500 um². These are estimates as well. The measured top
is larger, about 3,100 flops against 2,250, because of the spine queues, the
counters and the permutation registers. Placed in run ``place-4`` it starts at
55.4% of the spine (the floorplan check's figure) and ends at 62.3% after
repair, under the check's 60% start limit.

.. list-table:: Spine derivation (estimates)
   :header-rows: 1
   :widths: 70 30

   * - item
     - um²
   * - spine rows, 3,160.64 x 215.46 (3.78 um to 219.24 um)
     - 680,990
   * - two drain macros with their halos, 2 x 707.83 x 147.03
     - -208,150
   * - spine area less macros and halos
     - 472,840
   * - estimated cell area
     - 250,500 to 270,500
   * - utilization
     - 53% to 57%

The top has no utilization target of its own. The floorplan check stops the
top above 60%. A 200 um spine under 1,430 um partitions would start at 66% to
72% with the same cells, which is why the spine is 230 um and the partitions
1,400 um, inside the same 1,650 um outline.

Pins
----

The top's west edge carries 134 pins and its east edge 162, all within the
spine's height on Metal3 and Metal5, which leaves several tracks per pin. The
46 test pins lie on the south edge on Metal2 and Metal4. A partition has 126 pins
on its south edge, on Metal2, with ``clk`` at the middle.

Power grid and IR drop
======================

The partitions use Metal1 to TopMetal1. Their grid has Metal1 rails along the
rows, horizontal Metal5 straps and vertical TopMetal1 straps over everything,
macros included. Metal5 crosses the macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``), and both macro supplies ``VDD!`` and
``VDDARRAY!`` join ``VDD``. The partition's supply pins ``VDD`` and ``VSS`` are
its TopMetal1 straps.

The spine has the same Metal1, Metal5 and TopMetal1 grid. The top adds
horizontal TopMetal2 straps across the whole die, joined to the partitions'
TopMetal1 and to the spine's TopMetal1, and fed from the chip's ring at their
west and east ends. TopMetal2 carries power alone, and signals route up to
TopMetal1. The TopMetal2 straps must carry at least 72 um of width for ``VDD``
and the same for ``VSS``.

.. list-table:: Grid straps
   :header-rows: 1
   :widths: 22 18 20 40

   * - level and layer
     - width
     - pitch
     - placement
   * - partition Metal5
     - 1.6 um
     - 37.8 um
     - horizontal, between two rails, over the macros too
   * - partition TopMetal1
     - 4.0 um pairs, 2.0 um apart
     - 72.4 um
     - vertical, pairs landing in both strips beside the macros
   * - spine Metal5
     - 1.0 um (2.2 um over the drain macros)
     - 37.8 um
     - horizontal
   * - spine TopMetal1
     - 4.0 um pairs, 2.0 um apart
     - 80 um
     - vertical, a pair in every channel, since the partitions repeat at
       800 um
   * - top TopMetal2
     - 10 um, 5 um apart
     - 60 um
     - horizontal ``VDD`` and ``VSS`` pairs across the whole die

The TopMetal2 pairs give about 27 straps of each net over the die's height,
about 270 um of width for ``VDD`` against the 72 um that the IR estimate asks
for.

The static IR drop limit of 2.5% per rail is shared between the levels because
their drops add: 1.0% inside the partition, from its TopMetal1 pins to any
cell, and 1.5% in the top, from the ring to the partitions' pins and to the
spine's cells.

Scan and test
=============

The block is full scan with clock gating. Every clock gate is an
``fce_clock_gate`` around ``sg13g2_slgcp_1`` with its scan enable on
``scan_en``, so the gates are held open in shift. ``test_mode`` makes every
``fce_reset_sync`` pass its raw reset pin through, so the tester controls both
resets directly. The bridge's flag of the ``clk`` reset (``u_clk_reset_flag``,
``u_clk_reset_sync``) is not bypassed. In test mode too, the flag that the
bridge reads falls and rises through its ``hclk`` flops.

The RTL carries no scan. The flow replaces the flops with scan flops after the
floorplan and stitches the chains by location after a first global placement.

* A partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
* The top has 22 chains. Bit ``4p+c`` connects to chain c of partition p, bits
  16 to 20 are the top's own ``clk`` chains and bit 21 is its ``hclk`` chain.
  In the RTL, bits 15:0 pass straight to and from the partitions and bits
  21:16 of ``scan_out`` are tied low until the layout stitches them.
* No chain holds more than 700 flops, no chain mixes ``clk`` and ``hclk``, and
  no chain ends on the first stage of a synchronizer.

With the estimated 2,700 flops the four partition chains average 675, which
leaves little room. A partition of more than 2,800 flops cannot meet the 700-flop
limit with four chains, and would need more scan ports.

The top's ``clk`` flops spread over five chains and its ``hclk`` flops (the
bridge's ``hclk`` side, about 100) make the sixth.

Spare cells
===========

Both levels carry spare cells so that the next fix of the logic can be made in
the metal and via layers alone. They sit in groups beside the logic that is
most likely to change, with further groups on a grid over the rest of the
standard-cell area. The first change planned for them is described in
`Metal-only ECO: init flag (release 2.0.1)`_.

Spare group
-----------

A group holds 16 cells, tied off so that it does nothing until a change wires
it in.

.. list-table:: Cells of one group (rows are 3.78 um high)
   :header-rows: 1
   :widths: 24 8 12 30 26

   * - cell
     - count
     - width (um)
     - name suffix
     - inputs
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92
     - ``_nand2_0``, ``_nand2_1``
     - 2 each, low
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92
     - ``_nor2_0``, ``_nor2_1``
     - 2 each, low
   * - ``sg13g2_inv_1``
     - 2
     - 1.44
     - ``_inv_0``, ``_inv_1``
     - 1 each, low
   * - ``sg13g2_a21oi_1``
     - 1
     - 2.40
     - ``_a21oi``
     - 3, low
   * - ``sg13g2_o21ai_1``
     - 1
     - 2.40
     - ``_o21ai``
     - 3, low
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - ``_mux2``
     - 3, low
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
     - ``_xor2``
     - 2, low
   * - ``sg13g2_buf_2``
     - 1
     - 2.40
     - ``_buf``
     - 1, low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80
     - ``_flop``
     - D low, RESET_B high, see below for CLK, SCE and SCD
   * - ``sg13g2_tielo``
     - 3
     - 1.92
     - ``_tielo_0`` to ``_tielo_2``
     - 
   * - ``sg13g2_tiehi``
     - 1
     - 1.92
     - ``_tiehi``
     - 
   * - group
     - 16
     - 50.88 in all
     - 
     - 

The design's own registers are ``sg13g2_dfrbpq_1`` and ``sg13g2_dfrbpq_2``,
which the scan step swaps to ``sg13g2_sdfrbpq_1``, so the spare flop is the
same cell as every register. The gates have 22 inputs, and with the flop's D
that makes 23 pins to hold low. The three ``tielo`` cells share them (8, 8 and
7 pins), and the ``tiehi`` holds RESET_B inactive on its own, so no tie drives
more than 8 pins. That is the fanout limit of the kit's Liberty, which
sign-off's electrical check enforces. Gate outputs are left open.

The cells of a group take 50.88 um of row, about 192 um², and the group is
placed as a block of two rows about 26.4 um wide.

A group is named ``spare_<region>_<nn>``, with nn counted from 00 in each
region, and its cells add the suffixes above to the group's name. The mux of
the eighth ``hot`` group in partition P1, for example, is
``u_cluster1/spare_hot_07_mux2``.

Regions and counts
------------------

Each level keeps 2 to 4% of its logic cells as spares.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 14 14 10 62

   * - level
     - region
     - groups
     - placed near
   * - partition
     - ``store``
     - 10
     - the C1 to C4 control of ``u_store``
   * - partition
     - ``hot``
     - 10
     - the hot array's match and merge logic (``u_hot``)
   * - partition
     - ``queue``
     - 6
     - the report queue (``u_queue``)
   * - partition
     - ``grid``
     - 14
     - a grid over the rest of the standard-cell area
   * - top
     - ``regs``
     - 2
     - the register index and strobes of ``u_regs`` (``index_q``, ``access_q``,
       ``write_q``)
   * - top
     - ``rdata``
     - 3
     - the read data register of ``u_regs`` (``host_rdata``)
   * - top
     - ``bridge``
     - 4
     - the held index, direction, write data, read data and request of
       ``u_bridge``, with ``hclk`` flops
   * - top
     - ``arbiter``
     - 3
     - ``u_arbiter``
   * - top
     - ``drain``
     - 4
     - the control logic of ``u_drain``
   * - top
     - ``grid``
     - 8
     - a grid over the spine

.. list-table:: Spare cells by level
   :header-rows: 1
   :widths: 22 12 14 22 14 16

   * - level
     - groups
     - spare cells
     - spare flops
     - logic cells
     - spares
   * - partition, each
     - 40
     - 640
     - 40 on ``clk``
     - about 18,400
     - about 3.5%
   * - top
     - 24
     - 384
     - 20 on ``clk``, 4 on ``hclk``
     - about 14,400
     - about 2.7%

Placement
---------

The spares are made after the first global placement and before the scan
chains are stitched. The flow finds each region from where its named registers
landed, by a query on the instance names, and places the region's groups on
free sites near it. At the top the first placement is timing-driven, as the
second is, so that the register port's and the bridge's registers stand near
their last places when their groups are placed, and the finish stage writes
each group's distance to its registers (``reports/spare_distances.tsv``). The grid groups are spread evenly over the standard-cell
area. Every group is FIXED. A group stays clear of macro halos, placement
blockages and the clock root (the ``clk`` pin and the root delay cells), and it
is placed only where rows lie under both of its rows.

The spares add about 7,700 um² to a partition, about 1.3 points, so the
partition starts at about 52%. In the top the 24 groups add about 4,600 um²,
about one point of the spine's area less the macros and their halos.

Spare flops
-----------

Spare gates and ties are ``dont_touch``. Spare flops are not, because a
``dont_touch`` flop stops the clock-tree builder, and the tree builder, the
chain stitch and hold repair must treat a spare flop as an ordinary sink. Each
spare flop is connected as follows:

* CLK on the ungated root of its own clock, ``clk``, or ``hclk`` for the
  ``bridge`` groups.
* SCE on ``scan_en``.
* SCD and Q in a scan chain of its own clock. The chains keep their limit of
  700 flops.
* D and RESET_B tied inactive.

A metal-only change then rewires only D, RESET_B and Q. Spare flops count in
the ``clk`` insertion window (at most 5.1 ns) and in the skew (within 0.7 ns)
like any register.

Checks
------

The step that makes the spares writes a table of every spare gate and tie with
its master, place, orientation and tie connections. Every later layout stage
checks the spares against that table and stops if any of them changed. Timing
repair, hold repair and the timing ECO stage leave spare cells alone.

A metal-only change brings a table of its own, the top's table with the
planned nets on the cells that it uses (``eco/NAME/spares.tsv``). On the
changed top the change's stage (``spares_check_change``) and the floorplan
check (``check_floorplan --spares``) hold every used cell to its planned nets,
accept a tie of the change that is left without a load, and hold every unused
spare as the release left it. Given the top's own table, the floorplan check
holds every spare of the top to it.

With ``scan_en`` held at 0 nothing reads a spare flop, so the equivalence step
of CI is told that unread spare registers are expected. Reports count logic
cells and spare cells apart.

Timing ECO
==========

A level that misses timing by a little after routing is mended on its routed
database, so that its placement and most of its wires stay. ``make eco-cluster``
and ``make eco-fce`` read ``build/LEVEL/6_final.odb``, extract its wires once and
time the functional mode at the slow and fast corners, with the capacitance 12%
higher at the slow corner and 12% lower at the fast one, as sign-off reads it.
When every endpoint meets its trigger, the stage copies the database, DEF and
netlist and says so in its report.

Otherwise it repairs hold first and setup second. The repair may add buffers
and delay cells and resize cells. It keeps the logic, the clock tree, the ports
and the place of every other cell. The fillers are taken out, the new and
resized cells are legalized while all other cells are locked, and the nets
whose pins changed lose their wires and are routed again. Antenna repair
follows if the new wires need it, then fill and the finish stage's checks. The
stage fails if the router leaves a violation, an antenna or a wiring fault, or
if any slack is still negative.

.. list-table:: ECO triggers (make variables)
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``ECO_HOLD_MARGIN``
     - 0 ns
     - less hold slack than this at either corner calls for a repair
   * - ``ECO_SETUP_MARGIN``
     - 0 ns
     - the same for setup

A check that fails is repaired to the larger of its trigger and the level's own
margin on routed wires (``hold_margin_routed``, and ``setup_margin_routed`` at
the top). The other check only keeps what it had. A trigger is part of the
stage's stamp, so every call that makes the patched level must give the same
value.

The stage writes ``7_eco.odb``, ``eco/final.def``, ``eco/final.v``,
``eco/final.gds`` and ``eco/final.spef`` beside the level's own products, and
``reports/7_eco.rpt`` with the slack before and after, the cells added, resized
and moved, the nets routed again, the router's violations and every changed
cell by name. A patched partition's views are written with ``make
views-eco-cluster``, and the top is then timed and patched on them with
``ECO_CLUSTER_VIEWS=build/fce_cluster/eco`` and
``ECO_CLUSTER_GDS=build/fce_cluster/eco/final.gds``. Sign-off reads the patched
products once ``[files]`` of the level's configuration names them, with a
``[frozen]`` table that lists the moved cells as exceptions.

The stage has these limits:

* Only the functional mode is repaired. Shift hold is reported.
* It mends timing, not function.
* Setup repair on a routed database only resizes and buffers. With the clock
  cut to 6.0 ns it took the top from -1.49 ns to -1.04 ns (run ``eco-1``), so a
  larger miss needs the layout again.
* Resized cells are legalized again and may move, and the router rewires some
  neighbouring nets (48 in run ``eco-1``).
* The top's hand-off views are written from ``6_final.odb`` and do not describe
  a patched top. Release 1.1's drain status change had views of its own.

Metal-only ECO: init flag (release 2.0.1)
=========================================

Release 2.0.1 adds ``STATUS[5]`` (``INIT``) to the routed top of release 2.0,
on the spare cells that 2.0 placed, in the metal and via layers alone. Every
cell of 2.0, fill included, stays where it is, and the partition is not
touched. Release 2.0 does not contain the bit, and its ``STATUS[5]`` reads 0.

This section records the change as released in 2.0.1. The function is now in
section `Reset flag`_, and from release 3.0 the register is in ``rtl/``; the
patch, the gate netlist's table and the spare table of 2.0.1 are kept at its
release commit, whose release note gives the commands that rebuild it.

Function
--------

``INIT`` reads 0 after any ``clk`` domain reset. That is ``rst_n`` through
``u_clk_reset``, or the pin itself in test mode, as every register of
``u_regs`` takes it. An AHB write to ``STATUS`` (0x004) with ``hwdata[5]`` set
makes it 1 in the ``clk`` cycle in which ``u_regs`` takes the write, as every
register write is taken. A write with bit 5 clear leaves it as it is,
``hresetn`` alone does not clear it, and no other bit of ``STATUS`` becomes
writable. Software sets the bit once it has configured the block, and a later
read of 0 shows that a ``clk`` domain reset came in between.

The sense is chosen for the drivers already written. ``STATUS`` still reads
0x00000010 after reset, so a driver of release 1.1 or 2.0, which never writes
the bit, still polls a flush to its end as before. A bit that read 1 after
reset would make such a driver poll forever. A driver that sets ``INIT`` reads
0x00000030 at rest and must test bits 4:0 at the end of a flush.

In RTL terms the change is one register in ``fce_regs``::

    init_q <= init_q | (write_access && index_q == 10'h001 && host_wdata[5]);

with ``init_q`` in bit 5 of the read select at word 0x001. In 2.0.1 this was a
patch that the build applied to a copy of the tree, so that ``rtl/`` stayed
release 2.0. From release 3.0 the register is in ``rtl/`` (section `Reset
flag`_).

Gate netlist
------------

The netlist is written for the cells that a spare group holds. Every spare
input is tied low in 2.0, so a pin that the function does not need stays on
its tie: a ``mux2`` with ``A1`` low is an AND with one input inverted, and an
``o21ai`` with ``A2`` low is a NAND. An ``a21oi`` with both ``A`` inputs on one
net is a NOR. The decode of word 0x001 needs nine index bits at 0 and bit 0 at
1. The flop's D is its own Q ORed with the decoded write, and the read mux
replaces bit 5 of the old read select at word 0x001 only.

.. list-table:: Gates of the change
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Output
   * - ``spare_regs_04_nor2_0``
     - NOR
     - ``index_q[9]``, ``index_q[8]``
     - ``init_zero_98``
   * - ``spare_regs_04_nor2_1``
     - NOR
     - ``index_q[7]``, ``index_q[6]``
     - ``init_zero_76``
   * - ``spare_regs_01_nor2_0``
     - NOR
     - ``index_q[5]``, ``index_q[4]``
     - ``init_zero_54``
   * - ``spare_regs_01_nor2_1``
     - NOR
     - ``index_q[3]``, ``index_q[2]``
     - ``init_zero_32``
   * - ``spare_regs_01_mux2``
     - ``index_q[0] & !index_q[1]`` (``A1`` on its tie)
     - ``A0`` ``index_q[0]``, ``S`` ``index_q[1]``
     - ``init_low_01``
   * - ``spare_regs_04_nand2_0``
     - NAND
     - ``init_zero_98``, ``init_zero_76``
     - ``init_high_n``
   * - ``spare_regs_01_nand2_0``
     - NAND
     - ``init_zero_54``, ``init_zero_32``
     - ``init_middle_n``
   * - ``spare_regs_04_a21oi``
     - NOR (both ``A`` inputs on one net)
     - ``init_middle_n``, ``init_high_n``
     - ``init_zero_92``
   * - ``spare_regs_01_nand2_1``
     - NAND, low at word 0x001
     - ``init_zero_92``, ``init_low_01``
     - ``init_word_n``
   * - ``spare_regs_04_nand2_1``
     - NAND
     - ``access_q``, ``write_q``
     - ``init_write_n``
   * - ``spare_regs_01_a21oi``
     - NOR (both ``A`` inputs on one net), a write to ``STATUS``
     - ``init_word_n``, ``init_write_n``
     - ``init_status_write``
   * - ``spare_regs_04_o21ai``
     - NAND (``A2`` on its tie)
     - ``init_status_write``, ``u_bridge.wdata_q[5]``
     - ``init_set_n``
   * - ``spare_regs_01_inv_0``
     - INV
     - the flop's Q
     - ``init_q_n``
   * - ``spare_regs_01_o21ai``
     - NAND (``A2`` on its tie), set or hold
     - ``init_set_n``, ``init_q_n``
     - ``init_next``
   * - ``spare_regs_01_flop``
     - ``INIT``, reset value 0
     - D ``init_next``, RESET_B the ``clk`` domain reset
     - Q, its scan net as in 2.0
   * - ``spare_grid_02_mux2``
     - read mux, select low at word 0x001
     - ``A0`` the flop's Q, ``A1`` the old input of ``host_rdata[5]``, ``S`` ``init_word_n``
     - ``init_read_5``, to D of ``u_regs.host_rdata[5]``

Fifteen gates and one flop come from three groups: ``spare_regs_01`` (the flop
and eight gates), ``spare_regs_04`` (six gates) and ``spare_grid_02`` (the read
mux). The read mux stands in the grid group 24 um from ``host_rdata[5]``,
because the old input of that register has about 0.4 ns of slack at the slow
corner. Taken from ``spare_regs_04``, 330 um away, the mux and the long wire to
it made that path miss setup by 0.082 ns in the first trial. The write decode
reads ``index_q``, ``access_q`` and ``write_q`` as every write enable of
``u_regs`` does, and the write data bit reaches only the flop's D.

The net that carries the ``clk`` domain reset to ``u_regs.access_q`` drives 8
loads, so the flop's RESET_B joins another net of the same buffer tree
(``net6103``, 35 um away). After the change no touched net drives more than 7
loads (``index_q[3:1]``). Three tie nets are left without a load
(``spare_regs_01_lo_0``, ``spare_regs_01_hi`` and ``spare_regs_04_lo_0``).

The change's netlist was kept as a table, one row a pin. The planning script
(now ``flow/handoff/change_plan.py``) resolved it against 2.0's routed top and
wrote the spare table of 2.0.1: 2.0's table with the planned net on every pin
of a used cell, the net on every output and a mark on each cell that the change
touches. The build wrote the table again and compared it with the committed
one.

The change on the layout
------------------------

The change's stage (now ``flow/fce/eco_change.tcl``) ran on 2.0's routed
``6_final.odb``, and only after ``make release-check`` had matched the rebuilt
2.0 with its release checksums. It reads the spare table, takes ``dont_touch``
off the used cells and their tie nets, moves each planned pin from its tie or
its old net to the planned one, and routes the changed nets again with every
cell locked. It adds, removes, moves and resizes no cell. The flop keeps its chain, its ``scan_en`` and its place on the
ungated ``clk`` root, and only its D, RESET_B and Q are rewired. A timing or
electrical problem on the new paths would be fixed with other spares or with
the route, never with a new cell. The fill stays as 2.0 placed it.

The changed top had a sign-off configuration of its own, with ``rtl`` and
``equiv`` against the patched RTL, and a ``[frozen]`` table that starts at
2.0's routed top and keeps ``base_layers``, placement, pins, pin order,
outline, ports and clock tree. Its goals were set from the plan before the
change was run: no cell added, removed, moved or resized, and at most 76 nets
rerouted, which is the 38 nets that the change joins (15 new, 16 of 2.0's logic
and 7 tie nets) and as many neighbours. The project's own checks of the spares
read the 2.0.1 table on the changed top (`Checks`_).

A next change
-------------

A next metal-only change on the routed top of release 3.1 takes the same
steps. Its folder ``eco/NAME/`` holds the patches to ``rtl/``, ``tb/`` and
``model/``, the design description of the patched copy, the gate netlist
(``netlist.tsv``, new nets named ``NAME_*``) and the spare table written from
it by ``flow/handoff/change_plan.py`` against 3.1's own top table
(``spares.tsv``). ``make change-config`` writes its sign-off configuration,
``signoff/fce_NAME.toml``, from the top's with the ``[frozen]`` table and goals
of ``signoff/fce_change.toml.in``, and the count of rerouted nets is then set
from the plan. The stage starts only once ``make release-check`` has matched
the rebuilt 3.1 with the checksums of its release run, and ``make signoff``
then signs off the changed top after 3.1's two levels. While ``eco/`` holds no
change, none of this runs.

Functional ECO: drain status (release 1.1)
==========================================

``DRAINED`` (see `Drain status`_) was added in release 1.1 as a functional ECO
on the routed top of release 1.0. Release 2.0 lays both levels out again from
RTL that contains the bit, so a 1.1 top and a 2.0 top have the same function
and different layouts. This section records how the 1.1 change was made.

The partition was not touched. The files named here are kept at release 1.1's
commit (60c8da0), not in release 2.0. The RTL, bench and model changes were
patches in ``eco/drained/``, which ``make eco-tree`` applied to a copy of the tree in
``build/eco/drained/tree``, so that ``make`` still rebuilt 1.0 exactly.
``flow/fce/eco_drained.tcl`` (``make eco-drained``) made the change on 1.0's
routed top, and ran only once the rebuilt 1.0 matched the checksums of 1.0's
release run. ``signoff/fce_drained.toml`` signed it off with a ``[frozen]``
table that started at 1.0's routed top and kept placement, pins, pin order,
outline, ports and clock tree.

Release 1.0 had no spare cells, so the change took free sites. Thirteen gates
were placed in three groups beside the registers that they read. The east
group read ``reserved_q``, queue 3 and ``head_valid_q`` between and above the
drain macros, the west group read queues 0 to 2 and ``out_count_q`` west of the
low drain macro, and the register group decoded ``index_q`` and ORed the bit
into the D input of bit 4 of the read data register. ``index_q[0]`` already
drove 8 loads, so the change read it behind the buffer that it drives. Global
routing of 1.0 left about 1,900 gcells over capacity above the low drain
macro, so only one net (``east_empty``) crossed the drain, under the macro
along the core's south edge.

The fillers were removed, the gates were placed at the centre of the cells
that they read and legalized with every other cell locked, the changed nets
were routed again and the fill was placed again. Base layers changed under the
new gates and the fill, so it was an all-layer change. The change's goals and
the results of run ``eco-2`` are given in the *Baseline-FCE releases 1.0 and
1.1* document, section Release 1.1.

Verification
============

The testbench (``tb/fce_tb.sv``) checks the block at its ports against the
cycle-based reference model in ``model/``. Its runs and what each covers are
listed in the *Baseline-FCE design review* document. The ``workload`` run keeps
all four lanes valid on every cycle of two windows, one of random clusters and
one in which lane 0 promotes and evicts in two sets while the other lanes hit
their hot records, and prints ``FIGURE fails_per_cycle``, the fails absorbed
without a drop per cycle summed over the lanes. A value of 4.0 is 600 M fails/s
at 6.666 ns, above the locked 532 M fails/s at 7.5 ns.

Model checking
==============

Two parts of the design have ordering and replay rules that are easy to get
wrong, so each was model-checked in Murphi: the store pipeline,
which reads the store in C1 and acts on what it read in C4, and the register
bridge under one-sided resets. ``make model`` builds each checker with rumur
into ``build/model/`` and runs it on two threads. It fails on an error, a
deadlock or a run over five minutes, and CI runs it. ``make model`` also runs
the search of the victim scheduling described below.

Store pipeline
--------------

``model/store_pipeline.m`` steps the partition one ``clk`` cycle per rule: C1
to C4, the hot array, the victim buffer, the valid bits, both ports of the
store macros, the report queue and the flush, with the stalls and bypasses
that this document states and no others. A port A read of a word that port B
writes in the same cycle returns an undefined word, and the model fails if C3
ever compares one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - model
     - design
   * - hot entries
     - 2
     - 8
   * - victim buffer
     - 2
     - 4
   * - report queue
     - 2
     - 4
   * - store
     - 1 set, 2 ways
     - 256 sets, 2 ways
   * - port B write history
     - 3 cycles per way
     - 3 cycles per way

Records are abstract. One cluster is watched, and a record only knows whether
its box covers that cluster. Fails of the watched cluster compare exactly, and
fails of other clusters always open a record. Touching of two hot records,
``rpt_ready``, ``cfg_flush`` and the way taken when both are free are left to
the checker. One fail of the watched cluster is tracked through the design, and
it stands for every fail because the cluster is arbitrary. The model checks
that the tracked fail is held in exactly one place until it is reported or
dropped and nowhere after that, that at most one live record covers the watched
cluster, that a flush sends hot entries, then victims, then the store and
leaves no live record, that no port, queue or buffer overflows, and that no
state is stuck.

It leaves out the record contents (boxes, counts and parity), more than one
set, the credit handshake to the spine (``rpt_ready`` is free each cycle),
``cfg_enable`` and reset. Letting other clusters hit any record makes the model
far larger than the five-minute limit, and that variant has not been run to
the end. The flush's end is checked as the absence of a stuck state, not as a
bound on its length.

The model found no error in 1,347,170 states (222 s on two threads, close to
the limit on a busy machine).

The model starts at most one victim a cycle and has one set, so the
scheduling of two victims a cycle and its bound on the victims held are
checked by the search below.

Victim scheduling
-----------------

``model/victim_schedule.py`` steps the port B scheduler of ``fce_store`` and
the victim buffer of ``fce_hot_array`` one ``clk`` cycle at a time and visits
every reachable state. In each cycle the C4 outcome is free: no displacement,
or a displacement after an opening, a victim promotion or a store promotion of
any valid slot, and either promotion also without a displacement. The
displaced record's set is free among up to four sets of two ways. The report
queue always has a credit, as for one partition with ``rpt_ready`` high, and
the flush is left out. The search fails on a drop and on more than two victims
held at the end of a cycle.

With four sets it visits 122,820 states in about 40 s and finds neither. With
the second start in the first one's set refused (``--same-set-refused``), as
before the store control was repaired, two sets are enough for three victims
held after nine cycles, and for a drop after sixteen when four may be held
(``--held 4``). ``make model`` checks that the first of these runs fails.

Register bridge
---------------

``model/bridge.m`` runs the ``hclk`` and ``clk`` edges in any order, with one
or two ``clk`` edges per ``hclk`` period, and the first stage of every
synchronizer may resolve one edge late. The bridge captures an address phase,
also while its own synchronized reset is still asserted, raises the request
with address and data held, waits for the synchronized acknowledge, drops the
request and waits for the acknowledge to fall. The ``clk`` side makes the
access when it sees the request and raises the acknowledge. The reset flag is
set asynchronously, cleared through two ``hclk`` flops and read after two more.
Either reset can assert in any state and is held for four ``hclk`` periods. An
acknowledge change that the bridge's state does not expect is an error. Three
accesses are issued in all.

The model checks that an access that ends OKAY was made exactly once, that an
access that ends with ERROR left no effect (it was never made, or a later
``rst_n`` wiped it), that no access is made twice or after its response, and
that every access ends. It found no error in 141,591 states, in under a
second, and its cover points show OKAY, ERROR, an access wiped by ``rst_n``, an
access cut by ``hresetn`` after it was made, and an address phase held during
the bridge's reset.

Counterexamples
---------------

Neither model has a counterexample against this document. Each model has
switches that remove one stated rule, and each switch fails within two seconds.
Each of these counterexamples is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - rule removed
     - counterexample
     - directed test
   * - bypass of a write issued in the C3 cycle
     - Record Ra is displaced and written into a free way of its set in the C3
       cycle of the next fail of cluster a. That fail missed in C3 and opens a
       second record of a.
     - Eight hot entries, one set, radius 0, single-cell clusters: open a,
       seven others one a cycle, then y (displacing a), an idle cycle, then a
       again two cycles after y. Cluster a must end in one record with count
       2. In ``race``, swept over one to five cycles after y.
   * - the C1 cycle in the write history (two cycles only)
     - The victim write of a free way issues in the lookup's C1 cycle, so port
       A reads the word that port B writes, and C3 compares an undefined word.
     - The same sequence with a four cycles after y. The kit's model returns
       the old word there, so the test checks the outcome, one record of a.
       In ``race``.
   * - the valid check before a promotion
     - A fail hits Ra in C3 in the cycle an eviction read of Ra's slot issues.
       Promoted in C4, Ra would be hot and reported at once.
     - ``race``, whose sweep of offsets puts a covering fail in C3 in the
       cycle of the eviction read.
   * - resets of four ``hclk`` periods (one period instead)
     - A one-period ``rst_n`` pulse meets a write in the first ``hclk`` cycle
       after ``hresetn`` rises. The bridge still reads the old flag and raises
       the request, the ``clk`` side, already out of reset, makes the write,
       and the flag then ends the transfer with ERROR although ``CTRL`` was
       written.
     - ``rst_n`` pulsed for exactly four ``hclk`` periods with a write in the
       first ``hclk`` cycle after a reset rises, checking either OKAY with the
       write made or ERROR with ``CTRL`` unchanged. In ``resets``, at ten
       phases of a write and at four phases of the model's own sequence.

Rules decided in the models
---------------------------

The models had to settle these points, and the design follows them. Where the
design is looser than the model, the difference is listed after them.

* A port A read and a port B write of the same word in one cycle give an
  undefined word, so the write history covers the fail's C1, C2 and C3 cycles.
* C3 counts a way as a hit only when its valid bit is set or a port B write to
  it issues in that cycle. Otherwise an old word left in an invalid way could
  shadow the live copy of the same record in the other way.
* A slot that an eviction read has cleared is kept for that eviction's write. A
  write into a free way uses only a way that is invalid and whose port B is
  idle.
* An eviction read issues only when the report queue has room for its record,
  counting the reads already in flight.
* A victim promoted in the cycle its eviction read issues lets the read go on,
  its old record is reported, its write is cancelled and the slot stays free.
* A merge whose pair the loop writes is checked again. The merged record stays
  in the checked entry, and a merge counts as an update for the least recently
  written choice.
* Victim writes and evictions go on while the flush waits for C1 to C4 and the
  merge unit. None starts once hot entries are being sent, and an eviction
  already started finishes its write first.
* After ``hresetn`` the bridge waits for the synchronized acknowledge to be low.
  With resets of four ``hclk`` periods the acknowledge of a request cut by
  ``hresetn`` always falls within the reset, so the wait never acts. It stays
  as protection.
* The bridge's address and data flops have no reset, so a request cut by
  ``hresetn`` that still reaches the ``clk`` side is made once, with its own
  address and data.
* An access taken while the reset flag is set gets the two-cycle ERROR without
  a request. An access in flight when the flag sets drops the request and gets
  ERROR. The ``clk`` side may have made it before the reset, which the reset
  then wipes.

Three rules of the store model are stricter than the design, so the design's
looser forms are not covered by it. The model starts at most one victim
operation per cycle, where the design can start a second write into a free way
in another set. It needs a free victim entry at the start of the cycle for a
displacement, where the design also counts an entry whose write issues in that
cycle or whose victim the fail promotes, so that a victim hit is never dropped.
It drops a fail that arrives in the cycle of the ``cfg_flush`` pulse, where the
design still takes it. The model's flush walk also reads a set only when the
queue has room for every valid record of the set, where the design takes one
credit per read.
