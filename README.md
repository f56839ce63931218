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

**Main: the store control is repaired and laid out again; the release bars are not yet met.**
Release 3.0 dropped fails with `rpt_ready` high in single-lane patterns that the requirements
allow (design review, Z1): a victim that waited a cycle for its port could not be made up,
because a second victim start in the first one's set was refused. Main lets two victims start
in one set on different ways, which keeps the victim buffer at two victims or fewer while every
eviction finds a report credit. The work, from commit d08f8eb to the last commit:

- RTL: the second candidate counts the way the first takes in its set as taken (d08f8eb), and is
  planned for each way the first may take, so that the first's late decision only selects
  (592dd4e, proved equivalent to d08f8eb's scheduler at every register and output).
- Testbench: the issue's 25-fail case in the `store` run and its 3,000-cycle stream in the
  `workload` run, alone and beside hot hits on lanes 1 to 3; `FIGURE fails_per_cycle` covers
  both windows. Both runs fail on release 3.0's RTL (DROPPED0 1, and 330 of 3,000) and pass now.
  The reference model follows the repaired control.
- `make model` adds an exhaustive search of the victim scheduling (up to four sets, every C4
  outcome): no drop and at most two victims held, and three held with the old rule.
- Specification, interface and integration notes at 6.666 ns, with the repaired store control
  and the rules that had been left open.
- Layout: the new netlist, placed from scratch, left 129 to 2,943 gcell edges short of free
  tracks over M0. The partition's pins now stand where release 3.0 placed them and its registers
  start placement from their places there; its routed setup is repaired to 0.20 ns; the top keeps
  the nets between synchronizer stages from repair ([runs/route-19.rst](runs/route-19.rst)).

`make signoff SIGNOFF_FLAGS=--record` on the layout of the working tree at commit 1172256 with
the settings of the last commit (runs `route-23` and `route-24`, sign-off `signoff-28` and
`signoff-29`) gave SIGNOFF PASS at both levels without the release bars. `scripts/check_clock`
fails: the top's port registers arrive at 4.842 to 4.952 ns against the 4.9 to 5.1 ns window,
since the top's clock trim was aimed 0.06 ns earlier after the run before had put them at up to
5.105 ns, and the partitions' earliest sinks (4.299 ns) leave 0.032 ns of the 0.7 ns skew limit.
The other script results are in the table. The release bars (`--release`) were not run, and no
hand-off was made from this layout. CI (`.ci/run`, clean clone, empty HOME) passed at commit
1172256 in 726 s; the commits after it change documents, records and two settings.

**Release 3.0** remains the last signed-off release: the release run `release-3.0` at commit
05870f5 gave SIGNOFF PASS with the release bars at both levels, and its hand-off and checksums
are at commit 38b78ad ([doc/release.rst](doc/release.rst),
[runs/release-3.0.rst](runs/release-3.0.rst)). It has the drop fault above. The integration and
hand-off notes describe release 3.0's layout. `make release-check` and the metal-only change
stage of `tools/change.mk` compare a rebuild against release 3.0's checksums, so they run at
commit 38b78ad, where the build is release 3.0's; on main they are outside `make signoff` and
CI and would report the new layout as different.

| target (specification) | limit | main, runs `signoff-28` and `signoff-29` | release 3.0 |
|---|---|---|---|
| `clk` period at the slow corner | 6.666 ns (7.5 ns locked) | 6.666 ns at both levels | 6.666 ns |
| fail rate, `FIGURE fails_per_cycle` | at least 600 M fails/s | 4.000 a cycle over both workload windows, 600.06 M fails/s | 4.000, random window only |
| no drop with `rpt_ready` high, one lane busy | no drop | 0 of 25 and 0 of 3,000 (store and workload runs) | 1 of 25, 330 of 3,000 |
| victims held at one displacement a cycle | the buffer's 4 | at most 2 (`make model` search, up to four sets) | 3 and more, drops |
| bench | twelve runs pass | pass at both levels; 744 of 744 in `make bench-clocks` at aa919d0 | pass |
| setup at the slow corner | no violation | +0.190 ns partition, +0.171 ns top | +0.174, +0.206 ns |
| hold | no violation | +0.072 ns partition, +0.075 ns top | +0.071, +0.086 ns |
| flat setup and hold | no violation | +0.076 ns setup, +0.058 ns hold | +0.153, +0.070 ns |
| clk insertion and skew | at most 5.1 ns and 0.7 ns | 4.299 to 4.968 ns, skew 0.668 ns | 4.514 to 5.027 ns, 0.512 ns |
| port registers against the neighbours' 5.1 ns | 4.9 to 5.1 ns | **miss**: lanes 4.857 to 4.952 ns, `rpt_ready` 4.842 to 4.952 ns, report stream 4.915 to 4.952 ns | within |
| ports against the neighbours' clock | `rpt_ready` at least +0.2 ns | **miss**: `rpt_ready` +0.120 ns; lanes +0.284, report stream +0.663 ns; worst hold +0.101 ns | +0.239 ns |
| layer C before routing against extraction | within 5% | **miss**: partition Metal3 12.6%, Metal4 9.4%, Metal5 10.8% | within 4.5% |
| stage margins, utilization, floorplan, scan, x-propagation, technology set-up | as specified | pass | pass |
| spare cells | 2 to 4% | partition 640 (3.12%), top 384 (2.47%) | 3.15%, 2.50% |
| global route | no short edge | none; 4,039 (partition) and 379 (top) gcells over the adjusted capacity in `route-20`/`route-22` | 3,567 and 475 |
| DRC, LVS | clean | clean at both levels | clean |
| sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS at both levels without `--release`; release bars not run | PASS with release bars |

Main's figures come from `make signoff SIGNOFF_FLAGS=--record` on the working tree of commit
1172256 with the two settings of the commit after it (partition `setup_margin_routed` 0.20,
top `top_clock_target` 4.90); the run record is [runs/route-19.rst](runs/route-19.rst), whose
last section gives the run before it.

The run records are in [runs/](runs), with one row per run in [runs/runs.csv](runs/runs.csv) and
the sign-off figures, as `signoff run --record` writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- The store control repair: RTL, reference, both cases in the bench, the scheduling search in
  `make model`, documents, and both levels laid out and signed off without the release bars.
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

- Main does not meet the release bars: `scripts/check_clock` and `scripts/check_interface` miss
  (the top's port registers 0.04 to 0.06 ns early; `rpt_ready` +0.120 ns against +0.2), and
  `scripts/check_rc` misses (the partition's layer tables, fitted to release 3.0, are 9 to 13%
  low in capacitance on Metal3 to Metal5 for the denser new routing). The next steps are a refit
  of those tables, then the top's clock aim between 4.90 and 4.96 ns within the 0.7 ns skew left
  by the partitions' earlier sinks, then the release run and a hand-off.
- Partition mutant 102 of sign-off's default draw (`second_takes_if[h][1]` inverted) survives.
  Made for h = 0 the bench catches it, for h = 2 it cannot act; for h = 1 it survived the twelve
  runs and a random two-set stream, and it is neither caught nor argued.
- In the issue's 25-fail case, fail 23 does not hit: its record was evicted before it, in the RTL
  and in the reference alike, so four of the five repeats are promoted.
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
