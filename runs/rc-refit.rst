Layer capacitance refit, runs route-6a to route-10
==================================================

The RC correlation check (``scripts/check_rc``) on the layout of ``route-5`` found the layer
resistance within 4% on every layer but the capacitance far off. The set-up's capacitance had
been fitted to a partition that the stock flow had routed at a density of 0.62, before our own
stages existed, and our layouts carry much less::

    check_rc: fce_cluster: build/fce_cluster/final.def, 4694 nets over 100 um
    check_rc: layer         wire um  R ohm/um    set-up    diff   C fF/um    set-up    diff
    check_rc: Metal2         139696    0.4554    0.4400    3.5%    0.1691    0.3688  -54.1%
    check_rc: Metal3         339569    0.4497    0.4400    2.2%    0.1901    0.2851  -33.3%
    check_rc: Metal4         342917    0.4443    0.4400    1.0%    0.1841    0.2358  -21.9%
    check_rc: Metal5         255508    0.4434    0.4400    0.8%    0.1440    0.1906  -24.4%
    check_rc: TopMetal1       89086    0.0112    0.0110    1.6%    0.1794    0.1488   20.6%

The top read -60% to -19% on Metal2 to Metal5 and +29% on TopMetal1. The two levels differ by
more than 10% on Metal2 and Metal4 (0.169 against 0.148 and 0.184 against 0.156 fF/um), so one
table cannot serve both, and the refit gave each level a table of its own. Both runs were made
in a separate checkout and none of their changes has landed.

Change
------

The technology generator wrote ``rc.fce_cluster.tcl`` and ``rc.fce.tcl``, each with the
occupancy and cover of every layer fitted to that level's extraction in ``route-5``, and no
factor. Synthesis and every layout stage read the file of their level, and ``check_rc`` compared
each level with its own file.

=========  ===================  ===================
Layer      Partition occupancy  Top occupancy
           and cover            and cover
=========  ===================  ===================
Metal2     0.12, 1.00           0.05, 0.80
Metal3     0.30, 1.00           0.25, 1.00
Metal4     0.43, 0.80           0.18, 0.80
Metal5     0.20, 0.80           0.27, 0.80
TopMetal1  0.48, 0.50           0.64, 0.50
=========  ===================  ===================

