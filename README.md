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

![Top level after routing, run route-12](doc/images/fce_routed.png)

The picture is the routed top of run `route-12` with its supply straps hidden (`make route-fce`):
the four partitions in a row over the spine, and the drain macros under the third and fourth.

## Status

**Signed off at both levels.** The machine's sign-off command gave SIGNOFF PASS for the partition
`fce_cluster` (run `signoff-3`) and for the top `fce` (run `signoff-4`) on the layout of run
`route-12`, and every check of the project's own passed on that layout (run `checks-2`). The
pending list [signoff/pending](signoff/pending) is empty.

| target (specification) | limit | measured | from |
|---|---|---|---|
| fail rate, `FIGURE fails_per_cycle` | 4.0 (532 M fails/s) | 4.000 (533 M fails/s at 7.5 ns) | sign-off bench and goal, run `signoff-4` |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,400 logic cells, 25,226 placed | run `signoff-3` |
| top cells | about 11,000 (ceiling 22,000) | 14,342 logic cells, 21,832 placed | run `signoff-4` |
| whole block | about 83,000 cells placed and 18 macros | 122,736 placed (87,942 logic), 18 macros | runs `signoff-3` and `signoff-4` |
| setup at the slow corner (5% OCV, uncertainty) | no violation | +0.359 ns partition, +0.155 ns top | runs `signoff-3` and `signoff-4` |
| hold at the slow and fast corners | no violation | +0.083 ns partition, +0.084 ns top (both at the fast corner) | runs `signoff-3` and `signoff-4` |
| flat setup and hold across both levels | no violation | +0.154 ns setup, +0.052 ns hold, both modes and corners | `scripts/check_flat_timing`, run `checks-2` |
| clk insertion and skew | at most 5.1 ns and 0.7 ns (planned 4.8 and 0.4) | 4.039 to 4.683 ns, skew 0.644 ns, port registers 4.52 to 4.68 ns | `scripts/check_clock`, run `checks-2` |
| static IR drop | 1.0% partition, 1.5% top (2.5% in all) | 0.04% partition, 0.21% top, fed at the straps' ends | runs `signoff-3` and `signoff-4` |
| layer R and C before routing against extraction | within 5% per layer, Metal2 to TopMetal1 | within 4.5% on every layer of both levels | `scripts/check_rc`, run `checks-2` |
| stage margins | no endpoint that met its margin fails after routing | none fails (margins 0.50, 0.30 and 0.10 ns at placement, tree and global route) | `scripts/check_stage_margin`, run `checks-2` |
| starting utilization, partition | 52% | 50.2% placed (51.3% with the planned hold cells) | `scripts/check_utilization`, run `checks-2` |
| channels between partitions | at most 40 um | 40.00 um | `scripts/check_utilization`, run `checks-2` |
| scan chains | at most 700 flops, none mixing clocks | 608 to 609 (partition), 600 to 601 and 99 (top) | `scripts/check_scan`, run `checks-2` |
| DRC and LVS | clean, no waiver | clean at both levels, 0 router violations | runs `signoff-3` and `signoff-4` |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | runs `signoff-3` and `signoff-4` |

Figures come from commit bed8885: the layout of run `route-12` (its partition is that of
`route-10`), the sign-off runs `signoff-3` (partition) and `signoff-4` (top), and the project's
checks of run `checks-2`. The run records are in [runs/](runs), with one row per run in
[runs/runs.csv](runs/runs.csv) and the sign-off figures, as `signoff run --record` writes them,
in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- Specification, interface, design review table and integration notes in doc/.
- Murphi models of the store pipeline and the bridge (`make model`, outside CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels and its testbench, with ten runs that pass in the sign-off's
  simulator and in the four-state simulator; coverage and mutants in CI.
- RTL freeze at commit f5acae5, with the outline of both levels fixed
  ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
- Layout of both levels to GDS by `make`: floorplan, power grid, scan, placement, clock trees,
  routing, fill, the partition's timing views for each corner and the merged GDS, and the
  hand-off views of the top (`make handoff`).
- Whole sign-off of both levels, SIGNOFF PASS for `fce_cluster` and `fce`, and every project check
  of run `checks-2` passing, the RC correlation included.

Open:

- No ECO stage is written yet. The layout of record needed no fix after routing, so there was
  nothing to patch on the routed database.
- The Murphi models run outside CI (`make model`), as they need Debian's `rumur`.
- Port timing against the neighbors' own clock. The constraints count the port budgets from the
  mean clock arrival of the layout, as sign-off does, which is 4.55 ns in the flat design. If the
  DMA neighbor launches `rpt_ready` from a flop clocked at 5.1 ns, the `rpt_ready` paths start
  0.55 ns later than timed and would miss setup by about 0.4 ns. The other port paths were not
  timed that way. This needs agreeing with chip integration, or a retiming of `rpt_ready`
  behind a register, which would be an RTL change after freeze.

Weaknesses found by probes and reasoning, not covered by a failing check:

- Random report traffic from all four partitions at 0.7 reports a cycle on average dropped fails
  in bursts, because the round robin gives each busy partition a quarter of the drain. The
  requirement holds the reports of all four partitions to one per cycle, and the `workload` run
  keeps its evictions within that, so no test fails on it.
- The layer RC tables are fitted to layouts made with them. At the top, the extracted
  capacitance of Metal3 and Metal5 moved by up to 5% from one run to the next
  ([runs/rc-refit.rst](runs/rc-refit.rst)), so a change of floorplan, wire estimate or clock
  structure needs the correlation check again.
- The top's clock insertion moved by 0.5 ns between layouts with the same tree settings (runs
  `route-5` and `route-7`), and why the routed leaves differ that much was not found.
- The report outputs leave 0.44 to 0.48 ns ahead of the DMA neighbor's 5.1 ns clock. The design
  review's estimate gives the DMA flop about 0.5 ns of hold margin, so only a few tens of ps
  remain on that interface ([runs/clock-skew.rst](runs/clock-skew.rst)); the flat skew limit
  keeps the port registers from being clocked later.
- The top's worst setup paths run from `rpt_ready` into the drain's head register, whose 4.1 ns
  input delay leaves them about 2.8 ns. They keep +0.155 ns at sign-off and +0.154 ns in flat
  timing.
- Mutants that survive: two at the top and four in the partition, each explained in
  [tb/README.rst](tb/README.rst) as equivalent or unreachable from the ports.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels through `signoff`, the partition through global placement, the equivalence check of that netlist, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make route-cluster gds-cluster route-fce gds-fce` | clock trees, routing, fill, timing views and GDS of both levels |
| `make handoff` | the hand-off views of the top: GDS, DEF, netlist, LEF, Liberty for each corner, SPEF and SDC for each mode, with the partition's views |
| `make signoff` | rebuilds every level and runs the whole sign-off and the project's own checks |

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
| doc/ | specification, interface, design review, integration notes |
