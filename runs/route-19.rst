Layout of the repaired store control (runs place-5 to route-22)
===============================================================

The store control was repaired after release 3.0 (commits d08f8eb and 592dd4e), so both levels
were laid out again at 6.666 ns on release 3.0's outline, macro places and power grid. The
machine was new, so release 3.0 was first rebuilt from a fresh clone of 38b78ad: ``make
release-check`` gave "12 files equal release 3.0", so the flow repeats exactly here.

Partition placement
-------------------

Placed from scratch, the repaired netlist never routed. Every try left gcell edges with more
wires than free tracks, over M0 and in the strips beside it, where release 3.0 left none.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - start of placement
     - short edges
     - gcells over adjusted capacity
     - 5_grt setup (ns)
   * - 3.0 rebuilt
     - 05870f5
     - pin placer
     - 0
     - 3,567
     - -0.005
   * - place-5
     - d08f8eb
     - pin placer
     - 2,943
     - 6,364
     - -0.319
   * - place-6
     - 592dd4e
     - pin placer
     - 129
     - 4,478
     - -0.267
   * - place-7
     - 592dd4e
     - 3.0's pins
     - 825
     - 4,597
     - -0.085
   * - place-8, place-9
     - 592dd4e
     - 3.0's pins, ``place_seed`` 2 and 3, to tell a trend from noise
     - 607, 504
     - 4,793, 4,807
     - -0.031, -0.328
   * - route-19
     - 592dd4e
     - 3.0's pins and register places
     - 0
     - 4,039
     - -0.256

The congestion map of place-7 shows the space over M0 overflowed across its width, against
stripes in release 3.0. In the placed DEF about 705 nets cross M0 against 583: 48 to 50
hot-entry flops sat under M0 and 26 report-queue flops above it, none of either in 3.0, and
their nets to the other side crossed. The placed timing of the classes was as in 3.0 (hot to
store +0.403 ns, hot to queue +0.450 ns in route-19), so it was not timing that drew them.

d08f8eb itself had lengthened the path through the scheduler (hot to store +0.023 ns, hot to
queue +0.040 ns at placement, against +0.425 and +0.391 in 3.0); 592dd4e plans the displaced
victim for each way the oldest one may take, with the same function, and brought both back
(+0.339 and +0.247 ns at place-6).

The partition's pins now stand where release 3.0 placed them, and its 2,433 registers start
the timing-driven placement from their places in release 3.0 (all found in the new netlist).

Routed timing
-------------

route-19 routed with no violation, but its route stage repairs setup to 0, and sign-off read
the worst path 0.045 ns worse than the flow (``signoff --only timing``: -0.023 ns, seven
endpoints, u_store.c2_set to u_store.c3_box). With setup repaired to 0.10 ns (route-20):

::

   FLOW: stage 6_final.func
   FLOW: wns_slow_ns 0.097
   FLOW: hold_fast_ns 0.050

The top's first timing-driven placement then buffered the net between the reset
synchronizer's stages ("synchronizer stage u_clk_reset.stage1_q$_DFF_PN0_ has no second
stage"). Those nets are now kept from repair, and the top routed on route-19's partition
(route-21: +0.178 ns setup, +0.121 ns hold in the flow, 614 gcells over capacity) and on
route-20's (route-22: +0.023 ns, +0.114 ns, 379 gcells, no short edge in either).

Sign-off of route-20 and route-22 (commit aa919d0)
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record``, 33 min 38 s:

::

   SIGNOFF PASS fce_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... bench_fails_per_cycle=4 synth_cells=19252 ... setup_slack_ns=0.084954 hold_slack_ns=0.073815
   FAIL  slack        44 of 45 items passed, 87 s
           fail min_period/func/slow_1p08V_125C: -0.09769 ns (at least 0), u_cluster0/clk; 4 of 4 endpoints miss
   SIGNOFF FAIL fce (not signed off): 29 passed; failed: slack
   failed: fce scripts/check_clock scripts/check_flat_timing scripts/check_rc

