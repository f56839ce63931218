Release run release-3.0
=======================

Commands
--------

These were run, in this order, in a fresh clone of commit 05870f5 with no build folder, beside a
lock folder that held the 3.0 lock (the bench, the model, the limits and the pending list):

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release       # 30 min 40 s, exit 0
   make handoff HANDOFF_RUN=release-3.0       # exit 0
   make handoff-check                         # exit 0

The manifest and layout checksums of the hand-off were committed as
``runs/release-3.0.manifest.tsv`` and ``runs/release-3.0.layout.tsv`` (commit 38b78ad). The
clone was then brought to that commit, and ``make release-check`` matched its layout with them
(``release_match: PASS: 12 files equal release 3.0``).

Sign-off
--------

``make signoff`` built the technology set-up, synthesis, layout and GDS of both levels, signed
off the partition, wrote its timing models on sign-off's parasitics, signed off the top on them
and ran the project's ten sign-off scripts on the top. The layouts equal those of the working
folder byte for byte (partition of ``route-17``, top of ``route-18``), and every figure that the
record check compares equals the rows of ``signoff-24`` and ``signoff-25``::

    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FLOW: slow view fce_cluster.slow.lib
    SIGNOFF PASS fce: 31 passed; not applicable: frozen, rebuilt, faults
    check_floorplan: all targets met
    check_scan: PASS, 22 chains, 40 spare flops in each partition and 24 in the top
    check_xprop: PASS
    check_clock: PASS
    check_flat_timing: PASS
    check_interface: PASS
    check_rc: PASS, every layer within 5%
    check_stage_margin: PASS
    check_utilization: PASS
    check_tech: PASS, the set-up only removes cells and layers and keeps the kit's rules

==================================  ================  ================
figure                              fce_cluster       fce
==================================  ================  ================
clk period (ns)                     6.666             6.666
setup slack, slow (ns)              +0.174            +0.206
hold slack, fast (ns)               +0.071            +0.086
placed cells                        25,942            22,760
logic cells (sign-off's)            18,830            14,281
power, workload (mW)                26.6              118.8
IR drop                             0.04%             0.23%
DRC, router violations              0, 0              0, 0
lines covered                       632 of 634        889 of 891
branches covered                    173 of 175        288 of 291
mutants caught, all and control     27 of 30, 19/20   28 of 30, 20/20
fail rate (M fails/s)                                 600.06
==================================  ================  ================

The partition's worst setup path is a store read (``u_way1_hi`` A_DOUT[6] to
``u_store.c2_word[102]``), as planned. The mutant checks passed both bars at both levels; the
survivors are argued in the bench notes (A1 to A6).

From the scripts::

    check_clock: clk: 12951 sinks, insertion 4.514 to 5.027 ns, skew 0.512 ns
    check_clock:   clk: 180 of 180 spare flops among the sinks, insertion 4.702 to 5.006 ns (logic 4.514 to 5.027 ns)
    check_clock:   fail_lanes: 132 registers, 4.942 to 5.027 ns (mean 4.988)
    check_clock:   report_ready: 74 registers, 4.927 to 4.994 ns (mean 4.973)
    check_clock:   report_stream: 65 registers, 4.927 to 4.994 ns (mean 4.975)
    check_flat_timing: func   slow  setup      0.153      0.000
    check_flat_timing: func   fast  hold       0.070      0.000
    check_interface: slow   setup  fail_lanes           132     0.289      5.100    4.670
    check_interface: slow   setup  report_ready          74     0.239      5.100    4.688
    check_interface: fast   hold   report_stream         65     0.056      2.270    1.969
    check_stage_margin: fce: of the 8412 that met both margins, the worst routed slack is 0.197 ns (u_lane2.lane_data[1]$_DFF_PP0_/D)
    check_utilization: starting utilization 53.1% with the spare cells, 51.8% without
    check_utilization: partition: 20301 logic cells in the layout (no buffers, delay cells, ties or physical cells), 640 spare cells, spares 3.15% of the layout's logic cells
    check_utilization: top: 15355 logic cells in the layout (no buffers, delay cells, ties or physical cells), 384 spare cells, spares 2.50% of the layout's logic cells

The largest RC difference from the set-up is 4.5% (the partition's TopMetal1 capacitance). The
hand-off check put every partition pin within 0.012 ns of flat timing (largest 0.0120 ns, hold at
the slow corner on ``u_cluster1/cfg_enable``).

Bench runs
----------

The runs of both design descriptions, beside those of commit b615a16 (X2). Sign-off allows
twelve runs, so the late FLUSH case is added to the ``flush`` run, whose test runs in full first
(design review, Y1). The partition's description has the same runs.

======================================  ==================================================
b615a16                                 release 3.0
======================================  ==================================================
``+test=regs +hclk_ns=10.037``          ``+test=regs +hclk_ns=10.037``
``+test=workload``                      ``+test=workload``
``+test=store``                         ``+test=store``
``+test=hot +hclk_ns=9.963``            ``+test=hot +hclk_ns=9.963``
``+test=tiles``                         ``+test=tiles``
``+test=flush +hclk_ns=10.061``         ``+test=flush +hclk_ns=10.061 +late_flush_pulse``
``+test=stall``                         ``+test=stall``
``+test=saturate``                      ``+test=saturate``
``+test=race +hclk_ns=9.941``           ``+test=race +hclk_ns=9.941``
``+test=resets +hclk_ns=10.023``        ``+test=resets +hclk_ns=10.023``
``+test=burst +hclk_ns=9.977``          ``+test=burst +hclk_ns=9.977``
``+test=overrun``                       ``+test=overrun``
======================================  ==================================================

On the release run's top, the twelve runs simulated 321,859 clk cycles in 11.3 s of the
simulator's own time, with the sign-off running beside them (the flush run 39,465 cycles,
6,294 more than without the late FLUSH case).

Not run in the release
----------------------

``scripts/check_parity`` and ``make bench-clocks`` are not part of ``make signoff``. They ran in
the working folder on the same sources: the bench clocks at commit 05870f5 (744 of 744), and the
parity case on the RTL at 6.666 and 7.5 ns and on the synthesized and final netlists of both
levels at 6.666 ns, all ten passed (``check_parity: PASS``, on the layout that the release
rebuilt). Draws of the mutant check with seeds 1 and 2 ran
afterwards at both levels and passed (``runs/mutant-draws.rst``, section *Draws on release 3.0*).
