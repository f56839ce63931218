Layer tables and clock placement of the repaired layout (runs route-25 to route-33)
===================================================================================

The layout of route-23 and route-24 signed off at both levels without the release bars, but
three project scripts missed: ``check_rc`` (the partition's Metal3 to Metal5 read 9 to 13% over
the set-up's tables), ``check_clock`` (the top's port registers at 4.842 to 4.952 ns against the
4.9 to 5.1 ns window) and ``check_interface`` (``rpt_ready`` +0.120 ns against the neighbours'
clock, target +0.2 ns). These runs refit the partition's tables and move the clock. The RTL and
the partition's pins and register start are those of route-23.

Each top run below was judged by a quick sign-off of timing only (``signoff run --only
parasitics,slack,clocks`` of the partition and the top, the partition's timing views, then
``check_clock``, ``check_interface``, ``check_flat_timing`` and ``check_rc``), runs
``signoff-t3`` to ``signoff-t6``.

Partition layer tables
----------------------

The partition's occupancy was fitted to the extraction of route-23 by the rule in the set-up's
notes, with the cover unchanged. Run ``route-25`` is the partition laid out with the new tables,
and the one that every later top run reads.

=========  ===================  ===================  =====================
Layer      Occupancy before,    Occupancy now        ``check_rc``, route-25
           route-23 vs table
=========  ===================  ===================  =====================
Metal2     0.07, +2.1%          0.11                 -0.5%
Metal3     0.16, +12.6%         0.34                 +0.4%
Metal4     0.36, +9.4%          0.51                 +0.9%
Metal5     0.19, +10.8%         0.29                 +1.4%
TopMetal1  0.46, -1.5%          0.42                 -1.9%
=========  ===================  ===================  =====================

The flow's routed setup of the partition came to +0.172 ns (route-23: +0.211 ns), and sign-off
read +0.172 ns, where it had read 0.021 ns less than the flow before. Global route ended with
3,500 gcells over the adjusted capacity (route-23: 4,039), no short edge and no router
violation.

Clock placement
---------------

The window is narrow. Sign-off spreads the top's registers over 0.09 to 0.13 ns, with the port
registers at the early end, so the earliest top register must land between about 4.93 and
4.97 ns to keep the ports over 4.9 ns, ``rpt_ready`` over +0.2 ns and the latest register under
5.1 ns. The partitions clock their store macros about 0.13 ns ahead of their registers and
spread over about 0.47 ns, and their earliest macro must stay within 0.7 ns of the top's latest
register.

Three changes were made:

* A trimmed buffer now drives the partition branches, chosen at the tree stage from six cells
  against a planned mean arrival at the partitions' clock pins.
* The top's trim at the tree stage takes eight cells instead of six.
* The ``rpt_ready`` hold cell is the first to reach 0.05 ns of hold at the tree stage (0.15 ns
  before). Route-26 took a ``dlygate4sd3`` under the old margin, and the flow's setup then missed
  by 0.093 ns on ``rpt_ready``. Route-30 showed sign-off reading the cone's hold at +0.232 ns
  with a ``dlygate4sd1``, 0.12 ns above the tree stage's figure.

The top's tree did not follow its estimate. Between the tree stage and routing the top's
registers moved by 0 to 0.09 ns, and the partitions' clock pins by up to 0.08 ns with the same
branch cell, because the repairs and routes around the tree differ from run to run. Sign-off
read the earliest top register a steady 0.092 to 0.095 ns after the flow's routed extraction.
So route-33 sizes cells 1 to 3 of the top's delay once more after routing, on extracted wires,
against the earliest register's arrival, and routes the touched nets again.

