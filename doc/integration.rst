==============================
Baseline-FCE integration notes
==============================

Baseline-FCE (module ``fce``) is a hard block of 3,200 by 1,650 um in IHP
SG13G2. It contains four instances of the cluster partition ``fce_cluster``
and 18 SRAM macros, and closes at 6.666 ns (150 MHz) on ``clk`` and 10 ns on ``hclk`` at
the slow corner (1.08 V, 125 C). These notes list what the chip needs to hook
it up. The ports and registers are specified in full in the *Baseline-FCE
interface* document, and the design, floorplan and budgets in the
*Baseline-FCE specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - ports
     - neighbor
   * - west
     - ``clk``, ``rst_n``, ``fail_valid[3:0]``, ``fail_data[127:0]`` (134
       pins on Metal3 and Metal5, within the lowest 230 um)
     - comparator
   * - east
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``, ``hclk``,
       ``hresetn`` and the AHB-Lite slave port (162 pins on Metal3 and
       Metal5, within the lowest 230 um)
     - DMA neighbor, AHB fabric
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[21:0]``, ``scan_out[21:0]`` (46
       pins on Metal2 and Metal4)
     - tester pads
   * - north
     - none
     - 

Every input is budgeted as if driven by an ``sg13g2_buf_4``, and every output
for a load of 20 fF. Inputs and outputs expect a registered port on the
neighbor's side.

Clocks
======

``clk`` runs at 6.666 ns (150 MHz; 7.5 ns up to release 2.0.1) and ``hclk``, the fabric clock, at 10 ns. The
two are asynchronous, and the only crossing is inside the register bridge. In
scan shift the tester drives both at 25 MHz (40 ns). ``hclk`` may run slower than
10 ns, never faster, and may stop while ``hresetn`` is low, since the ``clk``
domain, the registers and the fail path do not need it. The bound of 20 ``hclk``
cycles on an AHB transfer holds at the nominal clocks.

The block's ``clk`` tree reaches every flop and macro at most 5.1 ns from the
``clk`` pin, with at most 0.7 ns of skew (4.8 ns and 0.4 ns planned). The
comparator and the DMA neighbor balance their own trees to 5.1 ns, so their
port flops are clocked 5.1 ns after the ``clk`` edge at the slow corner. In
release 3.1 (run ``release-3.1``) our tree spans 4.513 to 5.069 ns with 0.556 ns of
skew, spare flops included, and the port registers are clocked at 4.992 to
5.043 ns.
``hclk`` has no insertion target, and the AHB budgets assume a short tree on
both sides.

Neighbors' insertion at the fast corner
---------------------------------------

The neighbors build their trees from the same library as ours, to the same
5.1 ns at the slow corner. We therefore take their insertion at the fast corner
as 5.1 ns scaled by the fast-to-slow ratio of our own tree. The nominal figure
uses the mean ratio of our port registers. Branches that are built differently
(deeper, or with more wire) scale a little differently, so the range uses the
lowest and highest ratio over every ``clk`` sink of the block, flops and macros
of the top and of the partitions, rounded outwards to 10 ps. The figures below
are measured without derates on the flat design, with the parasitics that
sign-off extracted in the release run of 3.1, as its interface check reported
them.

.. list-table:: ``clk`` arrival at our sinks, release 3.1 (run ``release-3.1``)
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - sinks
     - count
     - slow (ns)
     - fast (ns)
     - fast over slow
   * - fail lane registers
     - 132
     - 4.992 to 5.034
     - 2.130 to 2.156
     - 0.430 (mean)
   * - registers behind ``rpt_ready``
     - 74
     - 4.998 to 5.043
     - 2.161 to 2.187
     - 0.430 (mean)
   * - report stream registers
     - 65
     - 4.998 to 5.043
     - 2.161 to 2.186
     - 0.430 (mean)
   * - every ``clk`` sink
     - 12,951
     - 4.513 to 5.069
     - 
     - 0.419 to 0.438

The mean ratio over all port registers is 0.430, which puts the neighbors'
flops at 2.19 ns at the fast corner, within a range of 2.13 to 2.24 ns. Each
check takes the end of the range that is worse for it. A late neighbor clock
is worse for output hold and input setup, and an early one for input hold and
output setup. The interface check derives the range again from each layout.

Port timing against the neighbors' clock
----------------------------------------

