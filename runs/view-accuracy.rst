Accuracy of the partition's timing views, run view-accuracy
===========================================================

Release 1.0's timing views of ``fce_cluster`` missed the 0.05 ns bound of ``make handoff-check``
at the slow corner, 0.097 ns pessimistic for setup and 0.070 ns optimistic for hold. We traced
the worst interface paths term by term, found the cause in the parasitics that the views were
written on, and wrote corrected views on sign-off's parasitics (commits 3c2324c and 609c7b9,
``make cluster-timing-views``). The layout is release 1.0's, that of ``route-13``. The flat
reference reads the netlists and parasitics that sign-off wrote for it in ``build/signoff``, from
a passing sign-off of each level on the same files as ``signoff-7`` and ``signoff-8``. Release
1.0's views, its layout and its top were left as released, and the views in
``build/fce_cluster/abstract`` kept their release checksums.

Cause
-----

The 1.0 views were written on the layout tool's own extraction of the partition, with the
capacitance scaled by 1.12 or 0.88 as sign-off scales it. Sign-off extracts the same layout with
another extractor from the same rules file. On the median net the layout tool reads 5.5% more
capacitance than sign-off (1.1% on the median net over 50 fF, and 6.5% at its 90th percentile),
with resistance within 1%. The long nets of the interface paths sit in that tail. The net that
the input buffer of ``fail_data[28]`` drives for 1.2 mm reads 0.198 pF against 0.181 pF, and the
buffer's delay is 1.063 ns against 0.988 ns. That one stage makes 0.075 ns of the 0.097 ns
setup error at that pin.

Timed flat on the layout tool's parasitics, in place of sign-off's, the top gave the 1.0 views'
slacks to within 0.002 ns at every pin, at the slow and the fast corner. The views therefore add
no error of their own, and the whole difference comes from the parasitics inside the partition.
Every error had the sign of extra capacitance. The inputs' data arrived late (setup pessimistic,
hold optimistic), and the outputs' clock-to-output arcs came out long in both directions (setup
pessimistic, hold optimistic).

The other candidates were ruled out with these figures:

* Derates and common-path pessimism. Clock reconvergence pessimism was 0.2655 ns (slow) and
  0.1167 ns (fast) on every path in both timings, because the common clock path of an interface
  path ends in the top's tree ahead of the partition's ``clk`` pin. The views' setup and hold
  checks carry the partition's 5% derates on its own clock and data. Their clock-to-output arcs
  are written without derates and take the top's 5% cell derate. A slow view written with the
  derates at 1.0 read 0.166 ns (setup) and 0.137 ns (hold) optimistic on average at the inputs
  and unchanged at the outputs, and views whose delay tables were made 0.100 ns late read
  0.105 ns late at the top. Each derate is counted once, as in flat timing.
* The clock pin's driving cell. The views are written from the SDC without ``set_driving_cell``.
  A view written with those lines kept was byte for byte the same, so here the driving cell adds
  nothing.
* The slew at the boundary. Input slews at the partition's pins reach 0.977 ns at the slow corner
  (``fail_data[30]``), inside the views' tables (0 to 2.507 ns). Output loads are 0.004 to
  0.155 pF, inside 0.0006 to 0.3 pF, and the ``clk`` pin's slew is 0.031 to 0.035 ns. The view
  stands for the partition's part of a boundary net by a pin capacitance, which moves the top's
  wire delay by up to 0.0015 ns (``evt_open``: 0.0092 ns flat, 0.0077 ns by view). That is the
  residual of the corrected views.

The paths with the largest differences at the slow corner, in ns: ``fail_data[28]`` of
``u_cluster0`` from the lane register to an SRAM address, ``evt_open`` of ``u_cluster2`` (setup)
and ``u_cluster0`` (hold) to ``fce_stats``. The top's terms (clock to the launch register and to
the ``clk`` pin, and the reconvergence credit) agree within 0.0005 ns in all four timings: flat on
sign-off's parasitics, flat on the layout tool's (layout RC), by the 1.0 views and by the corrected
views. Inside the partition, flat timing derates data and clock by 5%, and the views hold the same
sums in their arcs:

=======================  ===================================  ======  =========  ========  =========
Path                     Term                                 Flat    Layout RC  1.0 view  Corrected
=======================  ===================================  ======  =========  ========  =========
``fail_data[28]`` setup  lane register and wire to pin        0.552   0.553      0.553     0.552
\                        data, pin to SRAM address            2.433   2.545
\                        clock, ``clk`` pin to SRAM           1.652   1.663
\                        SRAM setup                           -0.525  -0.530
\                        inside net (setup arc)               0.255   0.352      0.353     0.256
\                        slack                                4.298   4.201      4.201     4.299
``fail_data[28]`` hold   inside net (hold arc)                0.961   0.891      0.890     0.960
\                        slack                                1.245   1.315      1.315     1.244
``evt_open`` setup       ``clk`` pin to the top's first cell  3.533   3.610      3.611     3.534
\                        slack                                4.580   4.503      4.502     4.580
``evt_open`` hold        ``clk`` pin to the top's first cell  3.064   3.123      3.122     3.063
\                        slack                                1.233   1.293      1.292     1.233
=======================  ===================================  ======  =========  ========  =========

At the fast corner the same paths read 5.914, 0.285, 6.393 and 0.444 ns of slack flat, 5.880,
0.303, 6.368 and 0.463 ns by the 1.0 views, and 5.914, 0.285, 6.393 and 0.443 ns by the corrected
views.

Fix
---

