Project checks of the spare cells, run checks-spares
====================================================

Release 2.0 lays both levels out again with spare cells for metal-only fixes. The partition
holds 40 groups and the top 24, each of 16 cells, and the spare flops are sinks of the clock
tree and members of the scan chains. Five of our checks now look at them: ``check_floorplan``
counts and inspects the groups, ``check_scan`` follows the spare flops along the chains,
``check_clock`` finds them among the clock sinks, ``check_utilization`` gives the spare cells
against the logic cells, and the equivalence step allows unread registers only where they are
spare flops. This record is their first run on a 2.0 layout.

The layout was built in ``build/`` (the cache folder behind it) from commit 5470a2f with::

    make build/fce_cluster/final.def build/fce_cluster/final.gds build/fce/final.def build/fce/final.gds \
        PNR_THREADS=4 PNR_ROUTE_THREADS=4

The commits of this run change only ``scripts/``, ``tests/cases/``, ``tools/`` and this record,
so the layout is that of every one of them. ``check_clock`` reads sign-off's netlists and
parasitics, and only the parasitics group was run for it::

    signoff run signoff/fce_cluster.toml -j 4 --only parasitics --out build/signoff/fce_cluster
    make cluster-timing-views
    signoff run signoff/fce.toml -j 4 --only parasitics -D cluster_views=build/fce_cluster/views \
        --out build/signoff/fce

Both passed (3 of 3 items each, 98 s and 69 s). ``check_clock`` takes its timing shell from
``tools/checks.mk``, so it ran as ``make -s --eval 'check: ; scripts/check_clock' check``. The
other scripts ran directly, and the equivalence step as ``make equivalence``.

Results on the layout
---------------------

=======================  =======  ==========================================================
Check                    Result   Figures
=======================  =======  ==========================================================
``check_floorplan``      pass     partition: store 10, hot 10, queue 6, grid 14 groups;
                                  top: regs 5, bridge 4, arbiter 3, drain 4, grid 8 groups;
                                  every group complete, FIXED, on its own ties and clear of
                                  the macros and their halos
``check_scan``           pass     22 chains shifted through, 40 spare flops on the partition's
                                  chains (10, 12, 12, 6) and 24 on the top's (0, 11, 4, 5, 0
                                  on clk, 4 on the hclk chain 21)
``check_clock``          pass     180 of 180 clk spare flops among the sinks at 4.632 to
                                  5.029 ns, inside their window of 4.355 to 5.100 ns; 4 of 4
                                  hclk spare flops at 0.894 to 0.901 ns
``check_utilization``    miss     spares 3.20% of logic in the partition (640 of 19,979) and
                                  2.57% at the top (384 of 14,935); starting utilization
                                  49.9% without the spares, 51.2% with them (miss, see below)
``make equivalence``     pass     proof passed, 40 of 2,473 registers read by nothing with
                                  ``scan_en`` at 0, all 40 of them spare flops
=======================  =======  ==========================================================

From ``check_floorplan``::

    fce_cluster: /work/h-checks/build/fce_cluster/3_place.def
      spare groups store 10 of 10, hot 10 of 10, queue 6 of 6, grid 14 of 14; 40 groups, 640 cells
      every spare group holds its 16 cells, FIXED, clear of 4 macros and their halos, inputs on its own ties with at most 8 loads each
    fce: /work/h-checks/build/fce/3_place.def
      spare groups regs 5 of 5, bridge 4 of 4, arbiter 3 of 3, drain 4 of 4, grid 8 of 8; 24 groups, 384 cells
      every spare group holds its 16 cells, FIXED, clear of 6 macros and their halos, inputs on its own ties with at most 8 loads each
    check_floorplan: all targets met

