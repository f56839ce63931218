Release run release-1.0
=======================

A fresh clone of commit bf42869 with an empty build folder ran ``make signoff``. It built the
technology set-up, synthesis, layout, views and GDS of both levels, byte for byte equal to the
layout of ``route-13`` in the working folder (DEF, netlist and GDS of both levels, and the
partition's timing views). Its sign-off stopped at once, because ``--release`` and ``--record``
cannot be given together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of ``signoff-5`` and ``signoff-6`` was committed (ea37938, records and documents
only), the clone was brought to that commit, which made synthesis of the top run again with the
same netlist and nothing else, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran in
40 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fce: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run is ``signoff-7``, the top's ``signoff-8``, and the project's sign-off scripts
that followed are ``checks-4``. Every script passed: floorplan, scan, four-state, clock, flat
timing, interface, RC correlation, stage margins, utilization and technology set-up. Their
figures equal those of ``checks-3`` (``checks-3.rst``).

``make handoff HANDOFF_RUN=release-1.0`` then wrote ``build/handoff/`` and
``make handoff-check`` measured the partition's timing view against flat timing. It missed its
0.05 ns bound as in ``checks-3`` (0.097 ns pessimistic for setup, 0.070 ns optimistic for hold,
both at the slow corner), which the hand-off notes and the release note list.

Correlation of layer RC
-----------------------

Layout of ``route-13`` as rebuilt in the release run, per-layer sums over the routed nets longer
than 100 um, OpenRCX against the technology set-up of each level, shares not refitted::

    check_rc: fce_cluster: build/fce_cluster/final.def, 4760 nets over 100 um
    check_rc: layer         wire um  R ohm/um    set-up    diff   C fF/um    set-up    diff
    check_rc: Metal2         142939    0.4544    0.4400    3.3%    0.1626    0.1643   -1.1%
    check_rc: Metal3         298492    0.4508    0.4400    2.5%    0.1697    0.1736   -2.2%
    check_rc: Metal4         333483    0.4445    0.4400    1.0%    0.1741    0.1766   -1.4%
    check_rc: Metal5         295519    0.4433    0.4400    0.8%    0.1440    0.1431    0.6%
    check_rc: TopMetal1       88592    0.0111    0.0110    1.4%    0.1794    0.1781    0.7%
    check_rc: fce: build/fce/final.def, 4230 nets over 100 um
    check_rc: layer         wire um  R ohm/um    set-up    diff   C fF/um    set-up    diff
    check_rc: Metal2          87318    0.4565    0.4400    3.8%    0.1503    0.1499    0.3%
    check_rc: Metal3         484341    0.4460    0.4400    1.4%    0.1910    0.1969   -3.0%
    check_rc: Metal4         147790    0.4464    0.4400    1.4%    0.1565    0.1599   -2.1%
    check_rc: Metal5         553753    0.4418    0.4400    0.4%    0.1608    0.1676   -4.0%
    check_rc: TopMetal1       19250    0.0114    0.0110    4.0%    0.1891    0.1928   -1.9%

Stage margins
-------------

::

    check_stage_margin: margins 0.50 ns after placement, 0.30 ns after the clock tree
    check_stage_margin: fce_cluster: 6102 endpoints after routing, 6102 compared over all three stages, 0 not timed before, 0 failing setup, 0 of them flagged
    check_stage_margin: fce_cluster: of the 6093 that met both margins, the worst routed slack is 0.351 ns (u_store.c2_word[110]$_DFF_P_/D)
    check_stage_margin: fce_cluster: the largest loss from the clock tree to routing is 1.270 ns (u_store.u_way1_lo.u_macro/B_DIN[26])
    check_stage_margin: fce: 8520 endpoints after routing, 8520 compared over all three stages, 0 not timed before, 0 failing setup, 0 of them flagged
    check_stage_margin: fce: of the 8516 that met both margins, the worst routed slack is 0.198 ns (u_drain.head_q[53]$_DFFE_PP0P_/D)
    check_stage_margin: fce: the largest loss from the clock tree to routing is 0.922 ns (u_arbiter.g_queue[2].u_queue.g_entry[2].entry_q[17]$_DFF_P_/D)
    check_stage_margin: PASS

Hand-off manifest
-----------------

``build/handoff/MANIFEST.tsv`` as ``flow/handoff/manifest.py`` wrote it, every file at commit
ea37938 on a clean tree, run ``release-1.0`` (checksums cut to 16 digits)::

    fce.def                top        DEF           -                      79a4c91c82edad00
    fce.fast.lib           top        Liberty       fast (1.32 V, -40 C)   0b6117c857eaafde
    fce.func.sdc           top        SDC           func                   45a5a022fb85f99c
    fce.gds                top        GDS           -                      ed1564cb4e3047e1
    fce.lef                top        LEF abstract  -                      6ea0638346475b54
    fce.shift.sdc          top        SDC           shift                  637dd16973428f46
    fce.slow.lib           top        Liberty       slow (1.08 V, 125 C)   ff7b94162ac5bd8b
    fce.spef               top        SPEF          every corner           73452f328a31a7ed
    fce.typ.lib            top        Liberty       typ (1.20 V, 25 C)     17f5ab10cc33b4ee
    fce.v                  top        netlist       -                      00f4dbd73f05d2ac
    fce_cluster.fast.lib   partition  Liberty       fast (1.32 V, -40 C)   67bdcaa4a07a45f9
    fce_cluster.func.sdc   partition  SDC           func                   eb331af14db519be
    fce_cluster.gds        partition  GDS           -                      d9d1dafd24552504
    fce_cluster.lef        partition  LEF abstract  -                      db55e004dd134314
    fce_cluster.shift.sdc  partition  SDC           shift                  02c7ca562aab62e7
    fce_cluster.slow.lib   partition  Liberty       slow (1.08 V, 125 C)   36591dc5ca9dfa44
    fce_cluster.spef       partition  SPEF          every corner           b40e1ad7feeea3b4
    fce_cluster.typ.lib    partition  Liberty       typ (1.20 V, 25 C)     45ad7b000d3ff10d
    fce_cluster.v          partition  netlist       -                      32d081faf0b31361