``flow/handoff/timing_views.tcl`` writes one corner's view in a session of its own. It reads the
routed database with that corner's Liberty and the SDC without its driving cells, as the 1.0
views were written, and then reads sign-off's extracted parasitics of that corner in place of
its own extraction. It stops if any driver with loads is left without parasitics. ``make
cluster-timing-views`` (``tools/views.mk``) runs it for slow, typical and fast into
``build/fce_cluster/views`` and copies the 1.0 LEF beside the views. The rule needs the
partition's sign-off first, and it stops if the DEF that sign-off exported differs from
``build/fce_cluster/final.def``. The three sessions take 10 s::

    FLOW: slow parasitics: every loaded driver annotated from slow_1p08V_125C.spef
    FLOW: slow view fce_cluster.slow.lib

``scripts/check_abstract`` now takes the views folder as its argument (or ``ABSTRACT_LIBS``),
measures the corrected views by default and times the typical corner as well (commit cdb4988).
The 1.0 views are measured with ``make handoff-check ABSTRACT_LIBS=build/fce_cluster/abstract``.

Accuracy before and after
-------------------------

Largest difference of view minus flat slack over the 452 paths of each check, in ns (positive is
optimistic). The bound is 0.05 ns in both directions:

======  ======  ===============  ===============  ===============  ===============
Corner  Check   1.0, inputs      1.0, outputs     corrected,       corrected,
                                                  inputs           outputs
======  ======  ===============  ===============  ===============  ===============
slow    setup   -0.097           -0.078           -0.0006          -0.0016
slow    hold    +0.070           +0.059           +0.0006          -0.0020
typ     setup   -0.049           -0.045           -0.0006          -0.0013
typ     hold    +0.035           +0.033           +0.0005          -0.0014
fast    setup   -0.034           -0.025           -0.0010          -0.0010
fast    hold    +0.019           +0.019           +0.0006          -0.0010
======  ======  ===============  ===============  ===============  ===============

The most optimistic pin of the corrected views reads +0.0016 ns for setup (``rpt_data[3]`` of
``u_cluster1``, slow) and +0.0009 ns for hold (``rpt_valid`` of ``u_cluster2``, slow). Within
these figures an integrator needs no margin for the views. The last lines of ``make
handoff-check``::

    check_abstract: slow  setup  inputs    164     0.0001    -0.0006          0  u_cluster1/rst_n
    check_abstract: slow  hold   inputs    164    -0.0001     0.0006          1  u_cluster2/rst_n
    check_abstract: slow  hold   outputs    288    -0.0006    -0.0020          1  u_cluster3/rpt_valid
    check_abstract: fast  hold   inputs    164    -0.0001     0.0006          1  u_cluster2/rst_n
    check_abstract: PASS, every pin within 0.050 ns

On the 1.0 views the check fails as before, and at the typical corner it passes at 0.049 ns::

    check_abstract: slow  setup  inputs    164    -0.0306    -0.0972         28  u_cluster0/fail_data[28]
    check_abstract: slow  hold   inputs    164     0.0166     0.0700        106  u_cluster0/fail_data[28]
    check_abstract: MISS some views differ from flat timing by more than 0.050 ns, see .../compare.*.tsv

The worst slacks through a partition pin are unchanged flat: +0.641 ns for setup (``rst_n``,
slow) and +0.236 ns for hold (``fail_data[29]``, fast). The corrected views read +0.641 and
+0.236 ns, the 1.0 views +0.617 and +0.239 ns.

Sign-off of the top with the corrected views
--------------------------------------------

``signoff run signoff/fce.toml --only timing -D cluster_views=build/fce_cluster/views --out
build/signoff-views/fce -j 4`` on 1.0's top passed every timing check in under 3 minutes::

    PASS  slack        45 of 45 items passed, 92 s
            note: timed by the project's Liberty views as given, not flat: fce_cluster
    PASS  corners      12 of 12 items passed, 92 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 160 s
    PASS  sdc          21 of 21 items passed, 161 s
    figures: period_ns=7.5 setup_slack_ns=0.3264 hold_slack_ns=0.10695 timed_endpoints=17182
    SIGNOFF PARTIAL fce (not signed off): 8 passed; not run: lock, design, bench, ...

Electrical, parasitics and exceptions passed too. Every figure equals that of ``signoff-8``,
because the top's worst paths do not cross a partition pin.

Bad inputs
----------

The check failed on each of these:

* the 1.0 views (above);
* the corrected views with every hold check 0.06 ns shorter
  (``tests/cases/liberty_short_hold.awk``), +0.061 ns optimistic for hold at the inputs of every
  corner;
* the corrected views with every delay table 0.1 ns later (``tests/cases/liberty_late_arcs.awk``),
  -0.107 ns for setup and +0.096 ns for hold at the outputs;
* a folder without the typical view (``FAIL: no view .../fce_cluster.typ.lib``), a folder that
  does not exist, and an empty ``CHECK_TIMER``.

The view script stopped on the top's parasitics in place of the partition's (``11836 drivers
with loads and 13690 partly have no parasitics``). The make rule stopped on a sign-off folder
without parasitics (``no sign-off parasitics ...: sign off the partition first``) and on one whose
exported DEF was the top's (``... was signed off on another layout``).

Not covered
-----------

The corrected views agree with flat timing because both read sign-off's parasitics of the
partition. Whether sign-off's extraction or the layout tool's is nearer the silicon was not
judged. The two still differ by 5% on the median net, and the layout flow's own timing of the
partition keeps the layout tool's. The check times the ``func`` mode only, so the test pins'
arcs and the ``shift`` mode were not compared. The corrected views were not put through a whole
sign-off of the top, and ``make handoff`` was not run with them.
