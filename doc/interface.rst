=========================
Baseline-FCE interface
=========================

This document specifies what is seen at the ports of the top (``fce``) and of
the cluster partition (``fce_cluster``), and the register map behind the
AHB-Lite port. The design behind the ports is described in the *Baseline-FCE
specification*.

Every budget below is the maximum input or output delay in ``func`` mode,
counted from the mean clock arrival at the level's own registers. Minimum
delays are 0 ns. In ``shift`` mode every port has 25% of the 40 ns period
(10 ns) on each side. In ``func`` mode the test pins keep 25% of their own
clock's period, although ``scan_en`` and ``test_mode`` are held low. Every top
input is driven by an ``sg13g2_buf_4`` and
every top output carries 20 fF, which stands for an adjacent block's port
buffer. The partition uses the same driver and load.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 7 11 39

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - 
     - fail and report clock, 6.666 ns (150 MHz; 7.5 ns up to release 2.0.1)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - 
     - ``clk`` domain reset, active low
   * - ``fail_valid``
     - in
     - 4
     - ``clk``
     - west
     - 3.0 ns in
     - lane n valid in bit n
   * - ``fail_data``
     - in
     - 128
     - ``clk``
     - west
     - 3.0 ns in
     - lane n raw (scrambled) fail word in bits 32n+31:32n
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - 4.1 ns out
     - a record is offered
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - 4.1 ns out
     - the offered record, in the record format
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - 4.1 ns in
     - the DMA neighbor takes the record
   * - ``hclk``
     - in
     - 1
     - 
     - east
     - 
     - AHB clock, 10 ns. It may run slower, never faster, and may stop
       while ``hresetn`` is low (see `Resets and the ports`_). The bound of
       20 ``hclk`` cycles on a transfer holds at the nominal clocks.
   * - ``hresetn``
     - in
     - 1
     - async
     - east
     - 
     - ``hclk`` domain reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     - 
     - ``hclk``
     - east
     - 4.5 ns in
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - ``hclk``
     - east
     - 4.5 ns out
     - AHB-Lite slave outputs, ``hresp`` one bit (0 OKAY, 1 ERROR)
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - 
     - scan shift enable, also holds every clock gate open
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - 
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     - 
     - south
     - 
     - scan chain inputs, see `Scan chains`_
   * - ``scan_out``
     - out
     - 22
     - 
     - south
     - 
     - scan chain outputs

In ``func`` mode ``scan_en`` and ``test_mode`` must be low. ``rst_n`` and
``hresetn`` are asynchronous and carry no budget.

Fail lanes
----------

A fail lane has no ready. Each ``clk`` cycle in which ``fail_valid[n]`` is high
carries one fail on lane n. The fail is taken when ``ENABLE`` is set and
ignored otherwise, and every fail taken is counted in ``FAILSn``. The lane
descrambles the raw word with its permutation. Descrambled bit i is the raw bit
that field i mod 6 of ``PERMn_k``, k = i / 6, selects. A fail that finds no
room is dropped inside the block and counted in ``DROPPEDp`` (p = n), never
refused at the port.

A fail finds no room only when its partition's reports come faster than the
spine takes them, in a burst larger than those given in the *Baseline-FCE
specification*, section Report bursts, or in a stall of ``rpt_ready`` that
outlasts the drain.

Report stream
-------------

``rpt_valid``, ``rpt_data`` and ``rpt_ready`` form a standard valid/ready
stream on ``clk``.

* A record is transferred at a ``clk`` edge at which ``rpt_valid`` and
  ``rpt_ready`` are both high.
* Once ``rpt_valid`` is high, it and ``rpt_data`` stay unchanged until the
  record is taken. ``rpt_valid`` never depends on ``rpt_ready`` in the same
  cycle.
