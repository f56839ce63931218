Project checks on the first routed layout
=========================================

Sign-off judges most of Baseline-FCE, and seven short scripts of our own in ``scripts/`` cover the
rest: the scan chains, unknown values after reset, clock insertion and skew, flat timing across
the hierarchy, the layer RC of the technology set-up, the stage margins and the floorplan
figures of the specification. This record is their first run on the routed partition and top of
20 December (``build/fce_cluster/final.def`` of 18:42 and ``build/fce/final.def`` of 18:46), made
by the layout scripts of the working tree on top of commit 3056a15.

The flat checks read the final netlist and the parasitics that sign-off writes for each level
(``layout/final.v`` and ``parasitics/CORNER.spef`` of its output folder). For this run they came
from ``signoff run ... --only parasitics --out build/checks/signoff/LEVEL`` on both levels, and
``SIGNOFF_OUT=build/checks/signoff`` pointed the scripts there. In ``make signoff`` they read
``build/signoff/LEVEL`` of the full runs that go first.

Results
-------

=========================  ======  ===============================================================
Script                     Result  Figures
=========================  ======  ===============================================================
``check_scan``             pass    22 chains shifted through the routed netlists of both levels
``check_xprop``            pass    7,030 control samples in the RTL and 7,030 in the netlists,
                                   none unknown
``check_clock``            pass    clk 4.470 to 4.986 ns over 12,770 sinks, skew 0.516 ns
``check_flat_timing``      miss    setup -0.148 ns (func, slow), hold met (+0.025 ns)
``check_rc``               miss    resistance within 4.0% on every layer, capacitance off by
                                   -60% to +29%
``check_stage_margin``     pass    no endpoint flagged, worst routed slack 0.405 ns (partition)
                                   and 0.034 ns (top)
``check_utilization``      pass    start 50.1%, channels 40.00 um
=========================  ======  ===============================================================

The seven took 1 minute 50 seconds together, most of it in the scan simulation (49 s) and the
two extractions of ``check_rc`` (33 s).

Scan chains
-----------

``check_scan`` simulates the partition's and the top's routed netlists together in Verilator, with
cell models written from the Liberty functions of the slow library and a latch model of the clock
gate. Verilator evaluates the clock tree's buffers ahead of the flops' updates, so the chains
shift correctly behind the routed tree and the delay cells without cell delays. Each chain gets
its own random bit stream with ``scan_en`` and ``test_mode`` high and both clocks pulsed, and every
``scan_out`` must give back what entered its chain exactly the chain's length of edges earlier.
The lengths come from the flow's scan reports.

==================  ======  =====  ===================
Top chains          Clock   Flops  Bits compared each
==================  ======  =====  ===================
4p + 0, 1, 2        clk     608    173
4p + 3              clk     609    172
16, 17, 19          clk     600    181
18, 20              clk     601    180
21                  hclk    99     682
==================  ======  =====  ===================

Unknown values after reset
--------------------------

``check_xprop`` runs the top in four states, first as RTL and then as the routed netlists with the
kit's cell and SRAM models. Both resets are asserted from time zero and released at 57 ns
(``hresetn``) and 101 ns (``rst_n``). A register write sets the radius and enables the lanes, 200
cycles of random fails run on all four lanes while ``rpt_ready`` toggles, and a flush and a status
read follow. From 40 ns on, ``rpt_valid``, ``hreadyout``, ``hresp`` and each partition's
``rpt_valid``, ``evt_*`` and ``flush_busy`` are sampled on every edge of their clock. Both views
opened 423 records, gave 423 reports and saw 32 wait states on the register port, and no sample
was unknown.

Clock insertion and skew
------------------------

``check_clock`` times the flat design at the slow corner with propagated clocks and without the
5% derates, so that the figures are the tree's own delays, as the neighbours plan theirs.

=======  ======  ================  ==============  ==========
Clock    Sinks   Insertion (ns)    Skew (ns)       Limit
=======  ======  ================  ==============  ==========
clk      12,770  4.470 to 4.986    0.516           5.1 / 0.7
hclk     99      0.848 to 0.861    0.013           none
=======  ======  ================  ==============  ==========

The earliest clk sink is in the top's statistics counters and the latest in ``u_cluster0``'s
store. The planned 4.8 ns and 0.4 ns are both exceeded, the limits are not. The port registers of
the two neighbours' interfaces sit at the late end of the tree, as the design review planned:

==================  =========  ================  ==========  ======================
Port group          Registers  Arrival (ns)      Mean (ns)   Before the neighbours
==================  =========  ================  ==========  ======================
Fail lanes          132        4.856 to 4.918    4.880       0.18 to 0.24 ns
``rpt_ready``       74         4.870 to 4.973    4.928       0.13 to 0.23 ns
Report stream       65         4.904 to 4.973    4.931       0.13 to 0.20 ns
==================  =========  ================  ==========  ======================

