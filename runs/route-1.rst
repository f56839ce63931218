First routed partition, run route-1
===================================

Run ``route-1`` took the partition of ``place-4`` through the clock tree, global and detailed
routing, fill and GDS (``make route-cluster gds-cluster views-cluster``), with the scripts of the
working tree on top of commit 3056a15. Trials on copies of ``3_place.odb`` in
``build/flow_route/`` came first and settled the clock tree and the global route. All figures are
at the slow corner (1.08 V, 125 C) in the functional mode, with 5% derates, unless a fast-corner
hold figure is named.

Gated branches
--------------

The first trial built the tree with ``-clk_nets`` on the net behind a root delay chain. Only the
clk net got a tree. The nets behind the partition's clock gates were left as synthesis made them,
so that 16 gates drove 32 flops and 12 drove 61 flops directly::

    [INFO CTS-0016]     Fanout distribution for the current clock = ... 32:16, 61:12..
    [WARNING CTS-0915] 12 clock net(s) may not reach the rails within a pulse ... slews of 3397 and 2739 ps

Listing the gates' nets as well gave them trees, but the builder did not balance them against the
rest, and the registers lay 1.13 ns apart. Built with no list at all, the tree balances the gated
branches (0.32 ns between the earliest and latest register on placement estimates), and the root
delay can then go in at the port. From run ``route-2`` on, the chain is put in first and kept by
``set_dont_touch``, and the tree builder, given no list, builds below it.

Global route
------------

The trial with the routing adjustments that take capacity off the lower layers (Metal2 0.65,
Metal3 and Metal1 0.5, the rest 0.15) was set against one without any:

===============================  =====================  =====================
Partition, same tree             With adjustments       Without
===============================  =====================  =====================
Gcells over reduced capacity     4,093                  0
Setup slack after route (ns)     +0.326                 +0.233
Hold slack after route, fast     +0.006                 -0.001
Detailed route                   52 s, 0 violations     2 min 30 s, 0
                                                        violations
===============================  =====================  =====================

We kept the adjustments. The congestion report then counts the gcells that use more than the
reduced capacity, and the router says of every one of them that it still has free tracks::

    [INFO GRT-9010] 4694 gcell edges exceed the adjusted capacity by 7165 tracks; all have free tracks.

so the overflow column of ``runs.csv`` gives 0 for global routes from here on, and the figures
files keep the count against the reduced capacity.

Results
-------

=====================================  ============  ============  ============
Partition                              Tree          Global route  Routed
=====================================  ============  ============  ============
Setup WNS (ns)                         +0.453        -0.346        +0.092
Setup TNS (ns)                         0             -6.646        0
Hold, slow / fast (ns)                 +0.270 /      +0.347 /      +0.125 /
                                       +0.141        +0.084        +0.057
Clock insertion, registers and SRAMs   1.71 to 2.03  1.91 to 2.56  1.51 to 1.84
(ns, no derates)
Router violations                                                  0
Cell area (um2)                        368,780       383,931       384,076
Cells                                  24,595        25,601        25,614
=====================================  ============  ============  ============

The SRAMs' clock pins were at 1.52 to 1.65 ns after routing, at the early side of the registers,
so no SRAM is clocked late. Hold repair at both corners, with a margin of 0.15 ns at the tree and
at global route and 0.05 ns on the routed wires, placed the delay cells at the SRAM inputs. Global routing reads setup about 0.7 ns worse than the tree and the
routed layout both, so the repair there overshoots, as the stage margins expect.

Sign-off's timing checks on this layout (``--only slack,electrical,clocks``) gave +0.092 ns
setup and +0.058 ns hold, 1.77 ns of clock latency and 0.19 ns of skew. ``slack`` and ``clocks``
passed but for their rows in ``signoff/pending``. ``electrical`` failed ``port_buffers``:
57 inputs met logic without a buffer. Run ``route-2`` puts a buffer on every port.

Failed or unchecked
-------------------

The partition's clock insertion was about 1.7 ns instead of the planned 1.8 ns, because the
placement estimate of the tree reads about 15% longer than the extraction and the chain had been
sized to the estimate. The GDS was not run through the PDK's DRC.
