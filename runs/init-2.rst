INIT change on the spares of release 2.0's top, runs init-1 and init-2
======================================================================

Runs ``init-1`` and ``init-2`` made the ``STATUS[5]`` ``INIT`` change of release 2.0.1 on the
routed top of release 2.0 with ``make init-change`` (``flow/fce/eco_init.tcl``, eight threads).
The stage starts from ``build/fce/6_final.odb`` only after the rebuilt 2.0 has matched its
release checksums::

    release_match: fce.odb                build/fce/6_final.odb                         1bbd61e12347fa0d same
    release_match: fce_cluster.odb        build/fce_cluster/6_final.odb                 c03df81367635d2a same
    release_match: PASS: 12 files equal release 2.0

It reads the change's spare table (``eco/init/spares.tsv``, written by
``flow/handoff/init_plan.py`` from the gate netlist ``eco/init/netlist.tsv``), takes
``dont_touch`` off the used cells and their tie nets, moves 50 pins onto their planned nets and
routes the 38 nets that they touch again with every cell locked. The fill stays. The stage took
under a minute of routing, and about three minutes with its two extractions.

The first trial missed setup
----------------------------

In ``init-1`` the read mux was ``spare_regs_04_mux2``, with the rest as now. The change was clean
(0 router violations, 0 antenna nets) but its own timing read -0.082 ns at the slow corner, on
the old read path of ``u_regs.host_rdata[5]``::

    _14225_/Y (sg13g2_nand2_1)          0.063 pF   0.713 ns   11.338
    spare_regs_04_mux2/X (sg13g2_mux2_1)           0.667 ns   12.004
    u_regs.host_rdata[5]$_DFF_P_/D                             12.024
                                                              -0.082   slack (VIOLATED)

The register sits at x = 1,009 um and the ``regs`` groups at 1,330 to 1,376 um, so its old input
had to run 364 um to the mux and the mux's output back. That path had little slack in 2.0 (the
select decode of ``index_q[1]`` is the top's worst register path). ``spare_grid_02`` stands 24 um
from the register, so ``init-2`` takes its ``mux2`` instead and sends the two early signals, the
flop's Q and ``init_word_n``, the long way. No other spare, buffer or route change was needed.

=========================  ==============  ==============
stage figure               init-1          init-2
=========================  ==============  ==============
setup, slow corner         -0.082 ns       +0.388 ns
hold, fast corner          +0.099 ns       +0.099 ns
router violations          0               0
antenna nets               0               0
cells added or moved       0               0
=========================  ==============  ==============

Before the change the stage read +0.387 ns and +0.099 ns, so ``init-2`` leaves the top's worst
slacks where 2.0 had them.

What changed
------------

From the stage's report (``build/fce_init/reports/7_eco.rpt``)::

    cells added 0, removed 0, moved 0, resized 0
    pins joined: 50 on 24 cells
    nets routed anew: 38 (23 had wires)
    nets whose wires changed: 45 (10 of them neighbours that the router moved)
    router violations: 0, antenna nets: 0, wiring faults: 0
    spares after 7_eco: 17 cells on the change's nets, 3 of its ties without a load, 361 unused spares as in the table

``flow/handoff/changed_nets.py`` compares the two DEFs. It finds 48 nets that differ: the 15 new
nets, 23 whose pins changed (ten ``index_q`` bits, ``access_q``, ``write_q``,
``u_bridge.wdata_q[5]``, the reset net ``net6103``, the flop's Q, the old read input ``_01792_``
and seven tie nets, three of which are now empty), and 10 neighbours whose wires the router
moved. None is on a port, so the top's LEF keeps 2.0's checksum. Sign-off's ``frozen`` check
counted the same 48 as ``nets_rerouted``. The wires use Metal1 to Metal5 and Via1 to Via4.