The script passes a port register that lies within the 0.7 ns skew limit of the neighbours'
5.1 ns, and all do. The top of 18:33 still had them at the early end (4.46 to 4.57 ns, up to
0.64 ns before the neighbours), and its flat timing then missed hold on ``rpt_data`` by up to
0.065 ns at the fast corner (TNS -1.358 ns, in both modes). The top of 18:46 clocks them later and
meets that hold.

Flat timing
-----------

``check_flat_timing`` links the top's final netlist with the partition's, reads the top's
parasitics and the partition's for each of ``u_cluster0`` to ``u_cluster3`` (``read_spef -path``),
and times each mode at the slow corner with maximum RC and the fast corner with minimum RC. Every
driver with loads carries parasitics (80 drivers without any have no load).

======  ======  =================  =================  ================  ================
Mode    Corner  Setup WNS (ns)     Setup TNS (ns)     Hold WNS (ns)     Hold TNS (ns)
======  ======  =================  =================  ================  ================
func    slow    -0.148             -0.606             +0.186            0
func    fast    +1.710             0                  +0.025            0
shift   slow    +3.660             0                  +0.186            0
shift   fast    +6.134             0                  +0.025            0
======  ======  =================  =================  ================  ================

The levels alone met setup at the final stage (the top +0.009 ns, the partition +0.449 ns). The
flat miss is on eight endpoints, all of them paths from ``rpt_ready`` into the drain's output
FIFO, and it comes from the reference of the port budgets. The SDC counts port delays from the
mean clock arrival at the registers, and in the flat design that mean includes the partitions'
9,700 flops, whose clock arrives later than the top's own. The reference becomes a partition
flop at 4.994 ns, so the 4.1 ns of input delay starts later than in the top's own timing::

    Startpoint: rpt_ready (input port clocked by clk)
    Endpoint: u_drain.head_q[15]$_DFFE_PP0P_
                            4.994    4.994   clock network delay (propagated)
                            4.100    9.094 v input external delay
         0.009    0.088    0.677   10.495 v hold8882/X (sg13g2_dlygate4sd3_1)
         0.004    0.065    0.675   11.674 v hold7408/X (sg13g2_dlygate4sd3_1)
                                    11.674   data arrival time
                            4.624   12.124   clock network delay (propagated)
                                    -0.148   slack (VIOLATED)

The DMA neighbour's tree is at 5.1 ns, later still than this reference, so the flat figure is the
nearer one to what the neighbour will see. Two hold delay cells (1.35 ns together) sit on this
path. The ready input should reach the drain with fewer of them, for instance by registering
``rpt_ready`` once at the east edge.

Layer RC
--------

``check_rc`` extracts each level's final DEF with OpenRCX and the platform's rules, one resistor a
wire shape and every via on a resistor of its own (``-max_res 0 -no_merge_via_res``). Via
resistors are left out of the layer sums and listed apart. Over every net longer than 100 um
(4,694 in the partition and 4,036 in the top) it sums wire length, resistance, and ground plus
coupling capacitance per layer, and compares them with ``set_layer_rc`` of the technology set-up.

==========  ===========  ===========  ==========  ==========  ===========  ===========
Level       Layer        Wire (um)    R ohm/um    R diff      C fF/um      C diff
==========  ===========  ===========  ==========  ==========  ===========  ===========
partition   Metal2       139,696      0.4554      +3.5%       0.169        -54.1%
partition   Metal3       339,569      0.4497      +2.2%       0.190        -33.3%
partition   Metal4       342,917      0.4443      +1.0%       0.184        -21.9%
partition   Metal5       255,508      0.4434      +0.8%       0.144        -24.4%
partition   TopMetal1    89,086       0.0112      +1.6%       0.179        +20.6%
top         Metal2       72,016       0.4576      +4.0%       0.148        -59.9%
top         Metal3       423,261      0.4473      +1.7%       0.185        -35.2%
top         Metal4       156,147      0.4478      +1.8%       0.156        -33.7%
top         Metal5       632,332      0.4426      +0.6%       0.155        -18.5%
top         TopMetal1    23,924       0.0113      +3.0%       0.191        +28.5%
==========  ===========  ===========  ==========  ==========  ===========  ===========

Resistance meets the 5% of the specification on every layer. Each cut was extracted at the LEF's
value (20 ohm on Via1 to Via4, 4 ohm on TopVia1). Capacitance misses on every layer, at both
levels.

We checked the sums before trusting them. For sampled nets the ground and coupling capacitance
of the resistors adds up exactly to the net's total in the written SPEF. The set-up's table was
fitted to sums over OpenRCX's default resistors, which merge up to 50 ohm of wire and vias into
one resistor. A merged resistor carries the capacitance of several shapes, while a per-layer sum
of shape lengths counts only the one shape that it names. The same script with the default
resistors gives figures near the fitted ones on this partition (0.341, 0.318, 0.267 and 0.206
fF/um on Metal2 to Metal5, against 0.369, 0.285, 0.236 and 0.191 in the set-up), and finds only
2,054 nets longer than 100 um. The fit therefore overstated the capacitance per um of the lower
layers, which is likely why Metal2 needed its factor of 1.47. The occupancy and cover shares of
the set-up should be fitted again to per-shape sums.

