Layout run route-14: both levels of release 2.0 with spare cells
================================================================

Both levels were laid out again from the folded RTL (commit e7d2ede, `make` from the technology
set-up to GDS) with the released outline, pins, macro places, power grid, constraints and clock
plan. Two things are new: the spare cells, made after the first global placement, and a soft
placement blockage over the spine above ``u_drain_lo``. The partition took about 2 minutes and the top
about 1 minute on this machine (placement on 4 threads, the clock tree and routing on 8).

Spare cells
-----------

``flow/common/spares.tcl`` placed the groups of each level's spare plan and every later stage
compared them with the table it wrote (``reports/spares.tsv``)::

    FLOW: spares: 40 groups, 640 cells
    FLOW: scan chain 0 clk 618 ... scan chain 3 clk 619
    FLOW: spares after 6_final: 40 groups, 600 gates and ties as placed, 40 flops; 24970 other cells
    FLOW: spares: 24 groups, 384 cells
    FLOW: scan chain 16 clk 604 ... scan chain 20 clk 605, scan chain 21 hclk 103
    FLOW: spares after 6_final: 24 groups, 360 gates and ties as placed, 24 flops; 21094 other cells

=========  ======  =====  ===  =====  ====  ======  =======  =====  ====
level      groups  store  hot  queue  regs  bridge  arbiter  drain  grid
=========  ======  =====  ===  =====  ====  ======  =======  =====  ====
partition  40      10     10   6                                    14
top        24                         5     4       3        4      8
=========  ======  =====  ===  =====  ====  ======  =======  =====  ====

A partition holds 640 spare cells (40 flops) beside 19,979 logic cells (3.2%), the top 384 (20
``clk`` flops and 4 ``hclk`` flops) beside 15,053 (2.6%), as ``scripts/check_utilization`` counts
them on the final DEFs. The partition's starting utilization is 51.2% with its spare cells
(49.9% without). The spare flops lengthen the partition's four chains from 608 or 609 flops to
618 or 619, the top's ``clk`` chains from 600 or 601 to 604 or 605 and its ``hclk`` chain from 99
to 103.

A first trial put the ``regs`` groups at the middle of every ``u_regs`` cell, which lies among the
permutation registers beside the lanes, 840 to 980 um from the register port's index, strobes and
read data that the planned ``INIT`` change joins. The groups now stand by those cells, 18 to 75 um
from them (``flow/handoff/init_plan.py``).

Global route
------------

