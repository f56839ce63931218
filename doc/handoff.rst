===========================
Baseline-FCE hand-off notes
===========================

Baseline-FCE (module ``fce``) is handed over as a hard block of 3,200 by 1,650 um in IHP SG13G2,
together with the views of its cluster partition ``fce_cluster``, which the top places four
times (``u_cluster0`` to ``u_cluster3``). The block's ports, clocks and budgets at the chip are
described in the *Baseline-FCE integration notes*. These notes are for the team that receives
the views: what each file is, how to read it, what the partition asks of the level above it, and
how far its timing model can be trusted.

Release 3.1 is the current hand-off. It is release 3.0's 150 MHz grade with the store control
repaired, laid out again on 3.0's outline, pins, macro places and power grid (layout runs
``route-25`` for the partition and ``route-33`` for the top, release run ``release-3.1``). On that
layout ``make handoff-check`` finds the partition's timing models within 0.008 ns of flat timing
at every corner. The tables below keep the runs that their captions name, and release 3.1's own
figures are in the integration notes and the release note.

Release 2.0.1 is release 2.0 with ``STATUS[5]`` (``INIT``) made in the top's metal and vias on
its spare cells (run ``init-2``). Its partition is release 2.0's, file for file, and its top is
2.0's routed top with 48 nets changed. Release 2.0 laid both levels out again from the RTL of
release 1.1, with spare cells for metal-only fixes (layout runs ``route-14`` for the partition
and ``route-16`` for the top). The
figures of release 2.0 here come from that layout, with the parasitics that sign-off extracted
in its release run, ``release-2.0`` (runs ``signoff-19`` for the partition and ``signoff-20`` for
the top). The tables of the partition's clock insertion, port budgets and model accuracy further
down are those of release 1.0's layout (run ``route-13``), whose partition differs from 2.0's
only by its spare cells, and their captions say so. Each table's caption names its run, and ``make
handoff-check`` prints the partition's clock insertion and the timing model's accuracy again.

Building the views
==================

``make handoff`` gathers the views in ``build/handoff/`` and writes ``MANIFEST.tsv`` and
``LAYOUT.tsv`` beside them. The top's layout, views and spare table come from ``build/fce``, and
the partition's timing models are those written on sign-off's parasitics
(``build/fce_cluster/views``). The manifest gives for each file its level, view, corner or mode,
size and SHA-256, the commit that was checked out, whether the working tree was clean, the run
name given to make, the change that the file carries, and whether the file is unchanged, changed
or new against the manifest of the release before (``runs/release-3.0.manifest.tsv`` for
release 3.1). Where a metal-only change is defined (``eco/NAME/``), the top is the changed top in
``build/fce_NAME`` with the change's spare table, and its files are marked against release 3.1.
In release 3.1, against 3.0, every file changed, since both levels were laid out again.
In release 2.0.1, against 2.0, the top's GDS, DEF, netlist, SPEF, timing views and spare table
changed, and the top's LEF, its constraints and every partition file kept 2.0's checksums. The
LEF would have changed only if a port net had been routed again, since its antenna areas follow
the wiring, and none was. ``LAYOUT.tsv``
holds the checksums of what the hand-off does not carry but a later change starts from: both
routed databases, the partition's DEF and the partition views that the top's layout read. The
views are gathered and their timing model checked with:

.. code-block:: sh

   make handoff HANDOFF_RUN=release-3.1
   make handoff-check

Without ``HANDOFF_RUN`` the run is written as ``unnamed``. The manifest is written on every call,
and a file whose checksum has not changed keeps the run and commit of the call that delivered it.
``make handoff-check`` times the partition's timing model against the flat design (see `Accuracy
of the partition's timing model`_). It is not part of ``make signoff``. The manifests of releases
1.0 to 2.0.1 are kept in ``runs/``, and each of those releases is rebuilt from its own commit
(*Baseline-FCE releases*). The top's views are
written from its routed database with ``make views-fce`` (a changed top's with ``make
views-change``), which times it on the partition's hand-off models.

The partition's corrected timing models are written on the parasitics that sign-off extracts from
the routed partition, so they follow the partition's sign-off and come ahead of the top's:

