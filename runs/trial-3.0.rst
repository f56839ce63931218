Placed trial of release 3.0 at 6.666 ns
=======================================

The folded tree (commit b765dc9: release 2.0.1 in the sources, the FLUSH fix, ``clk`` at 6.666
ns in both design descriptions and SDCs) was synthesized and laid out with release 2.0's
floorplan and flow, unchanged. Scan flops, clock gates, 5% OCV and the setup uncertainty of 0.25
ns are in every figure. ``flow/common/path_classes.tcl`` (``make LEVEL/reports/STAGE.classes.tsv``)
gives the worst setup path of each path class at the slow corner in the functional mode, with
the stage's own parasitics: the placement estimate at placement and after the clock tree, the
global routes at global route and extraction after routing.

Partition
---------

=================  ==========  ===========  ============  ==========================================================
class              placement   clock tree   global route  worst path at global route
=================  ==========  ===========  ============  ==========================================================
store read         +0.091      +0.305       -0.002        ``u_way1_lo`` B_DOUT[22] to ``u_store.read_word[86]``
C4, hot to hot     +0.385      +0.358       +0.039        ``u_hot.victim_busy[3]`` to ``u_hot.victim_busy[2]``
hot to store       +0.338      +0.348       -0.006        ``u_hot.victim_valid[1]`` to ``u_store.op_set[13]``
hot to queue       +0.323      +0.324       -0.031        ``u_hot.victim_busy[3]`` to ``u_queue.used[2]``
store to hot       +0.642      +0.450       +0.547        ``u_store.c3_col_up[0]`` to a hot entry
lane inputs        +1.293      +1.079       +0.659        ``fail_data[25]`` to ``u_way1_hi`` A_ADDR[5]
``rpt_ready``      +1.958      +1.207       +1.050        to ``u_queue.ready``
outputs            +0.566      +0.574       +0.660        ``u_queue.rpt_valid`` to ``evt_report``
macro inputs       +0.531      +0.413       +0.289        ``u_store.op_slot[3]`` to ``u_way1_hi`` B_DIN[31]
=================  ==========  ===========  ============  ==========================================================

Slacks in ns. The partition placed at +0.091 ns, within the 5% of the period (-0.33 ns) that
the freeze asks for, and every class of it stays within about 0.03 ns of zero at global route,
where setup reads about 0.6 ns worse than after the clock tree before repair. The store read is
the worst class at placement, as planned: the macro's clock-to-data with the late derate leaves
about 0.6 ns for wire, setup and skew, and the capture flops already stand at the pin edge with
nothing in front of them. The C4 loop and its ways into the store's scheduler and the report
queue's count follow, all within 0.04 ns of each other at global route.

Global route did not finish: 67 gcell edges had more wires than free tracks, in the strips beside
the stacked macros M1 and M2 and beside M0, and 4,257 gcells were over the adjusted capacity
(3,779 in release 2.0). About 290 nets cross M1 and M2 between bands A and B (way 1's C2 and port
B words and their buffers) and 240 cross M0, more than the tracks over the macros carry, and the
rest run down the 25 um strips, where placement had put 112 cells (57 of them flops). The fix is
in the floorplan (below), not the RTL.

Top
---

The top was placed on the partition's flow views, and routed once the partition routed with the
floorplan fix.

=================  ==========  ========  ====================================================================
class              placement   routed    worst path, routed
=================  ==========  ========  ====================================================================
drain read         -0.064      +0.115    ``u_drain_lo`` A_DOUT[20] to ``u_drain.read_data_q[20]``
``rpt_ready``      -0.036      -0.159    ``rpt_ready`` to ``u_drain.ring_count_q[1]``
lane inputs        +0.233      +0.108    ``fail_data[70]`` to ``u_lane2.lane_data[9]``
report stream      +1.054      +0.131    ``u_drain.head_q[44]`` to ``rpt_data[44]``
lane to partition  +1.076      +0.857    ``u_lane3.lane_data[24]`` to ``u_cluster3/fail_data[24]``
from partitions    +0.940      +0.791    ``u_cluster1/rpt_valid`` to a spine queue's ready
spine              +0.843      +1.087    spine queue index to ``u_arbiter.write_data[48]``
registers          +0.442      +1.086    ``u_regs.index_q[9]`` to ``u_regs.host_rdata[27]``
=================  ==========  ========  ====================================================================

Slacks in ns, against the port budgets of the top's SDC (the lanes' 3.0 ns and the report
stream's 4.1 ns, from the mean clock arrival). The top's placement figures were taken in the
SDC's flow mode, which leaves ``scan_en`` free, so its list also held ``scan_en`` into the
partitions at -0.795 ns, a shift-mode path that the functional mode holds constant; the classes
above do not depend on it. The top placed at -0.064 ns, within the 5%.

``rpt_ready`` is the one class short after routing. Synthesis had merged the port into the
arithmetic of the drain's counts (13 cells from the pin to ``ring_count_q``), and the path
carried about 0.3 ns of hold delay on branches of its cone. The capture registers count from a
reference 0.52 ns later than their own late-derated clock, so the path has about 1.4 ns from
the pin to the register at 6.666 ns.

Changes that followed
---------------------

=====================================================  ========  ===================================
change                                                 commit    gain
=====================================================  ========  ===================================
strips beside M0, M1 and M2 kept free of cells         5806787   global route: 67 edges short of
                                                                 free tracks to none, 4,257 gcells
                                                                 over the adjusted capacity to 3,567
``rpt_ready`` selects next states at kept muxes        17c6dfe   placement -0.036 to +0.723 ns,
                                                                 routed -0.159 to +0.099 ns
``rpt_ready`` hold delay on the port's net             9149d0e   routed +0.099 to +0.016 ns with the
                                                                 spare groups of 2a07f9b, +0.188 ns
                                                                 after them
=====================================================  ========  ===================================

Routed figures are the flow's own timing after extraction, in one layout each. A tried change
that did not help is not in the table: routability-driven placement of the partition made its
global route worse (141 edges short of free tracks, -0.390 ns), and zero capacity adjustment of
Metal5 and TopMetal1 over the macros changed little (55 edges, 4,419 gcells), since the crossing
nets need the vertical layers, most of which the macros block.
