# Baseline-FCE

Baseline-FCE is the fail-cluster capture engine of a memory tester's fail-capture ASIC, in IHP
SG13G2 at 150 MHz (6.666 ns) at the slow corner (1.08 V, 125 C). Four fail lanes carry 32-bit
fail words from the comparator. Each lane is descrambled and feeds its own cluster partition,
which folds every fail into a bounding-box record, keeps busy records in a hot array of flops and
parks the rest in a two-way store of four SRAM macros. Records that leave the store, or that a
flush empties, cross the top spine into a drain buffer of two more macros and leave on a 64-bit
valid/ready stream to the DMA neighbor. Registers and counters sit behind a 32-bit AHB-Lite port
on its own clock.

The design is hierarchical: the partition `fce_cluster` is placed four times (`u_cluster0` to
`u_cluster3`) above the top `fce`. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the design review with the test or
run that covers each finding is in [doc/design_review.rst](doc/design_review.rst), what chip
integration needs is in [doc/integration.rst](doc/integration.rst), and the releases are in
[doc/release.rst](doc/release.rst).

![Top level of release 3.0, layout of run route-18](doc/images/fce_routed.png)

The picture is the routed top of release 3.0 with its supply straps hidden (`make
readme-pictures` on the layout of run `route-18`, commit 1662f1c, which the release run rebuilt
byte for byte). The four partitions stand in a row over the spine, and the drain macros under the
third and fourth. The routed partition is
[doc/images/fce_cluster_routed.png](doc/images/fce_cluster_routed.png). The spare cells of both
levels are marked over the global-route overflow in
[doc/images/fce_spine_congestion.png](doc/images/fce_spine_congestion.png) and
[doc/images/fce_cluster_congestion.png](doc/images/fce_cluster_congestion.png), and over the
placement in [doc/images/fce_spares.png](doc/images/fce_spares.png) and
[doc/images/fce_cluster_spares.png](doc/images/fce_cluster_spares.png).

## Status