.. list-table:: Top runs on the partition of route-25 (sign-off figures at the slow corner)
   :header-rows: 1

   * - run
     - change
     - top registers
     - port registers
     - partition sinks
     - ``rpt_ready``
     - result
   * - route-27
     - branch ``buf_2``, trim 4.95 ns, ready margin 0.10 ns
     - 4.946 to 5.063 ns
     - 4.978 to 5.041 ns
     - 4.612 to 5.079 ns
     - +0.266 ns
     - every script passes; the partitions' latest sink 0.021 ns under 5.1 ns
   * - route-28
     - branch aim 2.98 ns (``buf_4``)
     - 4.967 to 5.095 ns
     - 4.980 to 5.075 ns
     - 4.583 to 5.081 ns
     - +0.229 ns
     - every script passes; the top's latest register 0.005 ns under 5.1 ns
   * - route-29
     - branch aim 2.94 ns (``buf_8``), trim 4.937 ns
     - flow 0.09 ns earlier than route-28
     - 
     - 
     - 
     - not signed off, ports would fall under 4.9 ns
   * - route-30
     - trim 4.955 ns
     - 4.958 to 5.049 ns
     - 4.978 to 5.035 ns
     - 4.502 to 4.973 ns
     - +0.167 ns
     - ``check_interface`` misses
   * - route-31
     - cell 3 of the top's delay a ``buf_2``
     - flow 0.03 ns later than route-30
     - 
     - 
     - 
     - not signed off, the latest register would pass 5.1 ns
   * - route-32
     - trim on routed wires, ready margin 0.05 ns
     - 
     - 
     - 
     - 
     - stopped: the trim cells are kept from changes (ODB-0368)
   * - route-33
     - as route-32, the trim cells freed while they are sized
     - 4.956 to 5.069 ns
     - 4.992 to 5.043 ns
     - 4.513 to 4.989 ns
     - +0.251 ns
     - every script passes

Route-33's routed trim chose a ``dlygate4sd2`` and two ``buf_1`` for cells 1 to 3, for an
earliest register at 4.861 ns against the 4.857 ns planned, and routed four nets again::

   FLOW: top delay routed with sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd2_1, sg13g2_buf_4: registers' earliest 4.898 ns, mean 4.956 ns
   FLOW: top delay trimmed on routed wires with sg13g2_dlygate4sd2_1, sg13g2_buf_1, sg13g2_buf_1: registers' earliest 4.861 ns, planned 4.857 ns, mean 4.919 ns
   FLOW: top delay resized: 4 nets routed again

Flat hold at the fast corner fell from +0.058 ns (route-23 and route-24) to +0.024 to +0.026 ns
in every run on the partition of route-25. The worst paths lie inside the partition, from the
victim registers to the store macro ``u_way0_hi``, so they come with the partition's new repair
and not with the clock placement. The partition's own sign-off reads them at +0.059 ns.

Sign-off of route-25 and route-33
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9846730 (runs ``signoff-30`` for the
partition and ``signoff-31`` for the top, 38 min), which laid out the top again from its
changed settings and came out as route-33::

   SIGNOFF PASS fce_cluster: 29 passed   setup_slack_ns=0.1722 hold_slack_ns=0.058651
   SIGNOFF PASS fce: 30 passed           setup_slack_ns=0.16829 hold_slack_ns=0.11281 block_fail_rate_mfps=600.06
   check_clock: PASS        check_flat_timing: PASS     check_interface: PASS
   check_rc: PASS, every layer within 5%

Every project script on the top passed: ``check_floorplan``, ``check_scan``, ``check_xprop``,
``check_clock``, ``check_flat_timing``, ``check_interface``, ``check_rc``,
``check_stage_margin``, ``check_utilization`` and ``check_tech``. The figures went to
``runs/signoff.csv``. The release bars were run after this record, in a fresh clone.

=====================================  ====================  ====================
Figure                                 route-23, route-24    route-25, route-33
=====================================  ====================  ====================
Partition setup, hold (ns)             +0.190, +0.072        +0.172, +0.059
Top setup, hold (ns)                   +0.171, +0.075        +0.168, +0.113
Flat setup, hold (ns)                  +0.076, +0.058        +0.084, +0.024
clk sinks (ns), skew                   4.299 to 4.968, 0.668 4.513 to 5.069, 0.556
Port registers (ns)                    4.842 to 4.952        4.992 to 5.043
``rpt_ready`` against the neighbours   +0.120 ns             +0.251 ns
Partition C off the tables             up to 12.6%           up to 1.9%
=====================================  ====================  ====================
