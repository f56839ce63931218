Project checks on the layout of record, run checks-2
====================================================

The project's own scripts ran on the layout of run ``route-12`` (commit bed8885): the partition
of ``route-10``, which ``route-12`` left unchanged byte for byte, and the top of ``route-12``.
The flat scripts read the final netlists and parasitics that sign-off wrote for each level
(``build/signoff/fce_cluster`` from run ``signoff-3``, ``build/signoff/fce`` from run
``signoff-4``). Each script ran once, in the order below, and took 4 minutes 52 seconds in
all.

Results
-------

==========================  ======  ==============================================================
Script                      Result  Figures
==========================  ======  ==============================================================
``check_floorplan``         pass    start 51.3% (partition), 55.4% (spine), pins, macros, halos,
                                    chains and layers as planned
``check_scan``              pass    22 chains shifted through the routed netlists of both levels
``check_xprop``             pass    7,030 control samples in the RTL and 7,030 in the netlists,
                                    none unknown
``check_clock``             pass    clk 4.039 to 4.683 ns over 12,770 sinks, skew 0.644 ns;
                                    port registers 4.520 to 4.683 ns
``check_flat_timing``       pass    setup +0.154 ns (func, slow), hold +0.052 ns (func, fast),
                                    shift +3.595 and +0.052 ns
``check_rc``                pass    every layer of both levels within 5% (largest: top Metal5
                                    capacitance -3.5%, top TopMetal1 resistance +4.5%)
``check_stage_margin``      pass    no endpoint flagged, worst routed slack of those that met
                                    both margins 0.351 ns (partition) and 0.036 ns (top)
``check_utilization``       pass    start 50.2%, channels 40.00 um
``check_latency``           pass    5 cycles to the record update, limit 6
==========================  ======  ==============================================================

Correlation of layer RC
-----------------------

Per-layer sums over the routed nets longer than 100 um, OpenRCX against the technology set-up
of each level (resistance in ohm/um, capacitance in fF/um)::

    check_rc: fce_cluster: build/fce_cluster/final.def, 4760 nets over 100 um
    check_rc: Metal2         142939    0.4544    0.4400    3.3%    0.1626    0.1643   -1.1%
    check_rc: Metal3         298492    0.4508    0.4400    2.5%    0.1697    0.1736   -2.2%
    check_rc: Metal4         333483    0.4445    0.4400    1.0%    0.1741    0.1766   -1.4%
    check_rc: Metal5         295519    0.4433    0.4400    0.8%    0.1440    0.1431    0.6%
    check_rc: TopMetal1       88592    0.0111    0.0110    1.4%    0.1794    0.1781    0.7%
    check_rc: fce: build/fce/final.def, 4408 nets over 100 um
    check_rc: Metal2          95557    0.4572    0.4400    3.9%    0.1497    0.1499   -0.2%
    check_rc: Metal3         498085    0.4464    0.4400    1.4%    0.1919    0.1969   -2.6%
    check_rc: Metal4         153110    0.4468    0.4400    1.6%    0.1573    0.1599   -1.6%
    check_rc: Metal5         577339    0.4421    0.4400    0.5%    0.1617    0.1676   -3.5%
    check_rc: TopMetal1       20308    0.0115    0.0110    4.5%    0.1955    0.1928    1.4%

The check was run once more on a bad input after it moved to one set-up file for each level:
``tests/cases/rc_metal3_resistance.sed`` applied to both files (``RC_SETUP_DIR``) gave Metal3
resistance misses of -6.9% (partition) and -7.8% (top), and the script failed.
``check_floorplan``, whose inputs also changed, was run on the partition's placed DEF with
``tests/cases/floorplan_macro_flipped.sed`` (``u_way0_lo`` turned to R0) and failed with two
misses: the macro's pins face south, away from band A, and its halo is on the wrong edge. The
other scripts keep the bad-input runs of ``checks-first``.

Not covered here
----------------

The two starting-utilization figures differ by their count: ``check_floorplan`` adds the
planned hold delay cells to the synthesized netlist, and ``check_utilization`` counts the
netlist cells that placement kept. Both are within two points of the 52% target.
