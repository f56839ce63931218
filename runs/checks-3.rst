Project checks on the layout of route-13, run checks-3
======================================================

The project's own scripts ran on the layout of run ``route-13``: the partition of ``route-10``,
unchanged byte for byte, and the top of ``route-13`` (commit d69a169 and the two port-buffer
commits after it, up to 8b514c1). The flat scripts read the final netlists and parasitics that
sign-off wrote for each level (``build/signoff/fce_cluster`` from run ``signoff-5``,
``build/signoff/fce`` from run ``signoff-6``). The layout-only scripts ran while ``signoff-6``
was still running its decks.

Results
-------

==========================  ======  ==============================================================
Script                      Result  Figures
==========================  ======  ==============================================================
``check_floorplan``         pass    start 51.3% (partition), 55.4% (spine), pins, macros, halos,
                                    chains and layers as planned
``check_scan``              pass    22 chains shifted through the routed netlists of both levels
``check_xprop``             pass    7,030 control samples in the RTL and 7,030 in the netlists,
                                    none unknown
``check_clock``             pass    clk 4.569 to 5.013 ns over 12,770 sinks, skew 0.444 ns;
                                    port registers 4.931 to 4.985 ns
``check_interface``         pass    lanes +0.450 ns, ``rpt_ready`` +0.301 ns (setup, slow);
                                    report outputs +0.176 ns (hold, fast)
``check_flat_timing``       pass    setup +0.290 ns (func, slow), hold +0.052 ns (func, fast),
                                    shift +3.586 and +0.052 ns
``check_rc``                pass    every layer of both levels within 5%, shares not refitted
                                    (largest: top Metal5 capacitance -4.0%, top TopMetal1
                                    resistance +4.0%)
``check_stage_margin``      pass    no endpoint flagged, worst routed slack of those that met
                                    both margins 0.351 ns (partition) and 0.198 ns (top)
``check_utilization``       pass    start 50.2%, channels 40.00 um
``check_tech``              pass    24 cells barred, 7 of the kit's 7 layers, 70 vias and via
                                    rules, margins 0.50, 0.30 and 0.10 ns
``check_abstract``          fail    views against flat timing: up to 0.097 ns pessimistic for
                                    setup and 0.070 ns optimistic for hold at the slow corner,
                                    over the 0.05 ns bound
==========================  ======  ==============================================================

``check_abstract`` measures the partition's timing view for the hand-off and is not one of the
sign-off scripts (``make handoff-check``). Its miss is listed in the hand-off notes and the
release note. The top's timing across the partitions is also checked flat, and passes.

Correlation of layer RC
-----------------------

The layer shares were not refitted to this layout. Per-layer sums over the routed nets longer
than 100 um, OpenRCX against the technology set-up of each level (resistance in ohm/um,
capacitance in fF/um)::

    check_rc: fce_cluster: build/fce_cluster/final.def, 4760 nets over 100 um
    check_rc: layer         wire um  R ohm/um    set-up    diff   C fF/um    set-up    diff
    check_rc: Metal2         142939    0.4544    0.4400    3.3%    0.1626    0.1643   -1.1%
    check_rc: Metal3         298492    0.4508    0.4400    2.5%    0.1697    0.1736   -2.2%
    check_rc: Metal4         333483    0.4445    0.4400    1.0%    0.1741    0.1766   -1.4%
    check_rc: Metal5         295519    0.4433    0.4400    0.8%    0.1440    0.1431    0.6%
    check_rc: TopMetal1       88592    0.0111    0.0110    1.4%    0.1794    0.1781    0.7%
    check_rc: fce: build/fce/final.def, 4230 nets over 100 um
    check_rc: Metal2          87318    0.4565    0.4400    3.8%    0.1503    0.1499    0.3%
    check_rc: Metal3         484341    0.4460    0.4400    1.4%    0.1910    0.1969   -3.0%
    check_rc: Metal4         147790    0.4464    0.4400    1.4%    0.1565    0.1599   -2.1%
    check_rc: Metal5         553753    0.4418    0.4400    0.4%    0.1608    0.1676   -4.0%
    check_rc: TopMetal1       19250    0.0114    0.0110    4.0%    0.1891    0.1928   -1.9%

The top's Metal3 and Metal5 capacitance read 3.0% and 4.0% under the set-up, against 2.6% and
3.5% in ``route-12``, after the clock tree and much of the spine's routing changed. The margin to
5% is 1.0 point on Metal5.

Stage margins
-------------

::

    check_stage_margin: margins 0.50 ns after placement, 0.30 ns after the clock tree
    check_stage_margin: fce_cluster: 6102 endpoints after routing, 6102 compared over all three stages, 0 not timed before, 0 failing setup, 0 of them flagged
    check_stage_margin: fce_cluster: of the 6093 that met both margins, the worst routed slack is 0.351 ns (u_store.c2_word[110]$_DFF_P_/D)
    check_stage_margin: fce: 8520 endpoints after routing, 8520 compared over all three stages, 0 not timed before, 0 failing setup, 0 of them flagged
    check_stage_margin: fce: of the 8516 that met both margins, the worst routed slack is 0.198 ns (u_drain.head_q[53]$_DFFE_PP0P_/D)
    check_stage_margin: PASS

Bad inputs
----------

``check_clock`` and ``check_interface`` failed on the layout of ``route-12`` (``clock-tree.rst``,
``interface.rst``). ``check_tech`` failed on three bad set-ups in ``tests/cases``
(``tech_metal2_fine_tracks.sed``, ``tech_added_layer.sed``, ``tech_max_transition.sed``).
``check_abstract`` failed on views whose arcs were made late (``tests/cases/liberty_late_arcs.awk``)
and on the views of ``route-12``. The other scripts keep the bad-input runs of ``checks-first``
and ``checks-2``.