**Release 3.0, signed off at 150 MHz.** The release run `release-3.0` was exactly `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of commit 05870f5 with no build folder, beside the 3.0
lock. It built both levels, signed off the partition and the top with the release bars (SIGNOFF
PASS at both levels) and ran every project script on the top, all passing, in 30 min 40 s. The
hand-off and its checksums followed (commit 38b78ad), and the pending list is empty. The release
note is [doc/release.rst](doc/release.rst) and the record
[runs/release-3.0.rst](runs/release-3.0.rst). CI (`.ci/run` on a clean clone with an empty HOME)
passed at commit ceafa9d in 518 s; the commits after it change documents and records only.

Release 3.0 is the 150 MHz speed grade of the block on release 2.0's outline, pins, partition
places, macro places and power grid, as a new mask set. Its function is release 2.0.1's with the
FLUSH fault fixed, and the testbench that decides it (`tb/fce_tb.sv`, `model/fce_model.sv`,
`model/fce_partition_ref.sv`) is locked for the release. The work went as follows.

- Release 2.0.1's patches were folded into `rtl/`, `tb/`, `model/` and the bench notes, equal to
  its patched tree ([runs/fold-2.0.1.rst](runs/fold-2.0.1.rst)), and `signoff lock` passes.
- The FLUSH fault is fixed: a pulse that reaches a partition while `flush_busy` is high, its last
  cycle included, is ignored. Its case (`+late_flush_pulse`) runs in the `flush` run of both
  levels, since sign-off allows twelve runs and the plan's thirteenth would fail its design check
  (design review, Y1). The twelve runs of commit b615a16 keep their tests and `hclk` drift.
- `clk` is 6.666 ns in both design descriptions and SDCs, and both configurations hold
  `period_clk_ns` to 6.666 ns and the top to 600 M fails/s.
- A placed trial at 6.666 ns gave the worst path of each class at both levels
  ([runs/trial-3.0.rst](runs/trial-3.0.rst)). The partition placed at +0.091 ns and the top at
  -0.064 ns, and after routing only `rpt_ready` fell short (-0.159 ns in the flow's timing). The
  partition's global route left 67 gcell edges with more wires than free tracks.
- Two changes at the cause followed. `rpt_ready` now selects between next states computed for
  both of its values, at a kit `mux2` in front of each drain register it steers, with its hold
  delay on the port's own net (placed +0.960 ns, +0.239 ns against the neighbors' clock). The
  partition's strips beside its stacked macros carry no cells, so the nets that cross the macros
  route (67 edges short of free tracks to none).
- RTL freeze is at commit dceb66a (partition +0.051 ns and top +0.085 ns at placement). One later
  change, 1662f1c, took out a ring pop of the drain that no state reaches, for a reason from
  sign-off's coverage report.
- The top's clock root chain, port hold margins and one layer table were set again for the
  shorter cycle, so that the latest sink, the interface check and the RC check pass. The
  fast-corner gap between the partitions' and the top's clock arrivals measured 0.002 ns, so the
  lanes lost their 0.4 ns of extra hold delay (W3).
- Spare groups stand by the registers that an ECO taps (K2), and `main` builds 3.0 only. Releases
  2.0 and 2.0.1 rebuild from their release commits; 2.0.1 was rebuilt once beside a lock of its
  own, gave SIGNOFF PASS with the release bars and matched its 27 checksums
  ([runs/rebuild-2.0.1.rst](runs/rebuild-2.0.1.rst)).

| target (specification) | limit | measured | from |
|---|---|---|---|
| `clk` period at the slow corner | 6.666 ns for the 150 MHz grade (7.5 ns in the locked limits) | 6.666 ns at both levels | goals `period_clk_ns`, runs `signoff-24` and `signoff-25` in the release run |
| fail rate, `FIGURE fails_per_cycle` | at least 600 M fails/s (532 locked) | 4.000 a cycle, 600.06 M fails/s | bench and goals, release run |
| fail pins to record update | at most 6 cycles | 5 cycles | `scripts/check_latency` at commit 05870f5 |
| update seen by the next fail | one cycle later | yes, back-to-back fails give one record | `scripts/check_latency` at commit 05870f5 |
| FLUSH during the last busy cycle | ignored | ignored; the case runs in the `flush` run of both levels | bench, release run |
| `DRAINED` after a flush, `INIT` | as specified | as specified in the twelve runs | bench runs `flush`, `resets` and `regs`, release run |
| port behaviour | that of release 2.0.1, cycle for cycle | the locked bench passes at both levels; 744 of 744 runs at twelve clock pairs | release run, `make bench-clocks` at 05870f5 |
| setup at the slow corner (5% OCV, uncertainty) | no violation | +0.174 ns partition, +0.206 ns top | release run |
| hold at the slow and fast corners | no violation | +0.071 ns partition, +0.086 ns top (both at the fast corner) | release run |
| flat setup and hold across both levels | no violation | +0.153 ns setup, +0.070 ns hold, both modes and corners | `scripts/check_flat_timing`, release run |
| partition timing models against flat timing | within 0.05 ns | within 0.012 ns at every corner (largest 0.0120 ns, hold at the slow corner on `u_cluster1/cfg_enable`) | `make handoff-check` after the release run |
| clk insertion and skew, every sink, spare flops included | at most 5.1 ns and 0.7 ns | 4.514 to 5.027 ns, skew 0.512 ns; 180 spare flops at 4.702 to 5.006 ns | `scripts/check_clock`, release run |
| port registers against the neighbors' 5.1 ns | 4.9 to 5.1 ns | lanes 4.942 to 5.027 ns, `rpt_ready` and report stream 4.927 to 4.994 ns | `scripts/check_clock`, release run |
| ports timed against the neighbors' clock | no violation, `rpt_ready` at least +0.2 ns | lanes +0.289, `rpt_ready` +0.239, report stream +0.688 ns (setup, slow); +0.056 ns worst hold (report stream, fast) | `scripts/check_interface`, release run |
| static IR drop | 1.0% partition, 1.5% top | 0.04% partition, 0.23% top | release run |
| layer R and C before routing against extraction | within 5% per layer | within 4.5% on every layer of both levels | `scripts/check_rc`, release run |
| stage margins | no endpoint that met its margin fails after routing | none fails (margins 0.50, 0.30 and 0.10 ns) | `scripts/check_stage_margin`, release run |
| starting utilization, partition | about 52% | 53.1% with the spare cells, 51.8% without | `scripts/check_utilization`, release run |
| channels between partitions | at most 40 um | 40.00 um | `scripts/check_utilization`, release run |
| outline, pins and pin order, macro places, power grid | release 2.0's | as release 2.0 | `scripts/check_floorplan`, release run |
| scan chains | at most 700 flops, none mixing clocks | 618 to 619 (partition), 604 to 605 and 103 (top), every spare flop on a chain of its clock | `scripts/check_scan`, release run |
| clock gating, full scan | as specified | pass | `structure` and `equiv` of the release run |
| spare cells | 2 to 4% of each level's logic cells | partition 640 (3.15% of the layout's logic cells), top 384 (2.50%) | `scripts/check_utilization`, release run |
| spare groups by the registers an ECO taps | beside them | `regs` 10 and 35 um from the nearest register, `rdata` 10 to 27 um, `bridge` 6 to 14 um | `reports/spare_distances.tsv` of run `route-18` |
| partition cells, `HOT_ENTRIES` = 8 | about 18,000 (ceiling 36,000) | 18,830 logic cells (sign-off's), 25,942 placed | release run |
| top cells | about 11,000 (ceiling 22,000) | 14,281 logic cells (sign-off's), 22,760 placed | release run |
| global route | no overflow | no gcell edge short of free tracks; over the adjusted capacity 3,567 (partition) and 475 (top), see below | runs `route-17` and `route-18` |
| DRC, antenna and LVS | clean, no waiver | clean at both levels, 0 router violations | release run |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS with the release bars at both levels | release run |

Figures come from the release run `release-3.0` at commit 05870f5 unless the row names another
run. Sign-off's `logic_cells` is the synthesized netlist less its buffers and ties;
`scripts/check_utilization` counts the routed layout less buffers, delay cells, ties, physical
cells and spare cells, which is larger because timing repair added inverters and remapped gates.

The run records are in [runs/](runs), with one row per run in [runs/runs.csv](runs/runs.csv) and
the sign-off figures, as `signoff run --record` writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- Release 3.0 at 6.666 ns: both levels signed off with the release bars in the release run, every
  project script passing on the top, and the hand-off of 3.0 with its checksums.
- Specification, interface, integration and hand-off notes at 6.666 ns, the design review with
  the release 3.0 findings W2 to W5, X1, X2, K2 and Y1 and the run that covers each, and the
  release note with 3.0 beside 2.0.1.
- Murphi models of the store pipeline and the bridge (`make model`, in CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels with `DRAINED`, `INIT` and the FLUSH fix, and the locked testbench
  of twelve runs, which check every record and counter read against a cycle-level reference
  ([tb/README.rst](tb/README.rst)). `make bench-clocks` passed all 744 runs at twelve pairs of
  clock periods at commit 05870f5. Coverage and the default mutant draw pass at both levels.
- `scripts/check_parity` on the 3.0 RTL at 6.666 and 7.5 ns and on the synthesized and final
  netlists of both levels at 6.666 ns: all ten runs passed on the release's layout.
- The placed trial of every path class, the two changes for speed with their gains, and the RTL
  freeze ([runs/trial-3.0.rst](runs/trial-3.0.rst)).
- Layout of both levels to GDS by `make`, with the released outline, pins, macro places and power
  grid, the partition's strips kept free for the nets that cross its macros, spare groups by the
  registers an ECO taps, and a clock tree whose latest sink is under 5.1 ns.
- The partition's timing models on sign-off's parasitics, one corner a session, within 0.012 ns
  of flat timing.
- The ECO machinery pointed at 3.0: the release check, a change's configuration with `[frozen]`,
  the metal-only stage and the spare checks ([tools/README.rst](tools/README.rst), specification
  section *A next change*), and a timing ECO stage for either routed level.
- The rebuild of release 2.0.1 beside its own lock ([runs/rebuild-2.0.1.rst](runs/rebuild-2.0.1.rst)).

Open and listed misses:

- The pending list is empty. No path class was left short of 6.666 ns.
- Branch coverage of the top is 288 of 291 (98.97%) against 290 of 293 (98.98%) at commit b615a16.
  The three branches left uncovered are the same ones, and the drain's rewrite for `rpt_ready`
  has two fewer covered branches, so the share is 0.007 points lower. Line coverage is 889 of
  891 against 885 of 887, and the partition's is unchanged (632 of 634, 173 of 175).
- Global route ends with gcells over the adjusted capacity at both levels: 3,567 in the partition
  and 475 at the top (3,779 and 504 in release 2.0). No gcell edge is short of free tracks, and
  detailed routing is clean. The partition's hotspots lie in the strips beside M0, M1 and M2 and
  over those macros: about 290 nets cross M1 and M2 and about 240 cross M0, and the macros leave
  them only TopMetal1 and the gaps in Metal4 between their supply pins. The top's lie under the
  partitions' pin rows, where every partition's 125 pins meet the spine's vertical wires.
- Mutant draws of seeds 0 to 2 ran on the 3.0 RTL at both levels and all pass
  ([runs/mutant-draws.rst](runs/mutant-draws.rst), section *Draws on release 3.0*). One
  survivor of the partition's seed 2, the age bit that a merge write into the lower entry sets
  (`fce_hot_array` 545), is not argued, and the locked bench has no case for it. Seeds 3 to 7
  were not run on 3.0.

Weaknesses found by probes and reasoning, not covered by a failing check:

- Margins are small in places: the latest `clk` sink at 5.027 ns (limit 5.1), `rpt_ready` at
  +0.239 ns against the neighbors' clock (target +0.2), the report outputs' hold at the fast
  corner at +0.056 ns against a DMA flop at the late end of its range, and flat setup at
  +0.153 ns. The `rpt_ready` figure moved by up to 0.15 ns between layouts that differed only in
  the top's clock and spare cells.
- The survivors of the default draws are argued in [tb/README.rst](tb/README.rst) by reading the
  RTL (A1 to A6 and A12), since the sign-off's proofs did not settle them.
  The bench is locked, so none could get a new case in this release.
- The cycle-level reference was written from the specification, and where the text was open,
  the wording follows what the RTL did, so a behaviour that the two share is not questioned by
  it. It holds the design's hot array of 8 entries and leaves STATUS and `DRAIN_HWM` to the other
  checks.
- The layer tables are fitted to layouts made with them; the top's TopMetal1 was refitted to the
  first 3.0 layout.
- The partition timing models agree with flat timing because both read sign-off's extraction.
  Which extraction is nearer the silicon was not judged.
- The metal-only change stage of `tools/change.mk` has not run on 3.0, since no change exists.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the set-up check and a set-up for a new level, both Murphi models, the function checks of both levels through `signoff` (lock, design, bench, coverage, mutants), the partition through global placement, the equivalence check of that netlist, the early sign-off of every level and the floorplan check |
| `make model` | both Murphi models (needs Debian's `rumur`) |
| `make tech`, `make tech-check`, `make tech-new` | the technology set-up from the kit, its check against the kit, and a set-up with a new level |
| `make synth`, `make place` | synthesis and placement of both levels, the spare cells with it |
| `make route-cluster gds-cluster route-fce gds-fce` | clock trees, routing, fill, timing views and GDS of both levels |
| `make LEVEL/reports/STAGE.classes.tsv`, `make path-classes` | the worst setup path of each path class of a level at a saved stage |
| `make eco-cluster`, `make eco-fce` | the timing ECO of a routed level, with its products in `build/LEVEL/eco/` |
| `make cluster-timing-views` | the partition's timing models on sign-off's parasitics, after its sign-off |
| `make equivalence` | the equivalence check of the partition's last CI netlist, and that only spare flops go unread |
| `make signoff` | the whole sign-off of the partition and the top, the partition's timing models between them, and the project's sign-off scripts on the top (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff HANDOFF_RUN=run` | the hand-off views, the spare tables, the manifest against release 2.0.1 and the layout checksums in `build/handoff/` |
| `make handoff-check` | the partition's timing models against flat timing |
| `make release-check` | a rebuilt release 3.0 against its release checksums, before a metal-only change starts from it |
| `make change-config`, `make spares-change-case` | the start of a metal-only change on 3.0's routed top, and the spare table's check ([tools/README.rst](tools/README.rst)) |
| `make bench-clocks` | the bench's runs at many pairs of clock periods, in both simulators |
| `scripts/check_parity` | the parity case on the RTL at 6.666 and 7.5 ns and on the four netlists of gate simulation |
| `scripts/check_latency` | fail-to-record latency of partition 0 |
| `make readme-pictures` | the pictures of this README |

CI runs `.ci/run`, which installs what the build needs and calls `make ci`.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and `patch`. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which step each one runs
are listed in [tools/README.rst](tools/README.rst). Releases 2.0 and 2.0.1 rebuild from their own
commits, and 1.0 and 1.1 from theirs, as the release note says.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench, reference model, Murphi models |
| tests/ | the latency bench, test inputs in tests/cases/ |
| constraints/ | SDC of each level |
| flow/ | technology set-up, layout scripts and the hand-off's scripts |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configurations, the specification's locked limits, pending rows |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review, integration and hand-off notes, release note |