.. code-block:: sh

   signoff run signoff/fce_cluster.toml
   make cluster-timing-views
   make handoff-check

``make cluster-timing-views`` writes ``fce_cluster.slow.lib``, ``fce_cluster.typ.lib`` and
``fce_cluster.fast.lib`` to ``build/fce_cluster/views``, each in a session of its own with one
corner loaded, and copies ``fce_cluster.lef`` beside them. It stops if sign-off's parasitics are
missing or were extracted from another layout. The layout flow's own models, written on its own
extraction, stay in ``build/fce_cluster/abstract``, from which the layout of the top reads them.
``make handoff-check`` measures the hand-off models, and ``make handoff-check
ABSTRACT_LIBS=build/fce_cluster/abstract`` measures the flow's.

Views
=====

.. list-table:: Files in ``build/handoff/``, release 2.0 (partition of ``route-14``, top of ``route-16``)
   :header-rows: 1
   :widths: 26 10 16 48

   * - file
     - level
     - corner or mode
     - contents
   * - ``fce.gds``
     - top
     - 
     - the routed top with the partitions, the cells and the SRAMs merged in
   * - ``fce.def``, ``fce.v``
     - top
     - 
     - routed DEF and netlist (with scan), ``fce_cluster`` as a block
   * - ``fce.lef``
     - top
     - 
     - abstract for placement in the chip, every routing layer blocked over the die
   * - ``fce.slow.lib``, ``fce.typ.lib``, ``fce.fast.lib``
     - top
     - slow, typ, fast
     - timing model of the block
   * - ``fce.spef``
     - top
     - every corner
     - parasitics of the top's own nets
   * - ``fce.func.sdc``, ``fce.shift.sdc``
     - top
     - func, shift
     - constraints as written from the routed top
   * - ``fce_cluster.gds``, ``fce_cluster.v``
     - partition
     - 
     - the routed partition and its netlist
   * - ``fce_cluster.lef``
     - partition
     - 
     - abstract of the partition, used by the top
   * - ``fce_cluster.slow.lib``, ``fce_cluster.typ.lib``, ``fce_cluster.fast.lib``
     - partition
     - slow, typ, fast
     - timing model of the partition, used by the top and its sign-off
   * - ``fce_cluster.spef``
     - partition
     - every corner
     - parasitics of the partition, read once for each instance
   * - ``fce_cluster.func.sdc``, ``fce_cluster.shift.sdc``
     - partition
     - func, shift
     - the partition's constraints with a header of its port budgets
   * - ``fce.spares.tsv``, ``fce_cluster.spares.tsv``
     - top, partition
     - 
     - every spare cell of the level with its group, region, clock, master, place, orientation
       and tie connections; after a metal-only change the top's also gives each output's net
       and marks the cells that the change uses, with their nets
   * - ``MANIFEST.tsv``
     - both
     - 
     - checksums and origin of every file above
   * - ``LAYOUT.tsv``
     - both
     - 
     - checksums of the routed databases, the partition's DEF and the flow's partition models

The corners are those of the kit's Liberty: slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C; the SRAM's fast view is characterized at -55 C).

Reading the views
-----------------

The LEF views are read after the kit's own technology and cell LEF, not the copies in the
OpenROAD platform:

* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef`` (for
  ``fce.def`` and ``fce_cluster.gds``)
* ``fce_cluster.lef`` (for ``fce.def``)

A timing model is read with the kit's Liberty of the same corner. To time the top on its own
views, link ``fce.v`` with ``fce_cluster.CORNER.lib``, read ``fce.spef`` and the SDC of the mode.
To time both levels flat, link ``fce.v`` with ``fce_cluster.v`` as a hierarchy, read
``fce.spef``, and read ``fce_cluster.spef`` once for each instance (``read_spef -path
u_cluster0``, and so on).

The partition's timing models carry its 5% derates in their setup and hold checks, while their
clock-to-output arcs are written without derates and take the top's. Time the top with the 5%
early and late cell derates that sign-off requires, as the top's constraints set them. Without
them the ``evt_open`` arcs, for one, come out 0.17 ns short at the slow corner.

