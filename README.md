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
and registers are in [doc/interface.rst](doc/interface.rst), and the design review with the test
or run that covers each finding is in [doc/design_review.rst](doc/design_review.rst).

![Top level after placement, run place-4](doc/images/fce_placed.png)

The picture is the top after placement in run `place-4` (`make pictures`): the four partitions
in a row over the spine, the drain macros under P2 and P3.

## Status

**Not signed off.** The design is placed at full size at both levels. Clock trees, routing, GDS
and the whole sign-off run are the next work; every check that needs them stands in
[signoff/pending](signoff/pending).

| target (specification) | limit | measured | from |
|---|---|---|---|
| fail rate, `FIGURE fails_per_cycle` | 4.0 (532 M fails/s) | 4.000 (533 M fails/s at 7.5 ns) | bench run `test=workload` |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,400 logic, 19,184 in all | run `synthesis-first` |
| top cells | about 11,000 (ceiling 22,000) | 14,313 logic, 15,555 in all | run `synthesis-first` |
| setup at the slow corner, partition | WNS at least -0.375 ns placed | +0.585 ns placed, TNS 0 | run `place-4` |
| setup at the slow corner, top | WNS at least -0.375 ns placed | +0.675 ns placed, TNS 0 | run `place-4` |
| starting utilization, partition | 52% | 51.2% | run `place-4` |
| channels between partitions | at most 40 um | 40 um | run `place-4` |
| scan chains | at most 700 flops | 608 to 609 (partition), 600 to 601 and 99 (top) | run `place-4` |
| clk insertion and skew | at most 5.1 ns and 0.7 ns | open: no clock tree yet | |
| hold at both corners | no violation | open: -0.198 ns (partition) and -0.661 ns (top) placed, before hold repair | run `place-4` |
| static IR drop | 1.0% partition, 1.5% top | open | |
| RC correlation before routing | within 5% per layer | open: needs routed nets | |
| stage margins | no endpoint lost after routing | open: needs routed timing | |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | open: function checks pass (design, bench, coverage); no whole run yet | |

Figures come from commit f5acae5 (synthesis, placement) and the commit of this README (bench).

## What is closed and what is open

Closed:

- Specification, interface, design review table and integration notes in doc/.
- Murphi models of the store pipeline and the bridge (`make model`, outside CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels and its testbench, with ten runs that pass in the sign-off's
  simulator and in the four-state simulator.
- Constraints of both levels by mode (`func`, `shift`), sign-off configurations, technology
  set-up generated from the installed kit, synthesis, floorplan, power grid, scan insertion and
  placement of both levels.

Open:

- Clock trees, routing, GDS and the partition's routed timing views.
- The whole sign-off run at both levels, and the project's own layout checks (flat timing,
  insertion and skew, scan shift, RC correlation, stage margins).
- Placement of the partition meets setup only with timing repair at placement. Without it the
  store's C3 hit and its port-B scheduler miss by up to 1.08 ns (run record `place-setup-repair`).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks of both levels through `signoff`, the partition through global placement, the equivalence check of that netlist, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make pictures` | the layout pictures |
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