From ``check_scan``::

    check_scan: cluster: 40 spare flops, 40 on chains
    check_scan: cluster: spare flops per chain: 0 (clk): 10, 1 (clk): 12, 2 (clk): 12, 3 (clk): 6
    check_scan: top: 24 spare flops, 24 on chains
    check_scan: top: spare flops per chain: 16 (clk): 0, 17 (clk): 11, 18 (clk): 4, 19 (clk): 5, 20 (clk): 0, 21 (hclk): 4
    check_scan: chain 5 (618 flops, 12 spare): 163 bits shifted through
    check_scan: chain 21 (103 flops, 4 spare): 678 bits shifted through
    check_scan: PASS, 22 chains, 40 spare flops in each partition and 24 in the top

From ``check_clock``::

    check_clock: clk: 12950 sinks, insertion 4.466 to 5.055 ns, skew 0.589 ns
    check_clock: hclk: 103 sinks, insertion 0.894 to 0.910 ns, skew 0.016 ns
    check_clock:   clk: 180 of 180 spare flops among the sinks, insertion 4.632 to 5.029 ns (logic 4.466 to 5.055 ns)
    check_clock:   hclk: 4 of 4 spare flops among the sinks, insertion 0.894 to 0.901 ns (logic 0.894 to 0.910 ns)
    check_clock:   clk window for the spares 4.355 to 5.100 ns
    check_clock: PASS

The window is what the logic's own clk sinks leave a spare flop: within 0.7 ns of every one of
them and at most 5.1 ns. The spare flops are 180 because the partition's 40 are counted in each
of the four instances. The clk insertion of 4.466 to 5.055 ns with 0.589 ns of skew meets the
limits of 5.1 and 0.7 ns but not the plan's 4.8 and 0.4 ns, which the check reports and does
not judge.

From ``check_utilization``::

    check_utilization: 640 spare cells, 7693 um2 (1.3% more)
    check_utilization: starting utilization 49.9%, 51.2% with the spare cells
    check_utilization: MISS starting utilization 49.9% is not 52% within 2 points
    check_utilization: partition: 19979 logic cells, 640 spare cells, spares 3.20% of logic
    check_utilization: top: 14935 logic cells, 384 spare cells, spares 2.57% of logic
    check_utilization: FAIL, 1 misses

Logic cells leave out buffers, delay cells, ties and physical cells, as sign-off counts them,
and all 16 cells of a group count as spare cells. The counts are taken on the final DEFs, the
utilization on the partition's placed DEF.

From ``make equivalence``::

    2473 registers, 40 read by nothing with scan_en at 0, 40 of them named spare_*_flop

Bad inputs
----------

Each case is a small edit under ``tests/cases`` of a copy of the layout's file, which goes to
``build/cases/``. For example::

    sed -f tests/cases/floorplan_spare_group_missing.sed build/fce_cluster/3_place.def \
        > build/cases/floorplan_spare_group_missing.def
    scripts/check_floorplan fce_cluster=build/cases/floorplan_spare_group_missing.def

The netlist cases of ``check_scan`` go in through ``CLUSTER_NETLIST`` and ``TOP_NETLIST``, the
few-spares DEF of ``check_utilization`` through ``TOP_DEF``, and the netlists of the equivalence
step through ``make equivalence EQ_NETLIST=build/cases/eq/CASE.v EQ_DIR=build/cases/eq/CASE``.
For ``check_clock`` the edited netlist replaces ``layout/final.v`` in a copy of one level's
sign-off folder whose parasitics are linked to the real ones, beside a link to the other level,
and ``SIGNOFF_OUT`` names that folder. Every case failed, each with the line of its own fault:

=================================  =====================  =========================================================
Case                               Check                  Failing line
=================================  =====================  =========================================================
``floorplan_spare_group_missing``  ``check_floorplan``    ``MISS 9 spare groups in hot, the plan has 10``
``floorplan_spare_wrong_master``   ``check_floorplan``    ``MISS spare group spare_grid_05 has wrong masters
                                                          ['xor2 sg13g2_xnor2_1']`` and ``MISS 1 spare cells not
                                                          FIXED: ['spare_grid_05_flop PLACED']``
