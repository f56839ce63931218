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

![Top level after routing, run route-13](doc/images/fce_routed.png)

The picture is the routed top of run `route-13` with its supply straps hidden (`make route-fce`):
the four partitions in a row over the spine, and the drain macros under the third and fourth.
The routed partition and the global-route overflow over the spine are in
[doc/images/fce_cluster_routed.png](doc/images/fce_cluster_routed.png) and
[doc/images/fce_spine_congestion.png](doc/images/fce_spine_congestion.png).

## Status

**Release 1.0, signed off at both levels.** From a fresh clone with an empty build folder,
`make signoff` rebuilt both levels, and with `SIGNOFF_FLAGS=--release` it gave SIGNOFF PASS with
the release bars for the partition `fce_cluster` (run `signoff-7`) and the top `fce` (run `signoff-8`), and
every sign-off script of the project's own passed (run `checks-4`), all on the layout of run
`route-13`, which the fresh build repeated byte for byte. The pending list
[signoff/pending](signoff/pending) is empty. The release note is [doc/release.rst](doc/release.rst).

| target (specification) | limit | measured | from |
|---|---|---|---|
| fail rate, `FIGURE fails_per_cycle` | 4.0 (532 M fails/s) | 4.000 (533 M fails/s at 7.5 ns) | sign-off bench and goal, run `signoff-8` |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,400 logic cells, 25,226 placed | run `signoff-7` |
| top cells | about 11,000 (ceiling 22,000) | 14,342 logic cells, 22,016 placed | run `signoff-8` |
| whole block | about 83,000 cells placed and 18 macros | 122,920 placed (87,942 logic), 18 macros | runs `signoff-7` and `signoff-8` |
| outline (fixed at RTL freeze) | 760.00 x 1,375.14 um and 3,200 x 1,650 um | as fixed | goals of runs `signoff-7` and `signoff-8` |
| setup at the slow corner (5% OCV, uncertainty) | no violation | +0.359 ns partition, +0.326 ns top | runs `signoff-7` and `signoff-8` |
| hold at the slow and fast corners | no violation | +0.083 ns partition, +0.107 ns top (both at the fast corner) | runs `signoff-7` and `signoff-8` |
| flat setup and hold across both levels | no violation | +0.290 ns setup, +0.052 ns hold, both modes and corners | `scripts/check_flat_timing`, run `checks-4` |
| clk insertion and skew | at most 5.1 ns and 0.7 ns (planned 4.8 and 0.4) | 4.569 to 5.013 ns, skew 0.444 ns | `scripts/check_clock`, run `checks-4` |
| port registers against the neighbors' 5.1 ns | 4.9 to 5.1 ns | lanes 4.939 to 4.962 ns, report stream and `rpt_ready` 4.931 to 4.985 ns | `scripts/check_clock`, run `checks-4` |
| ports timed against the neighbors' clock | no violation, `rpt_ready` at least +0.2 ns | lanes +0.450, `rpt_ready` +0.301 ns (setup); report outputs +0.176 ns (hold, fast) | `scripts/check_interface`, run `checks-4` |
| static IR drop | 1.0% partition, 1.5% top (2.5% in all) | 0.04% partition, 0.21% top | runs `signoff-7` and `signoff-8` |
| layer R and C before routing against extraction | within 5% per layer, Metal2 to TopMetal1 | within 4.0% on every layer of both levels, shares not refitted | `scripts/check_rc`, run `checks-4` |
| stage margins | no endpoint that met its margin fails after routing | none fails (margins 0.50, 0.30 and 0.10 ns) | `scripts/check_stage_margin`, run `checks-4` |
| starting utilization, partition | 52% | 50.2% placed (51.3% with the planned hold cells) | `scripts/check_utilization`, run `checks-4` |
| channels between partitions | at most 40 um | 40.00 um | `scripts/check_utilization`, run `checks-4` |
| scan chains | at most 700 flops, none mixing clocks | 608 to 609 (partition), 600 to 601 and 99 (top) | `scripts/check_scan`, run `checks-4` |
| report bursts | absorbed as the specification states | no drop at the bounds, every drop beyond them counted | bench runs `burst` and `overrun` |
| DRC and LVS | clean, no waiver | clean at both levels, 0 router violations | runs `signoff-7` and `signoff-8` |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with the release bars | runs `signoff-7` and `signoff-8` |