=============================  ======  ==========  ===================================================
net                            change  length um   note
=============================  ======  ==========  ===================================================
``init_word_n``                new     322.9       decode of word 0x001, to the read mux and ``a21oi``
``init_zero_92``               new     38.8
``init_middle_n``              new     40.5
``init_write_n``               new     37.9
``init_status_write``          new     33.3
``init_set_n``                 new     33.0
``init_read_5``                new     30.1        read mux to ``u_regs.host_rdata[5]``
``init_low_01``                new     20.2
``init_next``                  new     15.5        the flop's D
``init_high_n``                new     11.3
``init_zero_76``               new     8.4
``init_zero_32``               new     7.6
``init_zero_98``               new     6.8
``init_q_n``                   new     6.2
``init_zero_54``               new     4.7
``u_bridge.wdata_q[5]``        pins    700.5       write data bit 5, one load more
``index_q`` 1, 2, 3, 4 and 6   pins    512 to 626  flops 400 um west of the ``regs`` groups
``index_q`` 0, 5, 7, 8 and 9   pins    20 to 82
``u_regs.access_q``            pins    407.1
``u_regs.write_q``             pins    371.3
``spare_regs_01_flop_scan_q``  pins    356.0       the flop's Q: scan chain, inverter and read mux
``net6103``                    pins    283.3       the ``clk`` domain reset, one load more
``_01792_``                    pins    39.3        old read input, now to the mux's ``A1``
tie nets (7)                   pins    0 to 34
neighbours (10)                wires   12 to 961   ``net1543``, ``net1563``, ``net2260``, ``net3812``,
                                                   ``net3867``, ``net4073``, ``net4559``, ``net4953``,
                                                   ``_05912_``, ``_13237_``
=============================  ======  ==========  ===================================================

.. image:: ../doc/images/fce_init_change.png

The picture shows the spine from x = 700 to 1,500 um with the used spares in red and the wires
of every net on their pins in yellow (``make doc/images/fce_init_change.png``). The red boxes at
the right are ``spare_regs_01`` (top) and ``spare_regs_04``, the one at x = 1,033 um is
``spare_grid_02``'s mux beside ``host_rdata[5]``, and the long wires run to ``index_q`` bits 1, 2,
3, 4 and 6 and to ``wdata_q[5]`` in the west.

The new paths
-------------

The stage times every path into the flop and every path through a new net into
``host_rdata[5]`` on its own extraction (``7_eco.paths.rpt``), which read at or under sign-off's
slack in earlier runs. Wire is the whole length of every data net on the path:

===================================  ==============================  ========  =======
path                                 check                           slack ns  wire um
===================================  ==============================  ========  =======
``index_q[1]`` to ``host_rdata[5]``  setup, slow                     +0.851    2,622
``index_q[4]`` to ``host_rdata[5]``  setup, slow                     +0.865    2,550
``index_q[3]`` to the flop           setup, slow                     +3.649    1,099
``wdata_q[5]`` to the flop           setup, slow (7.5 ns max delay)  +5.484    750
``access_q`` to the flop             setup, slow                     +5.044    529
``u_clk_reset.stage2_q`` to RESET_B  recovery, slow                  +5.310    1,493
the flop's Q to its D                hold, fast                      +0.342    379
the flop's Q to ``host_rdata[5]``    hold, fast                      +0.343    387
``access_q`` to the flop             hold, fast                      +0.470    529
``u_clk_reset.stage2_q`` to RESET_B  removal, fast                   +0.556    1,493
===================================  ==============================  ========  =======

The worst new setup path is the old read-select path of ``index_q[1]``, which now ends in the
read mux. The report keeps the worst path from each startpoint among the 100 worst to each
endpoint, so the statistics counters' paths into ``host_rdata[5]`` appear only for hold (+0.374
ns and more).

Masks
-----

``flow/handoff/gds_layers.py`` XORs every layer of 2.0's and the changed top's GDS over the
whole hierarchy (``make init-compare``). Nine layers differ: Metal1 to Metal5 and Via1 to Via4.
Activ, GatPoly, Cont, the implants, NWell, TopVia1, TopMetal1, TopVia2 and TopMetal2 are equal,
and so are the pin and text layers::

     8/0   Metal1.drawing              8195978    8196009        234
    10/0   Metal2.drawing              5074141    5074300       1721
     1/0   Activ.drawing               5203558    5203558          0
     5/0   GatPoly.drawing             4588173    4588173          0
   126/0   TopMetal1.drawing             31564      31564          0
   gds_layers: PASS: 9 layers differ, all of them in Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopVia1 Via1 Via2 Via3 Via4

The comparison fails when a differing layer is not in its allowed list. Given only Metal2,
Metal3 and Via2 it failed on the same two files, naming the other six.

Not checked here
----------------

The stage's timing is its own extraction, and sign-off's figures are in the sign-off runs of the
changed top. The stage runs in the functional mode; the shift mode is timed by sign-off.

The stricter antenna deck of the kit's notes (the kit's ``antenna.drc`` with a diode counted only
where it stands on the net's own gate side) was run afterwards with KLayout on 2.0's and the
changed top's GDS from the release build, about 11 minutes each. Both reports hold no item, so
the change's long nets (``wdata_q[5]`` 700 um, ``index_q`` up to 626 um) add no antenna finding.
The deck was not shown to fail on a bad input here.
