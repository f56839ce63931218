Project checks on both tops, run checks-6
=========================================

Run ``checks-6`` is the project's own sign-off scripts in the release run ``release-1.1``, after
the sign-off runs ``signoff-10`` to ``signoff-13``, on a fresh clone at commit 60c8da0. ``make
signoff`` ran the ten scripts on release 1.0 as before, and then the six that judge a top's
products on the changed top, with the options of ``checks-5``::

    --top-dir build/fce_drained --signoff-out build/signoff/fce_drained --design eco/drained/design.json
    --cluster-views build/fce_cluster/views --expect-cells eco_drained_

Every script passed on both tops.

Results
-------

==========================  ==========================================  ==========================================
script                      release 1.0 (``fce``)                       release 1.1 (``fce_drained``)
==========================  ==========================================  ==========================================
``check_floorplan``         all targets met, spine 55.4% at start       all targets met, spine 55.2% (final DEF)
``check_scan``              22 chains shifted through                   22 chains shifted through
``check_xprop``             7,030 control samples, none unknown, in     the same, on the patched RTL and the
                            RTL and netlist                             changed netlist
``check_clock``             clk 4.569 to 5.013 ns, skew 0.444 ns, port  the same, port registers 4.932 to 4.986 ns
                            registers 4.931 to 4.985 ns
``check_flat_timing``       setup +0.290 ns, hold +0.052 ns             setup +0.289 ns, hold +0.052 ns
``check_interface``         lanes +0.450, ``rpt_ready`` +0.301 ns,      lanes +0.450, ``rpt_ready`` +0.301 ns,
                            report outputs' hold +0.176 ns (fast)       report outputs' hold +0.178 ns (fast)
``check_rc``                every layer within 4.0%                     not run, see below
``check_stage_margin``      no flagged endpoint                         not run, see below
``check_utilization``       partition 50.2% at start, channels 40 um    not run, see below
``check_tech``              the set-up keeps the kit's rules            not run, see below
==========================  ==========================================  ==========================================

What each script read on the changed top
----------------------------------------

Each script printed the files that it read and the change's cells that it found in them. From
the release run's log::

    fce: build/fce_drained has no placed DEF, so its final DEF is checked
      read LEF build/fce_cluster/views/fce_cluster.lef
      read DEF build/fce_drained/final.def
      read netlist build/fce_drained/synth.v
      13 cells named eco_drained_* in the DEF
    check_floorplan: all targets met

    check_scan: read netlist build/fce_drained/final.v
    check_scan: read chains build/fce/reports/scan_chains.txt (release 1.0's report, as build/fce_drained has none)
    check_scan: 13 cells named eco_drained_* in build/fce_drained/final.v
    check_scan: PASS, 22 chains

    check_xprop: rtl: source list of eco/drained/design.json
    check_xprop: rtl: read build/eco/drained/tree/rtl/fce_regs.sv
    check_xprop: rtl: 5 of 17 sources differ from those of their names in rtl/
    check_xprop: rtl: 7030 control samples, none unknown
    check_xprop: netlist: read build/fce_drained/final.v
    check_xprop: netlist: 13 cells named eco_drained_* in build/fce_drained/final.v
    check_xprop: netlist: 7030 control samples, none unknown
    check_xprop: PASS

    check_clock: read netlist build/signoff/fce_drained/layout/final.v
    check_clock: read parasitics build/signoff/fce_drained/parasitics/slow_1p08V_125C.spef
    check_clock: 13 cells named eco_drained_* in the timed design
    check_clock: PASS

    check_flat_timing: read netlist build/signoff/fce_drained/layout/final.v
    check_flat_timing: func slow: 13 cells named eco_drained_* in the timed design
    check_flat_timing: func   slow  setup      0.289      0.000
    check_flat_timing: func   fast  hold       0.052      0.000
    check_flat_timing: PASS

    check_interface: slow: 13 cells named eco_drained_* in the timed design
    check_interface: slow   setup  report_ready          74     0.301      5.100    4.631
    check_interface: fast   hold   report_stream         65     0.178      2.270    1.971
    check_interface: PASS

The timing scripts also read the partition's netlist and parasitics from
``build/signoff/fce_cluster`` and its 5% derates from the SDC, as for 1.0. The partition is the
same for both tops.

Checks that do not apply to the change
--------------------------------------

* ``check_rc`` fits the layer RC of the flow's set-up to extraction over the routed nets. The
  change routed 45 nets on the routed top of 1.0 and ran none of the stages that use the set-up's
  estimate, so 1.0's figures stand.
* ``check_stage_margin`` compares placement, clock tree and routing slacks of one flow run. The
  change has no placement or clock tree stage.
* ``check_utilization`` judges the start utilization of the placed levels and the channels. The
  change placed 13 cells (143 um2) in free sites of the routed top and moved nothing.
* ``check_tech`` checks the technology set-up, which the change does not alter.

Not checked
-----------

* ``check_scan`` shifts the changed netlist along 1.0's chain report, since the change adds no
  flop and writes no chain report of its own.
* The cell counts show that each script loaded the change's cells, not that they lie on a path
  that it reports.
* The four-state bench of ``check_xprop`` reads ``STATUS`` twice but judges only control outputs
  (``hreadyout``, ``hresp``, ``rpt_valid`` and the partitions' controls), not read data, so an
  unknown ``DRAINED`` would not fail it. The sign-off's gate simulation runs the bench's twelve
  runs on the changed netlist from random and all-ones starts and passes.
