==============================
Baseline-FCE integration notes
==============================

Baseline-FCE (module ``fce``) is a hard block of 3,200 by 1,650 um in IHP
SG13G2. It contains four instances of the cluster partition ``fce_cluster``
and 18 SRAM macros, and closes at 7.5 ns on ``clk`` and 10 ns on ``hclk`` at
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

``clk`` runs at 7.5 ns (133 MHz) and ``hclk``, the fabric clock, at 10 ns. The
two are asynchronous, and the only crossing is inside the register bridge. In
scan shift the tester drives both at 25 MHz (40 ns).

The block's ``clk`` tree reaches every flop and macro at most 5.1 ns from the
``clk`` pin, with at most 0.7 ns of skew (4.8 ns and 0.4 ns planned). The port
registers sit at the late end. The comparator and the DMA neighbor must
balance their own trees to 5.1 ns for the port budgets below to hold.
``hclk`` has no insertion target, and the AHB budgets assume a short tree on
both sides.

In the layout of record the flat tree spans 4.04 to 4.68 ns at the slow corner
(0.64 ns). The lane input registers are clocked at 4.64 to 4.68 ns and the
report output registers at 4.62 to 4.66 ns, so the report outputs leave 0.44
to 0.48 ns before the DMA neighbor's clock edge. The DMA neighbor's capture
flop must tolerate that much on hold. By the design review's estimate it has
about 0.5 ns, so only a few tens of ps remain there.

The port budgets of the constraints and of sign-off count from the mean clock
arrival of the layout, 4.55 ns in the flat design, not from 5.1 ns. A
``rpt_ready`` launched from a DMA flop clocked at 5.1 ns arrives 0.55 ns later
than timed, and the paths from ``rpt_ready`` into the drain's head register,
which keep +0.15 ns as timed, would then miss setup by about 0.4 ns. The
neighbors' clock arrival at the ports must be agreed before the block is
placed in the chip.

Resets
======

``rst_n`` (``clk`` domain) and ``hresetn`` (``hclk`` domain) are active low,
may be asserted asynchronously, and are released through synchronizers inside
the block. Each must be held for at least 40 ns (four periods of the slower
clock). They may come in any order, and either may be used alone. A reset of
``clk`` alone loses every record and sets the registers to their reset values,
and the AHB port answers ERROR until the ``clk`` domain is out of reset. A reset
of ``hclk`` alone resets only the AHB side and keeps the registers. With
``test_mode`` high both reset pins act directly on their registers.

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
corner. Each SDC is written after the constraints have been read on the
extracted wires at the slow and fast corners. The port delays then refer to
the register clock pin that stands for the mean clock arrival in this layout.

For a flat sign-off the top's netlist is linked with the partition's as a
hierarchy, and the partition's SPEF is read once for each of ``u_cluster0`` to
``u_cluster3``.
