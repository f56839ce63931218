Top clock tree to the plan, runs route-13 and the trials before it
===================================================================

The layout of ``route-12`` clocked the lane registers at 4.64 to 4.68 ns and the report
registers at 4.52 to 4.66 ns, while the comparator and the DMA neighbor clock theirs at 5.1 ns.
The new ``scripts/check_clock`` holds the port registers to 4.9 to 5.1 ns and failed on it::

    check_clock: clk: 12770 sinks, insertion 4.039 to 4.683 ns, skew 0.644 ns
    check_clock:   fail_lanes: 132 registers, 4.644 to 4.683 ns (mean 4.656)
    check_clock: MISS fail_lanes registers at 4.644 to 4.683 ns, outside 4.9 to 5.1 ns
    check_clock:   report_ready: 74 registers, 4.520 to 4.662 ns (mean 4.626)
    check_clock: MISS report_ready registers at 4.520 to 4.662 ns, outside 4.9 to 5.1 ns
    check_clock:   report_stream: 65 registers, 4.618 to 4.662 ns (mean 4.637)
    check_clock: MISS report_stream registers at 4.618 to 4.662 ns, outside 4.9 to 5.1 ns
    check_clock: FAIL

Why the tree moved between layouts
----------------------------------

In ``route-5`` and ``route-7`` the top's registers were clocked 0.5 ns apart with the same tree
settings. The tree stage's log of ``route-12`` shows how that tree was made::

    [INFO CTS-0102]  Path depth 10 - 23
    [INFO CTS-0901]  Latency 2481.8 - 4533.4 ps, skew 2051.6 ps, ... wire 106175 um

The partitions' clock pins were sinks of the top's tree, and their timing views carry 1.6 to
2.0 ns of insertion behind the pin. The tree builder matched it by hanging the top's 3,000
registers behind a chain of single buffers (``clkbuf_3_0_0`` to ``clkbuf_9_0_0``) and up to 23
levels in all, every one sized from the wire estimate. The estimate's capacitance was refitted
between ``route-5`` and ``route-7`` by 20 to 54% per layer (``rc-refit.rst``).

We rebuilt the tree stage on the placement of ``route-12`` once with the current capacitance and
once with that of ``route-5``, and timed both trees with the current tables:

=================================  ==================  ====================  ===================
Tree (tree stage, estimate)        capacitance of      top registers (ns)    partition pins (ns)
=================================  ==================  ====================  ===================
builder balances the partitions    current             4.397 to 4.715        2.483 to 2.546
builder balances the partitions    ``route-5``         4.167 to 4.556        2.440 to 2.467
scripted root and branches         current             5.018 to 5.116        2.982 to 2.988
scripted root and branches         ``route-5``         4.864 to 4.989        2.982 to 2.988
=================================  ==================  ====================  ===================

The wire model alone moved the old tree's registers by 0.16 to 0.23 ns at the tree stage. The
rest of the 0.5 ns was not reproduced here: ``route-7`` also held the top's clock trunk to
Metal4 and above, and its routed tree came in 0.12 ns under its estimate against 0.72 ns in
``route-5``. With the scripted branches the partitions' pins no longer move at all. The top's
own tree still moved by 0.13 to 0.15 ns with a wire model that far off, which is why the tables
are held to 5% by ``scripts/check_rc`` and why the top's delay is trimmed, as below.

The tree as built
-----------------

The tree stage (``flow/fce/cts.tcl``, settings in ``flow/fce/settings.tcl``) now places:

* a root chain at the ``clk`` pin (two ``dlygate4sd3``, a ``dlygate4sd2``, a ``dlygate4sd1``)
  and a trunk of five ``buf_8`` east along the spine to its middle at x = 1,590 um;
* from the trunk's end, branches of our own to the four partitions' clock pins: a ``buf_16``
  each way, a ``buf_8`` at each half's middle and a ``buf_8`` at each pin, the same on both
  sides;
* the top's own delay (``dlygate4sd3``, two trim cells, ``buf_4``), below which the tree builder
  makes the tree over the top's registers, macros and clock gates alone. The partitions' pins
  are off the clock net while it works.

Five trials on one placement showed that the builder's tree follows small changes ahead of it,
so the two trim cells are sized once the tree stands. Every pair of six candidates is tried, and
the pair whose estimated mean arrival at the top's registers is nearest 4.96 ns is kept. In the
trials the tree stage's mean came within 0.01 ns of the mean after routing and extraction.

=====================================================  ===================  ==================
Trial (flat, our own extraction on sign-off's terms)   top registers (ns)   port registers (ns)
=====================================================  ===================  ==================
delay ``sd3 sd1 buf_4``, ports built 0.12 ns late      4.70 to 4.90         4.81 to 4.90
delay ``sd3 sd1 sd1 buf_4``, drain built 0.08 ns late  4.86 to 5.07         4.95 to 5.07
same, drain built 0.16 ns late                         4.72 to 4.98         4.87 to 4.98
delay ``sd3 sd1 sd1 buf_4``, nothing late              5.09 to 5.19         5.12 to 5.16
delay ``sd3 sd1 buf_4``, nothing late                  4.87 to 4.99         4.89 to 4.95
delay ``sd3 sd1 buf_16 buf_4``                         5.10 to 5.26         5.13 to 5.24
delay ``sd3 sd1 buf_2 buf_4``, own placement           4.97 to 5.11         4.99 to 5.04
same, root ``dlygate4sd1`` for ``dlygate4sd2``         5.01 to 5.12         5.03 to 5.12
same, ``buf_8`` for ``buf_2``                          5.02 to 5.17         5.05 to 5.11
trimmed to a mean of 4.96 ns (``route-13``)            4.93 to 5.06         4.96 to 5.03
=====================================================  ===================  ==================

Latency asked of the builder for the port registers (``-latency_as_skew``) moved the rest of the
tree as well, and late drain registers put hold delay on the ``rpt_ready`` paths (see
``interface.rst``), so the port registers now sit at the top's mean with nothing late.

Results
-------

Figures of ``route-13`` from our own extraction on sign-off's terms (the kit's rules, its via
resistances and its corner capacitance), before sign-off's own run:

=====================================  ================  ================
Flat figure                            route-12          route-13
=====================================  ================  ================
clk insertion (ns)                     4.039 to 4.683    4.577 to 5.058
clk skew (ns, limit 0.7)               0.644             0.481
Lane input registers (ns)              4.644 to 4.683    4.957 to 4.978
Registers behind rpt_ready (ns)        4.520 to 4.662    4.985 to 5.033
Report output registers (ns)           4.618 to 4.662    4.985 to 5.000
Partition pins (ns)                    2.43 to 2.45      3.01 to 3.03
=====================================  ================  ================

A second build of the same commit repeats the layout exactly, since every stage runs on a
pinned thread count (the release run rebuilt it from a fresh clone). With the same tree settings
on two placements (the seventh row of the trials, and a trial on the placement of the first
build that added buffers at the lanes after the tree) the top's other registers stayed within
0.04 ns of each other. Sign-off's own figures of ``route-13`` are in ``signoff-5.rst`` and the checks'
in ``checks-3.rst``.
