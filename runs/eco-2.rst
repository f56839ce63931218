Drain status change on the routed top, run eco-2
================================================

Run ``eco-2`` made the drain status change of release 1.1 (``STATUS[4]``, ``DRAINED``) on the
routed top of release 1.0 with ``make eco-drained`` (``flow/fce/eco_drained.tcl``, commit
9a88d9d, eight threads). It started from ``build/fce/6_final.odb`` only after the rebuilt 1.0
had matched the release run's checksums, twelve files in all::

    release_match: fce.odb                build/fce/6_final.odb                         93ac8a3c46691650 same
    release_match: fce_cluster.slow.lib   build/fce_cluster/abstract/fce_cluster.slow.lib 36591dc5ca9dfa44 same
    release_match: PASS: 12 files equal release 1.0

The stage took 20 s. A fresh clone of commit b65219d rebuilt 1.0 and repeated the change
exactly (DEF, netlist, GDS and the synthesized patched RTL), in the release run
``release-1.1``.

What changed
------------

Thirteen gates were added in free sites beside the registers that they read, as planned. The
fillers were taken out, the gates were legalized with every other cell locked, and the fill was
placed again. No cell of 1.0 moved, changed size or was removed. ``u_regs.index_q[0]`` already
drives the 8 loads that the kit's Liberty allows (a first try failed sign-off's fanout check
with 9), so the change reads it behind the buffer that it drives (``rebuffer2454``).

=====================================  ================  ======================  =============
cell                                   master            place (um)              reads
=====================================  ================  ======================  =============
``eco_drained_reserved_low``           ``nor4_1``        2396.64, 15.12          ``reserved_q[3:0]``
``eco_drained_reserved_high``          ``nor4_1``        2429.28, 11.34          ``reserved_q[7:4]``
``eco_drained_east_rest``              ``nor4_1``        2638.08, 170.10         ``reserved_q[8]``, ``head_valid_q``, queue 3
``eco_drained_east_empty``             ``and3_2``        2419.20, 15.12          the three above
``eco_drained_queues_low``             ``nor4_1``        1543.20, 151.20         queues 0 and 1
``eco_drained_queue_output``           ``nor3_1``        1596.96, 71.82          queue 2, ``out_count_q[2]``
``eco_drained_output_low``             ``nor2_1``        1611.36, 15.12          ``out_count_q[1:0]``
``eco_drained_drained``                ``and4_2``        1584.00, 83.16          the three above, ``east_empty``
``eco_drained_index_high``             ``nor4_1``        1173.12, 158.76         ``index_q[9:6]``
``eco_drained_index_middle``           ``nor4_1``        1176.00, 151.20         ``index_q[5:2]``
``eco_drained_index_low``              ``nor2b_1``       1120.80, 166.32         ``index_q[1:0]``
``eco_drained_status_drained``         ``and4_1``        1154.88, 154.98         the three above, ``drained``
``eco_drained_status_bit``             ``or2_1``         1052.16, 147.42         old input of ``host_rdata[4]``
=====================================  ================  ======================  =============

.. image:: ../doc/images/fce_drained_change.png

The picture shows the spine from x = 1,000 to 2,950 um with the change's cells in red and the
wires of every net on their pins in yellow (``make readme-pictures``). The one net that crosses
the drain, ``east_empty``, runs under the low drain macro along the core's south edge, clear of
the channel above it where 1.0's global route overflowed.

From the stage's report::

    cells added: 13 (sg13g2_and3_2 1, sg13g2_and4_1 1, sg13g2_and4_2 1, sg13g2_nor2_1 1, sg13g2_nor2b_1 1, sg13g2_nor3_1 1, sg13g2_nor4_1 6, sg13g2_or2_1 1)
    nets routed anew: 45 (32 had wires)
    nets whose wires changed: 69
    router violations: 0, antenna nets: 0, wiring faults: 0

The 45 nets are the 31 register outputs (one of them behind its buffer), the 13 new nets and the
read register's old input. The router rewired 24 neighbouring nets as well. No antenna round
was needed.

Slack
-----

The stage times the functional mode on its own extraction with sign-off's corner capacitance.
Sign-off's figures are those of ``signoff-9`` and, in the release run, ``signoff-12``.

=====================================  ===========  ===========
Top, functional mode (ns)              1.0          after eco-2
=====================================  ===========  ===========
Setup, slow, stage                     0.203        0.203
Hold, slow, stage                      0.323        0.322
Setup, fast, stage                     1.952        1.952
Hold, fast, stage                      0.095        0.095
Setup, sign-off                        0.326        0.326
Hold, sign-off (fast)                  0.107        0.107
=====================================  ===========  ===========

The new paths start at the count registers and end at ``host_rdata[4]``, which the register
access loads once per access, so they have most of the 7.5 ns cycle to spare.

Sign-off
--------

The changed top has its own configuration, ``signoff/fce_drained.toml``. It includes the top's
locked limits, times the top on the partition's corrected models, compares the netlist with the
synthesized patched RTL (``equiv``) and the patched RTL (``rtl``), and keeps placement, pins, pin
order, outline, ports and clock tree of 1.0's routed DEF. Run ``signoff-9`` in the working folder
wrote its record, and ``signoff-12`` in the release run passed with the release bars. Its
checks and the items of its report (``report.json``)::

    PASS  equiv        6 of 6 items passed
            pass registers: 3101 of 3101 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
    PASS  goals        8 of 8 items passed
            pass cells_added/min: 13 (at least 13)
            pass cells_added/max: 13 (at most 13)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 69 (at most 90)
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fce_drained: 32 passed; not applicable: rebuilt, faults

The first trial of the change failed sign-off's fanout check (``u_regs.index_q[0]`` at 9 loads of
8). The stage now reads that register behind its buffer, and the check passes.

Not checked
-----------

* The change was made and checked in the functional mode. Its gates are combinational and add
  no scan flop; shift mode is timed by sign-off and the chains are those of 1.0.
* The stage margins and the RC fit judge the flow's stages, which the change did not run
  (see ``checks-6``).
