# Baseline-FCE

Baseline-FCE is the fail-cluster capture engine of a memory tester's fail-capture ASIC, in IHP
SG13G2 at 133 MHz (7.5 ns) at the slow corner (1.08 V, 125 C). Four fail lanes carry 32-bit fail
words from the comparator. Each lane is descrambled and feeds its own cluster partition, which
folds every fail into a bounding-box record, keeps busy records in a hot array of flops and parks
the rest in a two-way store of four SRAM macros. Records that leave the store, or that a flush
empties, cross the top spine into a drain buffer of two more macros and leave on a 64-bit
valid/ready stream to the DMA neighbor. Registers and counters sit behind a 32-bit AHB-Lite port
on its own clock.

The design is hierarchical: the partition `fce_cluster` is placed four times (`u_cluster0` to
`u_cluster3`) above the top `fce`. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the design review with the test or
run that covers each finding is in [doc/design_review.rst](doc/design_review.rst), and what chip
integration needs is in [doc/integration.rst](doc/integration.rst).

![Top level of release 2.0.1, run init-2 on the layout of run route-16](doc/images/fce_routed.png)

The picture is the routed top of release 2.0.1 with its supply straps hidden (run `init-2` on
release 2.0's layout of run `route-16`, `make build/fce_init/final.png`). The four partitions
stand in a row over the spine, and the drain macros under the third and fourth. Release 2.0.1
changed only wires and vias beside the register port
([doc/images/fce_init_change.png](doc/images/fce_init_change.png)). The spare cells of both levels are marked over the global-route
overflow in [doc/images/fce_spine_congestion.png](doc/images/fce_spine_congestion.png) and
[doc/images/fce_cluster_congestion.png](doc/images/fce_cluster_congestion.png), and over the
placement in [doc/images/fce_spares.png](doc/images/fce_spares.png) and
[doc/images/fce_cluster_spares.png](doc/images/fce_cluster_spares.png). The routed partition is
[doc/images/fce_cluster_routed.png](doc/images/fce_cluster_routed.png).

## Status

**Release 2.0.1, signed off.** Release 2.0.1 adds `STATUS[5]` `INIT`, a flag that tells software
whether a `clk` domain reset came since it configured the block, to the routed top of release
2.0 in the metal and via layers alone. It rewires 15 spare gates and a spare flop of 2.0 beside
the register port, and adds, moves or resizes no cell; the partition is release 2.0's. The
release run `release-2.0.1` was exactly `make signoff SIGNOFF_FLAGS=--release` on a fresh clone
of commit cbabeaa with an empty build folder. It rebuilt release 2.0, matched it with 2.0's
release checksums, patched a copy of the source, made the change (`flow/fce/eco_init.tcl`),
signed off the partition `fce_cluster` (run `signoff-22`), wrote its timing models, signed off
the changed top `fce_init` on them (run `signoff-23`), both SIGNOFF PASS with the release bars,
and ran every sign-off script of the project's own on the changed top, which all passed (run
`checks-12`). `make handoff HANDOFF_RUN=release-2.0.1`, `make handoff-check` and `make
init-compare` followed as commands of their own; the hand-off check passed once commit 1aa6a37
had pointed it at the changed top's sign-off. The top's GDS differs from 2.0's on Metal1 to
Metal5 and Via1 to Via4 only. The pending list was empty at the release. The release note is
[doc/release.rst](doc/release.rst), and the records are [runs/init-2.rst](runs/init-2.rst)
(the change) and [runs/release-2.0.1.rst](runs/release-2.0.1.rst) (the release run).

