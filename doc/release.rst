=====================
Baseline-FCE releases
=====================

Release 3.1
===========

Release 3.1 is release 3.0's 150 MHz grade with the store control repaired. Release 3.0
dropped fails with ``rpt_ready`` high in single-lane patterns that the requirements allow (one
of 25 fails in a burst into two sets, and 330 of 3,000 in a stream of period 9), since a victim
that waited a cycle for its port could not be made up. It is a new mask set on 3.0's outline,
pins and pin order, partition outline and places, macro places and power grid. Cells,
placement, spare cells, clock tree and routing are made again.

How 3.1 differs from 3.0
------------------------

* Two victims may start in one cycle in one set on different ways (``rtl/fce_store.sv``). The
  way that the older takes counts as taken for the younger, and the younger is planned for each
  way the older may take. The victim buffer then holds at most two victims at one displacement
  a cycle, and no fail drops with ``rpt_ready`` high in any pattern whose reports stay within
  one a cycle. The ports and registers are unchanged.
* The bench has both patterns, in the ``store`` and ``workload`` runs, and ``FIGURE
  fails_per_cycle`` covers the stream as well as the random clusters. A case in the ``store``
  run checks where a victim displaced beside the head victim's write lands. The reference model
  follows the repaired control, and ``make model`` searches the victim scheduling over up to four
  sets.
* The partition's pins stand where 3.0 placed them and its registers start placement from
  their places in 3.0. Its layer tables are fitted to the new, denser routing.
* The top keeps the nets between synchronizer stages from repair, and trims its clock delay
  once more on the routed wires. A trimmed buffer drives the partition branches, and the
  ``rpt_ready`` hold cell is smaller.
* ``make release-check`` and the ECO machinery point at 3.1.

Release run
-----------

A fresh clone of commit 27195cb with an empty build folder ran exactly ``make signoff
SIGNOFF_FLAGS=--release`` (run ``release-3.1``, 30 min 46 s, exit 0). It built both levels,
signed off the partition, wrote its timing models, signed off the top on them with the release
bars and ran every project script on the top; all passed. The layout equalled that of runs
``route-25`` and ``route-33`` and the figures those of ``signoff-30`` and ``signoff-31``. The
clone had no lock folder beside it, so sign-off marked ``lock`` not applicable there; the lock
check passed at both levels in the working tree on the same commit. ``make handoff
HANDOFF_RUN=release-3.1`` and ``make handoff-check`` followed, and the checksums are
``runs/release-3.1.manifest.tsv`` (21 files, all changed against 3.0) and
``runs/release-3.1.layout.tsv``. The records are ``runs/route-19.rst``, ``runs/route-25.rst``
and ``runs/release-3.1.rst``. ``make bench-clocks`` passed all 744 runs on the same RTL and bench,
and ``scripts/check_parity`` and ``scripts/check_latency`` passed on the same layout.

