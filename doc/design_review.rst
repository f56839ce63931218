============================
Baseline-FCE design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and each finding below comes with
the case that fails. Findings R1 to R12 are from that review. S1 to S4 are from
a second review of the revised plan. Every fix is now part of the
*Baseline-FCE specification*.

Testbench runs are named by their ``+test=`` argument. The Murphi models run
with ``make model``, in CI. Layout runs have their records in ``runs/``. At
release 1.0 every finding below is covered as its last column says, and none
is open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 0 opens a record every cycle against a full store, so one report
       leaves per cycle. A victim stayed searchable until the lookup that read
       its set had left C4, five cycles in all, and four entries then take
       only 0.8 fails a cycle.
     - high
     - A victim leaves the buffer when its write issues. C3 compares the port
       B writes of the last three cycles of each way instead.
     - ``store`` (one new record per cycle per lane against a full store, no
       drops), store pipeline model
   * - R2
     - Set S holds R0 and R1, and fail F hits R1 in C3. While F promotes R1 in
       C4, an eviction for victim V reads R1 out of way 1. R1 is then both
       reported and hot, and a cycle later the promotion's clear and V's write
       land on one edge.
     - high
     - An eviction clears the slot's valid bit when its read issues, and C4
       promotes only from a slot that is still valid. A promotion beats an
       eviction read of the same slot, and the eviction then writes V into the
       freed slot.
     - ``race``, store pipeline model
   * - R3
     - Nine clusters interleave on one lane with eight hot entries. Cluster k
       is displaced at t-1, and its next fail reaches C4 at t, when its only
       match is the victim whose write issues at t. With no victim outcome a
       second record opens, and every cluster ends up split in two.
     - high
     - A fail that covers a victim promotes it back, extended, and its write is
       cancelled, or turned into a clear of the valid bit when it issues in the
       same cycle.
     - ``hot`` (``HOT_ENTRIES`` + 1 and 13 interleaved clusters, one record
       each), store pipeline model
   * - R4
     - A column of fails at column 100, rows 0 to 199, is interleaved with
       eight other clusters. Under an index of 64-row regions the fail at row
       64 reads another set, misses the stored record and opens a second one,
       and again at rows 128 and 192.
     - high
     - The store is indexed by bank and an aligned 256 by 256 tile, and a
       record never leaves its tile. A cluster across a tile edge gives two
       records, which the specification states with its reason.
     - ``tiles`` (displaced and revisited inside one tile, and across a tile
       edge)
   * - R5
     - With one register per partition in the spine, and ``rpt_ready``
       registered in the partition, P0 still sees the previous cycle's ready
       when the arbiter serves another partition, and sends a record that the
       spine cannot take. Waiting for a registered empty flag halves the rate.
     - high
     - A three-entry queue per partition in the spine drives ``rpt_ready``
       from a flop, with the two-cycle credit rule at the partition.
     - ``store`` (a flush of all four partitions at once, every record once,
       and one partition evicting one record per cycle)
   * - R6
     - With ``rpt_ready`` low, the report queue full and four victims waiting,
       the flush walked the hot array and the store but not the victim buffer,
       and fails still in C1 to C3 opened entries in slots already sent. The
       leftovers came out with the next test's reports.
     - high
     - The flush stops taking fails at C1, waits until C1 to C4 are empty,
       then sends the hot entries, then the victims, then walks the store.
       ``flush_busy`` falls after all of them. A flush requested during a flush
       is ignored.
     - ``flush`` (drain stalled, victims waiting, every fail in exactly one
       record), store pipeline model
   * - R7
     - A: ``rst_n`` is released at 0 ns, the ``hclk`` copy of its state clears
       at 10.1 ns, but the ``clk`` domain leaves reset only at 14.9 ns, so an
       access at 10.1 ns is taken while the registers are in reset. B: a short
       ``hresetn`` drops the request while the ``clk`` side holds its
       acknowledge for three more edges, so the first access after the reset
       meets the old acknowledge and completes with stale data.
     - high
     - The bridge's reset flag comes from the ``clk`` domain's synchronized
       reset, set asynchronously and cleared through two ``hclk`` flops, and is
       a listed crossing. After its own reset the bridge waits for the
       synchronized acknowledge to be low. Every reset lasts at least four
       periods of the slower clock.
     - ``resets`` (each reset alone in mid-traffic, an access in the first
       cycle after each), bridge model
   * - R8
     - Every sink was planned at 3.8 ns while the neighbors balance to 5.1 ns.
       The report outputs then leave 1.3 ns early and fail hold at the DMA flop
       by about 0.8 ns, and the fail lanes lose 1.3 ns of their budget.
     - high
     - About 4.8 ns at every sink (3.0 ns in the top, 1.8 ns in the
       partition) with 0.4 ns of skew, the port registers at the late end.
     - ``scripts/check_clock`` and ``scripts/check_interface`` on the flat
       routed design, run ``checks-3`` (see also F1)
   * - R9
     - At radius 2, E1 is extended over three cycles until it overlaps E2, and
       the merged box also overlaps E3. The merged entry was not the one that
       C4 wrote, so nothing checked it, and overlapping records were reported
       apart.
     - medium
     - Every write to a hot entry, merges included, sets its check-pending
       bit, and the merge unit checks the newest pending entry every cycle.
     - ``hot`` (chain merge, back to back and spread out)
   * - R10
     - The two drain macros span 1.4 mm. With the read data registered at the
       pin edge, a two-entry output stage delivers two reports in three
       cycles. Taking the data straight to the east edge leaves 0.39 ns before
       skew and margin.
     - medium
     - The read data are registered at the macros' pin edge, and a four-entry
       output FIFO whose registered occupancy issues the reads feeds the port.
     - ``store`` and ``workload`` (one report per cycle with ``rpt_ready``
       high), and the drain's read path in the top's sign-off timing, run
       ``signoff-6``
   * - R11
     - The top's own cells (247,000 to 267,000 um²) start a 200 um spine at
       about 60% after the drain macros, and the outline freezes at RTL
       freeze.
     - medium
     - A 230 um spine and a 1,400 um partition within the same 1,650 um
       outline.
     - ``scripts/check_floorplan`` on every placement in CI, and
       ``scripts/check_utilization``, run ``checks-3``
   * - R12
     - The macros need 1.00 to 1.06 ns of hold on data and address at the slow
       corner against 0.38 ns of flop clock to output. A later macro clock
       would need 0.67 to 0.71 ns of lag plus 0.4 ns of flop skew, over the
       0.7 ns limit.
     - medium
     - No late macro clock. About two delay cells on each of the 954 driven
       macro inputs, counted when the bands are sized.
     - hold slack at both corners in runs ``signoff-5`` and ``signoff-6``,
       and the band sizing in ``place-floorplan.rst``
   * - S1
     - Victim V is written into a free slot of set S in the C3 cycle of fail F,
       whose port A read took the slot's old word. C3 counts the slot as valid
       because of V's write but compares the old word. If that stale or
       undefined word covers F, F promotes it: a record that had already left
       comes back, and V's valid bit is cleared, so V is lost.
     - high
     - In C3 the newest port B write to the same set and way, including one
       issued in that same cycle, replaces the word read from the macro before
       the compare.
     - ``race`` (stale store hit, and the model's shorter form, a victim
       written into a free way), store pipeline model.
   * - S2
     - A: the bridge's reset flag is set asynchronously to ``hclk`` and was read
       by several ``hclk`` flops at once, which can disagree in one cycle, for
       example a state change to ERROR while the request stays high. B: the
       ``clk``-side read data register was reset by ``rst_n``, so a read
       whose acknowledge is already in the synchronizer when ``rst_n`` asserts
       completes OKAY with zeros.
     - medium
     - The flag passes two more ``hclk`` flops before any ``hclk`` logic reads
       it. The ``clk``-side read data are held in flops without reset.
     - ``resets``, bridge model
   * - S3
     - A fail in C4 extends E1 into touching E2 just before a flush starts.
       With only C1 to C4 empty as the condition, the flush sends E1 and E2 as
       two records while their merge is owed, or while the merge unit holds
       the pair it is about to join. A merge that then goes ahead counts a
       record that has already been sent a second time.
     - high
     - A flush sends hot entries only when C1 to C4 are empty, no
       check-pending bit is set and the merge unit holds no pair.
     - ``hot`` (a flush right behind a merging fail), store pipeline model
   * - S4
     - An AHB transfer starts in the first ``hclk`` cycle after ``hresetn``
       rises, while the bridge's synchronized reset is still asserted. Its
       address phase was lost and the data phase completed with OKAY, so a
       write had no effect and a read returned 0.
     - medium
     - The address phase is captured in flops without reset, and
       ``hreadyout`` is held low for it until the synchronized reset releases.
       The transfer then completes normally.
     - ``resets`` (an access in the first cycle after ``hresetn`` rises),
       bridge model

