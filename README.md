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

![Top level of release 1.1 after routing, run eco-2](doc/images/fce_drained_routed.png)

The picture is the routed top of release 1.1 with its supply straps hidden: the layout of run
`route-13` with the drain status change of run `eco-2` (`make build/fce_drained/final.png`). The
four partitions stand in a row over the spine, and the drain macros under the third and fourth.
The routed partition, the global-route overflow over the spine and the drain status change of
release 1.1 are in [doc/images/fce_cluster_routed.png](doc/images/fce_cluster_routed.png),
[doc/images/fce_spine_congestion.png](doc/images/fce_spine_congestion.png) and
[doc/images/fce_drained_change.png](doc/images/fce_drained_change.png).

## Status

**Release 1.1, signed off.** Release 1.1 adds `STATUS[4]` (`DRAINED`), which tells software
when a flush has left the block, as a functional ECO on the routed top of release 1.0 (run
`eco-2`: 13 gates in free sites, no cell moved), and hands over the partition's corrected timing
models. From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
rebuilt release 1.0 byte for byte and checked it against 1.0's release checksums, made the
change, and gave SIGNOFF PASS with the release bars for the partition `fce_cluster` (run
`signoff-10`), 1.0's top `fce` (run `signoff-11`), the changed top `fce_drained` (run
`signoff-12`) and 1.0's top on the corrected partition models (run `signoff-13`). Every sign-off
script of the project's own passed on both tops (run `checks-6`). The pending list
[signoff/pending](signoff/pending) is empty. The release note is [doc/release.rst](doc/release.rst).

