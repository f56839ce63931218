Sign-off of the changed top in the working folder, runs signoff-21 and checks-11
================================================================================

Run ``signoff-21`` signed off the top of release 2.0.1 (``signoff/fce_init.toml``) on the
layout of run ``init-2``, in the working folder at commit 519da03, with eight jobs and
``--record``. It wrote the changed top's first rows into ``runs/signoff.csv``, which the release
run's record check needs (design review, T3). A run of the same layout without ``--record`` just
before it had passed every check but that one::

    ERROR record       0 of 1 items passed, 0 s
           runs/signoff.csv has no row for fce_init: run once with --record, and commit it
    SIGNOFF FAIL fce_init (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

With the row written::

    PASS  equiv        6 of 6 items passed, 60 s
    PASS  frozen       7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed, 820 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fce_init: 31 passed; not applicable: rebuilt, faults, record

``frozen`` found 0 changes in each of ``base_layers``, ``placement``, ``pins``, ``pin_order``,
``outline``, ``ports`` and ``clock_tree``, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 48, against the goals of 0 and
at most 76 set before the change was run. ``equiv`` matched the spare flop
``spare_regs_01_flop`` with the patched RTL's ``init_q`` with no setting. The worst slacks are
release 2.0's: setup +0.511 ns and hold +0.115 ns, away from the change.

Run ``checks-11`` then ran every project script on the changed top as ``make signoff`` calls
them, with the partition's sign-off of release 2.0 beside it:

============================  ======  ============================================================================================================================================
script                        result  figure
============================  ======  ============================================================================================================================================
``check_floorplan --spares``  pass    17 cells on their planned nets (16 spares, 1 of the design), 7 ties of the change with 0 to 4 loads, 361 unused spares as the table has them
``check_scan``                pass    22 chains, 40 spare flops in each partition and 24 in the top
``check_xprop``               pass    7,030 control samples on the patched RTL and on the changed netlist, none unknown
``check_clock``               pass    clk 4.458 to 5.073 ns, skew 0.616 ns; port registers 4.998 to 5.043 ns
``check_flat_timing``         pass    +0.502 ns setup, +0.052 ns hold, both modes and corners
``check_interface``           pass    ``rpt_ready`` +0.586 ns, lanes +0.571 ns (setup, slow)
``check_rc``                  pass    every layer of both levels within 5%
``check_stage_margin``        pass    0 failing; 2 endpoints of the change not timed before
``check_utilization``         pass    top 14,997 logic cells in the layout, 384 spare cells
``check_tech``                pass
============================  ======  ============================================================================================================================================

Every figure equals release 2.0's (run ``checks-10``), because the change's paths have more
slack than the worst ones. ``check_clock`` reads the spare flops from 2.0's table, which has the
same flops. The stage margins compare the changed top's routing with 2.0's placement and clock
tree, which the change kept.