Figures come from the release run: a fresh clone of commit bf42869 built every level, and
`make signoff` ran on it again at commit ea37938, which adds only records and documents. The
layout is that of run `route-13`
(its partition is that of `route-10`), the sign-off runs `signoff-7` (partition) and `signoff-8`
(top) and the project's checks of run `checks-4`. Runs `signoff-5`, `signoff-6` and `checks-3`
gave the same figures on the same layout in the working folder. The run records are in
[runs/](runs), with one row per run in [runs/runs.csv](runs/runs.csv) and the sign-off figures,
as `signoff run --record` writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- Specification, interface, design review with the layout review, integration notes, hand-off
  notes and release note in doc/.
- Murphi models of the store pipeline and the bridge (`make model`, in CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels and its testbench, with twelve runs that pass in the sign-off's
  simulator and in the four-state simulator; coverage and mutants in CI.
- RTL freeze at commit f5acae5, with the outline of both levels fixed
  ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
- Layout of both levels to GDS by `make`: floorplan, power grid, scan, placement, the clk tree
  to the plan ([runs/clock-tree.rst](runs/clock-tree.rst)), routing, fill, the timing views on
  sign-off's corner capacitance and the merged GDS.
- Port timing against the neighbors' own clock ([runs/interface.rst](runs/interface.rst)); the
  integration notes ask nothing of them beyond balancing their trees to 5.1 ns.
- A timing ECO stage on the routed database of either level (`make eco-cluster`,
  `make eco-fce`, [runs/eco-1.rst](runs/eco-1.rst)). The layout of record needs none.
- The hand-off (`make handoff`): both levels' GDS, the top's DEF, netlist, LEF, Liberty for each
  corner, SPEF and SDC for each mode, the partition's netlist, LEF, Liberty, SPEF and SDC for each
  mode with its budgets' origins, and a manifest with checksums, commit and run
  ([doc/handoff.rst](doc/handoff.rst)).
- The technology set-up as a baseline for the next block: `make tech` from the kit alone,
  `scripts/check_tech` against the kit's LEF and Liberty, and a set-up for a new level with the
  default shares, both in CI ([flow/tech/README.rst](flow/tech/README.rst)).

Open and listed misses:

- The partition's timing view differs from flat timing by up to 0.097 ns (setup, pessimistic)
  and 0.070 ns (hold, optimistic) at the slow corner, over the 0.05 ns bound of
  `scripts/check_abstract` (`make handoff-check`, run `checks-4`). The cause was not found. The
  top's timing across the partitions is also signed off flat, and passes.
- The ECO stage repairs the functional mode only, and its antenna rounds have never run.

Weaknesses found by probes and reasoning, not covered by a failing check:

- The report bursts that the block absorbs are derived for bursts that start with empty report
  paths and partitions in step; nothing proves that this is the worst pattern.
- The tree builder's part of the top's tree moved by 0.1 to 0.2 ns with small changes ahead of
  it. The trim step puts the mean back where it is planned, but the port registers keep about
  0.03 ns to the bottom of their window and the latest register 0.09 ns to 5.1 ns.
- The layer RC tables are still fitted to earlier layouts; the top's Metal5 capacitance reads
  4.0% under the set-up, 1.0 point from the limit.
- The `rpt_ready` paths carry about 0.4 ns of hold delay that the budget's 5% derate on a 5 ns
  clock asks for, and keep +0.301 ns against the neighbor, 0.1 ns over the target.
- The top's global route leaves about 1,900 gcells over their adjusted capacity around the
  drain macro `u_drain_lo`; detailed routing ends clean.
- Mutants that survive: two at the top and four in the partition, each explained in
  [tb/README.rst](tb/README.rst) as equivalent or unreachable from the ports. The partition's
  own sign-off bench runs the ten older runs, not `burst` and `overrun`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the set-up check and a set-up for a new level, both Murphi models, the function checks of both levels through `signoff`, the partition through global placement, the equivalence check of that netlist, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make tech`, `make tech-check`, `make tech-new` | the technology set-up from the kit, its check against the kit, and a set-up with a new level |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make route-cluster gds-cluster route-fce gds-fce` | clock trees, routing, fill, timing views and GDS of both levels |
| `make eco-cluster`, `make eco-fce` | the timing ECO of a routed level, a copy when nothing misses, with its products in `build/LEVEL/eco/` |
| `make signoff` | rebuilds every level and runs the whole sign-off and the project's sign-off scripts (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff HANDOFF_RUN=run` | the hand-off views of both levels and their manifest in `build/handoff/` |
| `make handoff-check` | the partition's timing view against flat timing |
| `make readme-pictures` | the pictures of this README and of the routed partition and spine |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and KLayout. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench, reference model, Murphi models |
| tests/ | the latency bench, test inputs in tests/cases/ |
| constraints/ | SDC of each level |
| flow/ | technology set-up and layout scripts |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configurations, the specification's locked limits, pending rows |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review, integration and hand-off notes, release note |
