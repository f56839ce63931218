Placement of both levels, run place-4
=====================================

Run ``place-4`` placed both levels from netlists synthesized from the RTL of commit f5acae5. It
is the run of ``make place`` and repeats to the last digit (a second run of the partition from
empty folders gave the same figures).

Figures
-------

All figures are at the slow corner (1.08 V, 125 C) with 5% derates, the clock uncertainty of
the SDC and ideal clocks, after detailed placement.

============================  ==================  ==================
Placed                        Partition           Top
============================  ==================  ==================
Die (um)                      760 x 1,375.14      3,200 x 1,650
Worst setup slack, func (ns)  +0.585              +0.675
TNS, func (ns)                0                   0
Worst setup slack, flow (ns)  +0.584              -0.568
Worst hold slack (ns)         -0.198              -0.661
Crowded gcells                0                   0
Cell area (um2)               360,538             346,828
Cells                         23,953              19,247
Start utilization             51.2%               55.4% (spine)
Utilization after repair      58.7%               62.3% (spine)
Scan chains (flops)           4 (608, 608, 608,   5 on clk (600, 600,
                              609)                601, 600, 601),
                                                  1 on hclk (99)
============================  ==================  ==================

The start utilization is the check's figure (netlist cells as placed, with scan flops and the
planned delay cells, over the core less macros and halos). Both levels meet the placement target
of -0.375 ns. Every flow-mode miss of the top starts at ``test_mode`` and runs through the reset
bypass of ``fce_reset_sync``, into ``u_cluster2/rst_n`` (-0.13 ns) and into the recovery checks
of the clk registers (-0.57 ns, TNS -27.3 ns). The flow mode times ``test_mode`` with a quarter
of 7.5 ns of input delay, which the tester never applies (see the setup repair record). The hold
misses are at the store and drain macro inputs and wait for the delay cells.

The pictures are ``build/fce_cluster/3_place.png`` and ``build/fce/3_place.png``.

In ``runs.csv`` the area of the placement rows adds the level's SRAMs (385,067 um2 in the
partition, 192,533 um2 at the top), as the synthesis rows do, and the overflow column counts
crowded gcells. The layout scripts were not yet committed at these runs, so the commit column
gives the head of the repository at the time.

Long RTL paths
--------------

The placement meets its target only through the setup repair. Placed without it, the partition
misses by 1.08 ns and 12.7 ns of TNS, which the clock tree and routing will not give back. Two
paths of ``fce_store`` set this:

=============================  ===============================  ========  ============  =======
Start                          End                              Slack     Logic levels  Buffers
=============================  ===============================  ========  ============  =======
``u_store.c2_set[4]``          ``u_store.c3_hit``               -1.08     19            7
``u_hot.victim_busy[1]``       ``u_store.op_set[13]`` (and      -0.64     25            8
                               ``op_set[9:15]``)
=============================  ===============================  ========  ============  =======

* The C3 hit. ``c2_set`` is compared with the set of this cycle's port B write and of the two
  older writes of each way, the match picks the forwarded box over the macro word, the box is
  grown by the radius and compared with the fail, and the valid and parity terms close the
  hit. All of it is in the C2 to C3 cycle. The set matches could be registered at the C1 to C2
  edge, where ``c1_key`` is already known.
* The port B scheduler. From ``victim_busy`` in ``fce_hot_array`` the two victim candidates are
  formed, their sets are compared with ``op_set`` of both ways, the valid bits, promotion and
  credit are checked, and the result is the next ``op_set``. The candidate selection could come
  from a registered copy of the victim state.

The top has no such path. Placed without the repair it meets in the functional mode (+0.20 ns
at ``u_drain.out_count_q[2]``), and after it the worst functional path runs from ``rpt_ready``
into the drain's output FIFO (+0.675 ns).

Failed or unchecked
-------------------

Both placed DEFs pass sign-off's early checks (lock, sdc, constrained, exceptions) only with the
kit's technology and cell LEF named as the platform LEF. With its default LEF, sign-off cannot
read the DEF (ODB-0421): the layout uses the kit's LEF, whose TopVia1 and TopVia2 rules are
called ``viaTop1Array`` and ``viaTop2Array`` where the default has ``viagen56`` and ``viagen67``,
and whose TopMetal1 pitch is 3.28 um instead of 2.28 um. Routing congestion is judged from the
global route estimate only, and the partition's timing views carry no clock tree yet.