* The partition's timing view gives a minimum period of 6.764 ns, against 6.666. The view
  is written from sign-off's parasitics, and the partition's +0.085 ns of setup slack is not
  enough for it; release 3.0's partition had +0.174 ns.
* ``scripts/check_flat_timing``: flat setup -0.097 ns at the slow corner (hold +0.019 ns at
  the fast corner).
* ``scripts/check_clock``: the top's lane registers at 5.047 to 5.105 ns and 19 spare flops up
  to 5.108 ns, over the 5.1 ns limit. The partitions' sinks sit at 4.427 to 5.021 ns, about
  0.15 ns earlier than release 3.0's inside the partition, while the top's own trim still aims
  at 4.96 ns in the flow, which sign-off reads about 0.115 ns later.
* ``scripts/check_rc``: the partition's Metal3, Metal4 and Metal5 capacitance is 13.4%, 10.3%
  and 12.9% above the set-up's tables, and the top's Metal3 6.8%. The tables were fitted to
  release 3.0's layouts, and the new partition is routed denser over M0. The same difference
  is why the flow read the partition's worst path 0.045 ns better than sign-off.
* Passing: ``check_floorplan``, ``check_scan``, ``check_xprop``, ``check_interface`` (lanes
  +0.353 ns setup, +0.242 ns hold against the neighbours' clock), ``check_stage_margin``,
  ``check_utilization``, ``check_tech``. The top's own sign-off had +0.112 ns setup and +0.098
  ns hold, and the fail rate 600.06 M fails/s on the new workload run.
* The partition's default mutant draw passes its bar with four survivors. Three are argued in
  the bench notes (A1, A2, A4). The fourth, ``second_takes_if[h][1]`` of the new scheduler with
  its constant inverted, is caught by the bench when made in the plan for the oldest victim
  taking no way (h = 0: workload, store, flush and race fail) and cannot act when the oldest
  takes way 1 (h = 2, port 1 is then never usable). For h = 1 it survives the twelve runs and a
  random single-lane stream of 2,000 cycles in two sets; whether it is visible at the ports was
  not settled, and it is listed.

Other checks on this RTL and bench
----------------------------------

* ``make bench-clocks`` at aa919d0: 744 of 744 runs pass.
* ``scripts/check_parity`` on the layout of route-20 and route-22: PASS (RTL at 6.666 and
  7.5 ns, four netlists). ``scripts/check_latency``: PASS, 5 cycles.
* ``make model``: both Murphi models with no error, and the victim scheduling search as in
  the specification.

Not run: the release bars (``--release``), since the top fails without them; ``make handoff``
and ``make handoff-check``; mutant draws other than sign-off's default one; CI on this state.

Second sign-off (routes 23 and 24, settings of commit dad9061)
--------------------------------------------------------------

The partition's routed setup margin went to 0.20 ns (flow +0.211 ns, route-23) for the view's
minimum period, and the top's clock aim to 4.90 ns (trim mean 4.869 ns, flow +0.081 ns, route-24).
``make signoff SIGNOFF_FLAGS=--record``:

::

   SIGNOFF PASS fce_cluster: 29 passed   setup_slack_ns=0.19003 hold_slack_ns=0.072145
   SIGNOFF PASS fce: 30 passed           setup_slack_ns=0.1713 hold_slack_ns=0.075265
   check_clock: clk: 12951 sinks, insertion 4.299 to 4.968 ns, skew 0.668 ns
   check_clock: MISS fail_lanes registers at 4.857 to 4.952 ns, outside 4.9 to 5.1 ns
   check_clock: MISS report_ready registers at 4.842 to 4.952 ns, outside 4.9 to 5.1 ns
   check_interface: MISS setup of report_ready at slow under the 0.2 ns target (+0.120 ns)
   check_rc: MISS fce_cluster Metal3 capacitance differs by 12.6% from the set-up
   failed: scripts/check_clock scripts/check_interface scripts/check_rc

Flat timing passes (+0.076 ns setup, +0.058 ns hold), as do check_floorplan, check_scan,
check_xprop, check_stage_margin, check_utilization and check_tech. The aim overshot: 0.06 ns
earlier moved the port registers about 0.16 ns. The release bars were not run.