The constraints and sign-off count the port budgets from the mean clock
arrival of our own registers.
The interface check (``scripts/check_interface``) times the same ports against
the neighbors' clock instead. It reads the flat design (the top's netlist with
the four partitions, and the parasitics that sign-off extracted) in ``func``
mode with the constraints of the top. A virtual clock with ``clk``'s period,
waveform and uncertainties is added, with a source latency equal to the
neighbors' insertion (5.1 ns at the slow corner, 2.13 to 2.24 ns at the fast
corner in release 3.1). The budgets of the fail lanes and the report stream, including their
0 ns minimum delays, are then counted from that clock. Our side keeps its
propagated tree, and the 5% derates, the driving cell and the output load of
the constraints still apply.

Setup and hold are timed at both corners. The check fails on any negative
slack, and also when the worst setup slack of the ``rpt_ready`` paths is under
+0.2 ns, a target of ours. It also fails when a driver lacks parasitics, a
constraint names nothing, a port group has no timed path or the timing session
does not finish. Its reports are written to ``build/checks/interface/fce``.

The layout of record passes. The table gives the worst slack of each check in
release 3.1, as run ``release-3.1`` reported it, with release 3.0's (run
``checks-13``) in brackets.

.. list-table:: Port timing against the neighbors' clock, release 3.1 (run ``release-3.1``)
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - port group
     - endpoints
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - fail lanes
     - 132
     - +0.328 (+0.289)
     - +0.918 (+0.946)
     - +2.116 (+2.081)
     - +0.272 (+0.308)
   * - ``rpt_ready``
     - 74
     - +0.251 (+0.239)
     - +0.753 (+0.949)
     - +1.402 (+1.347)
     - +0.198 (+0.342)
   * - report stream
     - 65
     - +0.506 (+0.688)
     - +0.533 (+0.519)
     - +1.522 (+1.633)
     - +0.116 (+0.056)

The cycle is 0.834 ns shorter than in release 2.0.1 and the port budgets are
the same, so the block's own share of each port path is that much shorter. The
closest margins are the ``rpt_ready`` setup into the drain's output count
(``u_drain.out_count_q[2]``), the fail lanes' setup at the slow corner
(``fail_data[24]`` into ``u_lane0``) and the report outputs' hold at the fast
corner against a DMA flop clocked at the late end of the range
(``rpt_data[3]``). The flow repairs the report outputs' hold 0.2 ns beyond the
budget for that reason. In release 2.0.1 it repaired 0.3 ns, which left +0.31
ns at the neighbor and took 1.4 ns of delay cells that the shorter cycle no
longer leaves.

Resets
======

``rst_n`` (``clk`` domain) and ``hresetn`` (``hclk`` domain) are active low,
may be asserted asynchronously, and are released through synchronizers inside
the block. Each must be held for at least 40 ns (four periods of the slower
clock). They may come in any order, and either may be used alone. A reset of
``clk`` alone loses every record and sets the registers to their reset values,
and the AHB port answers ERROR until the ``clk`` domain is out of reset. A reset
of ``hclk`` alone resets only the AHB side and keeps the registers. With
``test_mode`` high both reset pins act directly on their registers, except the
bridge's flag of the ``clk`` reset (``u_bridge.u_clk_reset_flag`` and
``u_bridge.u_clk_reset_sync``). The flag that the bridge reads still falls and
rises through its ``hclk`` flops.

After ``rst_n`` software must write ``CTRL.ENABLE`` before the lanes take
fails, and should reload ``RADIUS`` and the permutation if they were changed.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - interface
     - clock
     - maximum delay outside the block
   * - ``fail_valid``, ``fail_data``
     - ``clk``
     - 3.0 ns input
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     - 4.1 ns output
   * - ``rpt_ready``
     - ``clk``
     - 4.1 ns input
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 4.5 ns input and output
   * - test pins in shift mode
     - both
     - 10 ns (25% of 40 ns) input and output

Minimum delays are 0 ns. ``scan_en`` and ``test_mode`` must be tied low in
functional operation, and the constraints hold them at 0 in ``func`` mode.
``rst_n`` and ``hresetn`` carry no budget.

Power
=====

