=========================
Baseline-FCE release 1.0
=========================

Release 1.0 is the fail-cluster capture engine as it is handed to chip integration: the RTL of
both levels at the freeze of commit f5acae5, its layout of run ``route-13`` and the views that
the chip needs. It was signed off at both levels from a fresh clone.

Release run
===========

A fresh clone of commit bf42869 with an empty build folder ran ``make signoff``, which built
the technology set-up, synthesis, floorplan, placement, clock trees, routing, fill, views and
GDS of both levels. Its layout equals that of ``route-13`` in the working folder byte for byte
(DEF, netlist and GDS of both levels, and the partition's timing views). Sign-off with the
release bars compares its figures with the record, so the record of runs ``signoff-5`` and
``signoff-6`` was committed first (commit ea37938, records and documents only), and
``make signoff SIGNOFF_FLAGS=--release`` ran again on the clone at that commit. It gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - run
     - level
     - result
   * - ``signoff-7``
     - ``fce_cluster``
     - SIGNOFF PASS with the release bars
   * - ``signoff-8``
     - ``fce``
     - SIGNOFF PASS with the release bars
   * - ``checks-4``
     - both
     - every sign-off script passes: floorplan, scan, four-state, clock, flat timing,
       interface, RC correlation, stage margins, utilization, technology set-up

The figures are those of the README's targets table. The partition's timing view was measured
against flat timing on the same run (``make handoff-check``) and misses its bound, as listed
below.

Contents
========

* RTL of the top ``fce`` and the partition ``fce_cluster`` in ``rtl/``, with the testbench of
  twelve runs, the reference model and the two Murphi models.
* Constraints of both levels for the functional and shift modes in ``constraints/``.
* The scripted flow: technology set-up, synthesis, floorplan, power grid, scan, placement, clock
  trees, routing, fill, views, GDS and the timing ECO stage (``flow/``, ``tools/``).
* Sign-off configurations with the specification's limits (``signoff/``), and the project's own
  checks (``scripts/``).
* The specification, interface, design review, integration and hand-off notes (``doc/``), and
  the records of every run that decided something (``runs/``).

Hand-off views
==============

``make handoff HANDOFF_RUN=release-1.0`` writes ``build/handoff/`` with its manifest
``MANIFEST.tsv`` (file, level, view, corner or mode, size, SHA-256, commit, run). The views are
described in the hand-off notes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - level
     - files
   * - top ``fce``
     - ``fce.gds``, ``fce.def``, ``fce.v``, ``fce.lef``, ``fce.{slow,typ,fast}.lib``,
       ``fce.spef``, ``fce.{func,shift}.sdc``
   * - partition ``fce_cluster``
     - ``fce_cluster.gds``, ``fce_cluster.v``, ``fce_cluster.lef``,
       ``fce_cluster.{slow,typ,fast}.lib``, ``fce_cluster.spef``,
       ``fce_cluster.{func,shift}.sdc``

The technology set-up is handed over as its generator, ``make tech``, with the procedure for a
new block in ``flow/tech/README.rst``.

Closed in this release
======================

* The clk tree is built to the plan: a scripted root, trunk and partition branches, and the
  top's delay trimmed to a planned mean, with the port registers at 4.93 to 4.99 ns against the
  neighbors' 5.1 ns. The cause of the 0.5 ns move between earlier layouts is recorded.
* The lane and report ports are timed against the neighbors' own clock, and the integration
  notes ask nothing of them beyond the requirements.
* The ``rpt_ready`` paths keep +0.301 ns against the DMA flop, over the +0.2 ns target.
* The report bursts that the block absorbs are stated, and tested at and beyond the bounds.
* A timing ECO stage exists for both levels.
* The technology set-up is checked against the kit and builds for a level that this block does
  not have. The Murphi models run in CI.

Open items and listed misses
============================

* ``scripts/check_abstract``: the partition's timing view differs from flat timing by up to
  0.097 ns for setup (pessimistic) and 0.070 ns for hold (optimistic) at the slow corner, over
  its 0.05 ns bound. The cause was not found. Flat timing of both levels is part of sign-off and
  passes, with +0.052 ns of hold.
* The ECO stage repairs the functional mode only. Its antenna rounds and its second detailed
  route have not run, and a patched top has no hand-off views of its own.
* The report bursts are derived for bursts in step from empty report paths. Other patterns did
  better in the sweeps, but none is proven worst.
* The port registers keep about 0.03 ns to the bottom of their window, and the latest register
  0.09 ns to the 5.1 ns limit. The trim step plans the mean; the spread of the tree builder's
  part is not planned.
* The top's Metal5 capacitance reads 4.0% under the set-up, 1.0 point from the correlation
  limit, with the shares of earlier layouts.
* Six mutants survive (two at the top, four in the partition), each explained in the testbench
  notes. The partition's own sign-off bench does not run ``burst`` and ``overrun``.
