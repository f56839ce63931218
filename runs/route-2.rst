Both levels routed, run route-2
===============================

Run ``route-2`` took the partition and then the top from placement to GDS
(``make route-cluster gds-cluster views-cluster route-fce gds-fce``), with the scripts of the
working tree on top of commit 3056a15. The top was placed anew on the routed partition's views.
Figures are at the slow corner in the functional mode with 5% derates; clock arrivals are the
slow corner's without derates, midway between early and late.

Changes from route-1
--------------------

* Every port gets a buffer (``buffer_ports`` at the start of the clock tree stage), which repair
  keeps. Sign-off's electrical check had failed 57 partition inputs without one.
* The root delay chain goes in before the tree, and the tree is built below its last cell. At the
  top the chain is the trunk: three ``sg13g2_dlygate4sd3_1`` at the ``clk`` pin and four
  ``sg13g2_buf_8`` every 390 um along the spine, the last one at its middle (x = 1,590 um). In the
  partition an ``sg13g2_dlygate4sd2_1`` and an ``sg13g2_buf_4`` stand beside the ``clk`` pin.
* ``scan_en`` is held low for setup repair and let go for hold repair, so that repair no longer
  chases the flow mode's 7.5 ns shift paths into the partitions (-0.95 ns left on ``u_cluster3/scan_en``
  in the trials), while the shift paths still get their hold cells.

Sizing the top's chain
----------------------

The tree builder balances the partitions' clock pins against the top's registers by the clock
tree delay that the partition's timing view states (``max_clock_tree_path``, 1.82 ns at the slow
corner and light load), so the chain sets the top's registers and the partitions' pins together.
The trials ran on the top's earlier placement, timed on placement estimates:

======================  ==================  ==================  ==================
Top, after the tree     Registers (ns)      Partition pins      SRAMs (ns)
                                            (ns)
======================  ==================  ==================  ==================
No chain                up to 3.17          1.24 to 1.29        2.90 to 3.03
Six cells (4 delay)     6.10 to 6.22        4.30 to 4.34        6.10 to 6.11
Four cells (2 delay)    4.72 to 4.84        2.91 to 2.95        4.72 to 4.77
======================  ==================  ==================  ==================

With two delay cells the routed top read only 3.93 to 4.11 ns at its registers and 2.48 ns at the
partition pins: extraction reads the clock about 15% faster than the placement estimate. A third
delay cell made up for it in this run.

Results
-------

=====================================  =============  =============  =============  =============
                                       Partition,     Partition,     Top, tree      Top, routed
                                       tree           routed
=====================================  =============  =============  =============  =============
Setup WNS (ns)                         +0.385         +0.449         -0.039         +0.170
Setup TNS (ns)                         0              0              -0.039         0
Hold, slow / fast (ns)                 +0.365 /       +0.164 /       +0.355 /       +0.175 /
                                       +0.141         +0.054         +0.126         +0.066
Registers' clock (ns)                  1.94 to 2.06   1.72 to 1.97   5.12 to 5.26   4.34 to 4.58
SRAMs' clock (ns)                      1.78 to 1.81   1.63 to 1.65   5.12 to 5.17   4.36 to 4.38
Partition pins' clock (ns)                                           3.20 to 3.24   2.84 to 2.87
Router violations                                     0                             0
Cell area (um2)                        373,313        380,425        360,828        373,052
Cells                                  24,752         25,404         20,450         21,736
=====================================  =============  =============  =============  =============

At global route the partition read -0.258 ns (TNS -0.64 ns) and the top -0.043 ns (TNS -0.10 ns),
both without overflow, so both went on to detailed routing. The top put 812 antenna diodes around
the partitions before it. Buffering against crosstalk stayed small: at the top's global route
``repair_design`` buffered about 300 nets in all and named 35 that switching neighbours could flip
(RSZ-9970), so nothing had to be turned off.

Sign-off's timing checks (``--only slack,electrical,clocks``) passed on both levels but for their
rows in ``signoff/pending``:

=========================  ===========  ===========
Sign-off                   Partition    Top
=========================  ===========  ===========
Setup slack, slow (ns)     +0.426       +0.284
Hold slack, fast (ns)      +0.051       +0.049
Clock latency (ns)         1.853        4.532
Clock skew (ns)            0.256        0.229
Port skew (ns)             0.162        0.107
Clock slew (ps)            89           67
=========================  ===========  ===========

Port registers
--------------

Timed on the routed layouts, the top's lane registers were clocked at 4.36 to 4.47 ns and its
report registers at 4.43 to 4.46 ns. The partitions' registers reach 2.87 + 1.97 = 4.84 ns flat.
The registers that face the neighbours therefore sat at the early end of the window, about 0.6 ns
before the neighbours' 5.1 ns, where the plan wants them at its late end. Run ``route-3`` clocks
them later.