Layout review
=============

Findings F1 to F7 come from a reading of the routed layout of ``route-12``, its constraints, its
clock record and its integration notes. The fixes are in the layout of ``route-13``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The lane registers were clocked at 4.64 to 4.68 ns and the report
       registers at 4.52 to 4.66 ns, 0.45 ns ahead of the neighbors' 5.1 ns.
       With the DMA flop at 5.1 ns, ``rpt_ready`` missed setup into the head
       register by 0.40 ns, the lanes lost 0.35 ns and the report outputs
       missed hold by 0.24 ns.
     - high
     - The whole tree is lifted from its root chain, the top's delay is
       trimmed to a mean of 4.96 ns, and the port registers sit at the top's
       mean. The lane and report ports are timed against a neighbor clock at
       5.1 ns.
     - ``scripts/check_clock`` (port registers within 4.9 to 5.1 ns) and
       ``scripts/check_interface``, run ``checks-3``; both failed on
       ``route-12`` (``clock-tree.rst``, ``interface.rst``)
   * - F2
     - ``rpt_ready`` took about 2.8 ns to the head register: 0.65 ns of hold
       delay on the port's own net and four buffers in series, each with eight
       loads.
     - high
     - The ready registers are no longer clocked after the mean from which the
       hold budget counts, the buffer chain is taken out and the cone rebuilt
       at the tree stage, and the port's buffer is kept so that hold delay goes
       behind the fan-out.
     - ``scripts/check_interface`` (at least 0.2 ns on every ``rpt_ready``
       path), run ``checks-3``, record ``interface.rst``
   * - F3
     - The top's insertion moved 0.5 ns between ``route-5`` and ``route-7``
       with the same settings.
     - medium
     - The tree builder no longer balances the partitions: scripted branches
       reach their pins, and two cells of the top's delay are sized to a
       planned mean once the tree stands.
     - ``clock-tree.rst`` (cause, trials, the partitions' pins fixed to
       0.01 ns), ``scripts/check_clock``
   * - F4
     - The layer capacitance was fitted to the layouts it was measured on, and
       the top's Metal3 and Metal5 moved by up to 5% between runs.
     - medium
     - The shares were not refitted for ``route-13``. Its correlation is
       measured as it stands.
     - ``scripts/check_rc``, run ``checks-3``
   * - F5
     - Random report traffic at 0.7 reports a cycle from all four partitions
       dropped fails in bursts, and the specification stated no burst that the
       block absorbs.
     - medium
     - The specification states the bursts (section Report bursts): 11
       reports back to back from each of four partitions, 260 records in the
       drain, a stall of 254 cycles at one report a cycle. Every dropped fail
       is counted in ``DROPPEDp``.
     - ``burst`` (at the bounds, no drop) and ``overrun`` (one beyond, every
       drop counted)
   * - F6
     - No stage could fix a routed layout.
     - low
     - A scripted ECO stage on the routed database (``make eco-cluster``,
       ``make eco-fce``).
     - ``eco-1.rst``
   * - F7
     - Only the top was shown, as abstracts.
     - low
     - The routed partition, the spine's global-route congestion and the
       worst paths of each level are committed.
     - ``doc/images``, ``signoff-5.rst``

