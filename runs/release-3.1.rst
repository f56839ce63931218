Release run release-3.1
=======================

A fresh clone of commit 27195cb with an empty build folder, and no lock folder beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` in 30 min 46 s, exit 0. It rebuilt synthesis and both
layouts from the committed files, and the partition's DEF and the top's trim came out as in runs
``route-25`` and ``route-33``::

   FLOW: partition branch trimmed with sg13g2_buf_8: pins' mean 2.941 ns, planned 2.940 ns
   FLOW: top delay trimmed on routed wires with sg13g2_dlygate4sd2_1, sg13g2_buf_1, sg13g2_buf_1: registers' earliest 4.861 ns, planned 4.857 ns, mean 4.919 ns
   SIGNOFF PASS fce_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fce: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_clock: clk: 12951 sinks, insertion 4.513 to 5.069 ns, skew 0.556 ns
   check_interface: slow   setup  report_ready          74     0.251      5.100    4.719
   check_flat_timing: func   fast  hold       0.024      0.000
   check_rc: PASS, every layer within 5%

Every project script passed: ``check_floorplan``, ``check_scan``, ``check_xprop``,
``check_clock``, ``check_flat_timing``, ``check_interface``, ``check_rc``,
``check_stage_margin``, ``check_utilization`` and ``check_tech``. The ``record`` check held the
figures within 2% of ``runs/signoff.csv`` (runs ``signoff-30`` and ``signoff-31``), which they
equal.

``lock`` was not applicable in the clone, because the locked limits are compared with the
folder beside the checkout, which the clone lacked. On the working tree of the same commit,
``signoff run --only lock`` passed at both levels (3 of 3 items each).

``make handoff HANDOFF_RUN=release-3.1`` and ``make handoff-check`` followed in the clone. The
manifest lists 21 files, all changed against release 3.0, and the partition's timing models are
within 0.008 ns of flat timing at every corner::

   check_abstract: PASS, every pin within 0.050 ns

On the working tree, ``make release-check`` then matched the layout of routes 25 and 33 with the
checksums: "12 files equal release 3.1".

Other checks on this commit's RTL, bench and layout: ``make bench-clocks`` 744 of 744 runs,
``scripts/check_parity`` (RTL at 6.666 and 7.5 ns, four netlists) and ``scripts/check_latency``
(5 cycles) pass.