Since the release the testbench has been made stronger, with no change to the RTL, the
constraints or the layout, so release 2.0.1's masks and checksums stand. The bench now checks
every record at the port bit for bit and in its cycle, and every counter read, against a
cycle-level reference of the partitions, spine and drain written from the specification, and 54
directed cases test the hot array's, victim buffer's, store's and merge unit's choices at their
edges. Sign-off's mutant check with seeds 0 to 7 on the partition and the changed top and 0 to
2 on release 2.0's top passed 6 of 19 draws on the release's bench and passes 18 of 19 on the
bench of commit e6e73e9 ([runs/mutant-draws.rst](runs/mutant-draws.rst)). The stronger bench
found one fault of the released RTL: a FLUSH that reaches the partitions in the last cycle of a
flush starts a new flush, where the specification ignores it. That case is kept out of the
sign-off runs, runs in `scripts/check_bench_faults` and is the one row of
[signoff/pending](signoff/pending). The bench now runs at any pair of clock periods: every edge of both clocks is planned in whole
picoseconds, and each register transfer's access cycle comes from the clock edges and a replay
of the register crossing over the whole run, which must also give `hreadyout` and `hresp` in
every judged `hclk` cycle ([tb/README.rst](tb/README.rst), section *Clocks and the register
crossing*). Six of the twelve runs drift `hclk` by up to 0.61% so that the crossing meets every
phase, and the AHB wait bound follows from the periods and the synchronizers (12 wait states at
7.5 and at 6.666 ns). At commit 08eb519 (the bench of commit bcd57cc) `make bench-clocks`
passed all 744 runs: the twelve runs at `clk` 7.5, 6.666, 6.0, 6.6, 7.0 and 8.0 ns with `hclk`
10 ns and at `hclk` 9.9 and 10.1 ns with `clk` 7.5 and 6.666 ns, from zeros, ones and three
random starts in Verilator, and at 7.5 and 6.666 ns in the four-state simulator
([runs/bench-clocks.tsv](runs/bench-clocks.tsv)). New cases catch three mutants that earlier
draws left (M1 and M2 in the flush's quiesce step, M3 in the eviction plan) at both periods,
and `scripts/check_parity` corrupts a stored word in each partition and checks the parity
event, the PARITY counters and the record's handling on the RTL at 7.5 and 6.666 ns and on the
four netlists of sign-off's gate simulation at 7.5 ns (passed at commit bcd57cc). On the bench of
commit bcd57cc, sign-off's mutant check with seed 0 passes on the partition, the top and the
changed top at 7.5 ns and with `clk` at 6.666 ns (`signoff/*_clk6666.toml`: the same bench and
runs, not release configurations), and of seeds 0 to 7 on the changed top at 6.666 ns all pass
but seed 6, which catches 25 of 30 (bar 26) ([runs/mutant-draws.rst](runs/mutant-draws.rst),
section *Draws at both clocks*). On the same bench, sign-off's coverage at 7.5 ns is as at commit
0873bca (top 885 of 887 lines and 290 of 293 branches, partition 632 of 634 and 173 of 175) and
its gate simulation passes at both levels (24 of 24 items each). `scripts/lock_rehearsal` passed
at commit 08eb519: design and bench at 6.666 ns on the 2.0.1 tree at both levels, with the
listed FLUSH fault still failing. The four files to lock for the 150 MHz grade, as the 2.0.1
patches leave them, have these SHA-256 at the last commit: `tb/fce_tb.sv` b11ecb52d5f102c4d40c08543de4df3bc955b2a0d508bc0107cbfeb335f9b230, `tb/fce_tb.f` 8b55b884a7577d86486b2a105cfae8e36cd988fb37ab6a2ccda386b264f67c7f, `model/fce_model.sv` 234873a00e5c8ed24d0a317f9f8b59e2a46209a8fa9397fc179eee4dd3bb980a, `model/fce_partition_ref.sv` 06c01148d1685cc61bfcbd30dfbf60fded7e218688a1ec1851ff7081222c6799. `make signoff` runs
`scripts/check_bench_faults` with the project's other scripts and reports its failure as the
listed miss without stopping the rest. CI (`.ci/run` on a clean clone with an empty HOME)
passed at commit 125a8d6 in 662 s (aim 20 minutes), with the mutant checks of the
partition, the top and the changed top taking 270, 519 and 521 s side by side. Before the bench job, CI passed
at commit 32665d9 in 650 s, with the mutant checks of the partition, the top and the changed
top taking 231, 501 and 502 s side by side; the commits after it change records only.

| target (specification) | limit | measured | from |
|---|---|---|---|
| fail rate, `FIGURE fails_per_cycle` | 4.0 (532 M fails/s) | 4.000 (533 M fails/s at 7.5 ns) | sign-off bench and goal, run `signoff-23` |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` at commit df9666d |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` at commit df9666d |
| `DRAINED` after a flush | a read of every `flush_busy` 0 and `DRAINED` 1 comes after the last record is taken | holds for reads at t+1 to t+7 after the last report from each of the four partitions, stream free and stalled, and after every flush of every run | bench runs `flush` and `resets`, run `signoff-23` |
| `INIT` (`STATUS[5]`) | 0 after any `clk` domain reset, set by a write of 1, kept by a write of 0 and by `hresetn`, `STATUS` 0x00000010 after reset | as specified in the twelve bench runs; four hand-made mutants of the change caught; the patched RTL proved equal to the changed top | bench runs `regs` and `resets` ([runs/init-bench.rst](runs/init-bench.rst)), `rtl` and `equiv` of run `signoff-23` |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, pins, pin order, outline, ports and clock tree kept; at most 76 nets rerouted | 0 cells added, removed, moved or resized, 0 changes in each kept item, 48 nets rerouted (none on a port) | `frozen` and goals of run `signoff-23`, [runs/init-2.rst](runs/init-2.rst) |
| masks made again | metal and via layers only | Metal1 to Metal5 and Via1 to Via4; every front-end layer, TopMetal1 and TopMetal2 equal to 2.0's | `flow/handoff/gds_layers.py`, run `release-2.0.1` |
| new paths | no violation | worst setup +0.851 ns (`index_q[1]` to `host_rdata[5]`, slow), worst hold +0.342 ns (`INIT` to itself, fast), on the stage's own extraction | `7_eco.paths.rpt` of run `init-2` |
| nets loaded by the change | at most 8 loads | at most 7 (`index_q[3:1]`) | `flow/handoff/init_plan.py` |
| spare cells | 2 to 4% of each level's logic cells | partition 640 of 19,979 logic cells in the layout (3.2%), top 384 of 14,997 (2.6%); 3.5% and 2.7% of sign-off's logic cells; 16 of the top's used by 2.0.1 | `scripts/check_utilization`, run `checks-12` |
| spare groups per region | partition 10, 10, 6, 14; top 5, 4, 3, 4, 8 | as planned; the unused spares as in 2.0, the used ones on their planned nets, no tie over 8 loads | `scripts/check_floorplan --spares`, run `checks-12` |
| outline, pins and pin order | as released | outline as fixed at RTL freeze; all 342 top pins and 125 partition pins where release 1.0, 1.1 and 2.0 have them | `frozen` of run `signoff-23`, floorplan stage of runs `route-14` and `route-16` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,400 logic cells (sign-off's: synthesized netlist less buffers and ties), 25,614 placed | run `signoff-22` |
| top cells | about 11,000 (ceiling 22,000) | 14,410 logic cells in 2.0's synthesized netlist, whose layout 2.0.1 keeps (22,464 placed); the patched RTL synthesizes to 14,346, which equivalence compares with the changed top | runs `signoff-20` and `signoff-23` |
| whole block | about 83,000 cells placed and 18 macros | 124,920 placed, 18 macros | runs `signoff-22` and `signoff-23` |
| setup at the slow corner (5% OCV, uncertainty) | no violation | +0.400 ns partition, +0.511 ns top | runs `signoff-22` and `signoff-23` |
| hold at the slow and fast corners | no violation | +0.107 ns partition, +0.115 ns top (both at the fast corner) | runs `signoff-22` and `signoff-23` |
| flat setup and hold across both levels | no violation | +0.502 ns setup, +0.052 ns hold, both modes and corners | `scripts/check_flat_timing`, run `checks-12` |
| partition timing models against flat timing | within 0.05 ns | within 0.012 ns at every corner (largest 0.0114 ns, hold at the slow corner on `u_cluster1/cfg_enable`) | `scripts/check_abstract` (`make handoff-check` on the release run's build, at commit 1aa6a37) |
| clk insertion and skew, every sink, spare flops included | at most 5.1 ns and 0.7 ns (planned 4.8 and 0.4) | 4.458 to 5.073 ns, skew 0.616 ns; 180 spare flops at 4.624 to 5.041 ns | `scripts/check_clock`, run `checks-12` |
| port registers against the neighbors' 5.1 ns | 4.9 to 5.1 ns | lanes 4.998 to 5.016 ns, `rpt_ready` 5.000 to 5.043 ns, report stream 5.028 to 5.043 ns | `scripts/check_clock`, run `checks-12` |
| ports timed against the neighbors' clock | no violation, `rpt_ready` at least +0.2 ns | lanes +0.571, `rpt_ready` +0.586 ns (setup, slow); +0.308 ns worst hold (fast) | `scripts/check_interface`, run `checks-12` |
| static IR drop | 1.0% partition, 1.5% top (2.5% in all) | 0.04% partition, 0.21% top | runs `signoff-22` and `signoff-23` |
| layer R and C before routing against extraction | within 5% per layer, Metal2 to TopMetal1 | within 4.1% on every layer of both levels, the changed top included | `scripts/check_rc`, run `checks-12` |
| stage margins | no endpoint that met its margin fails after routing | none fails (margins 0.50, 0.30 and 0.10 ns); the changed top's routing against 2.0's placement and tree | `scripts/check_stage_margin`, run `checks-12` |
| starting utilization, partition | 52% with the spare cells | 51.2% (49.9% without them) | `scripts/check_utilization`, run `checks-12` |
| channels between partitions | at most 40 um | 40.00 um | `scripts/check_utilization`, run `checks-12` |
| scan chains | at most 700 flops, none mixing clocks | 618 to 619 (partition), 604 to 605 and 103 (top), every spare flop on a chain of its clock, `INIT`'s included | `scripts/check_scan`, run `checks-12` |
| global route | no overflow | no gcell edge short of free tracks; over the adjusted capacity 3,779 (partition, over the store macros) and 504 (top, 2,225 in release 1.0) | runs `route-14` and `route-16` |
| report bursts | absorbed as the specification states | no drop at the bounds, every drop beyond them counted | bench runs `burst` and `overrun` |
| DRC, antenna and LVS | clean, no waiver | clean at both levels, 0 router violations | runs `signoff-22` and `signoff-23` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS with the release bars for the partition and the changed top | runs `signoff-22` and `signoff-23` |

Figures come from the release run `release-2.0.1` at commit cbabeaa, except the latency (run at
commit df9666d on the same RTL), the global route (layout runs `route-14` and `route-16`, which
the release rebuilt byte for byte) and the new paths (the change's own run `init-2`, which the
release repeated exactly) ([runs/release-2.0.1.rst](runs/release-2.0.1.rst)). Later commits
change the testbench, the specification's wording, scripts, records and documents, and no RTL,
constraint or layout script; the bench's figures name their own commit. The logic cells are counted two ways.
Sign-off's `logic_cells` is the synthesized netlist less its buffers and ties.
`scripts/check_utilization` counts the routed layout less buffers, delay cells, ties, physical
cells and spare cells, which is larger because timing repair added inverters and remapped gates
(2,738 in the partition, 630 at the top) and took out fewer of synthesis's cells (1,159 and 43)
([runs/checks-init.rst](runs/checks-init.rst)). The run records are in [runs/](runs), with one
row per run in [runs/runs.csv](runs/runs.csv) and the sign-off figures, as `signoff run
--record` writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- Specification, interface, design review with the reviews of release 2.0 as released (J1, J2)
  and of the 2.0.1 plan (T1 to T4), integration notes, hand-off notes and release note in doc/.
- Murphi models of the store pipeline and the bridge (`make model`, in CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels (release 2.0, with `DRAINED`) and its testbench of twelve runs,
  which pass in the sign-off's simulator and in the four-state simulator, from zeros, all ones
  and random starts. Every record and counter read is checked against a cycle-level reference,
  and directed cases cover every choice of the hot array, victim buffer, store ways and merge
  unit ([tb/README.rst](tb/README.rst)). The bench runs at any pair of clock periods. At commit
  bcd57cc the twelve runs simulate 301,081 clk cycles in 8.1 s at 7.5 ns and 315,323 in 8.6 s at
  6.666 ns. Coverage (top 885 of 887 lines, 290 of 293 branches; partition 632 of 634 and 173 of
  175) and mutants pass at both levels in CI, and 12 of the 13 mutant draws at both periods of
  [runs/mutant-draws.rst](runs/mutant-draws.rst) pass. The partition's bench runs all twelve
  runs.
- The parity case in `scripts/check_parity`, on the RTL at both periods and on the four netlists
  of sign-off's gate simulation, and cases for the three reachable mutants M1 to M3 of the
  bench notes.
- `INIT` (`STATUS[5]`) as patches in `eco/init/` to a copy of the tree (`make init-tree`), with
  new bench cases in the same twelve runs, the model, and four hand-made mutants of the change
  caught ([runs/init-bench.rst](runs/init-bench.rst)); the patched bench runs in CI beside the
  released levels'.
- The change on 2.0's routed top in metal and vias alone, on 15 spare gates and a spare flop
  from three groups, by a readable stage that runs only after `make release-check`
  ([runs/init-2.rst](runs/init-2.rst)); its gate netlist and spare table in the specification and
  `eco/init/`; the spare checks that read the 2.0.1 table on the changed top
  ([runs/checks-init.rst](runs/checks-init.rst)).
- Spare cells at both levels by a stage of the layout flow, checked at every later stage, with
  their flops on the ungated clock root, in the chains and in the insertion window
  ([runs/route-14.rst](runs/route-14.rst), [runs/checks-spares.rst](runs/checks-spares.rst)).
- Layout of both levels to GDS by `make`, with the released outline, pins, macro places, power
  grid, constraints and clock plan, and a soft placement blockage above `u_drain_lo` that took
  the top's global route from 2,229 to 504 gcells over capacity
  ([runs/route-14.rst](runs/route-14.rst), [runs/route-16.rst](runs/route-16.rst)).
- The partition's timing models on sign-off's parasitics, one corner a session.
- The hand-off of 2.0.1 (`make handoff`): the changed top's layout and views, the partition's
  layout, views and constraints as released in 2.0, both spare tables (the top's marks the used
  spares), a manifest against release 2.0 and the checksums of the layout
  ([doc/handoff.rst](doc/handoff.rst)).
- A timing ECO stage on the routed database of either level (`make eco-cluster`, `make eco-fce`),
  which leaves the spare gates and ties unchanged.
- The technology set-up as a baseline for the next block: `make tech`, `scripts/check_tech` and a
  set-up for a new level, in CI ([flow/tech/README.rst](flow/tech/README.rst)).

Open and listed misses:

- A fault of the released RTL, found by the stronger bench: a FLUSH pulse that reaches the
  partitions in the last cycle of a flush, while `flush_busy` is still high, starts a new flush,
  and the fail that follows is dropped; the specification ignores such a pulse. The case
  (`+test=flush +late_flush_pulse`) is kept out of the sign-off runs, since the mutant check
  cannot run while a run fails, and `scripts/check_bench_faults` runs it: it fails on `rtl/`
  and passes on a copy whose C1 ignores the pulse while `flush_busy` is high. It stands in
  [signoff/pending](signoff/pending) and joins the runs with the release that fixes the RTL.
- Seed 6 of the changed top's mutant draw catches 25 of 30 (bar 26), at 7.5 ns on the bench of
  commit e6e73e9 and at 6.666 ns on that of bcd57cc. Its survivors at 6.666 ns are changes that
  no port can see, each argued in [tb/README.rst](tb/README.rst), bit 0 of PARITY0's high half,
  which only `scripts/check_parity` catches, and bits of OPENED0 and MERGED1 that need 2^28 and
  2^23 events.

- Global route does not end within the adjusted capacity at either level. No gcell edge is short
  of free tracks and detailed routing is clean. The partition's hotspots lie over its store
  macros and at the ends of their rows, where the macros leave routes only Metal4 between their
  supply pins and TopMetal1, and hold no spare group. The top's lie between and over the drain
  macros, where no spare group stands beside a gcell 3 or more tracks over.
- The ECO stages time the functional mode only; sign-off times both modes.

Weaknesses found by probes and reasoning, not covered by a failing check:

- The top's latest `clk` sink arrives at 5.073 ns and the latest port register at 5.043 ns,
  0.027 and 0.057 ns under the 5.1 ns limit. Flat hold keeps +0.052 ns, on `rpt_ready` into the
  drain, a port that the new input hold repair leaves out to keep its setup.
- Sign-off's own mutant draw puts no mutant on `init_q`, so its mutant score says nothing about
  the change; only the four hand-made mutants test it. A never-reset `INIT` is caught only by
  the `resets` run, and a bit cleared by a write of 0 only by `regs`.
- Three high counter bits need more events than any run makes. The other survivors of the
  mutant draws are argued in [tb/README.rst](tb/README.rst) by reading the RTL, since the
  sign-off's proofs did not settle them. The parity survivors are caught only by
  `scripts/check_parity`, whose side module sign-off's runs cannot bind.
- Random traffic caught M3 at 7.5 ns and not at 6.666 ns until a directed case was added; other
  mutants that only random traffic catches may survive at other periods. With both periods
  fixed at 10 and 7.5 ns the crossing meets three phases, so a fault that shows only at some
  phases is seen only in the six runs that drift `hclk`.
- The cycle-level reference was written from the specification, and where the text was open,
  the wording added to the specification follows what the RTL did, so a behaviour that the two
  share is not questioned by it. It holds the design's hot array of 8 entries and leaves STATUS
  and `DRAIN_HWM` to the other checks.
- The read mux of `INIT` moved the old read input of `host_rdata[5]` behind one more gate; that
  path keeps +0.851 ns on the stage's extraction, the register path with least slack near the
  change.
- The layer tables are fitted to layouts made with them; the top's Metal3 to Metal5 were refitted
  to route-14.
- The partition timing models agree with flat timing because both read sign-off's extraction.
  Which extraction is nearer the silicon was not judged.
- The report bursts that the block absorbs are derived for bursts that start with empty report
  paths and partitions in step; nothing proves that this is the worst pattern.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the set-up check and a set-up for a new level, the 2.0.1 sign-off configuration, both Murphi models, the function checks of both levels and of the 2.0.1 tree through `signoff`, the partition through global placement, the equivalence check of that netlist with its unread spare flops, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make tech`, `make tech-check`, `make tech-new` | the technology set-up from the kit, its check against the kit, and a set-up with a new level |
| `make synth`, `make place` | synthesis and placement of both levels, the spare cells with it |
| `make route-cluster gds-cluster route-fce gds-fce` | clock trees, routing, fill, timing views and GDS of both levels |
| `make eco-cluster`, `make eco-fce` | the timing ECO of a routed level, a copy when nothing misses, with its products in `build/LEVEL/eco/` |
| `make cluster-timing-views` | the partition's timing models on sign-off's parasitics, after its sign-off |
| `make equivalence` | the equivalence check of the partition's last CI netlist, and that only spare flops go unread |
| `make init-tree` | the 2.0.1 copy of `rtl/`, `tb/` and `model/` with the patches of `eco/init/` |
| `make init-change`, `make init-gds` | release 2.0's layout, its check against the release checksums, and the `INIT` change on its routed top in `build/fce_init/` |
| `make init-compare`, `make init-table-check` | the nets and GDS layers that differ from 2.0, and the 2.0.1 spare table written again and compared with `eco/init/spares.tsv` |
| `make signoff` | rebuilds release 2.0, makes the 2.0.1 change and runs the whole sign-off of the partition and the changed top, and the project's sign-off scripts on it (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-2.0` | the sign-off of release 2.0's own top, as released |
| `make handoff HANDOFF_RUN=run` | the hand-off views of release 2.0.1, the spare tables, the manifest against 2.0 and the layout checksums in `build/handoff/` |
| `make handoff-check` | the partition's timing models against flat timing |
| `make release-check` | the rebuilt release 2.0 against its release checksums, before a change starts from it |
| `make readme-pictures` | the pictures of this README |
| `scripts/check_bench_faults` | the bench cases that the released RTL fails, kept out of the sign-off runs (`--rtl DIR` for a copy with a fix) |
| `make spares-change-case SPARES_CASE=name` | the 2.0.1 spare table's check on 2.0's routed top, as released, as planned or spoilt |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and `patch`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst). Release 2.0 is rebuilt by the same `make` (its layout is
the start of 2.0.1), and releases 1.0 and 1.1 from their own commits, as the release note says.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench, reference model, Murphi models |
| eco/ | the 2.0.1 change: patches, gate netlist, spare table and design description |
| tests/ | the latency bench, test inputs in tests/cases/ |
| constraints/ | SDC of each level |
| flow/ | technology set-up, layout scripts and the hand-off's scripts |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configurations, the specification's locked limits, pending rows |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review, integration and hand-off notes, release note |