* ``rpt_ready`` may be high without ``rpt_valid`` and may fall at any time.
* One record a cycle can be sustained while ``rpt_ready`` stays high.
* Records of one partition leave in the order that the partition sent them.
* Between partitions the spine serves its queues round robin in ascending
  partition order with wrap-around. Each turn starts after the partition
  served last and skips queues that are empty, and the port gives the records
  in the order served. Partitions that all have records waiting therefore take
  turns record by record. While partitions 0, 2 and 3 flush full stores, for
  example, the sites at the port run 0, 2, 3, 0, 2, 3.
* No record is ever lost or repeated between a partition and the port, however
  long ``rpt_ready`` stays low.
* ``rpt_valid`` is low while the ``clk`` domain is in reset, and falls
  asynchronously when ``rst_n`` asserts. A record offered at that moment is
  withdrawn.
* With the spine idle, a record reaches ``rpt_valid`` six cycles after it
  leaves its partition. The top can hold 3 records in each spine queue, 1 in
  the drain's write register, 256 in the drain macros, 2 in the read pipeline
  and 4 in the output FIFO.

Every record has even parity (bit 63 is the XOR of bits 62:0), unless it was
read from the store with a bit error, in which case it is reported as read and
counted in ``PARITYp``.

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - parity, the XOR of bits 62:0
   * - 62:61
     - site, the partition (and lane) number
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

A record never leaves the 256 by 256 tile (bank, ``row[15:8]``,
``col[11:8]``) of the fail that opened it. Its box contains every fail it
counts. The fail word is ``{bank[3:0], row[15:0], col[11:0]}``, bank in bits
31:28.

AHB-Lite port
-------------

The port is an AHB-Lite slave on ``hclk``. ``haddr[11:2]`` selects a 32-bit
register. ``haddr[1:0]``, ``hsize``, ``hburst``, ``hprot`` and ``hmastlock``
are ignored, so every access is a whole-word access. A byte or halfword write
writes all 32 bits of ``hwdata``, and software must use word accesses.

* A transfer is an address phase with ``hsel``, ``hready`` and ``htrans`` of
  NONSEQ or SEQ. Every beat of a burst is handled as a single transfer.
* IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait OKAY.
* ``hreadyout`` is high while ``hresetn`` is low, whatever ``hready`` does, as
  AHB-Lite asks of a slave in reset. This holds in a system with this block as
  the only slave, where ``hready`` is ``hreadyout`` itself, and from an
  unknown start in a four-state simulation.
* Every transfer goes through the handshake to the ``clk`` domain and has wait
  states (``hreadyout`` low with ``hresp`` 0) until the acknowledge returns. At
  the nominal clocks an isolated transfer takes 5 to 7 wait states, depending
  on the phase of the two clocks and on a synchronizer that resolves late. A
  transfer whose address phase overlaps the previous data phase takes 7 to 9,
  because it waits for the previous acknowledge to fall. A
  testbench must not depend on an exact count. With both clocks at their
  nominal periods every transfer ends within 20 ``hclk`` cycles of its address
  phase.
