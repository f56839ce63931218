Spare checks of release 2.0.1, and the two logic-cell counts (checks-init)
===========================================================================

Release 2.0.1 makes STATUS[5] INIT in metal on the spare cells of release 2.0's routed top.
Its spare table ``eco/init/spares.tsv`` has 2.0's columns, the net on each output pin and the
name of the change on every row that the change moves. Our two spare checks now read such a
table. ``scripts/check_floorplan --spares TABLE`` holds the top's DEF to it, and
``spares_check_change TABLE STAGE`` in ``flow/common/spares.tcl`` holds the database of the
change's layout stage to it. In both, a cell that the change uses must sit on its planned nets,
input and output, a tie that the change took loads from may be left with none, and every
other spare must be exactly as 2.0's table has it. A tie never drives more than 8 pins or a pin
that the table does not put on its net, and no cell moves. The Tcl check also sees
dont_touch, which the DEF lacks. It accepts used cells and their tie nets without it and
requires it on every unused gate, tie and tie net, as before.

The changed top does not exist yet, so both checks ran on 2.0's routed top as released, which
must fail, and on 2.0's top with the table applied by hand, which must pass. Each was then seen
to fail on a used spare left on its tie and on an unused spare moved. The table was the one in
the working folder at the time of the run (SHA-1 d77fc14), in which the read multiplexer is
``spare_grid_02_mux2``. The runs were on commits e77763e and 717385f with ``build/`` from the
release run.

The floorplan check
-------------------

The good input is ``build/fce/final.def`` with the table's pins moved in its NETS section, which
``tests/cases/spares_change_def.py`` writes (50 pins moved, 15 new nets). It goes into a
scratch top folder beside a link to 2.0's ``synth.v``, and the check is called as the changed
top will be::

    tests/cases/spares_change_def.py eco/init/spares.tsv build/fce/final.def build/checks-init/init_planned.def
    cp build/checks-init/init_planned.def build/checks-init/fce_init/final.def
    scripts/check_floorplan --top-dir build/checks-init/fce_init --signoff-out build/signoff/fce_init \
        --design eco/init/design.json --cluster-views build/fce_cluster/views --spares eco/init/spares.tsv

The bad inputs are sed edits of the good DEF, each checked with
``scripts/check_floorplan --spares eco/init/spares.tsv fce=DEF``::

    sed -f tests/cases/floorplan_init_used_on_tie.sed build/checks-init/init_planned.def \
        > build/checks-init/cases/floorplan_init_used_on_tie.def

===================================  ======  ==================================================
Input                                Result  Lines
===================================  ======  ==================================================
2.0's top with the table applied     pass    ``change init: 17 cells on their planned nets (16
                                             spares, 1 of the design), 7 ties of the change with
                                             0 to 4 loads, 361 unused spare cells as the table
                                             has them``, ``check_floorplan: all targets met``
2.0's top as released                fail    ``MISS spare_regs_01_a21oi/A1 on spare_regs_01_lo_1,
                                             planned init_word_n``, nine more such lines,
                                             ``MISS 47 more differences from the spare
                                             table``, ``check_floorplan: 11 misses``
``floorplan_init_used_on_tie``       fail    ``MISS spare_regs_04_nand2_1/A on spare_regs_04_lo_0,
                                             planned u_regs.access_q``, ``MISS
                                             spare_regs_04_tielo_0 drives pins that the table
                                             lacks: [('spare_regs_04_nand2_1', 'A')]``
``floorplan_init_unused_rewired``    fail    ``MISS spare_regs_01_xor2/A on spare_regs_01_lo_0,
                                             planned spare_regs_01_lo_2``, ``MISS
                                             spare_regs_01_tielo_0 drives pins that the table
                                             lacks: [('spare_regs_01_xor2', 'A')]``
===================================  ======  ==================================================

In the second bad case the unused xor2 moves to another tie of its own group, one that the change
emptied. The group check alone passes that (``every spare group holds its 16 cells ... inputs
of the unused cells on its own ties``), and only the table catches it.

Without ``--spares`` the check is as before. ``scripts/check_floorplan`` with no arguments, as
CI and ``make signoff`` run it, printed the same lines as before the change on the placed DEFs
of both levels and ended ``check_floorplan: all targets met``.

The layout stage's check
------------------------

``tests/cases/spares_check_change.tcl`` opens ``build/fce/6_final.odb`` in the layout tool with
the environment of a layout stage, applies the table in memory for every case but ``released``
(dont_touch off the used cells and the nets they leave, then each planned pin onto its net), and
runs the check::

    make spares-change-case SPARES_CASE=planned

The make target came after these runs, which gave the tool's command line by hand. Run through
the target at commit a49265c, ``planned`` and ``used_on_tie`` printed the lines below again.

=====================  ======  =============================================================
Case                   Result  Lines
=====================  ======  =============================================================
``released``           fail    ``spare changed: spare_regs_01_hi has loads
                               {spare_regs_01_flop/RESET_B}, planned {}`` among 20 shown,
                               ``released differs from the change's spare table in 39
                               places``
