Sign-off runs signoff-14 and signoff-15, and the project's scripts (checks-7)
=============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` signed off the partition of route-14
(commit 077270c) and wrote its figures to ``runs/signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fce_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's timing models were then written on sign-off's parasitics (``make
cluster-timing-views``). The top of the same run passed as well, but three scripts failed on it
(``route-15.rst``). After the fixes, the top of route-15 was signed off on its own with
``signoff run signoff/fce.toml -j 8 --record -D cluster_views=build/fce_cluster/views`` (commit
eecd78a, 21 min)::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, faults, record

The rows of the release 1.1 top ``fce_drained`` were taken out of ``runs/signoff.csv``, since
that configuration left ``main``; release 1.1 keeps them at its own commit.

==========================  ============  ============
figure                      signoff-14    signoff-15
==========================  ============  ============
setup slack, slow (ns)      +0.400        +0.368
hold slack, fast (ns)       +0.107        +0.098
placed cells                25,614        22,603
logic cells (sign-off's)    18,400        14,410
power, workload (mW)        24.9          111.0
IR drop                     0.04%         0.21%
DRC, router violations      0, 0          0, 0
==========================  ============  ============

The project's ten scripts then ran on both levels in the working folder, as ``make signoff``
runs them, and all passed. The scan check's first try failed on our own invocation, which had
handed a make goal to the simulator's build; run again with the timer and simulator that
``tools/checks.mk`` gives, it passed::

    check_floorplan: all targets met
    check_scan: PASS, 22 chains, 40 spare flops in each partition and 24 in the top
    check_xprop: PASS
    check_clock: clk: 12950 sinks, insertion 4.434 to 5.032 ns, skew 0.598 ns
    check_clock:   clk: 180 of 180 spare flops among the sinks, insertion 4.600 to 4.995 ns
    check_clock:   hclk: 4 of 4 spare flops among the sinks, insertion 1.035 to 1.037 ns
    check_clock:   fail_lanes: 132 registers, 4.942 to 4.997 ns (mean 4.967)
    check_clock:   report_ready: 74 registers, 4.955 to 4.995 ns (mean 4.964)
    check_clock:   report_stream: 65 registers, 4.955 to 4.972 ns (mean 4.963)
    check_flat_timing: func   slow  setup      0.385      0.000
    check_flat_timing: func   fast  hold       0.005      0.000
    check_interface: slow   setup  report_ready          74     0.473      5.100    4.665
    check_interface: fast   hold   report_stream         65     0.302      2.220    1.976
    check_rc: PASS, every layer within 5%
    check_stage_margin: PASS
    check_utilization: starting utilization 51.2% with the spare cells, 49.9% without
    check_utilization: PASS
    check_tech: PASS, the set-up only removes cells and layers and keeps the kit's rules

These figures are from the working folder. The release run repeats them from a fresh clone.
