Late port registers, runs route-3 to route-5
============================================

After run ``route-2`` the top's registers at the lane and report ports were clocked about 0.6 ns
before the neighbours' 5.1 ns, at the early end of the window. Run ``route-3`` gave them a later
clock, run ``route-4`` raised the top's hold margin on routed wires and run ``route-5`` its setup
margin there. The partition was built again in these runs and came out as in ``route-2``. All
three used the scripts of the working tree on top of commit 3056a15. Figures are at the slow
corner in the functional mode with 5% derates, and clock arrivals are the slow corner's without
derates.

Change
------

The partitions' registers set how late the whole top tree can be: their pins are balanced
against the top's registers, and the partition's own tree spreads its registers over 0.25 ns
(1.72 to 1.97 ns). A longer chain at the root would push the latest partition register past
5.1 ns before the port registers reached 4.8 ns. The port registers therefore get a chain of
their own instead. After the tree is built, the registers just behind ``fail_valid``,
``fail_data`` and ``rpt_ready`` and just ahead of ``rpt_valid`` and ``rpt_data`` are taken off
their leaf nets and driven through an ``sg13g2_dlygate4sd1_1`` and an ``sg13g2_buf_4``: 206
registers on 48 leaf nets, 96 cells.

The later capture clock costs hold on the ``rpt_ready`` paths, whose input delay is 0 ns at the
minimum. Hold repair put two ``sg13g2_dlygate4sd3_1`` into the worst of them, which brought their
setup slack down to a few ps::

    Startpoint: rpt_ready (input port clocked by clk)
    Endpoint: u_drain.head_q[15]$_DFFE_PP0P_
       0.676   10.239 v hold8882/X (sg13g2_dlygate4sd3_1)
       0.674   11.412 v hold7408/X (sg13g2_dlygate4sd3_1)
              11.413   data arrival time
              11.455   data required time
               0.042   slack (MET)

Sign-off read +0.089 ns of setup and +0.021 ns of hold at the fast corner on ``route-3``, the
least hold slack being at the address pins of ``u_drain.u_drain_hi`` from
``u_drain.read_index_q``. Run ``route-4`` raised the hold margin of the top's repair on routed
wires from 0.05 to 0.10 ns, and run ``route-5`` its setup margin from 0 to 0.05 ns, which the
repair reached only in part.

Results
-------

=====================================  =============  =============  =============  =============
Top                                    route-2        route-3        route-4        route-5
=====================================  =============  =============  =============  =============
Setup WNS after routing (ns)           +0.170         +0.009         +0.009         +0.034
Hold after routing, slow (ns)          +0.175         +0.158         +0.272         +0.272
Hold after routing, fast (ns)          +0.066         +0.057         +0.107         +0.107
Registers' clock (ns)                  4.34 to 4.58   4.36 to 4.88   4.36 to 4.88   4.36 to 4.88
Lane and report registers (ns)         4.36 to 4.47   4.75 to 4.88   4.75 to 4.88   4.75 to 4.88
Partition pins' clock (ns)             2.84 to 2.87   2.85 to 2.89   2.85 to 2.89   2.85 to 2.89
Drain SRAMs' clock (ns)                4.36 to 4.38   4.39 to 4.41   4.39 to 4.41   4.39 to 4.41
Router violations                      0              0              0              0
Cell area (um2)                        373,052        375,301        375,470        375,470
Cells                                  21,736         22,046         22,059         22,059
Sign-off setup, slow (ns)              +0.284         +0.089         +0.089         +0.112
Sign-off hold, fast (ns)               +0.049         +0.021         +0.086         +0.086
Sign-off clock skew (ns)               0.229          0.505          0.505          0.505
Sign-off port skew (ns)                0.107          0.356          0.356          0.356
=====================================  =============  =============  =============  =============

At global route ``route-5`` read -0.111 ns (TNS -0.79 ns) without overflow, and the top took
32 s from floorplan to GDS. The partition, the
same in all three runs, had +0.449 ns of setup and +0.054 ns of hold after routing in the flow,
and sign-off read +0.426 ns and +0.051 ns.

Adding the levels' own arrivals gives the tree as a whole, at the slow corner:

==============================  =================  ===============================
Sinks                           Clock (ns)         Sum
==============================  =================  ===============================
Top registers                   4.36 to 4.88       top
Top lane and report registers   4.75 to 4.88       top
Drain SRAMs                     4.39 to 4.41       top
Partition registers             4.57 to 4.86       pin 2.85 to 2.89 + 1.72 to 1.97
Partition port registers        4.35 to 4.78       pin + 1.50 to 1.89
Store SRAMs                     4.48 to 4.54       pin + 1.63 to 1.65
All                             4.36 to 4.88       spread 0.52
==============================  =================  ===============================

Every sink is within 5.1 ns and within 0.7 ns of the others, and the registers at the
neighbours' ports sit at the late end, 0.22 to 0.35 ns before the neighbours. Sign-off's clocks
check passes the top's port skew of 0.356 ns against its limit for designs with macros.

Failed or unchecked
-------------------

The top's setup slack is thin (+0.034 ns in the flow, +0.112 ns at sign-off), on the
``rpt_ready`` paths that carry hold cells. Their input delay of 0 ns at the minimum counts from
our mean clock arrival, while the neighbour launches ``rpt_ready`` from its 5.1 ns tree, so the
hold that these cells buy is likely more than the interface needs. The sums above add the levels' own timing, and a flat timing of the
routed design has not been run on this layout. On the layout of ``route-2`` a flat timing missed
setup on ``rpt_ready`` by 0.028 ns and hold on ``rpt_data`` by 0.065 ns, both against a mean
arrival that the partitions' later registers raise; the later port registers of this run work on
both and should be timed flat again. The top's finish check finds one ring of wire on net
``_00453_`` (Metal1, at 1,382.9 um, 244.9 um), which is not a router violation and which
``finish_route`` does not open.

The PDK's KLayout DRC (main rules, without the extra and density rules) found no marker in the
partition's GDS (6 min 40 s on 6 cores), nor in the top's GDS of ``route-4`` (15 min on 6 cores)
and of ``route-5`` (10 min on 8 cores), so the pins on datatype 2 and the merged cell, SRAM and
partition layouts pass. The density rules, the extra rules, LVS and the stricter antenna deck
were not run.