The design review also found these sound: the record and fail
word fields and the 13-bit count, 532 M fails/s from four lanes at 133 MHz, the
latency of five register stages against six, the one-cycle visibility of the
C4 loop, eviction alternation between the ways, the true two-port macro, the
macro read time in C2 (about 6.2 ns of 7.5 ns), the 2.8 mm lane in C1, the C4
loop at 8 to 12 entries with both box edges in flops (5.5 to 6.2 ns), the pin
counts and pitch on every edge, TopMetal1 tracks for the crossings between
bands A and B, insertion to the farthest macro, macro hold at the fast corner,
and the IR drop at both levels with at least 72 um of TopMetal2 for ``VDD``.

Release 1.1 change review
=========================

The plan for release 1.1 adds ``DRAINED`` (``STATUS[4]``) to the signed-off top
by a functional ECO and brings the partition's timing view within its accuracy
bound. It was read against the requirements, the released interface, RTL and
flow, and findings E1 to E5 came from that reading. G1 to G4 came up while the
change was made and signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``DRAINED`` built from the named stores alone (queue counts, drain
       fill, read register, output FIFO) reads 1 at t+4 after a partition's
       last report, while the record is in the macro read, two cycles before
       ``rpt_valid`` rises. The partition's report port feeds the spine
       queues directly, so no cycle has the record between them.
     - high
     - ``DRAINED`` covers every stage from the spine queues to the pins
       through the drain's reservation count (write register, macros) and
       output count (read in flight, read register, output FIFO), and
       ``rpt_valid``. The one cycle that no count covers, the partition's
       last report itself, is covered by ``flush_busy``.
     - ``flush``: 14 flushes whose last record comes from partition 0, with
       a ``STATUS`` access at each cycle from t+1 to t+7, stream free and
       stalled then released, and a read while one other partition's queue
       alone holds a record. Every flush of every run ends on ``STATUS``
       0x00000010 and fails if a record is taken after that read.
   * - E2
     - A new way of writing the partition's views would change the top's
       stamps, rerun the top's layout and start the ECO from a layout that
       was never released.
     - high
     - The corrected views are written by their own rule into
       ``build/fce_cluster/views``. The rebuilt 1.0 (DEF, netlist, GDS and
       database of both levels, the partition's 1.0 views) is compared with
       the release run's checksums before the change starts, and a
       difference stops the build.
     - ``make eco-drained``, release run ``release-1.1``
   * - E3
     - New bench runs would take the bench over the sign-off's twelve runs.
     - medium
     - The new cases join the ``flush``, ``resets`` and ``regs`` runs. The
       flush helper no longer waits 16 idle cycles after a flush, and the
       stalled flush of the ``flush`` run is no longer followed by a second
       flush, so the patched bench simulates 128,316 cycles against 1.0's
       128,583.
     - the bench's twelve runs in sign-off of ``fce_drained``
   * - E4
     - The project's own top scripts read 1.0's products and would pass
       without seeing the change.
     - medium
     - The six top scripts take the top's products as options, print the
       files they read and count the change's cells, and ``make signoff``
       runs them on both tops.
     - run ``checks-5`` (bad inputs), release run ``release-1.1``
   * - E5
     - A flush with the stream stalled and then ``rst_n`` alone loses the
       records held, and the first ``STATUS`` read returns ``DRAINED`` 1 with
       no partition busy.
     - low
     - The interface states that a ``clk`` domain reset ends every flush and
       discards the records held, that the flush rule holds only with no such
       reset after the ``FLUSH`` write, and how software sees that a reset
       came.
     - ``resets``: ``rst_n`` alone in a stalled flush (the access in the first
       cycle after it ends in ERROR, ``STATUS`` then reads 0x00000010 and no
       record appears) and ``hresetn`` alone in a stalled flush (the access
       is served, ``STATUS`` reads 0x0000000F and the flush completes). In
       every run the first read after each ``clk`` domain reset is a
       ``STATUS`` read that must return 0x00000010.
   * - G1
     - Sign-off's layout reader cannot read the layout tool's database
       (a newer schema), so a ``[frozen]`` table that starts from
       ``6_final.odb`` cannot run.
     - low
     - ``[frozen]`` starts from 1.0's routed DEF, which is the same layout.
     - ``frozen`` of ``fce_drained``
   * - G2
     - Equivalence compares next states from every start state, not only
       reachable ones, so gates that skip ``head_valid_q`` (which the output
       count already implies) would fail it.
     - low
     - The gates compute the RTL's expression exactly.
     - ``equiv`` and ``rtl`` of ``fce_drained``
   * - G3
     - ``index_q[0]`` drives the 8 loads that the kit's Liberty allows, so a
       ninth load from the change fails the fanout check.
     - low
     - The change reads it behind the buffer that it drives.
     - ``electrical`` of ``fce_drained``
   * - G4
     - The corrected views are written on the partition's sign-off
       parasitics, so a build that signs off the tops first finds no views.
     - low
     - ``make signoff`` writes the views between the partition's sign-off and
       the tops'. The change's layout stage is timed on 1.0's views.
     - release run ``release-1.1``

Release 1.1 as released
=======================

Release 1.1 was read as a hand-off, and its release command was run once from a
fresh clone of its last commit with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``make signoff`` from an empty build folder stops at the synthesis of
       the patched RTL ("cannot read build/eco/drained/tree/rtl/fce_sync.sv").
       The rule for that synthesis lists the patched RTL as inputs, but its
       make include is read before the variable that names those files is
       set, so the list is empty and nothing makes the patched tree first.
     - high
     - Release 2.0 builds from ``rtl/`` alone, and the only source lists that
       rules read are set before any include. The release note gives the
       extra step that rebuilding 1.1 needs (``make eco-tree`` ahead of
       ``make signoff``), which was tried at 1.1's commit on this machine.
     - release run ``release-2.0``: exactly the README's command on a fresh
       clone with an empty build folder
   * - H2
     - The README's status said that ``make signoff`` from a fresh clone
       rebuilt and signed off release 1.1, while the release record showed
       that the layouts, the patched tree and its synthesis had first been
       made by their own targets.
     - low
     - The README's status says what was run, and the release record lists
       every command run in the clone, in order.
     - README status and the record of ``release-2.0``

Release 2.0 plan review
=======================

The plan for release 2.0 (the function of 1.1 laid out again with spare cells
for metal-only fixes, and the first such fix planned) was read against the
requirements, the released flow and records and the help of the sign-off
command. Its findings are numbered S1 to S4 within this section; they are not
the S1 to S4 of the second plan review above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops set ``dont_touch`` stop the clock-tree builder, which must
       move their clock pins onto new leaf buffers, and the chain stitch and
       hold repair in shift, which must connect and delay their scan inputs.
     - high
     - Spare flops are made before the chains are stitched and left free.
       Only spare gates, ties and tie nets are ``dont_touch``, and every
       layout stage checks that the spare flops are not.
     - ``route-14`` (every stage's spare check), ``check_clock`` (180 ``clk``
       spare flops among the sinks, 4 on ``hclk``) and ``check_scan`` (40
       spare flops on the partition's chains, 24 on the top's) in the
       release run, shift hold at sign-off
   * - S2
     - CI's equivalence step proves the placed netlist after stitching, in
       which nothing reads a spare flop while ``scan_en`` is 0.
     - medium
     - The tool proved that netlist without a setting, and also one with an
       unread register that is not a spare. The step now checks after the
       proof that every register that nothing reads is a spare flop
       (``EQ_UNREAD``, reason beside the setting).
     - ``make equivalence`` in CI (40 of 2,473 registers unread, all spare
       flops), failing on a renamed spare flop and on an extra unread flop
       (run ``checks-spares``)
   * - S3
     - A ``RESET`` bit that reads 1 after every reset until software clears
       it makes a 1.1 driver, which polls until ``STATUS`` reads
       0x00000010, poll forever after its first flush.
     - medium
     - The planned bit is ``INIT``: 0 after any ``clk`` domain reset and set
       by writing 1, so a driver that never writes it reads 0x00000010 as
       before. It is planned for release 2.0.1 on the spares beside
       ``u_regs``, whose flop resets to 0 as the bit does. In 2.0
       ``STATUS[5]`` reads 0.
     - specification, section *Metal-only ECO: init flag (release 2.0.1)*,
       the spare table of that change in the record of ``release-2.0``, and
       every bench run, which polls ``STATUS`` for 0x00000010
   * - S4
     - With one ``tiehi`` and one ``tielo`` a group, a tie drives 12 or more
       pins, over the fanout limit of 8 in the kit's Liberty, and repair
       cannot split a ``dont_touch`` net.
     - low
     - Each group has three ``tielo`` and one ``tiehi``, with 8, 8, 7 and 1
       loads.
     - ``electrical`` of sign-off at both levels in the release run, and
       ``check_floorplan``'s tie loads, which fail on a ninth load (run
       ``checks-spares``)