Each SDC names the register clock pin that stands for the mean clock arrival of its layout
(``-reference_pin``). It can be read only with the netlist of its own level, not with that
level's timing model.

Known limits
------------

* The SPEF views come from the layout flow's extraction, which has one model for every corner,
  and are nominal, with no corner scaling. Release 1.0's timing models were written on the same
  extraction with the capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at
  the fast one), and differ from flat timing by up to 0.097 ns. The corrected timing models are
  written on sign-off's parasitics of each corner (see `Accuracy of the partition's timing
  model`_).
* The timing models are written in the ``flow`` mode of the constraints, in which the
  partition's ``scan_en`` and ``test_mode`` are free. They carry arcs of the test pins that the
  ``func`` mode holds at 0.
* The timing models hold only the paths that touch a port. Paths from register to register
  inside a level, and the exceptions between ``clk`` and ``hclk`` inside the top, are not in
  them. The partition's own closure rests on its sign-off (run ``signoff-5``).
* The SDC views keep ``set_driving_cell`` on every input, clock pins included, and these lines
  name the slow library (``sg13g2_stdcell_slow_1p08V_125C``). At the fast corner the ports are
  then driven by a slow ``sg13g2_buf_4``. The timing models are written without these lines.
* The SRAMs' BIST pins are tied off inside the block, and no view gives access to them.

The partition as the top sees it
================================

The partition is a block of 760 by 1375.14 um with a single clock, ``clk``. It is placed in a row
of four at y = 253.26 um (x = 20, 820, 1620 and 2420 um), unrotated, with its pins facing the
spine below.

Pins
----

.. list-table:: Pins of ``fce_cluster.lef``, run ``route-13``
   :header-rows: 1
   :widths: 20 20 60

   * - pins
     - layer
     - place
   * - every signal pin (126, ``clk`` included)
     - Metal2
     - the south edge, x = 3.84 to 755.52 um, 0.2 by 0.72 um each
   * - ``clk``
     - Metal2
     - south edge at x = 380.16 um, beside the root of its tree
   * - ``VDD``
     - TopMetal1
     - 11 straps of 4 um, x = 13.36 um and every 73 um on, y = 3.56 to 1372.36 um
   * - ``VSS``
     - TopMetal1
     - 11 straps of 4 um, 6 um west of each ``VDD`` strap (x = 7.36 um and every 73 um on)

The LEF blocks Metal1 to TopMetal1 over the whole partition. TopMetal2 is left free for the top's
supply straps, which cross the partition at 10 um width and a 60 um pitch and drop onto every
TopMetal1 strap through the macro grid of the top (``flow/fce/grid.tcl``). The partition has no
other supply, and its SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside.

Keep-outs
---------

The top must keep these, as ``flow/fce/floorplan.tcl`` and ``flow/fce/settings.tcl`` set them:

.. list-table:: Keep-outs around the partitions
   :header-rows: 1
   :widths: 35 65

   * - keep-out
     - rule
   * - channels
     - exactly 40 um between neighboring partitions, and 20 um from the die's west edge to
       ``u_cluster0``
   * - halos
     - 7.56 um below the pin edge, 2.5 um on the other three sides
   * - cells
     - none in the partition row or its channels: a placement blockage runs from 7.56 um below
       the row to the top of the core, across the whole width
   * - signal layers
     - Metal1 to TopMetal1, none over a partition (every layer up to TopMetal1 is blocked there)
   * - clock layers at the top
     - Metal4 to TopMetal1
   * - TopMetal2
     - power only, over the whole die, partitions included
   * - ``clk`` at the pins
     - only the buffers of the top's branches to the pins, and no delay cell. Delaying the pins
       moved the flat mean arrival, from which the port budgets count, and the ``rpt_ready``
       paths failed (run ``route-11``)

Clock insertion
---------------

The partition's tree starts at a delay cell and a buffer beside the ``clk`` pin. The table gives
the arrival at its registers and SRAMs, counted from the first cell inside, without derates, in
the flat design with the top's tree in front of it. The ranges are over all four instances,
which differ by less than 5 ps.

.. list-table:: Insertion inside the partition, layout of run ``route-13``, sign-off parasitics
   :header-rows: 1
   :widths: 13 24 21 21 21

   * - corner
     - registers (2,433)
     - SRAMs (8)
     - clock tree arcs, corrected models
     - clock tree arcs, 1.0 models
   * - slow
     - 1.748 to 2.005 ns, mean 1.839 ns
     - 1.598 to 1.767 ns
     - 1.571 to 2.006 ns
     - 1.577 to 2.023 ns
   * - typ
     - 1.131 to 1.323 ns, mean 1.201 ns
     - 1.038 to 1.169 ns
     - 1.016 to 1.323 ns
     - 1.020 to 1.338 ns
   * - fast
     - 0.783 to 0.927 ns, mean 0.835 ns
     - 0.721 to 0.822 ns
     - 0.703 to 0.927 ns
     - 0.705 to 0.937 ns

The timing model carries the partition's tree in its arcs, not as a clock latency. Its
clock-to-output arcs and its setup and hold checks at the inputs count from the ``clk`` pin, and
the clock tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``, read here at the 0.033 to
0.035 ns slew that the top's tree delivers at the slow corner and 0.014 to 0.015 ns at the fast
one) give the span of the tree inside. A latency set on the pins, or on the model's clock, would
count the tree twice.

The top's tree builder does not balance the partitions. Their ``clk`` pins are taken off the
clock net while it works, and branches of buffers from the end of the top's trunk then clock
them at 2.971 to 2.982 ns at the slow corner and 1.272 to 1.275 ns at the fast one (flat,
without derates). The top's own registers sit behind a delay of their own that stands in for
the partition's insertion. At the slow corner the partitions' registers arrive at 4.72 to
4.99 ns and the top's at 4.91 to 5.01 ns, so a top register is clocked about 0.15 ns after a
partition register on average.

Port budgets
------------

Every port is registered on both sides, so each budget splits one cycle between the top and the
partition. The delays count from the mean clock arrival at the partition's registers. The
handed-over SDC repeats this table in its header, with the register clock pin that stands for
the mean arrival and the origin of each budget as ``constraints/fce_cluster.sdc`` explains it.

.. list-table:: Port budgets in ``func`` mode (6.666 ns, 0.25 ns setup uncertainty)
   :header-rows: 1
   :widths: 30 30 13 13 14

   * - ports
     - from or to at the top
     - top
     - partition
     - minimum
   * - ``fail_valid``, ``fail_data[31:0]``
     - the lane register of ``fce_lane``
     - 3.1 ns
     - 3.32 ns
     - 0 ns
   * - ``rst_n``
     - the top's reset synchronizer
     - 3.55 ns
     - 2.87 ns
     - 0 ns
   * - ``cfg_radius``, ``cfg_enable``, ``cfg_flush``, ``rpt_ready``
     - ``fce_regs``, the spine queue (``rpt_ready``)
     - 4.0 ns
     - 2.42 ns
     - 0 ns
   * - ``rpt_valid``, ``rpt_data``, ``evt_*``, ``flush_busy``
     - the spine queue, ``fce_stats``, ``fce_regs``
     - 4.0 ns
     - 2.42 ns
     - 0 ns
   * - ``scan_in``, ``scan_out``
     - top scan ports
     - 1.67 ns
     - 4.75 ns
     - 0 ns

``cfg_site`` is tied off at the top and has no path. ``scan_en`` and ``test_mode`` are held at 0
in ``func`` mode. In ``shift`` mode (40 ns) every budget is 10 ns and the test pins are held at 1.

Accuracy of the partition's timing model
========================================

Release 2.0's models, written on the parasitics of run ``signoff-19``, agree with flat timing
within 0.012 ns at every corner (largest 0.0114 ns, hold at the slow corner on
``u_cluster1/cfg_enable``; release run ``release-2.0``). The tables below are those of release
1.0's layout, measured when the models were corrected in release 1.1.

``scripts/check_abstract`` times the top twice in ``func`` mode at the slow, typical and fast
corners: once with the partitions as ``fce_cluster.CORNER.lib``, and once flat with the
partition's netlist, as ``scripts/flat_timing.tcl`` loads it. Both read the top's netlist and
parasitics from sign-off. For every signal pin of the four partitions it takes the worst setup
and the worst hold path through the pin (a top register into the partition, or a partition
register out to the top) and compares the slacks. The test pins are left out, and ``cfg_site``
has no path. A positive difference (model minus flat) means that the model is optimistic. The
check takes the folder of the models as its argument or as ``ABSTRACT_LIBS``, and measures the
corrected models in ``build/fce_cluster/views`` by default.

The bound is 0.05 ns in either direction, the hold uncertainty of ``clk``. A larger error at a
pin could use up the whole margin that the top's hold sign-off adds, and the top's sign-off times
the partitions from these models (run ``signoff-6``).

.. list-table:: Corrected models minus flat slack, layout of run ``route-13``, sign-off parasitics
   :header-rows: 1
   :widths: 12 12 25 25 26

   * - corner
     - check
     - largest, inputs (164 paths)
     - largest, outputs (288 paths)
     - most optimistic path
   * - slow
     - setup
     - -0.0006 ns
     - -0.0016 ns
     - +0.0016 ns
   * - slow
     - hold
     - +0.0006 ns
     - -0.0020 ns
     - +0.0009 ns
   * - typ
     - setup
     - -0.0006 ns
     - -0.0013 ns
     - +0.0010 ns
   * - typ
     - hold
     - +0.0005 ns
     - -0.0014 ns
     - +0.0006 ns
   * - fast
     - setup
     - -0.0010 ns
     - -0.0010 ns
     - +0.0007 ns
   * - fast
     - hold
     - +0.0006 ns
     - -0.0010 ns
     - +0.0006 ns

The corrected models pass at every corner, within 0.002 ns of flat timing both ways, so an
integrator needs no margin for them. They are written on the parasitics that sign-off extracted
from the partition, which the flat timing reads too. The top's sign-off with the corrected models
passes every timing check with the figures of run ``signoff-8`` (run ``view-accuracy``).

.. list-table:: Release 1.0's models minus flat slack, layout of run ``route-13``, sign-off parasitics
   :header-rows: 1
   :widths: 10 10 10 10 14 16 30

   * - corner
     - check
     - pins
     - paths
     - mean
     - largest
     - optimistic paths
   * - slow
     - setup
     - inputs
     - 164
     - -0.031 ns
     - -0.097 ns
     - 28
   * - slow
     - setup
     - outputs
     - 288
     - -0.023 ns
     - -0.078 ns
     - none
   * - slow
     - hold
     - inputs
     - 164
     - +0.017 ns
     - +0.070 ns
     - 106
   * - slow
     - hold
     - outputs
     - 288
     - +0.017 ns
     - +0.059 ns
     - all 288
   * - typ
     - setup
     - inputs
     - 164
     - -0.016 ns
     - -0.049 ns
     - 29
   * - typ
     - setup
     - outputs
     - 288
     - -0.013 ns
     - -0.045 ns
     - none
   * - typ
     - hold
     - inputs
     - 164
     - +0.009 ns
     - +0.035 ns
     - 101
   * - typ
     - hold
     - outputs
     - 288
     - +0.011 ns
     - +0.033 ns
     - all 288
   * - fast
     - setup
     - inputs
     - 164
     - -0.009 ns
     - -0.034 ns
     - 32
   * - fast
     - setup
     - outputs
     - 288
     - -0.007 ns
     - -0.025 ns
     - none
   * - fast
     - hold
     - inputs
     - 164
     - +0.005 ns
     - +0.019 ns
     - 101
   * - fast
     - hold
     - outputs
     - 288
     - +0.006 ns
     - +0.019 ns
     - all 288

Release 1.0's models fail the check at the slow corner. They are pessimistic for setup by up to
0.097 ns and optimistic for hold by up to 0.070 ns, at ``u_cluster0/fail_data[28]``, whose paths
run to the SRAM address, and at the ``evt_open`` outputs. They were written on the layout
flow's own extraction, with the capacitance scaled as sign-off scales it. That extraction reads
5.5% more capacitance than sign-off's on the median net of the partition, and up to 10% more on
some of the long nets of the interface paths, which makes the partition's inside slow. Timed
flat on the flow's extraction, the top agrees with the 1.0 models within 0.002 ns at every pin.
The derates, the common clock path, the clock pin's driving cell and the slew at the boundary
were each ruled out (run ``view-accuracy``). The setup differences of -0.31 ns seen with the
derates switched off in both timings came from the models' checks, which keep the partition's
5% derates whatever the top sets.

The interface paths keep wide margins either way. The worst flat slacks through a partition pin
are +0.641 ns for setup (``rst_n`` at the slow corner) and +0.236 ns for hold
(``fail_data[29]`` to the SRAM address at the fast corner), and the corrected models give the
same. The top's hold across the partitions is also timed flat by ``scripts/check_flat_timing``,
which passes with +0.052 ns at the fast corner (run ``checks-3``).

The check was seen to fail on these bad inputs: release 1.0's models, models with every hold
check made 0.06 ns shorter (``tests/cases/liberty_short_hold.awk``, at the inputs) or every delay
table 0.1 ns later (``tests/cases/liberty_late_arcs.awk``, at the outputs), a folder without one
corner's model, a folder that does not exist, and a missing timer.

Spare cells
===========

Both levels carry spare cells for fixes in the metal and via layers alone: 40 groups in each
partition and 24 in the top, 16 cells a group (two each of NAND2, NOR2 and INV, one each of
A21OI, O21AI, MUX2, XOR2 and BUF_2, a scan flop with reset, three TIELO and a TIEHI). The
*Baseline-FCE specification* (section Spare cells) gives the plan, and ``fce.spares.tsv`` and
``fce_cluster.spares.tsv`` list every cell with its group, region, clock, place and tie
connections. Inside the top, a partition's spare is named through its instance, for example
``u_cluster1/spare_hot_07_mux2``.

A team that makes a metal-only change on the spares should know the following:

* Gates and ties are FIXED and ``dont_touch``. Their inputs sit on the group's own tie nets (no
  tie drives more than 8 pins) and their outputs are open, so a change cuts an input from its tie
  and joins an output.
* Each spare flop is clocked from the ungated root of its clock (``clk``, or ``hclk`` in the
  top's four ``bridge`` groups) and sits in a scan chain of that clock, with D and RESET_B tied
  inactive. A change rewires D, RESET_B and Q and keeps the flop in its chain, whose order then
  still holds for the scan patterns.
* The spare flops count in the clock tree's insertion and skew like any register, so a change
  does not move the tree.
* Global route leaves no gcell edge short of its free tracks at either level, and no spare group
  stands beside a gcell 3 or more tracks over its adjusted capacity (runs ``route-14`` and
  ``route-16``). The top's ``regs`` groups stand by the register port's index, strobes and read
  data, for the ``INIT`` change planned for release 2.0.1.
* Release 2.0.1 used 15 gates and the flop of ``spare_regs_01``, ``spare_regs_04`` and
  ``spare_grid_02`` of 2.0's top (rows marked ``init`` in its ``fce.spares.tsv``). Releases 3.0
  and 3.1 lay the top out again with ``INIT`` in its RTL, so every spare of 3.1 is unused and its
  ``fce.spares.tsv`` is the top's own table. A next change takes its spares from that table, and
  its sign-off keeps ``base_layers``, placement, pins, pin order, outline, ports and the clock
  tree against 3.1's routed top, as 2.0.1's did against 2.0's.

Open items for the receiving team
=================================

* The partition's corrected timing models agree with flat timing because both read sign-off's
  extraction of the partition, which reads about 5% less capacitance than the layout flow's own
  on the median net. Which of the two is nearer the silicon was not judged. Release 1.0's models
  differ from flat timing by up to 0.097 ns at the slow corner (see `Accuracy of the partition's
  timing model`_).
* The top's tree follows small changes ahead of it by 0.1 to 0.2 ns, which is why its delay is
  trimmed once the tree stands and again on the routed wires. The window for its earliest
  register is about 0.04 ns wide, so insertion and port timing must be checked again on every
  new layout.
* The layer RC tables are fitted to layouts made with them, so a change of floorplan, wire
  estimate or clock structure needs the RC correlation check again.
* One metal-only change (2.0.1) has been routed and signed off on the spares; its own stage
  times the functional mode only, and sign-off timed both modes.