Release 1.0's top left 2,225 gcell edges over their adjusted capacity at the end of global route
(the flow's count, one per gcell and direction), nearly all in the band of the spine above
``u_drain_lo``. The first 2.0 trial with spares and the released floorplan gave 2,229, and its
congestion report named the arbiter's queues, the drain's read data and buffered report data of
partitions 0 and 1 in that band. The macro takes Metal1 to Metal3 and parts of Metal4 there, so
the band's horizontal routes have the upper 105 um of the spine and Metal5 over the macro. The
placer had also put the queues of partitions 0 and 1 in that band (median x 1,861 and 1,916 um),
far east of their partitions. The density above ``u_drain_lo`` equalled that above ``u_drain_hi``
(0.58 and 0.57), where global route was clear, so the demand came from routes through the band
rather than from the cells in it.

Each trial below changed one thing on the top and was judged at global route:

==============================================================  ========  ============  ============
top trial (global route)                                        over      setup at      spare groups
                                                                capacity  global route  beside 3+
==============================================================  ========  ============  ============
released floorplan, first trial with spares                     2,229     +0.163 ns     5
routability-driven second placement                             2,295     -0.013 ns
soft blockage 1650 to 2150 um, second placement only            1,765     -0.221 ns
padding of 2 sites on every ``u_arbiter`` and ``u_drain`` cell  2,362     -0.068 ns
soft blockage over all of ``u_drain_lo``, second placement      905       +0.033 ns     5
the same in both placements                                     496       +0.421 ns     1
kept: blockage from the floorplan, its band from the macro      621       +0.365 ns     0
kept, with the ``regs`` spares moved (this run)                 451       +0.455 ns     0
==============================================================  ========  ============  ============

Padding and routability-driven placement moved the hotspot with the cells and did not shrink it.
Keeping the whole band above ``u_drain_lo`` free of cells in both global placements took the
queues and arbiter west of the macro, where the spine has its full height. The floorplan now
makes the blockage from the macro's place, its halo and the partition row
(``spine_soft_blockages`` in ``flow/fce/settings.tcl``)::

    FLOW: soft blockage above u_drain_lo: 1646.30 to 2354.13 um, 150.81 to 245.70 um
    [INFO GRT-9010] 524 gcell edges exceed the adjusted capacity by 624 tracks; all have free tracks.

============  ===============  ===============  =====================  ===========
level         release 1.0      2.0 (this run)   edges short of free    worst over
                                                tracks (GRT-9014)      (tracks)
============  ===============  ===============  =====================  ===========
partition     3,932            3,779            0                      18
top           2,225            451              0                      6
============  ===============  ===============  =====================  ===========

Global route does not end without overflow against the adjusted capacity at either level. No
gcell edge is short of its free tracks, and detailed routing ended with no violation at both
levels. The hotspots that remain:

* Partition, over the four store macros (3,085 vertical entries, worst 7 tracks) and at both ends
  of the macro rows (419, worst 18). The macros take Metal1 to Metal3 and part of Metal4, so every
  route between the bands above and below a macro row crosses it on Metal4 between the macro's
  supply pins and TopMetal1, or goes round its ends. The macro places are fixed with the outline.
  No spare group sits there: ``flow/handoff/spare_room.py`` finds no group within 10 um of a gcell
  3 or more tracks over, and 11 of 40 within 10 um of one 1 or 2 tracks over.
* Top, between the drain macros (119 entries, worst 4 tracks) and over ``u_drain_hi`` and east
  of it (166, worst 6), where the cells that left the band came to rest beside the drain's write
  and read paths. Smaller spots lie over
  ``u_drain_lo`` (95, worst 4) and west of it (71, worst 4), on routes that come down from the
  partitions' pins. No spare group sits within 10 um of a gcell 3 or more tracks over, and 4 of
  24 within 10 um of one 1 or 2 tracks over.

Figures
-------

===========  ===========  ==============  ==============  ==========  =======
level        stage        setup (slow)    hold (fast)     cells       router
===========  ===========  ==============  ==============  ==========  =======
partition    4_cts        +0.361 ns       +0.148 ns       25,202
partition    5_grt        +0.251 ns       +0.139 ns       25,610
partition    6_final      +0.384 ns       +0.110 ns       25,614      0
top          4_cts        +0.294 ns       +0.150 ns       20,951
top          5_grt        +0.455 ns       +0.148 ns       22,254
top          6_final      +0.527 ns       +0.115 ns       22,261      0
===========  ===========  ==============  ==============  ==========  =======

These are the layout tool's figures on its own extraction; sign-off's are in the release record.

The top's route stage met one wiring fault that the router does not count: a loop on the net from
``u_cluster2/rpt_data[11]`` through the pin of the antenna diode that abuts the buffer it guards.
Routing the net again gave the same loop, so the route stage now moves such a diode to the
nearest free place along its row before it routes the net once more::

    FLOW: wiring fault on _00482_: block_antenna_514 moved 2 sites
    FLOW: wiring faults on 1 nets, routed again: 0 left

The pictures of this layout are ``doc/images/fce_spine_congestion.png`` and
``doc/images/fce_cluster_congestion.png`` (overflow with the spare cells marked),
``doc/images/fce_spares.png`` and ``doc/images/fce_cluster_spares.png`` (placement with the spare
cells marked), and ``doc/images/fce_routed.png`` and ``doc/images/fce_cluster_routed.png``.

Not checked here: the trials were judged at global route only, each once, at a fixed seed.
