Timing ECO stage, run eco-1
===========================

The ECO stage (``make eco-cluster``, ``make eco-fce``, ``flow/common/eco.tcl``) was run on copies
of the layout of ``route-12`` with the committed scripts of commit 17c23bc, on four threads. It
times the functional mode at both corners on one extraction, read with sign-off's corner
capacitance (1.12 at the slow corner, 0.88 at the fast one). Without that scaling the stage read
0.110 ns of hold at the top and 0.439 ns of setup in the partition where sign-off found 0.084 and
0.359 ns. With it every slack read at or below sign-off's.

Nothing to fix
--------------

On both levels as routed the stage reported ``FLOW: nothing to fix``, in 21 to 35 s, and its
database, DEF, netlist and GDS were byte-identical to the routed level's. A second ``make`` did
nothing.

A forced repair
---------------

With the hold trigger raised to 0.15 ns at the top (``ECO_HOLD_MARGIN=0.15``), 87 endpoints
called for a repair. From the stage's report::

    cells added: 57 (sg13g2_buf_1 53, sg13g2_buf_4 3, sg13g2_dlygate4sd2_1 1)
    cells resized: 34 (17 of them moved)
    other cells moved: 2
    nets routed anew: 183 (69 had wires)
    nets whose wires changed: 226 (48 of them neighbours that the router moved)
    router violations: 0, antenna nets: 0, wiring faults: 0

=====================================  ===========  ===========
Top, functional mode                   before       after ECO
=====================================  ===========  ===========
Setup, slow (ns)                       0.010        0.010
Hold, slow (ns)                        0.300        0.390
Hold, fast (ns)                        0.084        0.149
Sign-off hold, fast (ns)               0.084        0.155
Sign-off setup, slow (ns)              0.155        0.156
=====================================  ===========  ===========

The stage took 48 s with the GDS. The detailed router went from 67 violations to none in its
second pass. Sign-off's slack, electrical, frozen, placement, routing, antenna, equivalence,
structure, clocks, parasitics, LVS and DRC checks passed on the patched top (a partial run with a
configuration outside the repository, 54 minutes). Its frozen check counted 57 cells added, 34
resized, 19 moved and 230 nets routed again.

A partition patched with a hold trigger of 0.10 ns went from 0.061 to 0.102 ns (10 cells added,
8 resized), and the top, timed on its new views, added 2 cells and resized 6.

Bad input
---------

With the top's clock cut from 7.5 to 6.0 ns (``tests/cases/eco_short_clock.sed``) setup repair
took the top from -1.490 to -1.042 ns and the stage failed::

    Error: eco.tcl, 11 ECO of fce: setup misses at slow

Not covered
-----------

Shift-mode hold is reported, not repaired. The antenna rounds and the second detailed route
after router violations never ran, because the router left neither. The patched top's hand-off
views and a whole sign-off of a patched layout were not run.

The layout of record
--------------------

On ``route-13`` (commit ea37938) the stage found nothing to fix at either level and copied the
layout, with the top at +0.203 ns setup (slow) and +0.095 ns hold (fast) and the partition at +0.272 ns
and +0.061 ns, as it reads them.