| target (specification) | limit | measured | from |
|---|---|---|---|
| fail rate, `FIGURE fails_per_cycle` | 4.0 (532 M fails/s) | 4.000 (533 M fails/s at 7.5 ns) | sign-off bench and goal, runs `signoff-11` and `signoff-12` |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` |
| `DRAINED` after a flush (release 1.1) | a read of every `flush_busy` 0 and `DRAINED` 1 comes after the last record is taken | holds for reads at t+1 to t+7 after the last report, stream free and stalled, and after every flush of every run | bench runs `flush` and `resets`, run `signoff-12` |
| the change as planned (release 1.1) | 13 cells added, none moved, resized or removed, at most 90 nets rerouted | 13 added, 0 moved, 0 resized, 0 removed, 69 rerouted | goals of run `signoff-12` |
| the change against its RTL | equivalent | every register, output and macro input proved against the patched RTL and its synthesis | `equiv` and `rtl` of run `signoff-12` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,400 logic cells, 25,226 placed | run `signoff-10` |
| top cells | about 11,000 (ceiling 22,000) | 14,342 logic cells, 22,016 placed (1.0); 14,410 and 22,029 (1.1) | runs `signoff-11` and `signoff-12` |
| whole block | about 83,000 cells placed and 18 macros | 122,920 placed (87,942 logic), 18 macros; 1.1 adds 13 | runs `signoff-10` to `signoff-12` |
| outline (fixed at RTL freeze) | 760.00 x 1,375.14 um and 3,200 x 1,650 um | as fixed | goals of runs `signoff-10` to `signoff-12` |
| setup at the slow corner (5% OCV, uncertainty) | no violation | +0.359 ns partition, +0.326 ns top (1.0 and 1.1) | runs `signoff-10` to `signoff-12` |
| hold at the slow and fast corners | no violation | +0.083 ns partition, +0.107 ns top (1.0 and 1.1, both at the fast corner) | runs `signoff-10` to `signoff-12` |
| flat setup and hold across both levels | no violation | +0.290 ns setup (1.1: +0.289), +0.052 ns hold, both modes and corners | `scripts/check_flat_timing`, run `checks-6` |
| partition timing models against flat timing | within 0.05 ns | corrected models within 0.002 ns at every corner (1.0's: 0.097 ns setup, 0.070 ns hold) | `scripts/check_abstract`, run `view-accuracy` |
| clk insertion and skew | at most 5.1 ns and 0.7 ns (planned 4.8 and 0.4) | 4.569 to 5.013 ns, skew 0.444 ns (both tops) | `scripts/check_clock`, run `checks-6` |
| port registers against the neighbors' 5.1 ns | 4.9 to 5.1 ns | lanes 4.939 to 4.962 ns, report stream and `rpt_ready` 4.931 to 4.986 ns | `scripts/check_clock`, run `checks-6` |
| ports timed against the neighbors' clock | no violation, `rpt_ready` at least +0.2 ns | lanes +0.450, `rpt_ready` +0.301 ns (setup); report outputs +0.176 ns (1.1: +0.178) (hold, fast) | `scripts/check_interface`, run `checks-6` |
| static IR drop | 1.0% partition, 1.5% top (2.5% in all) | 0.04% partition, 0.21% top | runs `signoff-10` to `signoff-12` |
| layer R and C before routing against extraction | within 5% per layer, Metal2 to TopMetal1 | within 4.0% on every layer of both levels, shares not refitted | `scripts/check_rc`, run `checks-6` |
| stage margins | no endpoint that met its margin fails after routing | none fails (margins 0.50, 0.30 and 0.10 ns) | `scripts/check_stage_margin`, run `checks-6` |
| starting utilization, partition | 52% | 50.2% placed (51.3% with the planned hold cells) | `scripts/check_utilization`, run `checks-6` |
| channels between partitions | at most 40 um | 40.00 um | `scripts/check_utilization`, run `checks-6` |
| scan chains | at most 700 flops, none mixing clocks | 608 to 609 (partition), 600 to 601 and 99 (top) | `scripts/check_scan`, run `checks-6` |
| report bursts | absorbed as the specification states | no drop at the bounds, every drop beyond them counted | bench runs `burst` and `overrun` |
| DRC and LVS | clean, no waiver | clean at every level, 0 router violations | runs `signoff-10` to `signoff-12` |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS with the release bars for the partition, both tops and 1.0's top on the corrected models | runs `signoff-10` to `signoff-13` |

Figures come from the release run `release-1.1`: a fresh clone of commit b65219d
rebuilt every level, and `make signoff SIGNOFF_FLAGS=--release` ran on it at commit
60c8da0, which adds only the record of `signoff-9`. Later commits change records, documents and
the Makefile's CI bench step, none of which the built files or the sign-off read ([runs/release-1.1.rst](runs/release-1.1.rst)). The partition's layout is that of run `route-10` and 1.0's top that of
`route-13`; the changed top is that of run `eco-2`. Run `signoff-9` signed off the changed top
in the working folder with the same figures. The run records are in [runs/](runs), with one row
per run in [runs/runs.csv](runs/runs.csv) and the sign-off figures, as `signoff run --record`
writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- Specification, interface, design review with the layout and release 1.1 reviews, integration
  notes, hand-off notes and release note in doc/.
- Murphi models of the store pipeline and the bridge (`make model`, in CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels and its testbench, with twelve runs that pass in the sign-off's
  simulator and in the four-state simulator; coverage and mutants in CI.
- RTL freeze at commit f5acae5, with the outline of both levels fixed
  ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
- Layout of both levels to GDS by `make`: floorplan, power grid, scan, placement, the clk tree
  to the plan ([runs/clock-tree.rst](runs/clock-tree.rst)), routing, fill, the timing views and
  the merged GDS.
- Port timing against the neighbors' own clock ([runs/interface.rst](runs/interface.rst)).
- Release 1.1's drain status change as patches in `eco/drained/` to a copy of the tree, the
  bench's new cases in its existing runs, and the change made on 1.0's routed top by a scripted
  stage that runs only once the rebuilt 1.0 matches its release checksums
  ([runs/eco-2.rst](runs/eco-2.rst), specification section *Functional ECO: drain status*).
- The partition's timing models, corrected where they are written and kept in their own folder:
  the error of 1.0's models came from the layout flow's extraction, which reads about 5% more
  capacitance than sign-off's ([runs/view-accuracy.rst](runs/view-accuracy.rst)).
- The project's top scripts take a top's products as options and run on both tops
  ([runs/checks-5.rst](runs/checks-5.rst), [runs/checks-6.rst](runs/checks-6.rst)).
- A timing ECO stage on the routed database of either level (`make eco-cluster`,
  `make eco-fce`, [runs/eco-1.rst](runs/eco-1.rst)).
- The hand-off (`make handoff`): the changed top's GDS, DEF, netlist, LEF, Liberty for each
  corner, SPEF and SDC for each mode, the partition's netlist, LEF, corrected Liberty, SPEF and
  SDC for each mode, and a manifest with checksums, commit, run, change and the state of each
  file against release 1.0 ([doc/handoff.rst](doc/handoff.rst)).
- The technology set-up as a baseline for the next block: `make tech` from the kit alone,
  `scripts/check_tech` against the kit's LEF and Liberty, and a set-up for a new level with the
  default shares, both in CI ([flow/tech/README.rst](flow/tech/README.rst)).

Open and listed misses:

- The ECO stages work in the functional mode only. The drain status change adds only
  combinational gates and keeps 1.0's chains; shift mode is timed at sign-off.
- The register map has no reset flag. Software sees a `clk` domain reset only from a register
  that it had set away from its reset value, so a flush written with `ENABLE` low, `RADIUS` 0 and
  identity permutations cannot tell a reset from a finished flush.

Weaknesses found by probes and reasoning, not covered by a failing check:

- The `DRAINED` window at the end of a flush is exercised with partition 0 sending the last
  record; partitions 1 to 3 are checked while every partition is still busy. The cycle in which
  a partition presents its last record is inferred from the spine's latency.
- The patched bench pays for its new cases by shorter waits: the flush helper ends on `STATUS`
  0x00000010 instead of 16 idle cycles, runs no longer write the identity permutation at start,
  and the stalled flush of the `flush` run is no longer followed by a second flush. Its workload
  run starts earlier, so `bench_cycles` and the power window differ from 1.0's.
- The corrected partition models agree with flat timing because both read sign-off's
  extraction. Which extraction is nearer the silicon was not judged.
- The report bursts that the block absorbs are derived for bursts that start with empty report
  paths and partitions in step; nothing proves that this is the worst pattern.
- The tree builder's part of the top's tree moved by 0.1 to 0.2 ns with small changes ahead of
  it. The port registers keep about 0.03 ns to the bottom of their window and the latest
  register 0.09 ns to 5.1 ns.
- The layer RC tables are still fitted to earlier layouts; the top's Metal5 capacitance reads
  4.0% under the set-up, 1.0 point from the limit.
- The top's global route leaves about 1,900 gcells over their adjusted capacity around the
  drain macro `u_drain_lo`; detailed routing ends clean.
- Mutants that survive: two at the top and four in the partition in 1.0, each explained in
  [tb/README.rst](tb/README.rst); the patched bench keeps the two at the top and one control
  mutant in `u_cluster3` that is equivalent at the ports. The partition's own sign-off bench runs
  the ten older runs, not `burst` and `overrun`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the set-up check and a set-up for a new level, both Murphi models, the function checks of both levels and of the patched release 1.1 tree through `signoff`, the partition through global placement, the equivalence check of that netlist, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make tech`, `make tech-check`, `make tech-new` | the technology set-up from the kit, its check against the kit, and a set-up with a new level |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make route-cluster gds-cluster route-fce gds-fce` | clock trees, routing, fill, timing views and GDS of both levels |
| `make eco-cluster`, `make eco-fce` | the timing ECO of a routed level, a copy when nothing misses, with its products in `build/LEVEL/eco/` |
| `make eco-tree`, `make synth-drained`, `make eco-drained` | release 1.1: the patched copy of the tree, its synthesis, and the drain status change on 1.0's routed top after the check against 1.0's release checksums |
| `make cluster-timing-views` | the partition's corrected timing models, after its sign-off |
| `make equivalence` | the equivalence check of the partition's last CI netlist |
| `make signoff` | rebuilds every level and runs the whole sign-off of the partition, both tops and 1.0's top on the corrected models, and the project's sign-off scripts on both tops (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff HANDOFF_RUN=run` | the hand-off views of release 1.1 and their manifest in `build/handoff/` |
| `make handoff-check` | the partition's timing models against flat timing |
| `make readme-pictures` | the pictures of this README and of the routed partition and spine |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and KLayout. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.0) |
| eco/ | release 1.1's RTL and bench patches and the change's design description |
| tb/, model/ | testbench, reference model, Murphi models |
| tests/ | the latency bench, test inputs in tests/cases/ |
| constraints/ | SDC of each level |
| flow/ | technology set-up and layout scripts |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configurations, the specification's locked limits, pending rows |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review, integration and hand-off notes, release note |
