Project checks with the top's products as options, run checks-5
================================================================

Release 1.1 adds a second top, the changed top in ``build/fce_drained``, beside 1.0's. Six of
the project's scripts judge a top's products: ``check_floorplan``, ``check_scan``,
``check_xprop``, ``check_clock``, ``check_flat_timing`` and ``check_interface``. Until now each
read fixed paths of 1.0, so a run meant for the changed top would have judged 1.0's files and
passed without seeing the change. They now take the top's products as options, with 1.0's as
defaults, and every script takes the same five options:

=========================  ================================  ==========================================
Option                     Default                           Read by
=========================  ================================  ==========================================
``--top-dir DIR``          ``build/fce``                     ``check_floorplan`` (``3_place.def``, or
                                                             ``final.def`` where the folder has no
                                                             placed DEF, and ``synth.v``),
                                                             ``check_scan`` and ``check_xprop``
                                                             (``final.v``)
``--signoff-out DIR``      ``build/signoff/`` and the name   ``check_clock``, ``check_flat_timing``,
                           of ``--top-dir``                  ``check_interface`` (``layout/final.v``
                                                             and ``parasitics/*.spef``)
``--design FILE``          ``design.json``                   ``check_xprop`` (the RTL source list)
``--cluster-views DIR``    ``build/fce_cluster/abstract``    ``check_floorplan`` (``fce_cluster.lef``)
``--expect-cells PREFIX``  none                              all six
=========================  ================================  ==========================================

A script prints every file that it reads, and names each option that it was given but does not
read. With ``--expect-cells`` it counts the cells of that prefix in what it read: in the top's
DEF, in the simulated top netlist, or in the design that the timer linked. None is a failure.
``check_xprop`` also needs one RTL source that differs from ``rtl/``, because the RTL has no
cells to count. Each script works in ``build/checks/NAME/TOP``, where TOP is the name of the
top's folder (``fce`` or ``fce_drained``). ``--top-dir`` and ``--signoff-out`` given together
must end in the same name. The partition's products stay at ``build/fce_cluster`` and
``build/signoff/fce_cluster``.

The changed top has no chain report of its own. Its change adds no flop, so ``check_scan``
takes 1.0's chain list and says so, and a chain of another length would fail the shift. For the
changed top every script takes::

    --top-dir build/fce_drained --signoff-out build/signoff/fce_drained
    --design eco/drained/design.json --cluster-views build/fce_cluster/views
    --expect-cells eco_drained_

Release 1.0 without options
---------------------------

Each script ran once on 1.0's products with no arguments and passed. Apart from the new lines
that list the files read, the output equals that of the scripts before the change, line for
line, and the figures equal those of ``checks-3``:

=====================  ============================================  ==========
Script                 Figures                                       checks-3
=====================  ============================================  ==========
``check_floorplan``    start 51.3% (partition), 55.4% (spine),       equal
                       chains 608 to 609 and 600 to 601, 99
``check_scan``         22 chains shifted through                     equal
``check_xprop``        7,030 control samples in the RTL and 7,030    equal
                       in the netlists, none unknown
``check_clock``        clk 4.569 to 5.013 ns over 12,770 sinks,      equal
                       skew 0.444 ns, port registers 4.931 to
                       4.985 ns
``check_interface``    lanes +0.450 ns, ``rpt_ready`` +0.301 ns      equal
                       (setup, slow), report outputs +0.176 ns
                       (hold, fast)
``check_flat_timing``  setup +0.290 ns (func, slow), hold +0.052 ns  equal
                       (func, fast), shift +3.586 and +0.052 ns
=====================  ============================================  ==========

Bad inputs
----------

Every script failed on each of these:

- ``--expect-cells eco_drained_`` on 1.0's products, which hold no such cell. For example::

    check_clock: 0 cells named eco_drained_* in the timed design
    check_clock: FAIL: none of the cells named eco_drained_* are in the timed design
    check_xprop: rtl: 0 of 17 sources differ from those of their names in rtl/
    check_xprop: MISS rtl: no source of the change is read, not simulated
    check_xprop: netlist: 0 cells named eco_drained_* in build/fce/final.v

- A top folder that does not exist (``--top-dir build/fce_missing``), and for the timing scripts
  the missing ``build/signoff/fce_drained``. ``check_floorplan`` also failed on views that do
  not exist (``--cluster-views build/fce_cluster/missing``) and on the changed top's missing
  ``synth.v``, each as a check that could not run.
- ``--top-dir build/fce_drained --signoff-out build/signoff/fce``, which name different tops.
- An unknown option, and ``--expect-cells`` without a prefix.

``check_xprop`` also failed on a design file that does not exist.

The other way round, we made a copy of 1.0's top in which one clock buffer was renamed
``eco_drained_clk_delay_46742`` in the DEF, both netlists and the parasitics, with a copy of the
RTL in which one source differs by a comment. All six scripts passed on it with the five options
pointed at the copy, and each counted the one cell. The timing and simulation figures equal
1.0's, ``check_floorplan`` met every target on the final DEF, and the work went to
``build/checks/NAME/fce_mock``.

Not checked
-----------

The changed top's products were still being built during this run. Its netlist held 13 cells
named ``eco_drained_*``, and on it ``check_scan`` passed with 22 chains and the netlist run of
``check_xprop`` gave 7,030 samples, none unknown. ``check_floorplan`` stopped at the missing
``synth.v``. The patched copy of the RTL did
not yet differ from ``rtl/``, so the RTL run of ``check_xprop`` was a miss. Sign-off had not yet
written ``build/signoff/fce_drained``, so the three timing scripts did not run on the changed
top. These runs must be repeated on the finished products.
