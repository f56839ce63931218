First whole sign-off, run signoff-1
===================================

The whole sign-off ran on the layout of run ``route-5`` (both levels rebuilt by ``make`` from
commit 705cf55, with the same results), first on the partition and then on the top, each with
``signoff run signoff/NAME.toml -j 8 --record``. The pending list still held a row for every
check that needed a routed layout, from before routing.

Partition
---------

The partition signed off. Every check passed, and the pending rows of the partition had been
taken out before the run::

    PASS  slack        42 of 42 items passed, 151 s
    PASS  lvs          10 of 10 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 621 s
    SIGNOFF PASS fce_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

The top failed on two counts. Every check that had a pending row reported that nothing failed
under it, which fails the run until the row is removed::

    FAIL  slack        45 of 46 items passed, 134 s
            fail pending/*: nothing fails under the pending row fce:slack: remove the row
    FAIL  drc          3 of 4 items passed, 1730 s
            fail pending/*: nothing fails under the pending row fce:drc: remove the row

The static IR-drop check could not run::

    OPEN  ir           0 of 2 items passed, 212 s
            error drop/VDD: power.sources: ['TopMetal2', 5.0, 18.78] lies on no wire of VDD

The supply sources stand 5 um inside the west and east edges of the die, where the chip's ring
meets the block. The TopMetal2 straps of run ``route-5`` end at the core, 19.68 um from the west
edge and 20 um from the east edge, so no source lay on a strap. The straps now run out to both
edges of the die (``-extend_to_boundary``), so the sources stay where the ring joins them.

Results
-------

=====================================  ====================  ====================
Figure                                 ``fce_cluster``       ``fce``
=====================================  ====================  ====================
Verdict                                PASS                  FAIL (stale rows, ir)
Setup slack, slow corner (ns)          +0.426                +0.112
Hold slack, fast corner (ns)           +0.051                +0.086
Clock latency and skew (ns)            1.85, 0.256           4.59, 0.505
Router and KLayout DRC violations      0                     0
Static IR drop                         0.04%                 not run
Power in the workload (mW)             25.3                  112.7
Logic cells (all levels at the top)    18,400                14,342 (87,942)
=====================================  ====================  ====================

The top's clock figures count its own registers only. The flat insertion across both levels
is the project's own clock check (``scripts/check_clock``).
