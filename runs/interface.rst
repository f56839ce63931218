Port timing against the neighbors' clock, runs route-12 and route-13
====================================================================

Sign-off and our constraints count the port budgets from the mean clock arrival of the block's
own registers. The new ``scripts/check_interface`` times the fail lanes and the report stream as
the neighbors see them: their flops clocked at 5.1 ns at the slow corner and at 2.15 to 2.26 ns
at the fast one (our own tree's ratio of fast to slow, see the integration notes), the
requirements' budgets with minimum delays of 0, the locked uncertainties and the 5% derates.

On the layout of ``route-12`` it failed three ways::

    check_interface: corner check  group          endpoints   WS (ns)  neighbour  our clk
    check_interface: slow   setup  fail_lanes           132    -0.348      5.100    4.352
    check_interface: slow   setup  report_ready          74    -0.399      5.100    4.349
    check_interface: slow   hold   report_stream         65    -0.240      5.100    4.343
    check_interface: fast   hold   report_stream         65    -0.232      2.260    1.853
    check_interface: FAIL

The lanes and ``rpt_ready`` lost the 0.55 ns between the mean arrival (4.55 ns) and the
neighbors' 5.1 ns, and the report outputs changed before the DMA flop's edge.

The rpt_ready paths
-------------------

The worst ``rpt_ready`` path of ``route-12`` took 2.48 ns from the pin to the head register::

    rpt_ready (in)                                 8.658
    hold7992/X (sg13g2_dlygate4sd2_1)     0.327    8.985
    input6393/X (sg13g2_buf_8)            0.141    9.125
    hold8176/X (sg13g2_buf_1)             0.205    9.331
    ...
    rebuffer2902/X (sg13g2_buf_4)         0.204   10.074   8 loads
    rebuffer2898/X (sg13g2_buf_4)         0.222   10.296   8 loads
    rebuffer2900/X (sg13g2_buf_4)         0.216   10.513   8 loads
    rebuffer2896/X (sg13g2_buf_2)         0.212   10.725   8 loads
    _24014_/Y (sg13g2_a22oi_1)            0.173   10.898
    _24015_/Y (sg13g2_nand3_1)            0.110   11.008
    hold7725/X (sg13g2_buf_1)             0.119   11.127
    u_drain.head_q[7]/D                           11.127

The logic is what the RTL asks for: ``rpt_ready`` selects the head register's next value and
steers a few control flops. Two things made the path long.

* Hold delay, 0.65 ns, on the port's own net, so every path carried it. The hold budget counts
  from the mean arrival with the early derate and the capture with the late one, which asks about
  0.1 times the insertion (0.5 ns) of every path from the port. The registers behind
  ``rpt_ready`` were also clocked after the mean, which asked for more.
* Four buffers in series, each with eight of the head register's select loads, strung by
  placement's repair along the 370 um row of the head register (0.85 ns).

Distance was not the cause: the head register sits within 420 um of the east pins, and the
output stage of 260 flops does not fit beside the pins above the drain macro. No RTL change was
made. The tree stage (``flow/fce/cts.tcl``) now

* clocks the registers behind ``rpt_ready`` at the top's mean, not after it;
* takes the buffers out of the ``rpt_ready`` cone and lets setup repair rebuild its logic;
* keeps the port's buffer and its nets, so that hold delay goes behind the fan-out;

and the routed repair keeps 0.25 ns of setup (``setup_margin_routed``). The report outputs get
0.3 ns of hold margin in the flow mode of the constraints, since at the fast corner the DMA flop
may be clocked up to 0.1 ns after our mean arrival.

Results
-------

Trials on one placement with these changes gave the ``rpt_ready`` paths +0.23 to +0.52 ns. The
table gives our own extraction on sign-off's terms of ``route-13``; the check's run on sign-off's
own parasitics is in ``checks-3.rst``.

=====================================  ===========  ===========
Worst slack (ns)                       route-12     route-13
=====================================  ===========  ===========
Lanes, setup, slow                     -0.348       +0.434
rpt_ready, setup, slow (target 0.2)    -0.399       +0.325
Report outputs, hold, slow             -0.240       +0.858
Report outputs, hold, fast             -0.232       +0.210
Lanes, hold, fast                      +0.506       +0.307
rpt_ready, hold, fast                  +0.690       +0.440
=====================================  ===========  ===========
