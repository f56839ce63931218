Release run of release 2.0.1, run release-2.0.1
===============================================

A fresh clone of commit cbabeaa with an empty build folder ran exactly ``make signoff
SIGNOFF_FLAGS=--release``, the README's command, with the lock folder beside it for the lock
check. It took 25 min 2 s and ended with exit 0. The same commands as release 2.0 built the
technology set-up, both synthesized netlists and both layouts, then ``make release-check``
held the rebuilt 2.0 to its release checksums before the change::

    release_match: fce.def                build/fce/final.def                           e960ffb8711b8e38 same
    release_match: fce.odb                build/fce/6_final.odb                         1bbd61e12347fa0d same
    release_match: fce_cluster.gds        build/fce_cluster/final.gds                   f81d98034e44d161 same
    release_match: PASS: 12 files equal release 2.0

The run then patched a copy of the tree, synthesized it, made the change (``FLOW: change joined:
50 pins on 24 cells, 38 nets to route (23 had wires)``), streamed the changed top's GDS, signed
off the partition, wrote its timing models one corner a session, signed off the changed top on
them and ran every project script on the changed top.

Sign-off
--------

=================  ==============  ============================================================
run                configuration   result
=================  ==============  ============================================================
``signoff-22``     fce_cluster     ``SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen,
                                   rebuilt, levels, faults``, setup +0.400 ns, hold +0.107 ns,
                                   record 18 of 18
``signoff-23``     fce_init        ``SIGNOFF PASS fce_init: 32 passed; not applicable: rebuilt,
                                   faults``, setup +0.511 ns, hold +0.115 ns, record 20 of 20
=================  ==============  ============================================================

From the changed top's run::

    PASS  frozen       7 of 7 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 365 s
    PASS  drc          3 of 3 items passed, 428 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

``frozen`` found 0 changes in ``base_layers``, ``placement``, ``pins``, ``pin_order``,
``outline``, ``ports`` and ``clock_tree``. The goals read ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 (at most 0) and ``nets_rerouted`` 48 (at most 76).
Static IR drop is 0.21% on VDD at the top (limit 1.5%) and 0.04% in the partition (limit 1.0%).
The changed top's synthesized netlist has 14,346 logic cells in sign-off's count, the
partition's 18,400. The ``record`` check of the changed top compared against the row that run
``signoff-21`` wrote (T3).

Project scripts (checks-12)
---------------------------

Every script passed on the changed top, with the same figures as run ``checks-11``:

* ``check_floorplan --spares``: ``change init: 17 cells on their planned nets (16 spares, 1 of
  the design), 7 ties of the change with 0 to 4 loads, 361 unused spare cells as the table has
  them``.
* ``check_scan``: 22 chains, 40 spare flops in each partition and 24 in the top.
* ``check_xprop``: 7,030 control samples on the patched RTL and on the changed netlist, none
  unknown.
* ``check_clock``: clk 12,950 sinks at 4.458 to 5.073 ns, skew 0.616 ns; 180 spare flops at
  4.624 to 5.041 ns; port registers 4.998 to 5.043 ns.
* ``check_flat_timing``: +0.502 ns setup and +0.052 ns hold.
* ``check_interface``: ``rpt_ready`` +0.586 ns, lanes +0.571 ns (setup, slow), +0.308 ns worst
  hold (fast).
* ``check_rc``: every layer within 5% on the partition and the changed top (largest 4.1%, R on
  Metal2 of the top).
* ``check_stage_margin``: 0 failing of 8,544 endpoints, 2 not timed before (the spare flop's D
  and RESET_B, which 2.0 tied).
* ``check_utilization`` and ``check_tech``.

Hand-off and comparisons
------------------------

``make handoff HANDOFF_RUN=release-2.0.1`` followed, and its ``MANIFEST.tsv`` and ``LAYOUT.tsv``
are kept as ``runs/release-2.0.1.manifest.tsv`` and ``runs/release-2.0.1.layout.tsv``. Against
2.0, the top's GDS, DEF, netlist, SPEF, three timing views and spare table changed, and the top's
LEF, its two constraint files and all ten partition files are unchanged (T4).

``make handoff-check`` at commit cbabeaa stopped, because it looked for the sign-off of 2.0's top
(``expected one build/signoff/fce/layout/final.v, found 0``), which ``make signoff`` no longer
runs. Commit 1aa6a37 points it at the changed top's sign-off, and on the same build folder it
passed: every partition pin within 0.050 ns at every corner, the largest difference 0.0114 ns
(hold at the slow corner on ``u_cluster1/cfg_enable``).

``make init-compare`` found 48 nets that differ, none on a port, and the GDS layers Metal1 to
Metal5 and Via1 to Via4 different, every other layer equal
(``gds_layers: PASS: 9 layers differ``). ``make init-table-check`` wrote the spare table again
from 2.0's rebuilt top and found it equal to ``eco/init/spares.tsv``. The clone's changed DEF
and GDS equal those of the working run ``init-2`` (``d0478769ca9ba18e`` and
``8957dad39314b1cd``).

An earlier attempt
------------------

The same command at commit 0d9d116 stopped after building the partition's layout with ``make:
*** No rule to make target '/applied', needed by 'signoff'``. The Makefile named the patched tree
in the sign-off rule before ``tools/init.mk`` set its folder, so the name was empty (the fault of
H1 in release 1.1, in a new place). Commit cbabeaa sets the folder in the Makefile, and a dry
run of the fresh clone then listed the tree's patch step, the release check and the change.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 152b68b (the release record and documents on top
of cbabeaa and 1aa6a37) with an empty ``HOME`` and only ``PATH`` in the environment, in 582 s.
It read ``signoff/fce_init.toml``, ran both Murphi models, the function sign-offs of the
partition, of 2.0's top and of the patched tree side by side (bench, coverage and mutants all
passing), placed the partition with its spares, proved it against the RTL and ran the early
sign-offs and the floorplan check. An earlier clean run at 0d9d116 took 524 s.

Not run
-------

The release command of release 2.0's own top (``make signoff-2.0``); 2.0's layout was rebuilt
and matched its checksums instead. The stricter antenna deck of the kit's notes ran after the
release on this build and found nothing on either top (``runs/init-2.rst``).
