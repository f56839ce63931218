Whole sign-off runs signoff-2 to signoff-4
==========================================

Each run was ``signoff run signoff/NAME.toml -j 8 --record`` with an empty pending list, the
partition first.

=============  ======================  ==========================================================
Run            Layout                  Verdict
=============  ======================  ==========================================================
``signoff-2``  ``route-8``             partition PASS; top stopped after its IR-drop check could
                                       not place the supply sources (see the record of
                                       ``route-8``)
``signoff-3``  ``route-10``            PASS at both levels
``signoff-4``  top of ``route-12``     PASS
=============  ======================  ==========================================================

Run ``route-12`` changed only the clock chains of the top's port registers, and its partition
is byte for byte that of ``route-10``, so the partition's run ``signoff-3`` stands for it. The
top's check ``levels`` reads that run and passed.

Partition, signoff-3::

    PASS  slack        42 of 42 items passed, 117 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 995 s
    SIGNOFF PASS fce_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, signoff-4::

    PASS  slack        45 of 45 items passed, 100 s
    PASS  ir           2 of 2 items passed, 432 s
    PASS  lvs          11 of 11 items passed, 574 s
    PASS  drc          3 of 3 items passed, 1811 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, faults, record

Results
-------

=====================================  ====================  ====================  ====================
Figure                                 partition             top                   top
                                       ``signoff-3``         ``signoff-3``         ``signoff-4``
=====================================  ====================  ====================  ====================
Setup slack, func, slow (ns)           +0.359                +0.132                +0.155
Hold slack, func, fast (ns)            +0.083                +0.079                +0.084
Hold slack, func, slow (ns)            +0.269                +0.344                +0.315
Setup slack, shift, slow (ns)          +26.98                +3.506                +3.645
Own registers' clock latency and       1.83, 0.259           4.41, 0.482           4.42, 0.322
skew (ns)
Static IR drop                         0.04% (0.52 mV)       0.21% (2.56 mV)       0.21% (2.56 mV)
Power in the workload (mW)             24.8                  110.4                 110.4
Placed cells                           25,226                21,888                21,832
Lines and branches covered             99.7%, 98.3%          99.8%, 98.3%          99.8%, 98.3%
Mutants caught (all, control)          90%, 95%              93%, 100%             93%, 100%
Router and KLayout DRC violations      0                     0                     0
=====================================  ====================  ====================  ====================

The top's power counts each partition at the 24.8 mW of its own run. Its clock figures count the
top's own registers only; the flat figures across both levels are those of ``checks-2``.
