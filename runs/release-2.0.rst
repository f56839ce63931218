Release run release-2.0
=======================

Commands
--------

These were run, in this order, in a fresh clone of commit 26d4ebd whose ``build`` was an empty
folder (a link to an empty folder outside the clone):

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release       # 38 min 7 s, exit 0
   make handoff HANDOFF_RUN=release-2.0       # exit 0
   make handoff-check                         # exit 0

After the manifest and layout checksums of the hand-off were committed as
``runs/release-2.0.manifest.tsv`` and ``runs/release-2.0.layout.tsv``, the clone was brought to
that commit and ``make release-check`` ran, and the check's script once more by hand on a wrong
file to see it fail (below). Nothing else was run in the clone.

Sign-off
--------

``make signoff`` built the technology set-up, synthesis, layout and GDS of both levels, signed
off the partition, wrote its timing models on sign-off's parasitics, signed off the top on them
and ran the project's ten sign-off scripts. The layouts equal those of the working folder byte
for byte (partition of ``route-14``, top of ``route-16``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FLOW: slow view fce_cluster.slow.lib
    PASS  record       20 of 20 items passed, 0 s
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

The partition's run is ``signoff-19``, the top's ``signoff-20`` and the scripts' ``checks-10``.
Their figures equal those of ``signoff-14``, ``signoff-18`` and ``checks-9``, against which the
record check compared them.

==================================  ================  ================
figure                              signoff-19        signoff-20
==================================  ================  ================
setup slack, slow (ns)              +0.400            +0.512
hold slack, fast (ns)               +0.107            +0.115
placed cells                        25,614            22,464
logic cells (sign-off's)            18,400            14,410
power, workload (mW)                24.9              111.4
IR drop                             0.04%             0.21%
DRC, router violations              0, 0              0, 0
==================================  ================  ================

From the scripts::

    check_clock: clk: 12950 sinks, insertion 4.458 to 5.073 ns, skew 0.616 ns
    check_clock:   clk: 180 of 180 spare flops among the sinks, insertion 4.624 to 5.041 ns (logic 4.458 to 5.073 ns)
    check_clock:   hclk: 4 of 4 spare flops among the sinks, insertion 0.904 to 0.915 ns (logic 0.902 to 0.916 ns)
    check_clock:   fail_lanes: 132 registers, 4.998 to 5.016 ns (mean 5.010)
    check_clock:   report_ready: 74 registers, 4.999 to 5.043 ns (mean 5.034)
    check_clock:   report_stream: 65 registers, 5.028 to 5.043 ns (mean 5.036)
    check_flat_timing: func   slow  setup      0.502      0.000
    check_flat_timing: func   fast  hold       0.052      0.000
    check_interface: slow   setup  report_ready          74     0.586      5.100    4.716
    check_utilization: starting utilization 51.2% with the spare cells, 49.9% without
    check_utilization: partition: 19979 logic cells, 640 spare cells, spares 3.20% of logic
    check_utilization: top: 14997 logic cells, 384 spare cells, spares 2.56% of logic

Hand-off
--------

``make handoff`` wrote 21 files and ``MANIFEST.tsv`` (``manifest: 21 files ..., 21 of them new or
changed (run release-2.0, commit 26d4ebd, tree clean)``) and ``LAYOUT.tsv``. Every file is
changed or new against release 1.1, since both levels were laid out again; the spare tables are
new. The LEFs of both levels differ from 1.1's only in their antenna areas, which follow the
wiring inside: with the ANTENNA lines left out, ``diff`` finds no difference in pins, sizes or
obstructions against release 1.0's LEFs rebuilt at commit 71e3ceb.

``make handoff-check`` measured the partition's timing models against flat timing::

    check_abstract: corner check  pins    count  mean (ns)   max (ns) optimistic  largest difference at
    check_abstract: slow  setup  inputs    164     0.0001     0.0013          8  u_cluster2/cfg_radius[3]
    check_abstract: slow  setup  outputs    288     0.0004    -0.0037        168  u_cluster0/evt_report
    check_abstract: slow  hold   inputs    164     0.0006     0.0114         12  u_cluster1/cfg_enable
    check_abstract: slow  hold   outputs    288    -0.0006    -0.0029          0  u_cluster3/evt_report
    check_abstract: typ   setup  inputs    164     0.0000    -0.0010          0  u_cluster0/fail_data[9]
    check_abstract: typ   setup  outputs    288     0.0003     0.0017         55  u_cluster3/rpt_data[19]
    check_abstract: typ   hold   inputs    164     0.0002     0.0049         12  u_cluster1/cfg_enable
    check_abstract: typ   hold   outputs    288    -0.0005    -0.0011          0  u_cluster3/rpt_data[19]
    check_abstract: fast  setup  inputs    164    -0.0001    -0.0015          0  u_cluster0/fail_data[9]
    check_abstract: fast  setup  outputs    288     0.0002     0.0013         18  u_cluster3/rpt_data[19]
    check_abstract: fast  hold   inputs    164     0.0001     0.0022         12  u_cluster1/cfg_enable
    check_abstract: fast  hold   outputs    288    -0.0004    -0.0012          0  u_cluster3/rpt_data[19]
    check_abstract: PASS, every pin within 0.050 ns

Release checksums
-----------------

``make release-check`` held the clone's layout to the committed checksums, as the next change's
stage will::

    release_match: fce.def                build/fce/final.def                           e960ffb8711b8e38 same
    release_match: fce.v                  build/fce/final.v                             2c7e7a7d3f351298 same
    release_match: fce.gds                build/fce/final.gds                           e0bc057a86ab2e2f same
    release_match: fce.odb                build/fce/6_final.odb                         1bbd61e12347fa0d same
    release_match: fce_cluster.def        build/fce_cluster/final.def                   b62b8e188af13c18 same
    release_match: fce_cluster.v          build/fce_cluster/final.v                     e4b6b8be15f5e8c2 same
    release_match: fce_cluster.gds        build/fce_cluster/final.gds                   f81d98034e44d161 same
    release_match: fce_cluster.odb        build/fce_cluster/6_final.odb                 c03df81367635d2a same
    release_match: fce_cluster.lef        build/fce_cluster/abstract/fce_cluster.lef    1a19cf28424b35b0 same
    release_match: fce_cluster.flow.slow.lib build/fce_cluster/abstract/fce_cluster.slow.lib ec29ee5cf8fa0b9e same
    release_match: fce_cluster.flow.typ.lib build/fce_cluster/abstract/fce_cluster.typ.lib 328b152b6dd3a64e same
    release_match: fce_cluster.flow.fast.lib build/fce_cluster/abstract/fce_cluster.fast.lib 14bccb28485c2d04 same
    release_match: PASS: 12 files equal release 2.0

Handed the partition's DEF in place of the top's, the same check fails::

    release_match: fce.def                build/fce_cluster/final.def                   b62b8e188af13c18 DIFFERS
    release_match: FAIL: 1 files differ from release 2.0: fce.def

Spare tables
------------

The hand-off's spare tables are kept as ``runs/release-2.0.fce.spares.tsv`` (24 groups, 384
cells) and ``runs/release-2.0.fce_cluster.spares.tsv`` (40 groups, 640 cells). The layout's spare
stage (``flow/common/spares.tcl``) writes them, and ``make handoff`` copies them. Each row gives a
cell's group, region, clock, name, master, place in um, orientation and the nets on its inputs.

Spares of the planned INIT change
---------------------------------

``flow/handoff/init_plan.py build/fce/final.def build/fce/reports/spares.tsv`` on the release
top. Distances are between cell centres along x plus along y; for an output, to the nearest cell
on its net or behind its buffers::

    Spares of the INIT change: flop and gates from spare_regs_01, more gates from spare_regs_04
    spare cell                 master                 x_um     y_um
    spare_regs_01_flop         sg13g2_sdfrbpq_1    1330.08   124.74
    spare_regs_01_nor2_0       sg13g2_nor2_1       1333.92   128.52
    spare_regs_01_nor2_1       sg13g2_nor2_1       1335.84   128.52
    spare_regs_01_nand2_0      sg13g2_nand2_1      1330.08   128.52
    spare_regs_01_nand2_1      sg13g2_nand2_1      1332.00   128.52
    spare_regs_01_inv_0        sg13g2_inv_1        1337.76   128.52
    spare_regs_01_a21oi        sg13g2_a21oi_1      1340.64   128.52
    spare_regs_01_o21ai        sg13g2_o21ai_1      1343.04   128.52
    spare_regs_04_nor2_0       sg13g2_nor2_1       1333.92    98.28
    spare_regs_04_nor2_1       sg13g2_nor2_1       1335.84    98.28
    spare_regs_04_nand2_0      sg13g2_nand2_1      1330.08    98.28
    spare_regs_04_inv_0        sg13g2_inv_1        1337.76    98.28
    
    joins                                            cell                                 pin  to flop um to its net um
    clk domain reset as u_regs takes it, to RESET_B  u_regs.access_q$_DFF_PP0_            RESET_B       23.7          23.7
    access strobe of the write decode                u_regs.access_q$_DFF_PP0_            Q          23.7          23.7
    write flag of the write decode                   u_regs.write_q$_DFFE_PP_             Q          22.3          14.9
    register index bit 0, decode of 0x001            u_regs.index_q\[0\]$_DFFE_PP_        Q           9.0           4.5
    register index bit 1, decode of 0x001            u_regs.index_q\[1\]$_DFFE_PP_        Q         413.4         396.7
    register index bit 2, decode of 0x001            u_regs.index_q\[2\]$_DFFE_PP_        Q         413.5         401.8
    register index bit 3, decode of 0x001            u_regs.index_q\[3\]$_DFFE_PP_        Q         403.5         398.9
    register index bit 4, decode of 0x001            u_regs.index_q\[4\]$_DFFE_PP_        Q         381.4         373.6
    register index bit 5, decode of 0x001            u_regs.index_q\[5\]$_DFFE_PP_        Q          56.9          43.6
    register index bit 6, decode of 0x001            u_regs.index_q\[6\]$_DFFE_PP_        Q         396.7         382.1
    register index bit 7, decode of 0x001            u_regs.index_q\[7\]$_DFFE_PP_        Q          62.5          47.1
    register index bit 8, decode of 0x001            u_regs.index_q\[8\]$_DFFE_PP_        Q          43.6          29.8
    register index bit 9, decode of 0x001            u_regs.index_q\[9\]$_DFFE_PP_        Q          29.8          20.4
    write data bit 5, sets INIT                      u_bridge.wdata_q\[5\]$_DFFE_PP_      Q         614.2         609.4
    read data bit 5, takes INIT when 0x001 is read   u_regs.host_rdata\[5\]$_DFF_P_       D         328.2         328.2
    
    Layers: Metal1 to TopMetal1 and the vias between them
    init_plan: 12 spare cells in place, farthest join 609.4 um from the flop

Every ``regs`` group stands where global route left no gcell over its adjusted capacity within
10 um (``flow/handoff/spare_room.py``)::

    spare_regs_00      regs       1361.3    124.7      0     0  clear
    spare_regs_01      regs       1330.1    124.7      0     0  clear
    spare_regs_02      regs       1361.3     94.5      0     0  clear
    spare_regs_03      regs       1361.3    155.0      0     0  clear
    spare_regs_04      regs       1330.1     94.5      0     0  clear
    spare_room: 24 groups: 19 clear, 5 within 2 tracks, 0 beside gcells 3 or more tracks over
    spare_room: 40 groups: 29 clear, 11 within 2 tracks, 0 beside gcells 3 or more tracks over

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit f03d6df (the release record and documents on top of
26d4ebd) with an empty ``HOME`` and nothing else in the environment but ``PATH``, in 11 min 18 s.
It ran the set-up checks, read ``signoff/fce_next.toml``, ran both Murphi models, the function
sign-offs of both levels (bench, coverage, mutants), placed the partition with its spares, proved
it against the RTL with 40 unread registers, all spare flops, and ran the early sign-offs and the
floorplan check.

Not run
-------

* The INIT change itself, and any metal-only change on the spares.
* The full release commands of releases 1.0 and 1.1. The layout of 1.0 was rebuilt at commit
  71e3ceb and matched its release checksums, and 1.1's synthesis step was tried with and without
  ``make eco-tree`` (release note).