Stage margins
-------------

``check_stage_margin`` takes each endpoint's setup slack at the slow corner in the functional mode
after placement and after the clock tree, timed from ``3_place.odb`` and ``4_cts.odb`` as the
flow's own stage sessions time them, and after routing from sign-off's netlist and slow-corner
parasitics. The flow keeps no slack per endpoint, so the script writes these tables itself
(``build/checks/stage_margin/LEVEL.STAGE.tsv``). It flags an endpoint that met 0.50 ns after
placement and 0.30 ns after the clock tree and fails after routing.

=========  =========  ==================  ==========  ===================  ======================
Level      Endpoints  Met both margins    Flagged     Worst routed slack   Largest loss, tree to
                                                      of those (ns)        routing (ns)
=========  =========  ==================  ==========  ===================  ======================
partition  6,102      6,102               0           0.405                1.151
top        8,520      8,485               0           0.034                0.957
=========  =========  ==================  ==========  ===================  ======================

No endpoint fails setup after routing at either level, so the margins held on this run. The
check counts each level as sign-off times it, the top with the partition's timing views, so the
flat setup miss above is not among these endpoints. The top's worst, 0.034 ns at
``u_drain.head_q[15]``, is the same ``rpt_ready`` path.

Utilization and channels
------------------------

``check_utilization`` counts the cells of the synthesized netlist as placed in
``build/fce_cluster/3_place.def`` (scan flops in, no tree or repair cells, found by name), over the
core less the macros and their halo blockages: 307,555 um2 of 17,313 cells over 614,250 um2 gives
50.1%, within two points of the specification's 52%. The flow added 6,640 cells (52,982 um2) at
placement. The floorplan sizing also counts about 6,800 um2 of planned hold delay cells, which
gives its 51.2%. The three channels between the partitions in ``build/fce/final.def`` are 40.00 um
each.

Seen to fail
------------

Each script was run once on a bad input, built from a good one by the files in ``tests/cases/``,
and failed with the message shown.

=======================  ============================================  ==============================================
Script                   Bad input                                     Result
=======================  ============================================  ==============================================
``check_scan``           ``scan_swapped_outputs.sed`` on the           chains 0 and 1 of every partition miss, about
                         partition netlist (ends of chains 0 and 1     half their bits wrong
                         swapped)
``check_scan``           ``scan_broken_chain.sed`` (first flop of      chains 2, 6, 10 and 14 miss
                         chain 2 cut off ``scan_in[2]``)
``check_xprop``          ``xprop_unreset_count.sed`` on                5,872 of 7,030 samples unknown, every
                         ``fce_report_queue.sv`` (record count left    partition's ``rpt_valid`` and ``evt_report``
                         out of the reset), ``RTL_FILES``              from 135 ns on
``check_clock``          ``spef_triple_cap.awk`` on the partition's    insertion 6.117 ns and skew 1.647 ns, both over
                         parasitics                                    their limits
``check_flat_timing``    the same parasitics                           setup -5.599 ns (func, slow), hold -0.445 ns
``check_rc``             ``rc_metal3_resistance.sed`` on the set-up    Metal3 resistance -7.1% (partition) and -7.6%
                         (Metal3 10% too resistive), ``RC_SETUP``      (top) beside the capacitance misses
``check_stage_margin``   ``placed_as_final.sh`` (placed netlists       350 partition and 70 top endpoints flagged
                         offered as routed, clock port parasitics
                         only)
``check_utilization``    ``utilization_wide_channel.sed`` on the       channel u_cluster0 to u_cluster1 46.00 um,
                         top DEF (``u_cluster1`` 6 um east)            over 40 um
=======================  ============================================  ==============================================

The scan cases ran on the placed netlists, the others on the layout of this record.
``check_clock`` also stops on the ``placed_as_final.sh`` folder, because 116,588 loaded drivers
have no parasitics there. Each script also stops with a message when a tool, a file, a report line
or a figure is missing, and under a time-out.

Failed or unchecked
-------------------

* The flat setup miss and the capacitance misses stand, and go to the pending list.
* The flat checks ran on parasitics from a partial sign-off run, extracted after both final DEFs
  of this record were written. The partition of 18:42 gave the same figures as the one of 18:32.
* ``check_scan`` and ``check_xprop`` use the kit's functional models without timing, so they say
  nothing about shift timing, which sign-off's shift mode covers.
* ``check_xprop`` starts from the reset values, and does not try a reset of one domain alone in
  mid-traffic, which the testbench covers.