* A read returns its data on ``hrdata`` in the last cycle of its data phase,
  the one with ``hreadyout`` high. At other times ``hrdata`` holds the word of
  the last completed transfer (for a write, the register's old value), or 0
  after an ``hclk`` reset. An ERROR transfer leaves ``hrdata`` as it was.
* ``hwdata`` is taken during the data phase, while the master holds it.
* An ERROR is one or more wait states with OKAY, then one cycle with
  ``hresp`` 1 and ``hreadyout`` 0, then one cycle with ``hresp`` 1 and
  ``hreadyout`` 1. A
  transfer ends with ERROR only while the ``clk`` domain is in reset (see
  `Resets and the ports`_), and an ERROR transfer has no effect.
* An unmapped address reads 0 and ignores writes, with the usual wait states
  and OKAY.
* A write to a read-only register is ignored, with OKAY.

Scan chains
-----------

Bit ``4p+c`` of ``scan_in`` and ``scan_out`` (p = 0 to 3, c = 0 to 3) is chain
c of partition p. Bits 16 to 20 are the top's own ``clk`` chains and bit 21 is
its ``hclk`` chain. No chain holds more than 700 flops, none mixes ``clk`` and
``hclk``, and none ends on the first stage of a synchronizer. In ``shift`` mode
(``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz from the tester
and every clock gate is open. In the RTL, ``scan_out[21:16]`` are tied low
until the layout stitches the top's chains.

Partition ports
===============

``fce_cluster`` is instantiated four times (``u_cluster0`` to ``u_cluster3``).
All its ports are on the south edge. Every output comes from a flop, and every
input goes to a flop, except ``fail_data``, whose set index also drives the
store macros' port A address in the same cycle. Each budget splits one cycle between the top
and the partition, counted from the mean clock arrival at the registers. At 6.666 ns they are
release 2.0's budgets at 7.5 ns scaled by the period ratio, so both sides give up the 0.834 ns
in proportion.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 11 50

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - partition clock, pin at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 3.55 ns in
     - reset, already synchronized in the top, asserted asynchronously,
       release timed as recovery
   * - ``fail_valid``
     - in
     - 1
     - ``clk``
     - 3.1 ns in
     - a fail from the lane register (L1)
   * - ``fail_data``
     - in
     - 32
     - ``clk``
     - 3.1 ns in
     - descrambled fail word, which also drives the set index to port A
   * - ``cfg_radius``
     - in
     - 4
     - ``clk``
     - 4.0 ns in
     - merge radius, 0 to 15
   * - ``cfg_enable``
     - in
     - 1
     - ``clk``
     - 4.0 ns in
     - ``ENABLE``, the partition takes fails only while its copy is set
   * - ``cfg_flush``
     - in
     - 1
     - ``clk``
     - 4.0 ns in
     - one-cycle pulse, starts a flush unless one is running
   * - ``cfg_site``
     - in
     - 2
     - ``clk``
     - 4.0 ns in
     - partition number, tied in the top (``u_clusterN`` gets N)
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - 4.0 ns out
     - a record is sent in this cycle
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - 4.0 ns out
     - the record sent
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - 4.0 ns in
     - credit from the spine queue, see below
   * - ``evt_open``, ``evt_merge``, ``evt_promote``, ``evt_report``,
       ``evt_drop``, ``evt_parity``
     - out
     - 1 each
     - ``clk``
     - 4.0 ns out
     - one-cycle pulse per event, at most one of each per cycle
   * - ``flush_busy``
     - out
     - 1
     - ``clk``
     - 4.0 ns out
     - a flush is running
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - 
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - 
     - 
     - chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - 
     - 
     - chains 0 to 3, tied low in the RTL

The budgets give the top the larger share of each cycle, because its side of
every path crosses the spine. The lane gets the most, since P3's pins are
about 2.8 mm from L1, and the partition keeps 3.75 ns for the set index to
reach the far macro's address. The other ports leave the partition about 2.75
ns between its pin and its flop.

Report link to the spine
------------------------

The partition registers ``rpt_ready``. It may drive ``rpt_valid`` high in cycle
t only when ``rpt_ready`` was high in cycle t-2. Every cycle with ``rpt_valid``
high transfers exactly one record, and there is no handshake within the cycle.
``evt_report`` is high in exactly the cycles in which ``rpt_valid`` is high.

The spine's queue for the partition holds three records and drives
``rpt_ready`` from a flop. It raises ``rpt_ready`` only when its records, plus
the records that the two previous readies may still bring, less the pop
already granted for the next cycle, leave room for one more. A record launched
under an earlier ready therefore always fits. When the arbiter serves only
this queue and the drain has room, ``rpt_ready`` stays high and the partition
sends one record every cycle.

Events and flush status
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pulse
     - when
   * - ``evt_open``
     - a fail opened a new record in C4
   * - ``evt_merge``
     - two hot records were merged
   * - ``evt_promote``
     - a record was promoted back into the hot array from the victim buffer or
       from the store
   * - ``evt_report``
     - a record was sent (the same cycle as ``rpt_valid``)
   * - ``evt_drop``
     - a fail was dropped, because no hot entry was free and the victim buffer
       was full, or because it arrived during a flush. A fail that arrives
       during a flush travels on as a drop token and is counted when the token
       reaches C4, at the same time as a fail dropped in C4 would be.
   * - ``evt_parity``
     - a record read out of the store for the report queue failed its parity
       check

``flush_busy`` rises two cycles after the ``cfg_flush`` pulse and falls in the
second cycle after the last record's ``rpt_valid`` cycle, once the walk is done
and the report queue is empty. ``evt_parity`` is high in the cycle after a bad
record enters the report queue, which is before the record is sent.

After reset the first record can be sent two cycles after ``rpt_ready`` rises,
because the partition registers it.

Registers
=========

Every register is 32 bits wide and lives in the ``clk`` domain. Bits not listed
read 0 and ignore writes. The address is the byte address on ``haddr``.

.. list-table::
   :header-rows: 1
   :widths: 17 15 7 13 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``, lanes take fails while set. [1] ``FLUSH``, writing 1
       starts a flush in every partition, reads 0. [2] ``CLEAR``, writing 1
       clears every counter and ``DRAIN_HWM``, reads 0.
   * - 0x004
     - ``STATUS``
     - RO, [5] W1S
     - 0x00000010
     - [3:0] bit p is ``flush_busy`` of partition p. [4] ``DRAINED``, no
       record is held between the spine queues and the report port, see
       `Drain status`_. [5] ``INIT`` (release 2.0.1), 0 after any ``clk``
       domain reset, writing 1 sets it and writing 0 leaves it, see `Drain
       status`_. In release 2.0 bit 5 reads 0 and takes no write.
   * - 0x008
     - ``RADIUS``
     - RW
     - 0x00000000
     - [3:0] merge radius
   * - 0x100 + 0x20n + 4k
     - ``PERMn_k``
     - RW
     - see below
     - lane n (0 to 3), register k (0 to 5). Field j in bits 5j+4:5j selects
       the raw bit for descrambled bit 6k+j. Fields j = 0 to 5 for k = 0 to 4,
       and j = 0 to 1 (bits 30 and 31) for k = 5.
   * - 0x200 + 4n
     - ``FAILSn``
     - RO
     - 0x00000000
     - fails taken on lane n while ``ENABLE`` was set
   * - 0x220 + 0x20p
     - ``OPENEDp``
     - RO
     - 0x00000000
     - records opened in partition p
   * - 0x224 + 0x20p
     - ``MERGEDp``
     - RO
     - 0x00000000
     - merges in partition p
   * - 0x228 + 0x20p
     - ``PROMOTEDp``
     - RO
     - 0x00000000
     - promotions from the victim buffer or the store
   * - 0x22C + 0x20p
     - ``REPORTEDp``
     - RO
     - 0x00000000
     - records sent by partition p
   * - 0x230 + 0x20p
     - ``DROPPEDp``
     - RO
     - 0x00000000
     - fails dropped in partition p, for lack of room or during a flush. Every
       fail that lane p takes and that ends in no record is counted here.
   * - 0x234 + 0x20p
     - ``PARITYp``
     - RO
     - 0x00000000
     - parity errors on records read out of partition p's store
   * - 0x2A0
     - ``DRAIN_HWM``
     - RO
     - 0x00000000
     - [8:0] highest number of records written into the two drain macros and
       not yet read (0 to 256). A record in the write register, the read
       register or the output FIFO is not counted. A read sees a new maximum
       from the second cycle after the macro write.

Every other word in 0x000 to 0xFFC is unmapped, for example 0x00C to 0x0FC,
offsets 0x18 and 0x1C of each lane's and each partition's block, 0x180 to
0x1FC, 0x210 to 0x21C, and 0x2A4 onward.

The counters are 32 bits and wrap. ``FAILSn`` counts at the lane register.
The partition counters count the partition's event pulses. ``REPORTEDp`` counts
records as they leave the partition, not as they leave the block.

The permutation resets to the identity (field j of ``PERMn_k`` holds 6k+j).

.. list-table:: Permutation reset values, the same for every lane
   :header-rows: 1
   :widths: 30 30 40

   * - register
     - reset
     - fields
   * - ``PERMn_0``
     - 0x0A418820
     - 0, 1, 2, 3, 4, 5
   * - ``PERMn_1``
     - 0x16A4A0E6
     - 6 to 11
   * - ``PERMn_2``
     - 0x2307B9AC
     - 12 to 17
   * - ``PERMn_3``
     - 0x2F6AD272
     - 18 to 23
   * - ``PERMn_4``
     - 0x3BCDEB38
     - 24 to 29
   * - ``PERMn_5``
     - 0x000003FE
     - 30, 31

Register timing
---------------

The ``clk`` side makes each access in one ``clk`` cycle, the access cycle. A
write takes effect at the end of it, and a read returns the values held during
it. Counting from the access cycle a:

* ``ENABLE`` applies to fails on the pins from cycle a+1. Fails already taken
  complete normally.
* ``FLUSH`` reaches the partitions as a ``cfg_flush`` pulse in cycle a+1, and
  ``STATUS`` shows them busy from cycle a+4. A flush of an empty partition
  takes about 265 cycles. ``flush_busy`` falls when the partition's last record
  has left the partition, and that record still has to pass the spine and the
  drain. Software polls ``STATUS`` until it reads 0x00000010, and the flush's
  records have then left the block (see `Drain status`_).
* A ``PERMn_k`` write applies to fails on the pins from cycle a+1.
* A ``RADIUS`` write reaches the partitions' copies at the end of cycle a+1.
  Fails on the top's pins from cycle a on are grown with the new radius, and
  merge checks use it from cycle a+2.
* A partition event pulse in cycle t is counted at the end of cycle t+1 and
  can be read from cycle t+2. A fail that L1 takes at the end of cycle t is
  counted at the end of cycle t+2.
* ``CLEAR`` clears at the end of cycle a+1. Events pulsed up to and including
  cycle a are lost, and events from cycle a+1 on are counted.
* ``STATUS`` shows ``flush_busy`` one cycle late, and ``DRAINED`` as it
  stands in the access cycle.

Drain status
------------

``DRAINED`` (``STATUS[4]``, added in release 1.1) is 1 when no record is held
in a spine queue, the drain's write register, the drain macros, a macro read
in flight, the read register or the output FIFO, and ``rpt_valid`` is low. It
is decoded from flops without a register of its own, so a read sees it in the
access cycle, one cycle fresher than ``flush_busy``. Software relies on one
rule:

A ``STATUS`` read after the access cycle of a ``FLUSH`` write that returns
every ``flush_busy`` 0 and ``DRAINED`` 1 comes after the DMA neighbor has taken
every record of that flush (``rpt_valid`` and ``rpt_ready`` high), provided
that no ``clk`` domain reset came after the write.

The cycle in which a partition sends its last record, t, is the only one in
which the record is in none of the places above. ``STATUS`` still shows the
partition busy then, because ``flush_busy`` falls in cycle t+2 and the register
is one cycle late. Two accesses are always more than four cycles apart, so a
read after the ``FLUSH`` write already sees the partitions busy. The table
follows the last record of a flush with the stream free and the spine otherwise
idle, giving what a read with its access cycle in each cycle returns (p is the
partition).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - last record
     - ``STATUS`` read in this cycle
   * - t
     - on the partition's report port
     - bit p set, ``DRAINED`` 1 if nothing else is held
   * - t+1
     - spine queue
     - bit p set, ``DRAINED`` 0
   * - t+2
     - drain write register (``flush_busy`` has fallen)
     - bit p set, ``DRAINED`` 0
   * - t+3
     - drain macros, read issued
     - 0x00000000
   * - t+4
     - macro read in flight
     - 0x00000000
   * - t+5
     - read register
     - 0x00000000
   * - t+6
     - output FIFO head with ``rpt_valid`` high, taken at the end of the cycle
     - 0x00000000
   * - t+7
     - taken
     - 0x00000010

With ``rpt_ready`` low the record waits in the drain and every read from t+3
returns 0x00000000 until the cycle after the record is taken. Records that
evictions send outside a flush clear ``DRAINED`` in the same way.

A ``clk`` domain reset ends every flush and discards every record held, so
``STATUS`` then reads 0x00000010 although records of the flush never reached
the DMA neighbor. The register map of release 2.0 has no reset flag. Software sees the
reset from a register that it had set away from its reset value. ``ENABLE`` and
``RADIUS`` read 0 after the reset and every ``PERMn_k`` holds the identity
again. ``ENABLE`` is often written low with the ``FLUSH`` (see `Flush`_), so a
nonzero ``RADIUS`` or a permuted lane is the safer mark.

Release 2.0.1 adds a reset flag for this in ``STATUS[5]`` (``INIT``). It reads
0 after any ``clk`` domain reset (``rst_n``, or the pin itself in test mode)
and is set to 1 by a write to ``STATUS`` with bit 5 set, in the ``clk`` cycle
in which the register file takes the write. A write with bit 5 clear leaves
it, ``hresetn`` alone does not clear it, and the other bits of ``STATUS``
take no write. Software sets it once it has configured the block, and a read
of 0 afterwards shows that a ``clk`` domain reset came in between. A driver
that never writes the bit reads 0x00000010 at the end of every flush as
before, and a driver that sets it reads 0x00000030 at rest and tests bits 4:0.
The *Baseline-FCE specification* gives the change in section Metal-only ECO:
init flag (release 2.0.1).

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order is correct and a testbench must
accept both.

Store and hot array
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Two fails of one lane to the same set in consecutive cycles
     - The second sees every update of the first, as if the fails were handled
       one at a time in lane order. Updates reach the next fail one cycle after
       the first leaves C4.
   * - A lookup whose read meets a victim write to the same set and way in its
       C1, C2 or C3 cycle (including a port A read and a port B write at one
       edge)
     - The newest such write replaces the word read. The lookup sees the store
       as if the write had landed before the read.
   * - A fail covered by several hot entries
     - The lowest-numbered one is extended. The entries touch, and the merge
       unit joins them later.
   * - A fail covered by a hot entry and by a victim or a store record
     - The hot entry is extended. The victim or store record stays where it is.
   * - A fail covered by several victims
     - The lowest-numbered victim entry is promoted.
   * - A fail covered by both store ways
     - Way 0 is taken. The record in way 1 stays in the store.
   * - A fail covering a victim whose write has not issued
     - The victim is promoted back, extended, and never written.
   * - A fail covering a victim whose write issues in the same cycle
     - The write goes ahead, but the slot's valid bit is left clear. The
       victim is promoted back, extended.
   * - A fail covering a victim whose eviction read issues in the same cycle
     - The victim is promoted back. The old record that the eviction read is
       reported, and the slot stays free. That way's port B takes no other
       command in the cycle that the write would have used.
   * - Two victims of one set that can start in the same cycle (the oldest
       waiting one and the one displaced in that cycle)
     - Both start, on different ways. The older takes a free way or evicts,
       and the younger writes the other way if it is free or evicts it if not.
       At most one of the two evicts.
   * - A victim whose set's only free way has its port B busy in the next
       cycle (the write of an eviction)
     - The victim waits one cycle and starts beside the next displaced
       victim.
   * - A promotion from the store and an eviction read of the same slot in the
       same cycle
     - The promotion wins. The eviction reports nothing and writes its victim
       into the freed slot in the next cycle.
   * - A fail that hits a stored record R in C3 a few cycles before or after
       an eviction for victim V picks R's set
     - Free. If the eviction read of R's slot issues first, R is reported and
       the fail is handled as a store miss. If the promotion comes first, R
       joins the hot array with the fail, and the eviction takes the freed
       slot or the other way. Which slot the eviction takes follows the
       alternation between the ways. Either way R is never reported twice and
       V is always kept.
   * - A C3 hit whose slot is read out by an eviction, or cleared by the
       previous fail's promotion, before C4
     - The hit is void, and the fail is handled as a store miss. It opens a new
       record unless the hot array or the victim buffer covers it. The old
       record leaves as a report, or is already in the hot array.
   * - A fail that needs a new entry while no hot entry is free and the
       victim buffer is full
     - A victim slot counts as free when its write issues in the same cycle or
       when this fail promotes its victim. Without such a slot the fail is
       dropped and counted. A hot hit and a victim hit are never dropped. While
       evictions find report credits the buffer holds at most two victims at
       one displacement a cycle, so this takes back-pressure or a report
       burst.
   * - A merge whose pair is written by the loop in the same cycle
     - The merge waits and is checked again.
   * - A stored record with a parity error
     - It is never hit. It is reported as read, and counted in ``PARITYp``,
       when an eviction or a flush reads it out.

Flush
-----

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Fails on the top's pins up to the access cycle a of the ``FLUSH``
       write
     - They complete normally, and their records are part of the flush.
   * - Fails on the top's pins from cycle a+1 until ``flush_busy`` falls
     - Counted in ``FAILSp`` and ``DROPPEDp`` and in no record.
   * - Victims waiting when the flush starts
     - They may still be written into the store until the pipeline has drained
       and port B is idle. What is left in the buffer after that is reported
       straight from the buffer. Either way each leaves once.
   * - Evictions in flight when the flush starts
     - They complete, and their old records are reported.
   * - Merges owed when the flush starts
     - They are finished before any hot entry is sent.
   * - Order of the flush's records
     - Free. Within a partition the RTL sends hot entries (lowest first), then
       victims (lowest first), then the store walk (set 0 to 255, way 0 before
       way 1), interleaved with any eviction reports still in flight.
   * - ``FLUSH`` written while a partition is flushing
     - That partition ignores it. A partition that has finished starts a new
       flush.
   * - ``FLUSH`` written with ``ENABLE`` set
     - Fails that arrive during the flush are dropped and counted. Write
       ``ENABLE`` low in the same write to stop taking fails instead.
   * - Report stream stalled during a flush
     - The flush waits. ``flush_busy`` stays high until every record has left
       the partition, ``DRAINED`` stays low until the DMA
       neighbor has taken them, and no record is lost.

Every record that exists when a flush starts, and every record that the fails
still in the pipeline create, leaves its partition exactly once before
``flush_busy`` falls. Take a partition that was empty when the counters were
last cleared (right after a reset or a flush). After its next flush, with no
count saturated, the counts of the records that partition p has reported since
the clear add up to ``FAILSp - DROPPEDp``, and ``OPENEDp`` equals ``MERGEDp +
REPORTEDp``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - A counter read while it counts
     - The read returns the counter as it stands in the access cycle, a single
       coherent 32-bit value. Different counters are read in different
       accesses, so compare them only with the traffic stopped.
   * - ``CLEAR`` and a counting event in the same cycle
     - ``CLEAR`` wins and the event is not counted (see `Register timing`_).
   * - ``CLEAR`` and the drain filling
     - ``DRAIN_HWM`` is 0 after the clear and then follows the occupancy again.
   * - ``PERMn_k`` written while fails flow
     - Each write changes six fields at once, from the next cycle on. A lane
       that is reprogrammed one register at a time may, between the writes,
       map two output bits to the same input. Clear ``ENABLE`` while
       reprogramming a lane to avoid that.
   * - ``RADIUS`` written while fails flow
     - Fails on the top's pins from cycle a on, and merge checks from cycle
       a+2, use the new radius. A fail that was already further down the
       pipeline was grown with the old one. Records keep their
       boxes, and no fail is lost or counted twice, but the grouping of fails
       near the change depends on the timing. Change ``RADIUS`` with the lanes
       idle to get repeatable records.
   * - ``ENABLE`` cleared while fails flow
     - Fails on the pins from the next cycle are ignored and not counted.
   * - ``FLUSH`` and ``CLEAR`` in one write
     - Both happen. The counters clear at the same edge at which the flush is
       requested, so ``REPORTEDp`` counts every record of that flush and the
       other counters start again from 0.

Resets and the ports
====================

What each reset does on its own is described in the *Baseline-FCE
specification*. At the ports it looks as follows. Each reset must be held for
at least four periods of the slower clock (40 ns), and the two may be asserted
and released in any order.

Several registers sit behind clock gates and take their asynchronous reset
only when the synchronized reset falls. A simulation must therefore start each
reset high and then drive it low (or start the flops at random), since a reset
that is low from time zero never gives them that edge.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Fails while ``rst_n`` is low, and after it rises
     - Ignored and not counted. ``ENABLE`` is 0 after the reset, so the lanes
       take fails again only once software has set it.
   * - Report port while ``rst_n`` is low
     - ``rpt_valid`` is low and ``rpt_ready`` is ignored. Records held inside
       the block are lost.
   * - ``rst_n`` during a flush, and ``STATUS`` after it
     - The reset ends every flush and discards the records held. The first
       read served afterwards finds ``STATUS`` at 0x00000010, with no
       partition busy (see `Drain status`_).
   * - An AHB transfer while the ``clk`` domain is in reset
     - Two-cycle ERROR, no effect.
   * - An AHB transfer right after ``rst_n`` rises
     - ERROR. The ``clk`` domain leaves reset at the second rising ``clk``
       edge after ``rst_n`` rises, and the bridge learns of it at the fourth
       rising ``hclk`` edge after that, about 37 to 54 ns in all at the
       nominal clocks (one to two ``clk`` periods and three to four ``hclk``
       periods). A transfer whose address phase is at that fourth edge or later
       is served normally and reads the reset values.
   * - An AHB transfer in flight when ``rst_n`` asserts
     - The reset flag reaches the bridge's logic two ``hclk`` edges after
       ``rst_n`` falls, and the first ERROR cycle starts at the third. If the
       transfer's acknowledge reaches the bridge no later than the flag, the
       transfer ends OKAY. A read then returns the word read before the reset, and a
       write took effect before the reset cleared it. Otherwise the transfer
       ends with ERROR and has no effect. Either way the registers hold their
       reset values afterwards.
   * - AHB port while ``hresetn`` is low
     - ``hreadyout`` high, ``hresp`` OKAY, ``hrdata`` 0, whatever ``hready``
       does. The master keeps ``htrans`` IDLE.
   * - An AHB transfer in its data phase when ``hresetn`` asserts
     - The data phase is lost with the master's reset, and ``hreadyout`` goes
       high. The register access is made once if the ``clk`` side has already
       seen the request, and never otherwise.
   * - An AHB transfer in the first cycles after ``hresetn`` rises
     - The address phase is kept although the bridge's own reset is still held
       by its synchronizer. That reset releases at the second rising ``hclk``
       edge at which ``hresetn`` is high, and the bridge sees the acknowledge
       low two edges later. A transfer whose address phase is at any of the
       first four such edges therefore starts its handshake, and completes
       with OKAY, at the same edges as a transfer at the fourth edge would
       without the reset. ``hreadyout`` stays low until then, so a transfer at
       the first edge has three wait states more.
   * - Fails and reports during ``hresetn``
     - Not affected. The registers keep their values, ``INIT`` included.
   * - ``hclk`` stopped while ``hresetn`` is low
     - Allowed. The ``clk`` domain does not need ``hclk``, so the registers,
       the fail lanes and the report stream are not affected. ``hclk`` must
       run again for the last four of its periods before ``hresetn`` rises.
   * - A write that sets ``INIT`` in flight when ``rst_n`` asserts (release
       2.0.1)
     - As for any write in flight: if it ended OKAY it took effect before the
       reset, which then clears ``INIT``. Either way ``INIT`` reads 0 after
       the reset, so the flag never hides a reset that came after the write
       was issued.