``planned``            pass    ``FLOW: spares after planned: 17 cells on the change's nets, 3
                               of its ties without a load, 361 unused spares as in the
                               table``
``used_on_tie``        fail    ``spare changed: spare_regs_04_lo_0 has loads
                               {spare_regs_04_nand2_1/A}, planned {}``, ``used_on_tie differs
                               from the change's spare table in 2 places``
``unused_rewired``     fail    ``spare changed: spare_regs_01_lo_0 has loads
                               {spare_regs_01_xor2/A}, planned {}``, ``spare changed:
                               spare_regs_01_xor2 is not fixed and kept``, ``unused_rewired
                               differs from the change's spare table in 4 places``
=====================  ======  =============================================================

The DEF that the layout tool wrote after the ``planned`` case has the same connections as the one made
by ``spares_change_def.py``, net for net (22,043 nets), and the floorplan check passes on it too.

A table that cannot be read stops both checks. Given a missing file, the floorplan check ends
on ``MISS check could not run: cannot read spare table build/checks-init/none.tsv`` and the Tcl
check on ``no spare table``. Given 2.0's own table, which lacks the two new columns, the Tcl
check stops on ``lacks the header of a change's spare table``.

Logic cells: sign-off's count and ours
--------------------------------------

The README gives two logic-cell figures for each level, and ``check_utilization`` claimed to
count as sign-off does, which it does not. Sign-off's ``logic_cells`` is the synthesized netlist
(``files.synth``, ``build/LEVEL/synth.v``) less its buffers and ties (``signoff help logic``,
size), and ``synth_cells`` is the whole netlist. ``check_utilization`` counts the routed DEF
less buffers, delay cells, ties, physical cells and spare cells. Delay cells, fill, decap,
antenna diodes, the tree's and the repairs' buffers and the layout's ties are all absent from the
synthesized netlist, and clock gates and inverters count in both, so none of them makes a
difference. What does is the timing repair. In the partition, the repair at placement took
1,159 of synthesis's inverters out and put 2,738 inverters of its own in (named
``rebuffer*``). At the top, the repairs after placement took 43 netlist cells out (15 inverters,
28 gates) and put 603 ``rebuffer*`` inverters and 27 ``remap*`` cells in (5 inverters, 22
gates). We counted the masters of both netlists and both final DEFs, and the figures agree with
sign-off's report.json and with ``check_utilization`` to the cell.

=================================================  ===========  ==========
Count                                              partition    top
=================================================  ===========  ==========
synthesized standard cells (``synth_cells``)       19,184       15,606
less buffers                                       782          1,194
less ties                                          2            2
sign-off's ``logic_cells``                         18,400       14,410
netlist cells the repairs took out                 1,159        43
inverters the repairs put in (``rebuffer*``)       2,738        603
cells of the top's remapping (``remap*``)          0            27
``check_utilization``'s logic cells in the layout  19,979       14,997
difference                                         1,579        587
spare share on the layout's count                  3.20%        2.56%
spare share on sign-off's ``logic_cells``          3.48%        2.66%
=================================================  ===========  ==========

Both shares lie within the specification's 2 to 4%. ``check_utilization`` keeps its count and
its limits. Its comment and its lines now say that its base is the layout's logic cells and
that sign-off's figure is another count::

    check_utilization: partition: 19979 logic cells in the layout (no buffers, delay cells, ties or physical cells), 640 spare cells, spares 3.20% of the layout's logic cells
    check_utilization: top: 14997 logic cells in the layout (no buffers, delay cells, ties or physical cells), 384 spare cells, spares 2.56% of the layout's logic cells
    check_utilization: PASS

The bad case ``utilization_few_spares`` still fails, now with ``MISS top spare cells are 1.70%
of the layout's logic cells, outside 2 to 4%``.

What was not checked
--------------------

* Neither check has seen the changed top, ``build/fce_init``, which does not exist yet. The good
  inputs are 2.0's top with the table applied by us, in the DEF's text and in a session of the layout tool.
  Their wires are 2.0's, so they suit the connectivity checks and nothing that reads routing.
* The layout stage locks every cell while it routes and restores the placement status after.
  ``spares_check_change`` requires FIRM on the gates and ties, so it must run after that
  restore.
* With ``--top-dir build/fce_init``, the floorplan check's starting utilization reads that
  folder's ``synth.v``. That is the change's own synthesis, whose cell names need not match the
  names of 2.0's routed cells, so the figure is not meaningful there. At the top it is only held
  under a ceiling, so it does not fail on that account.
* ``flow/common/spares.tcl`` is an input of every layout stage, so the next make of the layout
  redoes both levels. No 2.0 stage calls the new procedure, so the rebuilt files should equal the
  release checksums, but ``make release-check`` was not run after this change.
* The table changed once while we worked (the read multiplexer moved from
  ``spare_regs_04_mux2`` to ``spare_grid_02_mux2``). The first good DEF, made from the older
  table, failed the check on exactly that cell, and all runs above were repeated on the table
  named in the introduction.
