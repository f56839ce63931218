Top straps and the clock behind rpt_ready, run route-8
======================================================

Run ``route-8`` rebuilt the top of ``route-5`` (commit 8c58d96) with two changes that the first
whole sign-off and the first flat timing run called for. The partition was unchanged.

Supply straps
-------------

In ``signoff-1`` the IR-drop check could not run, because the TopMetal2 straps ended at the
core, 20 um inside the die, and the supply sources at the chip ring's joins lay on no wire. The
straps now run out to the west and east edges (``-extend_to_boundary``). With the extension the
grid generator counts the strap pattern from the die instead of the core, so the pairs moved
down by 5 um and swapped (``VSS`` centred at 13.78 um, ``VDD`` at 28.78 um), and one pair fewer
fits (27 of each net). The sources were first left at the old positions, and the IR-drop check
of ``signoff-2`` again found them on no wire::

    ERROR ir           0 of 2 items passed, 229 s
            error drop/VDD: power.sources: ['TopMetal2', 5.0, 18.78] lies on no wire of VDD

They now follow the new pattern. ``signoff-2`` of the top was stopped there, since the layout of
record moved on to ``route-10`` (see the record of the layer refit).

Clock behind rpt_ready
----------------------

The project's flat timing check failed setup on the path from ``rpt_ready`` into the drain's
head pointer::

    Startpoint: rpt_ready (input port clocked by clk)
    Endpoint: u_drain.head_q[15]$_DFFE_PP0P_
         0.676   10.492 v hold8882/X (sg13g2_dlygate4sd3_1)
         0.680   11.651 v hold7408/X (sg13g2_dlygate4sd3_1)
                 -0.123   slack (VIOLATED)

The registers behind ``rpt_ready`` had the port registers' late clock. The port's minimum input
delay is 0, so the late capture clock needed hold delay cells, and at the slow corner these cost
about 2.5 times the hold that they give at the fast one. Those registers now stay on the plain
tree, and the late clock is kept for the lane inputs and the report outputs, where R8 of the
design review needs it.

=====================================  =============  =============
Top                                    route-5        route-8
=====================================  =============  =============
Setup WNS after routing (ns)           +0.034         +0.080
Hold after routing, fast (ns)          +0.107         +0.104
Registers' clock after routing (ns)    4.36 to 4.88   4.34 to 4.86
Router violations                      0              0
=====================================  =============  =============

The flat timing check was not run on ``route-8``.