The block has one supply, ``VDD`` (1.2 V nominal) and ``VSS``. The macros'
``VDD!`` and ``VDDARRAY!`` are both joined to ``VDD`` inside the block. The
top's power straps are horizontal TopMetal2 straps across the whole width,
with at least 72 um of width for ``VDD`` and for ``VSS``. The chip's ring
connects to them at the west and east edges of the block.

The block uses Metal1 to TopMetal1 for signals and TopMetal2 for power only.
The chip must route nothing over the block.

The static IR drop limit of 2.5% per rail is shared inside the block: 1.0% in
each partition and 1.5% in the top, counted from the ends of the TopMetal2
straps. The drop in the chip's ring up to those ends is the chip's to budget.

Test
====

The block is full scan with 22 chains of at most 700 flops each: chains 0 to
15 are the partitions' (four each), chains 16 to 20 the top's ``clk`` flops,
and chain 21 the top's ``hclk`` flops. Shift runs with ``scan_en`` and
``test_mode`` high. Every clock gate is held open by ``scan_en``. The SRAMs'
BIST pins are tied off inside the block, so the chip has no memory BIST access
to them.

Views handed over
=================

The views are built by the project's Makefile from a clean checkout and are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - top (``fce``)
     - partition (``fce_cluster``)
   * - GDS
     - the block with the partitions merged in
     - the partition alone
   * - LEF abstract
     - for placement in the chip
     - used by the top
   * - Liberty timing model
     - slow, typical and fast corners, for chip timing
     - slow, typical and fast corners, used by the top
   * - DEF
     - routed, as sign-off reads it
     - none
   * - netlist
     - routed, with scan
     - routed, with scan
   * - SPEF
     - extracted from the routed top
     - extracted from the routed partition
   * - SDC
     - written from ``constraints/fce.sdc`` for the ``func`` and ``shift``
       modes
     - ``constraints/fce_cluster.sdc``, both modes

The scripted technology set-up is handed over too. It generates the cell lists,
layer directions, layer RC, track and via rules and stage margins from the
installed kit, and it only removes cells or layers or tightens rules, so the
kit's DRC and LVS decks apply unchanged.

The cell areas behind the floorplan are estimates until the synthesis figures
are inserted into the *Baseline-FCE specification*. The macro timing comes from
the kit's Liberty models at the slow and fast corners.

Building the views
------------------

``make handoff`` gathers the views in ``build/handoff/``. It routes both levels
first where they are not yet routed, and a second run does nothing unless an
input has changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``fce.gds``, ``fce.def``, ``fce.v``
     - the routed top as the layout flow wrote it
   * - ``fce.lef``
     - abstract of the top, with every layer blocked over the die
   * - ``fce.slow.lib``, ``fce.typ.lib``, ``fce.fast.lib``
     - timing model of the top at each corner
   * - ``fce.spef``
     - parasitics of the top's own nets
   * - ``fce.func.sdc``, ``fce.shift.sdc``
     - constraints of each mode
   * - ``fce_cluster.gds``, ``fce_cluster.v``
     - the routed partition
   * - ``fce_cluster.lef``, ``fce_cluster.slow.lib``, ``fce_cluster.typ.lib``,
       ``fce_cluster.fast.lib``
     - the partition's abstract and timing models, which the top's netlist
       needs
   * - ``fce_cluster.spef``
     - parasitics of the partition

The GDS, DEF and netlists are copies of the routed layouts. The other views are
written from the routed database, each in a layout session of its own. A timing
model reads only the Liberty of its own corner, for the cells, the SRAM and, at
the top, the partition. It takes the ``flow`` mode of the constraints, in which
``scan_en`` is free and ``test_mode`` is held low, and leaves out the
``set_driving_cell`` lines, since the chip times the ports with its own
drivers. The timing models leave out the exceptions between ``clk`` and
``hclk``, which lie inside the block and touch no port.

The kit's extraction rules hold a single model, so one SPEF serves every
corner. Each timing model is written on that extraction with its capacitance
scaled as sign-off scales it for the corner (1.12 at the slow corner, 0.88 at
the fast one). Each SDC is written after the constraints have been read on the
extracted wires at the slow and fast corners. The port delays then refer to
the register clock pin that stands for the mean clock arrival in this layout.

For a flat sign-off the top's netlist is linked with the partition's as a
hierarchy, and the partition's SPEF is read once for each of ``u_cluster0`` to
``u_cluster3``.