Release 2.0 as released
=======================

Release 2.0 was read as a hand-off, and its release command was run once from
a fresh clone of its last commit with an empty build folder. It gave SIGNOFF
PASS at both levels, every project script passed, and ``make release-check``
found all 12 files equal to the release checksums. Two faults in the records
were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The release note's table of spare cells gives the top 15,048 logic
       cells, while the release run's ``check_utilization`` line reads "top:
       14997 logic cells, 384 spare cells". The table was not taken from the
       release run.
     - low
     - The note's figures now come from the release run and name it. Release
       2.0's table gives 14,997, and 2.0.1's section takes its figures from
       its own release run.
     - the release note, section Release 2.0 (run ``checks-10``), and
       section Release 2.0.1 (run ``release-2.0.1``)
   * - J2
     - The README gives the partition 18,400 logic cells in one row and
       19,979 in another, and ``check_utilization`` says that it counts as
       sign-off does. It does not: the two differ by 1,579 cells in the
       partition and 587 at the top.
     - low
     - The difference was found cell by cell. Sign-off's ``logic_cells`` is
       the synthesized netlist less its buffers and ties (18,400 and 14,410).
       ``check_utilization`` counts the routed layout less buffers, delay
       cells, ties, physical cells and spares (19,979 and 14,997), which holds
       the inverters that timing repair added (2,738 and 603) and remapped
       gates (27 at the top) and lacks the netlist cells that repair took out
       (1,159 and 43). The script's comment and output, and the README, now
       say what each figure counts, and the spare share names its base.
     - run ``checks-init``, which reproduces both counts exactly, and the
       README's cell rows