``floorplan_spare_in_halo``        ``check_floorplan``    ``MISS 1 spare cells on a macro or its halo:
                                                          ['spare_queue_02_inv_0 on u_store.u_way0_lo.u_macro']``
``floorplan_spare_tie_fanout``     ``check_floorplan``    ``MISS 2 spare pins off their group's ties:
                                                          ['spare_store_00_tielo_0/L_LO drives spare_store_00_lo_0
                                                          (9 loads)', 'spare_store_01_xor2/A on
                                                          spare_store_00_lo_0']``
``scan_spare_unchained``           ``check_scan``         ``MISS cluster: spare_hot_00_flop (clock clk) is in no
                                                          chain``, and the shift of chains 1, 5, 9 and 13
``scan_spare_wrong_clock``         ``check_scan``         ``MISS top: spare_bridge_00_flop is clocked by clk in
                                                          chain 21 of hclk``, while all 22 chains shift through
``clock_spare_unclocked``          ``check_clock``        ``MISS spare flop u_cluster0/spare_hot_04_flop/CLK of clk
                                                          has no clock``, once for each partition
``clock_spare_early``              ``check_clock``        ``MISS spare flop spare_regs_00_flop/CLK at 0.010 ns,
                                                          outside the clk window 4.361 to 5.100 ns``, beside the
                                                          skew miss of 5.051 ns
``utilization_few_spares``         ``check_utilization``  ``MISS top spare cells are 1.70% of its logic cells,
                                                          outside 2 to 4%``
``equivalence_renamed_spare``      equivalence step       ``MISS hot_keep_00_flop (sg13g2_sdfrbpq_1) is read by
                                                          nothing and is not named spare_*_flop``
``equivalence_extra_flop``         equivalence step       ``MISS extra_capture_flop (sg13g2_sdfrbpq_1) is read by
                                                          nothing and is not named spare_*_flop``
=================================  =====================  =========================================================

In ``floorplan_spare_group_missing`` the chain misses follow from the group's flop, which was
taken out with its wires. In ``floorplan_spare_in_halo`` the older keep-out check also fires,
since the halo lies under a placement blockage. The scan shift alone does not see a spare flop
on a chain of the wrong clock, because the bench pulses both clocks together, so the chain trace
is the only line that fails ``scan_spare_wrong_clock``.

Unread registers in the equivalence step
----------------------------------------

The proof passed on both bad netlists of the equivalence step, just as on the real one. The
job compares free registers, and a register that nothing reads changes no compare point, so the
spare flops never needed the step's permission and neither does a stray register. The
equivalence check's own key for unread registers is a single setting for the whole design and
belongs to its reset check, which this job does not run. It is refused without that check and
without either timed ports or the control rule turned off, so the step does not use it. It now lists after the proof every register that nothing reads with ``scan_en``
at 0 (``scripts/unread_registers.py``) and fails any whose name does not match ``EQ_UNREAD``
(``spare_*_flop``), with the reason beside that setting. ``tools/README.rst`` gives the tool's
side.

Misses and what was not checked
-------------------------------

* The partition's starting utilization is 49.9%, against 52% within 2 points, and
  ``check_utilization`` fails it. The check before this run gives the same figure on this layout,
  so the miss belongs to the 2.0 layout and not to the extension. With the spare cells the figure
  is 51.2%, and ``check_floorplan``, which also counts the planned hold cells, gives 51.0%. After
  this run the check was changed to judge the figure with the spare cells, as the plan of release
  2.0 counts them (*Baseline-FCE specification*, section Spare cells), and it passes at 51.2%.
* hclk has no insertion or skew limit, so the bridge's four spare flops are only reported.
* Only the parasitics group of sign-off ran. The other project scripts (``check_xprop``,
  ``check_flat_timing``, ``check_interface``, ``check_rc``, ``check_stage_margin``,
  ``check_tech``) were not run on this layout.
* The spare checks read the layout's names and the spare tables. A spare cell that a later
  metal fix puts to use will change what they see, and none of them has been run on such a
  change yet.
