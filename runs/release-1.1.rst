Release run release-1.1
=======================

A fresh clone of commit b65219d with an empty build folder built release 1.0 and the change:
``make`` of both levels' DEF and GDS, the patched tree, its synthesis, the change and its GDS
took 5 min 55 s. Before the change started, the rebuilt 1.0 matched the checksums of 1.0's
release run::

    release_match: fce.def                build/fce/final.def                           79a4c91c82edad00 same
    release_match: fce.odb                build/fce/6_final.odb                         93ac8a3c46691650 same
    release_match: fce_cluster.def        build/fce_cluster/final.def                   e37625665d7c6951 same
    release_match: fce_cluster.slow.lib   build/fce_cluster/abstract/fce_cluster.slow.lib 36591dc5ca9dfa44 same
    release_match: PASS: 12 files equal release 1.0

The changed top's DEF, netlist and GDS and the synthesized patched RTL equal those of ``eco-2``
in the working folder byte for byte. The record of ``signoff-9`` was then committed (60c8da0,
records only), the clone was brought to it, and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8 SIGNOFF_TOP_JOBS=4`` ran in 43 min 35 s. It found every stage up to date, signed
off the partition, wrote the corrected partition models, signed off the three tops side by side
and ran the project's scripts on both tops::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FLOW: slow view fce_cluster.slow.lib
    == fce
    SIGNOFF PASS fce: 31 passed; not applicable: frozen, rebuilt, faults
    == fce_drained
    SIGNOFF PASS fce_drained: 32 passed; not applicable: rebuilt, faults
    == fce-views
    SIGNOFF PASS fce: 31 passed; not applicable: frozen, rebuilt, faults

==============  =================================================  =============================
run             what                                               result
==============  =================================================  =============================
``signoff-10``  partition ``fce_cluster``                          SIGNOFF PASS, release bars
``signoff-11``  1.0's top ``fce`` on 1.0's partition models        SIGNOFF PASS, release bars
``signoff-12``  changed top ``fce_drained`` on the corrected       SIGNOFF PASS, release bars
                models
``signoff-13``  1.0's top ``fce`` on the corrected models          SIGNOFF PASS, release bars
``checks-6``    the project's scripts, ten on 1.0 and six on the   every script passes
                changed top
==============  =================================================  =============================

The corrected models that the release run wrote equal those of the working folder. The figures:

================================  ============  ============  ============  ============
figure                            signoff-10    signoff-11    signoff-12    signoff-13
================================  ============  ============  ============  ============
setup slack (ns)                  0.359         0.326         0.326         0.326
hold slack (ns)                   0.083         0.107         0.107         0.107
placed cells                      25,226        22,016        22,029        22,016
power (mW, workload)              24.8          110.8         111.0         110.8
cells added / moved / rerouted                                13 / 0 / 69
================================  ============  ============  ============  ============

The top's worst paths do not cross a partition pin, so 1.0's top reads the same slacks on both
sets of partition models.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.1`` on the clone wrote the views of the changed top
(``make views-drained``, on the corrected partition models) and the manifest, which is kept as
``runs/release-1.1.manifest.tsv`` (written by ``flow/handoff/manifest.py``; its change column was
written again with the ECO's run, which changed no file). Checksums cut to 16 digits:

=====================  =========  ============  ================  ================
file                   level      view          SHA-256           against 1.0
=====================  =========  ============  ================  ================
fce.def                top        DEF           70a407e46d6d74af  changed
fce.fast.lib           top        Liberty       9cca39d59bbc5cb4  changed
fce.func.sdc           top        SDC           45a5a022fb85f99c  unchanged
fce.gds                top        GDS           7e785cb5593470cd  changed
fce.lef                top        LEF abstract  6ea0638346475b54  unchanged
fce.shift.sdc          top        SDC           637dd16973428f46  unchanged
fce.slow.lib           top        Liberty       52a4fd036a3d4eb2  changed
fce.spef               top        SPEF          7a2634419a46dcf9  changed
fce.typ.lib            top        Liberty       b79c9e257b634620  changed
fce.v                  top        netlist       d2407e41a1075118  changed
fce_cluster.fast.lib   partition  Liberty       47b58fe61e8f3139  changed
fce_cluster.func.sdc   partition  SDC           eb331af14db519be  unchanged
fce_cluster.gds        partition  GDS           d9d1dafd24552504  unchanged
fce_cluster.lef        partition  LEF abstract  db55e004dd134314  unchanged
fce_cluster.shift.sdc  partition  SDC           02c7ca562aab62e7  unchanged
fce_cluster.slow.lib   partition  Liberty       985e91695604b850  changed
fce_cluster.spef       partition  SPEF          b40e1ad7feeea3b4  unchanged
fce_cluster.typ.lib    partition  Liberty       45d3d2983abe6d1a  changed
fce_cluster.v          partition  netlist       32d081faf0b31361  unchanged
=====================  =========  ============  ================  ================

``make handoff-check`` measured the corrected models against flat timing on the release run's
sign-off parasitics and passed, as in ``view-accuracy``::

    check_abstract: slow  setup  outputs    288     0.0004    -0.0016        155  u_cluster1/rpt_data[35]
    check_abstract: slow  hold   outputs    288    -0.0006    -0.0020          1  u_cluster3/rpt_valid
    check_abstract: PASS, every pin within 0.050 ns

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 57f1608 with an empty ``HOME`` in 15 min 35 s. It
now runs the function checks of the patched tree beside those of both levels.

Not checked
-----------

* The top's SDC files are unchanged from 1.0 because the change adds no port, clock or
  exception. The LEF is unchanged because the outline and pins are.
* The release run gathered the hand-off on the clone at commit 60c8da0. Later commits change
  records, documents and the Makefile's CI bench step and the manifest's default change text,
  none of which the built files or the sign-off read.