.. list-table:: Release 3.1 beside release 3.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 3.1 (``release-3.1``)
     - 3.0 (``release-3.0``)
   * - drops with ``rpt_ready`` high, one lane busy
     - none (0 of 25, 0 of 3,000)
     - 1 of 25, 330 of 3,000
   * - fail rate
     - 600 M fails/s over both workload windows
     - 600 M fails/s, random window only
   * - setup, partition and top
     - +0.172 and +0.168 ns
     - +0.174 and +0.206 ns
   * - hold, partition and top
     - +0.059 and +0.113 ns
     - +0.071 and +0.086 ns
   * - flat setup and hold
     - +0.084 and +0.024 ns
     - +0.153 and +0.070 ns
   * - ``clk`` insertion, skew
     - 4.513 to 5.069 ns, 0.556 ns
     - 4.514 to 5.027 ns, 0.512 ns
   * - port registers
     - 4.992 to 5.043 ns
     - 4.927 to 5.027 ns
   * - against the neighbors' clock: lanes, ``rpt_ready``
     - +0.328 and +0.251 ns
     - +0.289 and +0.239 ns
   * - logic cells, partition and top (sign-off's)
     - 18,661 and 14,281
     - 18,830 and 14,281
   * - placed cells, partition and top
     - 26,607 and 23,038
     - 25,942 and 22,760
   * - power, partition and top (workload)
     - 34.7 and 156.4 mW, on a workload that includes the stream
     - 26.6 and 118.8 mW
   * - IR drop, partition and top
     - 0.05% and 0.30%
     - 0.04% and 0.23%
   * - spare cells, partition and top
     - 640 and 384 (3.12% and 2.47% of the layout's logic cells)
     - 640 and 384 (3.15% and 2.50%)
   * - global route, gcells over the adjusted capacity
     - 3,500 and 387, none short of free tracks
     - 3,567 and 475, none short of free tracks

Closed in release 3.1
---------------------

* The drop fault (design review, Z1), with both patterns in the bench and the scheduling search
  in ``make model``.
* The layout faults that the new netlist met (Z2 to Z5), each with its cover.
* Both levels with the release bars, every project script on 3.1, and the hand-off with its
  checksums.

Open items and listed misses of release 3.1
-------------------------------------------

* The window for the top's earliest register is about 0.04 ns wide, and the latest ``clk`` sink
  is 0.031 ns under 5.1 ns. A new layout can land outside the window, and the clock and interface
  checks then fail.
* Flat hold at the fast corner is +0.024 ns, inside the partition (victim registers to the store
  macro ``u_way0_hi``).
* Top mutant 103 of the default draw and partition mutant 102 survive and are argued (A15 and
  A14 in the bench notes). The change of mutant 103, made in the plan for the head victim taking
  way 1, is reached only in partition 0 of the bench.
* In the 25-fail pattern, fail 23 does not hit, since its record was evicted before it, in the
  RTL and the reference alike.

Release 3.0
===========

Release 3.0 is the 150 MHz speed grade: the same block with ``clk`` at 6.666 ns at the slow
corner (1.08 V, 125 C), so it takes 600 M fails/s. It is a new mask set on release 2.0's outline,
pins and pin order, partition outline and places, macro places and power grid. Cells,
placement, spare cells, clock tree and routing are made again. The function is release 2.0.1's
with one fault fixed, cycle for cycle at the ports, and the bench that decides it is locked.

How 3.0 differs from 2.0.1
--------------------------

* ``INIT`` (``STATUS[5]``) is in ``rtl/fce_regs.sv``, and the bench and model of 2.0.1 are in
  ``tb/`` and ``model/`` (the folded files equal the patched tree, ``runs/fold-2.0.1.rst``).
* The FLUSH fault is fixed. A FLUSH pulse that reaches a partition while ``flush_busy`` is high,
  its last cycle included, is ignored (``fce_cluster_input``). Its case joins the ``flush`` run
  of both levels.
* ``rpt_ready`` selects between next states computed for both of its values, at a kit ``mux2``
  in front of each drain register that it steers (``rtl/fce_ready_select.sv``), and its hold
  delay is one cell on the port's own net.
* The partition's strips beside the macros M0, M1 and M2 carry no cells, so the nets that
  cross those macros route.
* The top's clock root chain ends on a buffer in place of a delay cell, the lanes carry no
  extra hold offset, the report outputs' flow hold margin is 0.2 ns, and the top's TopMetal1
  layer table is refitted.
* Spare groups by the registers that an ECO taps: ``regs`` (index and strobes), ``rdata``
  (read data) and ``bridge``, each within 48 um of its registers' median.
* ``make signoff`` builds and signs off 3.0. The ECO machinery (release check, a change's own
  configuration with ``[frozen]``, the metal-only stage, the spare checks) stays for a change on
  3.0 (``tools/change.mk``, specification section *A next change*).

Release run
-----------

A fresh clone of commit 05870f5 with no build folder, beside the 3.0 lock, ran exactly ``make
signoff SIGNOFF_FLAGS=--release`` (run ``release-3.0``, 30 min 40 s, exit 0). It built both
levels, signed off the partition, wrote its timing models, signed off the top on them with the
release bars and ran every project script on the top; all passed. ``make handoff
HANDOFF_RUN=release-3.0`` and ``make handoff-check`` followed, and the checksums are
``runs/release-3.0.manifest.tsv`` and ``runs/release-3.0.layout.tsv``. The record is
``runs/release-3.0.rst``.

.. list-table:: Release 3.0 beside release 2.0.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 3.0 (``release-3.0``)
     - 2.0.1 (``release-2.0.1``)
   * - ``clk`` period at the slow corner
     - 6.666 ns (150 MHz)
     - 7.5 ns (133 MHz)
   * - fail rate
     - 600 M fails/s
     - 533 M fails/s
   * - setup, partition and top
     - +0.174 and +0.206 ns
     - +0.400 and +0.511 ns
   * - hold, partition and top
     - +0.071 and +0.086 ns
     - +0.107 and +0.115 ns
   * - flat setup and hold
     - +0.153 and +0.070 ns
     - +0.502 and +0.052 ns
   * - ``clk`` insertion, skew
     - 4.514 to 5.027 ns, 0.512 ns
     - 4.458 to 5.073 ns, 0.616 ns
   * - port registers
     - 4.927 to 5.027 ns
     - 4.998 to 5.043 ns
   * - against the neighbors' clock: lanes, ``rpt_ready``
     - +0.289 and +0.239 ns
     - +0.571 and +0.586 ns
   * - logic cells, partition and top (sign-off's)
     - 18,830 and 14,281
     - 18,400 and 14,410
   * - placed cells, partition and top
     - 25,942 and 22,760
     - 25,614 and 22,464
   * - power, partition and top (workload)
     - 26.6 and 118.8 mW
     - 24.9 and 111.4 mW
   * - IR drop, partition and top
     - 0.04% and 0.23%
     - 0.04% and 0.21%
   * - spare cells, partition and top
     - 640 and 384 (3.15% and 2.50% of the layout's logic cells)
     - 640 and 384 (3.20% and 2.56%), 16 of the top's used
   * - global route, gcells over the adjusted capacity
     - 3,567 and 475, none short of free tracks
     - 3,779 and 504, none short of free tracks
   * - starting utilization of the partition
     - 53.1% with the spares
     - 51.2% with the spares

The fixed fault: in 2.0 and 2.0.1 a FLUSH pulse that reached the partitions in the last cycle of
a flush, while ``flush_busy`` was still high, started a new flush, and the fail that followed was
dropped. The specification ignores such a pulse, and 3.0 does.

Closed in release 3.0
---------------------

* The FLUSH fault, with its case in the sign-off runs; the pending list is empty.
* The 150 MHz grade at both levels with the release bars, and every project script on 3.0.
* The ECO machinery pointed at 3.0, and spare groups by the registers an ECO taps (K2).
* Release 2.0.1 rebuilt from its commit beside its own lock (W4, ``runs/rebuild-2.0.1.rst``).

Open items and listed misses of release 3.0
-------------------------------------------

* Global route ends with gcells over the adjusted capacity at both levels (3,567 and 475), in
  the partition's strips beside its stacked macros and over them, where about 290 and 240 nets
  cross, and under the partitions' pin rows at the top. None is short of free tracks.
* The top's branch coverage is 288 of 291 against 290 of 293 before the speed change, with the
  same three branches uncovered.
* Mutant draws of seeds 0 to 2 pass at both levels on the 3.0 RTL; one survivor of the
  partition's seed 2 (an age bit that a merge write sets) is not argued.


Release 2.0.1
=============

Release 2.0.1 adds ``STATUS[5]`` (``INIT``) to release 2.0 as a metal-only change. ``INIT``
reads 0 after any ``clk`` domain reset and is set by a ``STATUS`` write with bit 5 set, so
software can tell whether such a reset came since it configured the block. A driver that never
writes the bit still reads 0x00000010 at the end of every flush (*Baseline-FCE interface*,
section Drain status). The change is made on the routed top of release 2.0, on spare cells that
2.0 placed, and only the masks of Metal1 to Metal5 and Via1 to Via4 are made again. Every cell
of 2.0, fill included, stays where it is, and the partition is release 2.0's.

How 2.0.1 differs from 2.0
--------------------------

* ``rtl/``, ``tb/`` and ``model/`` stay release 2.0, and ``make`` rebuilds 2.0 byte for byte.
  The change's RTL, bench and model are patches in ``eco/init/`` that ``make init-tree``
  applies to a copy in ``build/eco/init/tree``, named by ``eco/init/design.json``.
* The change is the stage ``flow/fce/eco_init.tcl`` on 2.0's ``6_final.odb``, which runs only
  after ``make release-check`` has matched the rebuilt 2.0 with ``runs/release-2.0.*.tsv``. It
  takes its pins and nets from the 2.0.1 spare table ``eco/init/spares.tsv``, which
  ``flow/handoff/init_plan.py`` writes from the gate netlist ``eco/init/netlist.tsv``.
* 15 spare gates and one spare flop are used: ``spare_regs_01`` (the flop and 8 gates),
  ``spare_regs_04`` (6 gates) and ``spare_grid_02`` (the read mux beside ``host_rdata[5]``). The
  specification gives the netlist (section Metal-only ECO: init flag). The table marks the used
  cells, and the hand-off's ``fce.spares.tsv`` is that table.
* 48 nets differ from 2.0: 15 new, 23 with other pins and 10 neighbours that the router moved.
  None is on a port, so the top's LEF keeps 2.0's checksum.
* ``make signoff`` now signs off the partition and the changed top (``signoff/fce_init.toml``),
  and runs the project's scripts on the changed top. ``make signoff-2.0`` signs off 2.0's own
  top as before. ``make handoff`` delivers 2.0.1 and marks each file against 2.0's manifest.

Release run
-----------

A fresh clone of commit cbabeaa with an empty build folder ran exactly ``make signoff
SIGNOFF_FLAGS=--release`` (run ``release-2.0.1``, 25 min 2 s). It rebuilt release 2.0, held
it to 2.0's 12 release checksums, built the patched tree and its synthesis, made the change,
signed off the partition, wrote its timing models, signed off the changed top on them and ran
the project's sign-off scripts on the changed top:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - level
     - result
   * - ``signoff-22``
     - ``fce_cluster``
     - SIGNOFF PASS with the release bars, setup +0.400 ns, hold +0.107 ns
   * - ``signoff-23``
     - ``fce_init``, the changed top
     - SIGNOFF PASS with the release bars, setup +0.511 ns, hold +0.115 ns; ``frozen`` 0 changes,
       0 cells added, removed, moved or resized, 48 nets rerouted of at most 76
   * - ``checks-12``
     - both levels
     - every sign-off script passes on the changed top: floorplan with the 2.0.1 spare table,
       scan, four-state, clock, flat timing, interface, RC correlation, stage margins,
       utilization and technology set-up

The layer correlation and the stage margins were run on the changed top as well. The first
extracts the changed top's DEF against the set-up's layer tables. The second compares the
changed top's routed slack with 2.0's placement and clock tree, which the change kept, and found
two endpoints that were not timed before (the spare flop's D and RESET_B, then on ties).

``make handoff HANDOFF_RUN=release-2.0.1``, ``make handoff-check`` and ``make init-compare``
followed as commands of their own. The hand-off check first stopped, looking for the sign-off of
2.0's own top, and passed on the same build once commit 1aa6a37 pointed it at the changed top's
(every partition pin within 0.012 ns of flat timing). An earlier release run at commit 0d9d116
stopped before the change, on a make rule that named the patched tree before it was set. The hand-off manifest marks the top's GDS, DEF, netlist,
SPEF, timing views and spare table as changed, and every partition file, the top's LEF and both
constraint files as unchanged against 2.0. The per-layer comparison of the top's GDS found
Metal1 to Metal5 and Via1 to Via4 changed and every other layer equal. The record is
``runs/release-2.0.1.rst``.

Closed in release 2.0.1
-----------------------

* ``INIT`` in the patched RTL, bench and model, with new cases in the twelve runs and four
  hand-made mutants of the change caught (``runs/init-bench.rst``).
* The change in metal and vias on 2.0's spares, by a scripted stage after the release check, with
  no cell added, moved, removed or resized (``runs/init-2.rst``).
* The spare checks of the floorplan and of the layout stage on the changed top (T2,
  ``runs/checks-init.rst``), and the record row of the changed top (T3).
* The release note's spare table taken from the release run (J1), and each logic-cell count
  named for what it counts (J2).

Open items and listed misses of release 2.0.1
---------------------------------------------

* Global route of 2.0 does not end within the adjusted capacity at either level (3,779 gcell
  edges in the partition and 504 in the top), as in release 2.0. None is short of free tracks.
* The top's latest ``clk`` sink arrives at 5.073 ns and its latest port register at 5.043 ns,
  0.027 and 0.057 ns under the limit. Flat hold keeps +0.052 ns, on ``rpt_ready``.
* The change's stage times the functional mode only; sign-off times both.
* Sign-off's mutant draw puts no mutant on ``init_q``. Only the hand-made mutants test the change.
* The mutant check passes with its default draw, but three of four other draws caught only 22 to
  24 of 30 (bar 26), mostly in the partitions' hot array and store. The stronger bench that
  followed the release passes 18 of 19 draws (``runs/mutant-draws.rst``).
* The partition's timing models agree with flat timing because both read sign-off's
  extraction.
* Seven mutants of release 2.0 survive, each argued in ``tb/README.rst``.
* Found after the release by the stronger bench: a FLUSH pulse that reaches the partitions in the
  last cycle of a flush, while ``flush_busy`` is still high, starts a new flush, where the
  specification ignores it. The fail that follows is then dropped. The RTL of releases 2.0 and
  2.0.1 has it (earlier releases were not run). The case runs outside the sign-off runs, in
  ``scripts/check_bench_faults``, and is listed in ``signoff/pending`` until a release fixes it.

Rebuilding releases 2.0 and 2.0.1
=================================

``main`` builds release 3.0 alone. Releases 2.0 and 2.0.1 are rebuilt from their own commits,
each in a fresh clone with an empty build folder. Release 2.0 is commit 26d4ebd:

.. code-block:: sh

   git checkout 26d4ebd
   make signoff SIGNOFF_FLAGS=--release

Release 2.0.1 is commit cbabeaa, whose ``make signoff`` rebuilds 2.0, holds it to 2.0's release
checksums and makes the change on it:

.. code-block:: sh

   git checkout cbabeaa
   make signoff SIGNOFF_FLAGS=--release

A release run checks the project against the lock, which stands beside the clone. The lock of
3.0 also holds the bench of 3.0, which neither commit has, so the clone must stand beside a folder
``shared/lock/signoff/`` that holds only the two limits files ``signoff/fce.limits.toml`` and
``signoff/fce_cluster.limits.toml`` as they stood at that commit (``git show
cbabeaa:signoff/fce.limits.toml``, for example). The hand-off of either release comes from the
same clone (``make handoff HANDOFF_RUN=release-2.0`` at 26d4ebd, ``make handoff
HANDOFF_RUN=release-2.0.1`` at cbabeaa).

Release 2.0
===========

Release 2.0 is the next mask set of Baseline-FCE. Its function is exactly that of release 1.1,
and both levels are laid out again from the RTL with spare cells, so that the next fix of the
logic can be made in the metal and via layers alone. The outline, pins and pin order, macro
places, power grid, constraints, clock plan and every target of the specification are those of
release 1.0.

Source
------

The drain status patches of release 1.1 are folded into ``rtl/``, ``tb/`` and ``model/``. The
folded files equal the tree that 1.1's own rule built from its patches, with an empty diff
(``runs/fold-2.0.rst``). ``main`` builds 2.0 alone: the 1.1 change's rules, patches and
configuration and the check against 1.0's checksums left it. The bench keeps its twelve runs,
rotates the ``DRAINED`` end-of-flush trials over the four partitions and has back the checks
that 1.1 had dropped for time (the second flush after the stalled flush, the identity
permutation written at the start of each run, and 16 idle cycles after each flush). Its slowest
run takes 1.2 s of the sign-off's 40 s.

Spare cells
-----------

================  ======  ===========  ========================  ============  ======
level             groups  spare cells  spare flops               logic cells   spares
================  ======  ===========  ========================  ============  ======
partition, each   40      640          40 on ``clk``             19,979        3.2%
top               24      384          20 ``clk``, 4 ``hclk``    14,997        2.6%
================  ======  ===========  ========================  ============  ======

The logic cells are those of the routed layout less buffers, delay cells, ties, physical cells
and spares, as ``scripts/check_utilization`` counted them in the release run (``checks-10``).
Sign-off's ``logic_cells`` counts the synthesized netlist less its buffers and ties instead
(18,400 and 14,410), and the spares are 3.5% and 2.7% of that.

The groups are placed after the first global placement and before the chains are stitched: in
the partition 10 by the store's C1 to C4 control, 10 by the hot array, 6 by the report queue and
14 on a grid, and in the top 5 by the register port, 4 by the bridge (with the ``hclk`` flops), 3
by the arbiter, 4 by the drain control and 8 on a grid. Gates and ties are FIXED and
``dont_touch``; the flops are sinks of the tree and members of the chains, with D and RESET_B
tied inactive. Every stage after placement compares the spares with the table made when they
were placed and stops on a difference. The partition starts at 51.2% with its spares (49.9%
without). The *Baseline-FCE specification* (section Spare cells) gives the plan.

Layout
------

The layout runs are ``route-14`` (both levels), ``route-15`` (the top again after its first
sign-off) and ``route-16`` (the top with its pins as released). Three changes to the top's flow
came from reading the congestion map, the first sign-off and the first release run's hand-off:

* A soft placement blockage keeps global placement out of the spine above ``u_drain_lo``. Release
  1.0's top left 2,225 gcells over the adjusted capacity there, where the macro halves the spine
  for every horizontal route and the arbiter's queues had been placed. The top now leaves 504,
  none of them short of free tracks.
* The top's lane and scan inputs get hold repair once more against the flat design's port
  reference, which counts the partitions' registers too and lies 0.375 ns earlier at the fast
  corner. The first layout missed flat hold by 0.037 ns on ``scan_in[18]``.
* The floorplan places every top pin from a table written from release 1.0's routed top. The
  pin placer had moved 289 of the 342 pins because the netlist changed, which the first release
  run's manifest showed as a changed LEF (run ``release-2.0-rc1``, not released).

The top's layer capacitance was refitted on Metal3 to Metal5 to the new spine. The partition's
layout is route-14's, and the top's route-16's. Both levels' pins and outline are those of
releases 1.0 and 1.1.

Release run
-----------

A fresh clone of commit 26d4ebd with an empty build folder ran exactly ``make signoff
SIGNOFF_FLAGS=--release`` (run ``release-2.0``, 38 min 7 s). It built the technology set-up,
synthesis, layout and GDS of both levels, signed off the partition, wrote its timing models on
sign-off's parasitics, signed off the top on them and ran the project's sign-off scripts:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - level
     - result
   * - ``signoff-19``
     - ``fce_cluster``
     - SIGNOFF PASS with the release bars, setup +0.400 ns, hold +0.107 ns
   * - ``signoff-20``
     - ``fce``
     - SIGNOFF PASS with the release bars, setup +0.512 ns, hold +0.115 ns
   * - ``checks-10``
     - both levels
     - every sign-off script passes: floorplan, scan, four-state, clock, flat timing, interface,
       RC correlation, stage margins, utilization and technology set-up

``make handoff HANDOFF_RUN=release-2.0`` and ``make handoff-check`` followed as commands of their
own. The record is ``runs/release-2.0.rst``, the manifest ``runs/release-2.0.manifest.tsv`` and
the layout checksums ``runs/release-2.0.layout.tsv``.

The first metal-only change (release 2.0.1)
-------------------------------------------

``STATUS[5]`` (``INIT``) was planned as a metal-only change on 2.0's routed top, with its spares
beside ``u_regs``. The INIT table of 2.0's release record turned out to hold too few gates for
the logic (design review, T1). Release 2.0.1 made the change from a gate netlist written first
(section Release 2.0.1 above).

Rebuilding releases 1.0 and 1.1
-------------------------------

Each earlier release rebuilds from its own commit in a fresh clone with an empty build folder:

.. code-block:: sh

   # release 1.0
   git checkout ea37938
   make signoff SIGNOFF_FLAGS=--release
   make handoff HANDOFF_RUN=release-1.0

   # release 1.1
   git checkout 60c8da0
   make eco-tree
   make signoff SIGNOFF_FLAGS=--release
   make handoff HANDOFF_RUN=release-1.1

Release 1.1 needs ``make eco-tree`` first (design review, H1): its rule for the patched
synthesis was read before the variable that lists the patched files was set, so from an empty
build folder the synthesis ran before the patched tree existed and stopped ("cannot read
build/eco/drained/tree/rtl/fce_sync.sv"). Both halves were tried at commit 71e3ceb on this
machine: ``make build/fce_drained/synth.v`` from an empty folder stopped so, and ``make eco-tree``
followed by the same target synthesized the patched RTL. The full release commands above were
not run again for 1.0 or 1.1 in this release. The layout of release 1.0 was rebuilt at commit
71e3ceb and matched its 12 release checksums.

Closed in release 2.0
---------------------

* ``DRAINED`` in the RTL, bench and model, with the bench's trials rotated over the four
  partitions and 1.1's dropped checks back.
* Spare cells at both levels, and the project's checks, CI's equivalence step and the hand-off
  aware of them (design review, S1, S2 and S4).
* The top's global route around ``u_drain_lo`` from 2,225 gcells over capacity to 504, and the
  top's pins as released.
* The release command on an empty build folder (H1), and the README's status saying what was run
  (H2).

Open items and listed misses of release 2.0
-------------------------------------------

* Global route does not end within the adjusted capacity at either level (3,779 gcell edges in
  the partition, over its store macros, and 504 in the top). None is short of free tracks, and
  detailed routing is clean. No spare group stands beside a gcell 3 or more tracks over.
* The top's latest ``clk`` sink arrives at 5.073 ns and its latest port register at 5.043 ns,
  0.027 and 0.057 ns under the 5.1 ns limit. Flat hold keeps +0.052 ns, on ``rpt_ready``.
* The spares have carried no change. ``INIT`` waits for 2.0.1 (S3).
* The ECO stages work in the functional mode only.
* The partition's timing models agree with flat timing because both read sign-off's
  extraction; which is nearer the silicon was not judged.
* Seven mutants survive, each argued in ``tb/README.rst``.


Release 1.1
===========

Release 1.1 is release 1.0 with one change to the register map, made as a functional ECO on the
routed top, and the partition's timing models handed over again with their error found and
corrected. The partition's RTL, layout and views other than the timing models are those of
release 1.0.

The change
----------

``STATUS[4]`` (``DRAINED``, reset value 1) reads 1 when no record is held anywhere from the
spine queues to the report pins and ``rpt_valid`` is low. A ``STATUS`` read after the access
cycle of a ``FLUSH`` write that returns every ``flush_busy`` 0 and ``DRAINED`` 1 comes after the
DMA neighbor has taken every record of that flush, provided that no ``clk`` domain reset came
after the write. The *Baseline-FCE interface* gives the rule with its cycle timing (section
Drain status) and what a ``clk`` domain reset does to it. The bit is combinational logic into
the existing read path, with no new register.

The RTL, bench and model changes are patches in ``eco/drained/``, applied by ``make`` to a copy
of the tree in ``build/``, so that release 1.0's sources and scripts still rebuild 1.0 exactly.
The change was made on 1.0's routed top by ``make eco-drained`` (run ``eco-2``), which starts only
once the rebuilt 1.0 matches the checksums of 1.0's release run.

.. list-table:: The ECO, run ``eco-2``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - planned
     - measured
   * - cells added
     - 13
     - 13 (six NOR4, NOR3, NOR2, NOR2B, AND3, two AND4, OR2)
   * - cells of 1.0 moved, resized or removed
     - 0
     - 0
   * - nets rerouted
     - at most 90
     - 69 (45 that the gates join, 24 neighbours)
   * - setup, slow corner (sign-off)
     - no violation
     - +0.326 ns, as 1.0
   * - hold, fast corner (sign-off)
     - no violation
     - +0.107 ns, as 1.0
   * - router violations, antennas, DRC, LVS
     - none
     - none

Release run
-----------

A fresh clone of commit b65219d with an empty build folder rebuilt release 1.0 (both levels
byte for byte as released, checked against 1.0's release checksums), the patched tree, its
synthesis and the change (byte for byte as run ``eco-2``). After the record of ``signoff-9``
was committed (60c8da0), ``make signoff SIGNOFF_FLAGS=--release`` ran on the clone in 44 minutes
(run ``release-1.1``):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - level
     - result
   * - ``signoff-10``
     - ``fce_cluster``
     - SIGNOFF PASS with the release bars
   * - ``signoff-11``
     - ``fce`` (release 1.0)
     - SIGNOFF PASS with the release bars
   * - ``signoff-12``
     - ``fce_drained`` (release 1.1)
     - SIGNOFF PASS with the release bars
   * - ``signoff-13``
     - ``fce`` on the corrected partition models
     - SIGNOFF PASS with the release bars
   * - ``checks-6``
     - both tops
     - every sign-off script passes: ten on 1.0, and floorplan, scan, four-state, clock, flat
       timing and interface on the changed top, each showing the files that it read and the
       change's 13 cells

``make handoff HANDOFF_RUN=release-1.1`` and ``make handoff-check`` followed on the clone. The
figures are those of the README's targets table, and the record is ``runs/release-1.1.rst``.

Partition timing models
-----------------------

Release 1.0's models of ``fce_cluster`` were up to 0.097 ns pessimistic for setup and 0.070 ns
optimistic for hold at the slow corner. The cause was the extraction they were written on: the
layout flow's extractor reads about 5% more capacitance than sign-off's on the same layout, and
most on the long interface nets. The corrected models are written on sign-off's parasitics, one
corner a session, by their own rule into ``build/fce_cluster/views`` (``make
cluster-timing-views``), so 1.0's models and top rebuild as released. They agree with flat
timing within 0.002 ns at every corner for setup and hold (run ``view-accuracy``). The most
optimistic pin reads +0.0016 ns for setup and +0.0009 ns for hold, so an integrator needs no
margin for them, provided that the top is timed with the 5% cell derates that its sign-off
applies.

The largest differences of model minus flat slack over the partition pins, in ns (positive is
optimistic), from run ``view-accuracy``:

======  =====  ===========  ============  =================  ==================
corner  check  1.0, inputs  1.0, outputs  corrected, inputs  corrected, outputs
======  =====  ===========  ============  =================  ==================
slow    setup  -0.097       -0.078        -0.0006            -0.0016
slow    hold   +0.070       +0.059        +0.0006            -0.0020
typ     setup  -0.049       -0.045        -0.0006            -0.0013
typ     hold   +0.035       +0.033        +0.0005            -0.0014
fast    setup  -0.034       -0.025        -0.0010            -0.0010
fast    hold   +0.019       +0.019        +0.0006            -0.0010
======  =====  ===========  ============  =================  ==================

Hand-off views
--------------

``make handoff HANDOFF_RUN=release-1.1`` writes the changed top's layout and views, the
partition's layout and corrected models, and a manifest whose columns also name the change that
the top's files carry and mark each file unchanged, changed or new against release 1.0's
manifest (``runs/release-1.0.manifest.tsv``). The hand-off notes describe them.

Closed in release 1.1
---------------------

* ``DRAINED`` and its software rule, with the review's cases E1 to E5 covered (*Baseline-FCE
  design review*, section Release 1.1 change review).
* The partition's timing models within their bound at every corner.
* The project's top scripts run on the changed top and show the files that they read and the
  change's cells that they saw.
* The equivalence target is named for its step (``make equivalence``).

Open items and listed misses of release 1.1
-------------------------------------------

* The change was made without spare cells, in free sites, so it changes base layers. A metal-only
  change of this kind would need spare gates placed in 1.0 (specification, section Functional
  ECO: drain status).
* The register map has no reset flag, so a flush written with every register at its reset value
  cannot tell a ``clk`` domain reset from a finished flush.
* The ``DRAINED`` window at the end of a flush is tested with partition 0 sending the last
  record. The patched bench shortens some waits of 1.0's bench to stay within its time, and its
  stalled flush in the ``flush`` run is no longer followed by a second flush.
* The corrected models agree with flat timing because both read sign-off's extraction; which
  extraction is nearer the silicon was not judged.
* One control mutant in ``u_cluster3`` survives the patched bench, equivalent at the ports, with
  the two survivors of 1.0's top.
* The ECO stages work in the functional mode only.
* The items of release 1.0 below stand, except the first (the partition's timing models) and the
  second's last clause (a patched top now has hand-off views of its own).

Release 1.0
===========

Release 1.0 is the fail-cluster capture engine as it is handed to chip integration: the RTL of
both levels at the freeze of commit f5acae5, its layout of run ``route-13`` and the views that
the chip needs. It was signed off at both levels from a fresh clone.

Release run
-----------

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
--------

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
--------------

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
----------------------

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
----------------------------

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