Release 2.0.1 plan review
=========================

The plan for release 2.0.1 (``STATUS[5]`` ``INIT`` by a metal-only ECO on
2.0's routed top) was read against the requirements, the released RTL,
constraints, spare tables and records, and the sign-off command's help. Four
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The INIT spare table of 2.0's release record holds four ``nor2``,
       three ``nand2``, one ``a21oi``, one ``o21ai`` and two inverters. A tree
       of gates adds the sum of each gate's inputs less one, 11 here, while
       the write decode, the set-and-hold term and the read mux join 15
       signals into 2 outputs and need at least 13. No wiring of those
       spares makes the logic.
     - high
     - The change's gate netlist was written first, in the specification,
       and the spares were chosen from it: 15 gates (two ``mux2`` among them)
       and the flop from ``spare_regs_01``, ``spare_regs_04`` and
       ``spare_grid_02``. Pins that the function does not need stay on their
       low ties.
     - specification, section *Metal-only ECO: init flag (release 2.0.1)*,
       and ``rtl`` and ``equiv`` of the changed top against the patched RTL
       (run ``release-2.0.1``)
   * - T2
     - ``check_floorplan`` holds every ``spare_*`` cell of ``final.def`` to
       its group's ties and each tie to at least one load. After the change
       the used flop and gates are off their ties and three tie nets have no
       load, so the check, and ``make signoff`` with it, fails on the changed
       top by construction.
     - medium
     - On the changed top the floorplan check (``--spares``) and the spare
       stage's check (``spares_check_change``) read the 2.0.1 spare table:
       used cells are held to their planned nets, ties of the change may be
       left without a load, and every unused spare is held as in 2.0.
     - run ``checks-init``: both pass on 2.0's top with the table applied and
       fail on a used spare left on its tie and on an unused spare rewired;
       the ECO stage and the release run pass them on the changed top
   * - T3
     - Sign-off's record check compares each run with its row in
       ``runs/signoff.csv``, which has rows for ``fce`` and ``fce_cluster``
       only. With no row for the changed top the check cannot run, and under
       ``--release`` a check that cannot run fails.
     - medium
     - A working run of the changed top with ``--record`` was committed
       before the release commit, and the release ran at that commit.
     - the ``record`` line of ``signoff/fce_init.toml`` in run
       ``release-2.0.1``
   * - T4
     - The plan expected the top's SPEF and timing views to stay as in 2.0.
       New wires change the top's extraction, so they cannot. The LEF's
       antenna areas follow the wiring of the port nets, so it stays only if
       no port net is routed again.
     - low
     - The manifest expects the top's GDS, DEF, netlist, SPEF and timing
       views to change and every partition file to keep 2.0's checksum. The
       record lists the rerouted nets and whether a port net is among them.
     - ``flow/handoff/changed_nets.py`` (48 nets, none on a port) and the
       hand-off manifest against 2.0 in run ``release-2.0.1``

Release 2.0.1 as released
=========================

Release 2.0.1 was read as a hand-off and its release run repeated from a fresh
clone. The change, its checks and its masks are as planned. Three faults in
the records and scripts were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``runs/checks-init.rst`` and the usage line of
       ``tests/cases/spares_check_change.tcl`` name the layout tool, and four
       commits of 2.0.1 changed ``tools/`` together with other files.
     - low
     - The record and the harness speak of the layout tool, and the
       harness runs through ``make spares-change-case``, a target in
       ``tools/`` added in a commit of its own (a49265c). Later ``tools/``
       changes go in commits of their own.
     - a search of the tree outside ``tools/`` for the four tools' names
       (none found); ``make spares-change-case`` gave the record's lines for
       ``planned`` and ``used_on_tie`` again
   * - K2
     - The ``regs`` spare groups stand at 1,330 to 1,376 um, about 330 um
       east of ``host_rdata[5]`` (1,009 um) and 400 um from the ``index_q``
       flops, so the change's nets ran 500 to 700 um and its first trial
       missed setup by 0.082 ns.
     - low
     - None in this release, since the masks of 2.0.1 stand. The next
       layout places the spare groups by the registers of ``u_regs`` and
       ``u_bridge``, not by the module's centre.
     - the next layout's spare record
   * - K3
     - On the changed top ``scripts/check_scan`` reads
       ``build/fce/reports/scan_chains.txt`` and calls it release 1.0's
       report; it is release 2.0's.
     - low
     - The message and the check scripts' notes on their default products
       name release 2.0's top in ``build/fce``.
     - ``scripts/check_scan --top-dir build/fce_init --expect-cells spare``
       at commit 78f87fb: ``read chains build/fce/reports/scan_chains.txt
       (release 2.0's report in build/fce, as build/fce_init has none)``,
       PASS

Bench strength plan review
==========================

The plan for the bench job (every mutant draw, before the RTL changes for
speed) was read against the requirements, the specification's hot array,
victim buffer, eviction and merge sections, the bench and its notes, the draw
record, the 2.0.1 patches and the sign-off command's help. Five faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Sign-off's mutant check first runs every bench run with no mutant and
       cannot run if one fails. A new case that fails on the released RTL,
       kept among ``design.json``'s runs, would leave every draw without a
       score and fail CI on every landing.
     - high
     - Such a case is kept out of the twelve runs behind a plusarg, run by a
       project script of its own, listed in ``signoff/pending`` and the
       README, and joins the runs with the release that fixes the RTL.
     - the one case found, a FLUSH pulse in a flush's last busy cycle
       (``+test=flush +late_flush_pulse``), run by
       ``scripts/check_bench_faults``, which fails on ``rtl/`` and passes on
       a copy with the fix; every draw scored (``runs/mutant-draws.rst``, 18 of 19 pass)
   * - U2
     - ``eco/init/02-init-bench.patch`` patches ``tb/fce_tb.sv``,
       ``model/fce_model.sv`` and ``tb/README.rst`` where this job rewrites
       them, and ``make init-tree`` stops on a rejected hunk, which stops CI,
       ``make signoff`` and the draws of ``signoff/fce_init.toml``.
     - high
     - Every commit that changes the bench, the model or the bench notes
       carries the patch onto them, made again by a three-way merge of the
       old patched files with the new ones.
     - ``make init-tree`` after each such commit, the function checks of
       ``signoff/fce_init.toml`` (design and bench passed at commit e6e73e9)
       and its eight draws, and CI
   * - U3
     - The plan gave the eviction way per set. The specification gave it as
       alternating with "the previous eviction" and free in the next two
       cycles, which left open whose previous eviction counts and what a busy
       alternating way does. The RTL keeps one way for the partition and
       takes the other way when the alternating one is taken.
     - high
     - The specification was made exact before the reference was written:
       the way alternates with the partition's previous eviction, way 0
       first after a reset, and falls back to the other way's free port only
       when a victim starting in the same cycle has taken the alternating
       one, else the victim waits. This meets every requirement and is what
       the RTL does.
     - ``interleaved_evictions_trial``, ``blocked_way_trial`` and
       ``other_way_trial`` in ``store`` (with either eviction way first), and
       the reference in every run; the eviction-way survivors of the draws caught, but one
       that can never take effect (A11 in ``tb/README.rst``)
   * - U4
     - The plan let the reference accept a merge in any later cycle. The
       specification fixes the merge to the cycle, and merge timing decides
       recency and the flush order, so such a reference could not see the
       ``partner`` and ``candidate`` survivors.
     - medium
     - The reference follows the merge unit cycle by cycle: the newest
       pending entry checked in cycle m, the lowest-numbered touching entry
       joined in m+1 unless aborted, ``evt_merge`` in m+2.
     - the ``partner`` and ``candidate`` survivors of the draws caught
       (``partner_order_trial``, ``partner_pair_trial``,
       ``pending_order_trial``, ``merge_wait_trial``); the reference in every
       run
   * - U5
     - The plan took seeds 1 to 8, leaving out seed 0, the draw that CI and
       the release judge.
     - medium
     - Seeds 0 to 7 on the partition and the changed top, 0 to 2 on release
       2.0's top.
     - the draw table of ``runs/mutant-draws.rst``

Bench strength as landed
========================

The bench job was read as landed, at commit 0873bca, and its bench was then tried at other
``clk`` periods on a copy with the 2.0.1 patches applied and only ``design.json``'s ``clk``
changed (``signoff run signoff/fce.toml --only design,bench``). Five faults were shown. The
bench notes' section *Clocks and the register crossing* gives the method of the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The bench measured the crossing's latency at three phases of ``hclk``
       against ``clk``, which exist only at 10 and 7.5 ns (``hclk`` edges 0.05,
       2.55 and 5.05 ns after a ``clk`` edge). At 7.0 ns 6 of 12 runs failed,
       at 6.666 and 6.6 ns all twelve ("no hclk edge found at phase 0 of
       clk", "access cycle not found").
     - high
     - Every edge of both clocks is planned in whole picoseconds, the access
       cycle of a transfer on a quiet bus follows from the planned edges and
       the synchronizers' stages, and a model of the crossing replayed over the
       recorded edges at the run's end gives every transfer's access cycle and
       must match ``hreadyout`` and ``hresp`` in every judged cycle. Six runs
       drift ``hclk`` by up to 0.61% so that every phase occurs.
     - ``make bench-clocks``: all twelve runs at twelve pairs of periods, in
       Verilator from five starts and in the four-state simulator at 7.5 and
       6.666 ns, all passed at commit 08eb519 (``runs/bench-clocks.tsv``); the
       ENABLE writes of every run hold the replay to the design; a bridge copy
       that takes the acknowledge one edge late failed all 744 runs at commit
       1a34d36
   * - V2
     - The AHB wait bound was 20 ``hclk`` cycles only with ``clk`` within 7.42
       to 7.58 ns and 200 elsewhere, so a bridge ten times too slow passed at
       any other period.
     - medium
     - The bound is the larger of ceil(7T/H) + 5 and ceil(4T/H) + 9 wait
       states (a transfer behind another, and one behind the bridge's reset),
       12 at 10 and 7.5 ns and at 10 and 6.666 ns.
     - a bridge copy that answers 60 ``hclk`` cycles late failed at 7.5 and
       6.666 ns on the bound ("not completed after 13 wait states, 12 at most")
   * - V3
     - No run stored a word with bad parity, so the parity check, ``evt_parity``
       and the PARITY counters were never exercised.
     - medium
     - The case ``parity_fault`` flips one stored bit through a side module
       bound into the bench, once in each partition, and checks the new record,
       the record read out as stored, PARITY on each site and the reference in
       every cycle. Sign-off's runs cannot bind the module, so the case runs in
       ``scripts/check_parity``.
     - ``scripts/check_parity`` on the RTL at 7.5 and 6.666 ns and on the
       synthesized and final netlists of both levels at 7.5 ns, passed at
       commit bcd57cc; RTL copies with the parity check, ``evt_parity`` or
       bit 0 of PARITY0's high half broken, and a bench copy that expects no
       PARITY count, fail it. The mutant check still counts the parity
       survivors (A8 of the bench notes), since the case is not one of its
       runs.
   * - V4
     - The reachable survivors M1 (``port_idle`` ignoring a way 0 command) and
       M2 (the quiesce step ending a cycle early) had no case.
     - low
     - ``flush`` holds a victim to the drain step's last cycle and flushes into a
       stream of evictions, in every partition.
     - RTL copies with M1 and with M2 fail ``flush`` at 7.5 and 6.666 ns, in
       each partition's trial, on the bench of commit bcd57cc; no draw of that
       bench leaves either. The draws at 6.666 ns found a third, M3
       (``take_victim`` stuck at 0 in an eviction's live bit), which ``race``
       now catches at both periods.
   * - V5
     - ``scripts/check_bench_faults`` ran by hand only.
     - low
     - ``make signoff`` runs it with the project's other scripts and reports
       its failure as the listed miss without stopping the rest.
     - the script still fails on the released RTL (lock rehearsal at commit
       08eb519); the next release run's log

Release 3.0 plan review: the bench
==================================

The plan for a 150 MHz speed grade (``clk`` 6.666 ns, ``hclk`` 10 ns) locks the bench for the
whole release. Of the five faults shown in it, W1 is the bench's and is covered here. W2 to W5
concern the RTL, the constraints and the release of 3.0 and are covered by that release's work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The bench to be locked failed every run at 6.666 ns, which would stop
       bench, gate simulation, mutants and CI from the first 3.0 landing.
     - high
     - The bench of V1 and V2, tried at the grade's clocks on the 2.0.1 tree
       before the lock: ``signoff/fce_clk6666.toml``,
       ``signoff/fce_cluster_clk6666.toml`` and ``signoff/fce_init_clk6666.toml``
       run sign-off's function checks with ``clk`` at 6.666 ns on the same
       bench and runs.
     - ``scripts/lock_rehearsal`` at commit 08eb519: design and bench at
       6.666 ns on the patched tree at both levels passed, and
       ``scripts/check_bench_faults`` still fails as listed; the draws at 6.666
       ns of the draw record's section *Draws at both clocks*

Release 3.0 as built
====================

The 150 MHz grade was read as built, from the placed trial to the layouts that sign off at
6.666 ns: the RTL changes and their paths, the floorplan and clock changes, the runs of the
locked bench, the spare groups and the rebuild of release 2.0.1. One new fault was shown (Y1),
in the plan's list of bench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W2
     - A free victim slot computed a cycle ahead would miss the slot that this
       fail's own promotion frees, and drop a fail that hits a victim.
     - high
     - No term of C4 was moved a cycle ahead. The trial's C4 class met at
       placement (+0.385 ns) and within 0.04 ns of zero at global route, and
       the partition signs off at +0.174 ns, so the loop keeps release 2.0's
       logic, where ``victim_free`` counts the slot of the fail's own victim
       compare.
     - An RTL copy without that term (``victim_free`` of ``!victim_valid ||
       victim_leave`` only) fails the locked ``store`` run at 7.5 and 6.666 ns
       ("4 fails dropped where none may be", 2,440 errors). ``stall``, ``hot``,
       ``workload`` and ``race`` pass on the copy, so ``store`` alone covers it.
   * - W3
     - The lane inputs went from +0.571 ns to about -0.26 ns against the
       neighbours' clock, with about 0.4 ns of hold delay added for a
       fast-corner gap between the partitions' and the top's sinks.
     - medium
     - The top's and the partitions' mean clock arrivals at the fast corner
       were measured on the first 3.0 layout (2.142 and 2.144 ns), so the
       flow's extra hold offset on the lanes went (0.40 to 0 ns). The
       permutation stays ahead of L1.
     - ``scripts/check_interface`` on the layout of commit 06a1243: lanes
       +0.692 ns setup at the slow corner and +0.275 ns hold at the fast one.
   * - W4
     - Release 2.0.1 could not be rebuilt with ``--release`` beside the 3.0
       lock.
     - medium
     - The rebuild stands beside a lock of the two limits files as they stood
       at 2.0.1, and the release note says so.
     - A fresh clone of cbabeaa beside such a lock: ``make signoff
       SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at both levels and every
       script passed (31 min), and 27 files of its hand-off and layout equal
       release 2.0.1's checksums (``runs/rebuild-2.0.1.rst``).
   * - W5
     - A slower grade cannot be released under the release bars with an open
       item.
     - low
     - No class was left short of 6.666 ns, so no miss was listed.
     - the release record of 3.0
   * - X1
     - A locked ``tb/fce_tb.f`` would fix the RTL file list.
     - medium
     - The file list stays the project's. The speed change added
       ``rtl/fce_ready_select.sv`` to it and to both design descriptions.
     - ``signoff lock`` passes with the three locked files (every sign-off run
       of 3.0).
   * - X2
     - The bench's runs stand in the unlocked design descriptions.
     - low
     - The twelve runs of b615a16 keep their tests and ``hclk`` drift. The FLUSH
       case joins the ``flush`` run (Y1).
     - ``runs/release-3.0.rst`` lists the runs beside b615a16's.
   * - Y1
     - The plan adds the FLUSH case as a thirteenth run, but sign-off allows
       twelve ("bench/runs: 13 runs (at most 12)" at both levels).
     - low
     - ``+late_flush_pulse`` is added to the ``flush`` run, whose test runs in
       full first and keeps its drift (``+test=flush +hclk_ns=10.061
       +late_flush_pulse``). The case takes 6,294 more cycles.
     - design and bench at both levels, 14 of 14 and 16 of 16 items; the
       released RTL fails the case as listed before.
   * - K2
     - The spare groups for a register-port change stood up to 330 um from the
       registers that it taps.
     - low
     - The top's first placement is timing-driven, the register port's groups
       split into ``regs`` (index and strobes) and ``rdata`` (read data), and
       the bridge's stand by its held registers. The finish stage writes each
       group's distance to its registers.
     - ``reports/spare_distances.tsv`` of the layout of commit 06a1243: ``regs``
       10 and 35 um from the nearest register, ``rdata`` 10 to 27 um,
       ``bridge`` 6 to 14 um (each group within 48 um of its registers'
       median).

Store control after release 3.0
================================

Release 3.0 dropped fails with ``rpt_ready`` high in single-lane patterns that
the requirements say must run without a drop. The store control was repaired,
and the block was laid out and signed off again. The finding and the layout
faults that the new netlist met are listed here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - Lane 0 alone sends one fail a cycle into two sets, with promotions from
       the store. A victim whose only free way's port B writes the second half
       of an eviction waits a cycle, and the other victim of that cycle or the
       next is in the same set, where a second start was refused. At one
       eviction a cycle the ports are busy in every cycle, so each lost start
       keeps one more victim waiting, and the fourth makes a fail drop (1 of
       25 fails, and 330 of 3,000 in a stream of period 9).
     - high
     - Two victims may start in one cycle in one set on different ways. The
       way that the older one takes counts as taken for the younger, which
       writes the other way if it is free and evicts it if not. The victim
       buffer then holds at most two victims.
     - ``store`` run (25 fails) and ``workload`` run (the stream alone and
       beside hot hits on lanes 1 to 3, in the throughput figure), both failing
       on the RTL of release 3.0; ``make model``'s search of the victim
       scheduling, which finds three victims held with the old rule.
   * - Z2
     - The repaired netlist, placed from scratch, left 129 to 2,943 gcell edges
       with more wires than free tracks over M0, with hot entries drawn under
       M0 and report queue entries above it. The pin placer had also moved
       120 of the partition's 128 pins.
     - high
     - The partition's pins are placed from release 3.0's table, and its
       registers start the timing-driven placement from their places in
       release 3.0.
     - The floorplan stage, which stops on a pin off its table, and global
       route of runs ``route-19`` and ``route-20`` with no short edge.
   * - Z3
     - The top's timing-driven placement buffered the net between the reset
       synchronizer's stages, and scan stitching stopped.
     - medium
     - The six nets between synchronizer stages are kept from repair.
     - The top's placement, which stops when a first stage feeds more than
       its second, and ``crossings`` in sign-off.
   * - Z4
     - The new partition routes denser over its macros, and its Metal3 to
       Metal5 read 9 to 13% over the layer tables fitted to release 3.0.
     - medium
     - The partition's occupancy is fitted to the extraction of ``route-23``.
     - ``scripts/check_rc``, every layer within 1.9% in run ``route-25``.
   * - Z5
     - The top's tree moved by up to 0.09 ns between the tree stage's
       estimate and routing, against a window of about 0.04 ns for its
       earliest register. The port registers landed at 4.842 ns, under the
       neighbors' 4.9 ns, and ``rpt_ready`` at +0.120 ns against their clock.
       With the top moved later, the partitions' macros fell out of the
       0.7 ns skew.
     - high
     - Cells 1 to 3 of the top's delay are sized again on the routed,
       extracted wires against the earliest register, a trimmed buffer drives
       the partition branches, and the ``rpt_ready`` hold cell is sized to the
       tree stage's 0.05 ns, since sign-off reads that hold 0.12 ns better.
     - ``scripts/check_clock`` and ``scripts/check_interface`` in the sign-off
       of run ``route-33`` and of the release run ``release-3.1``; runs
       ``route-26`` to ``route-32`` in the run record show the misses.