Run ``route-6a`` also took the wire estimate of placement from the fitted tables, which brought
the signal capacitance from 0.229 to 0.175 fF/um. The partition's global route then overflowed
over the two middle macros, where the logic of bands A and B can only cross on Metal5 and
TopMetal1::

    [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 658% near (360.0, 820.8) um.
    [WARNING GRT-9014] 12593 gcell edges have more wires than free tracks.

The first attempt also let the floorplan size the bands from the new netlist, which was 0.6%
smaller, and moved the macros up by 4 to 8 um. The overflow stayed when the outline and bands were
held at those of ``route-5``. Detailed routing of the first attempt was stopped with 122,668
violations in its second pass. The place-and-route include now stops before detailed routing
whenever global routing leaves gcell edges short of free tracks.

Run ``route-6b`` kept the wire estimate of placement and the clock tree at the figures of the
first table (0.229 and 0.237 fF/um). Synthesis, placement and the partition's tree were then as
in ``route-5``, and both levels routed without violations.

Results
-------

=====================================  =============  =============  =============  =============
Figure                                 route-5        route-6b       route-5        route-6b
                                       partition      partition      top            top
=====================================  =============  =============  =============  =============
Setup WNS at global route (ns)         -0.947         -0.093         -2.687         -3.118
(first estimate, before repair)
Setup WNS after routing (ns)           +0.449         +0.264         +0.034         +0.035
Hold after routing, fast (ns)          +0.054         +0.037         +0.107         +0.110
Router violations                      0              0              0              0
Registers' clock after routing (ns)    1.72 to 1.97   1.77 to 1.97   4.36 to 4.88   5.09 to 5.57
Capacitance outside 5% (check_rc)      5 layers       Metal3 -8.2%   5 layers       Metal5 +7.8%
=====================================  =============  =============  =============  =============

The refit takes the partition's setup estimate at global route from 0.95 ns pessimistic to
0.09 ns. The remaining misses come from the layout itself: the refit tables changed the top's
repairs, the top's placement followed the partition's new timing views, and the extracted
capacitance moved by up to 8% on Metal3 and Metal5 from one layout to the next.

The refit could not land as it stood, because the top's clock arrived later. The trunk nets
behind the root chain routed longer and lower, 493 um against 138 um on the first of them, and
the top's registers were clocked at 5.09 to 5.57 ns, over the 5.1 ns limit.

Run ``route-7`` fitted the tables to the mean of both extractions and held the top's clock trunk
nets (clock nets that reach no register) to Metal4 and above. The trunk then routed as in
``route-5`` (the partitions' clock pins at 2.94 to 2.96 ns against 2.85 to 2.89), but the top's
registers were still clocked at 4.86 to 5.39 ns. In ``route-5`` the routed tree came in 0.72 ns
under the tree stage's estimate, and in ``route-7`` only 0.12 ns under it, so the port
registers' fixed chain (about 0.5 ns) carried them past 5.1 ns. Why the routed leaves differ by
so much was not found.

=====================================  =============  =============
Figure                                 route-7        route-7
                                       partition      top
=====================================  =============  =============
Setup WNS after routing (ns)           +0.401         +0.118
Hold after routing, fast (ns)          +0.087         +0.105
Router violations                      0              0
Registers' clock after routing (ns)    1.76 to 1.97   4.86 to 5.39
Capacitance outside 5% (check_rc)      Metal3 -5.5%   none
=====================================  =============  =============

Run ``route-9`` fitted the tables again, to the mean of ``route-6b`` and ``route-7``, whose
placements were both those of ``route-5``, and took one of the three delay cells out of the
top's root chain, since the tree now came in 0.5 ns later than the 4.8 ns planned. It also took
the top changes of ``route-8`` (straps to the die edges, a plain clock behind ``rpt_ready``). The top's
registers were then clocked at 4.28 to 4.73 ns, and every layer of the partition came within
2.2% of its table. The top's Metal3 read 0.2013 fF/um against 0.1896 (+6.2%) and its Metal5
+4.1%. Both are the top's horizontal layers, and why they drifted up from run to run was not
found.

Run ``route-10`` fitted the top's Metal3 and Metal5 to the mean of ``route-7`` and ``route-9``
and left the rest as in ``route-9``, so the partition came out the same::

    check_rc: fce: build/fce/final.def, 4349 nets over 100 um
    check_rc: layer         wire um  R ohm/um    set-up    diff   C fF/um    set-up    diff
    check_rc: Metal2          94549    0.4572    0.4400    3.9%    0.1511    0.1499    0.8%
    check_rc: Metal3         496711    0.4461    0.4400    1.4%    0.1924    0.1969   -2.3%
    check_rc: Metal4         152426    0.4465    0.4400    1.5%    0.1582    0.1599   -1.1%
    check_rc: Metal5         572930    0.4419    0.4400    0.4%    0.1624    0.1676   -3.1%
    check_rc: TopMetal1       19351    0.0115    0.0110    4.6%    0.1934    0.1928    0.3%
    check_rc: PASS, every layer within 5%

=====================================  =============  =============  =============
Figure                                 route-9 and    route-9        route-10
                                       route-10       top            top
                                       partition
=====================================  =============  =============  =============
Setup WNS at global route (ns)         +0.154         -0.060         -0.063
Setup WNS after routing (ns)           +0.439         +0.127         +0.041
Hold after routing, fast (ns)          +0.085         +0.103         +0.109
Router violations                      0              0              0
Registers' clock after routing (ns)    1.69 to 1.94   4.28 to 4.73   4.22 to 4.69
Largest capacitance difference         -2.2%          +6.2%          -3.1%
(check_rc)                             (Metal3)       (Metal3)       (Metal5)
=====================================  =============  =============  =============

Run ``route-10`` is the layout of record. The tables are fitted to layouts made with them, so
they hold only as long as the layouts stay close to these. A change to the floorplan, the
placement's wire estimate or the clock structure needs the correlation check again, and at the
top the Metal3 and Metal5 figures moved by up to 5% from one run to the next.
