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

![Top level of main, layout of run route-33](doc/images/fce_routed.png)

The picture is the routed top of main with its supply straps hidden (`make readme-pictures` on
the layout of run `route-33`, commit 9846730). The four partitions stand in a row over the
spine, and the drain macros under the third and fourth. The routed partition (run `route-25`)
is [doc/images/fce_cluster_routed.png](doc/images/fce_cluster_routed.png). The spare cells of
both levels are marked over the global-route overflow in
[doc/images/fce_spine_congestion.png](doc/images/fce_spine_congestion.png) and
[doc/images/fce_cluster_congestion.png](doc/images/fce_cluster_congestion.png), and over the
placement in [doc/images/fce_spares.png](doc/images/fce_spares.png) and
[doc/images/fce_cluster_spares.png](doc/images/fce_cluster_spares.png).

## Status

**Release 3.1 (commit 27195cb, checksums at the commit that records them): the store control is
repaired, and both levels are laid out again and signed off with the release bars, every project
script passing, and handed off.**

Release 3.0 dropped fails with `rpt_ready` high in single-lane patterns that the requirements
allow (design review, Z1): a victim that waited a cycle for its port could not be made up,
because a second victim start in the first one's set was refused. Main lets two victims start
in one set on different ways, which keeps the victim buffer at two victims or fewer while every
eviction finds a report credit. The work, from commit d08f8eb to the last commit:

- RTL: the second candidate counts the way the first takes in its set as taken (d08f8eb), and is
  planned for each way the first may take, so that the first's late decision only selects
  (592dd4e, proved equivalent to d08f8eb's scheduler at every register and output).
- Testbench: a 25-fail burst in the `store` run and a 3,000-cycle stream of period 9 in the
  `workload` run, alone and beside hot hits on lanes 1 to 3; `FIGURE fails_per_cycle` covers
  both windows. Both runs fail on release 3.0's RTL (DROPPED0 1, and 330 of 3,000) and pass now.
  A directed case in the `store` run catches partition mutant 102 of sign-off's default draw
  (c23e9b6). The reference model follows the repaired control.
- `make model` adds an exhaustive search of the victim scheduling (up to four sets, every C4
  outcome): no drop and at most two victims held, and three held with the old rule.
- Specification, interface and integration notes at 6.666 ns, with the repaired store control
  and the rules that had been left open.
- Layout: the partition's pins stand where release 3.0 placed them and its registers start
  placement from their places there (design review, Z2); its layer tables are fitted to the new,
  denser routing (Z4); the top keeps the nets between synchronizer stages from repair (Z3) and
  trims its clock again on routed wires, so that its port registers land inside the neighbours'
  window (Z5). The run records are [runs/route-19.rst](runs/route-19.rst) and
  [runs/route-25.rst](runs/route-25.rst).

`make signoff SIGNOFF_FLAGS=--record` at commit 9846730 (layout runs `route-25` and `route-33`,
sign-off runs `signoff-30` and `signoff-31`) gave SIGNOFF PASS at both levels, and every project
script passed on the top. The release run `release-3.1`, a fresh clone of 27195cb with an empty
build folder running `make signoff SIGNOFF_FLAGS=--release`, rebuilt the same layout and gave
SIGNOFF PASS with the release bars at both levels and every script passing (30 min 46 s). The
clone had no lock folder beside it, so `lock` was not applicable there; it passed at both levels
on the working tree of the same commit. `make handoff HANDOFF_RUN=release-3.1` and `make
handoff-check` followed; the checksums are [runs/release-3.1.manifest.tsv](runs/release-3.1.manifest.tsv)
and [runs/release-3.1.layout.tsv](runs/release-3.1.layout.tsv), and the record is
[runs/release-3.1.rst](runs/release-3.1.rst). `make release-check` on main matches the rebuilt
layout with them (12 files equal release 3.1). CI (`.ci/run`, clean clone, empty HOME)
passed at commit fc9975c in 771 s; the commit after it changes documents only.

**Release 3.0** (release run `release-3.0` at commit 05870f5, hand-off and checksums at commit
38b78ad) has the drop fault above and is replaced by 3.1 ([doc/release.rst](doc/release.rst)).
The integration notes give release 3.1's clock and port figures. `make release-check` and the
metal-only change stage of `tools/change.mk` now compare a rebuild against release 3.1's
checksums; they are outside `make signoff` and CI. At commit 38b78ad they run against 3.0.

| target (specification) | limit | release 3.1, runs `signoff-30`, `signoff-31` and `release-3.1` | release 3.0 |
|---|---|---|---|
| `clk` period at the slow corner | 6.666 ns (7.5 ns locked) | 6.666 ns at both levels | 6.666 ns |
| fail rate, `FIGURE fails_per_cycle` | at least 600 M fails/s | 4.000 a cycle over both workload windows, 600.06 M fails/s | 4.000, random window only |
| no drop with `rpt_ready` high, one lane busy | no drop | 0 of 25 and 0 of 3,000 (store and workload runs) | 1 of 25, 330 of 3,000 |
| victims held at one displacement a cycle | the buffer's 4 | at most 2 (`make model` search, up to four sets) | 3 and more, drops |
| bench | twelve runs pass | pass at both levels; 744 of 744 in `make bench-clocks` at 27195cb | pass |
| setup at the slow corner | no violation | +0.172 ns partition, +0.168 ns top | +0.174, +0.206 ns |
| hold | no violation | +0.059 ns partition, +0.113 ns top | +0.071, +0.086 ns |
| flat setup and hold | no violation | +0.084 ns setup, +0.024 ns hold | +0.153, +0.070 ns |
| clk insertion and skew | at most 5.1 ns and 0.7 ns | 4.513 to 5.069 ns, skew 0.556 ns | 4.514 to 5.027 ns, 0.512 ns |
| port registers against the neighbours' 5.1 ns | 4.9 to 5.1 ns | lanes 4.992 to 5.034 ns, `rpt_ready` and report stream 4.998 to 5.043 ns | within |
| ports against the neighbours' clock | `rpt_ready` at least +0.2 ns | `rpt_ready` +0.251 ns; worst hold +0.116 ns (report stream, fast) | +0.239 ns |
| layer C before routing against extraction | within 5% | partition within 1.9%, top within 3.0% | within 4.5% |
| stage margins, utilization, floorplan, scan, x-propagation, technology set-up | as specified | pass | pass |
| spare cells | 2 to 4% | partition 640 (3.12%), top 384 (2.47%) | 3.15%, 2.50% |
| global route | no short edge | none; 3,500 (partition) and 387 (top) gcells over the adjusted capacity | 3,567 and 475 |
| DRC, LVS | clean | clean at both levels | clean |
| sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS at both levels with the release bars (`release-3.1`) | PASS with release bars |

Release 3.1's figures come from the sign-off runs `signoff-30` and `signoff-31` on the layout of
commit 9846730, recorded in [runs/route-25.rst](runs/route-25.rst); the release run
`release-3.1` at commit 27195cb gave the same figures. The run records are in
[runs/](runs), with one row per run in [runs/runs.csv](runs/runs.csv) and the sign-off figures,
as `signoff run --record` writes them, in [runs/signoff.csv](runs/signoff.csv).

## What is closed and what is open

Closed:

- The store control repair: RTL, reference, both cases in the bench, the scheduling search in
  `make model`, documents, and both levels laid out and signed off with every project script
  passing (runs `signoff-30` and `signoff-31`), then the release run `release-3.1` with the
  release bars and the hand-off of 3.1 with its checksums.
- The partition's layer tables refitted to the new routing, and the top's clock placed inside the
  neighbours' window by a second trim on routed wires ([runs/route-25.rst](runs/route-25.rst)).
- Release 3.0 at 6.666 ns: both levels signed off with the release bars in the release run, every
  project script passing on the top, and the hand-off of 3.0 with its checksums.
- Specification, interface, integration and hand-off notes at 6.666 ns, the design review with
  the findings W2 to W5, X1, X2, K2, Y1 and Z1 to Z5 and the run that covers each, and the
  release note with 3.1 beside 3.0.
- Murphi models of the store pipeline and the bridge (`make model`, in CI): no error, with
  counterexamples for each bypass rule taken out.
- Full-size RTL of both levels with `DRAINED`, `INIT`, the FLUSH fix and the store control
  repair, and the testbench of twelve runs, which check every record and counter read against a
  cycle-level reference ([tb/README.rst](tb/README.rst)). `make bench-clocks` passed all 744 runs
  at twelve pairs of clock periods at commit 27195cb. Coverage and the default mutant draw pass
  at both levels.
- `scripts/check_parity` on the 3.1 RTL at 6.666 and 7.5 ns and on the synthesized and final
  netlists of both levels at 6.666 ns, and `scripts/check_latency` (5 cycles): all passed on
  release 3.1's layout.
- The placed trial of every path class, the two changes for speed with their gains, and the RTL
  freeze ([runs/trial-3.0.rst](runs/trial-3.0.rst)).
- Layout of both levels to GDS by `make`, with the released outline, pins, macro places and power
  grid, the partition's strips kept free for the nets that cross its macros, spare groups by the
  registers an ECO taps, and a clock tree whose latest sink is under 5.1 ns.
- The partition's timing models on sign-off's parasitics, one corner a session, within 0.008 ns
  of flat timing in release 3.1.
- The ECO machinery pointed at 3.1: the release check, a change's configuration with `[frozen]`,
  the metal-only stage and the spare checks ([tools/README.rst](tools/README.rst), specification
  section *A next change*), and a timing ECO stage for either routed level.
- The rebuild of release 2.0.1 beside its own lock ([runs/rebuild-2.0.1.rst](runs/rebuild-2.0.1.rst)).

Open and listed misses:

- Partition mutant 102 of sign-off's default draw survives. Sign-off makes the change in the
  logic of `evict_now`, which the constant does not reach, so it is argued (A14 in
  [tb/README.rst](tb/README.rst)); made in the scheduler's plan, where it can act, it is caught
  by a case of the `store` run.
- Top mutant 103 of sign-off's default draw (`!evict_way` stuck at 1 in the displaced victim's
  plan, in the logic of `candidate_go`) survives in run `signoff-31`. Its mutated netlist puts
  the change in the plan for the head victim taking no way, where it cannot act (A15 in
  [tb/README.rst](tb/README.rst)). The same change in the plan for the head taking way 1 can act,
  and only partition 0 reaches that state in the bench, so a draw that placed it in partitions 1
  to 3 would survive; no case covers them yet.
- In the 25-fail burst of the `store` run, fail 23 does not hit: its record was evicted before it, in the RTL
  and in the reference alike, so four of the five repeats are promoted.
- The pending list is empty. No path class was left short of 6.666 ns.
- Branch coverage in release 3.1 (runs `signoff-30` and `signoff-31`) is 203 of 206 in the
  partition and 318 of 322 at the top, and line coverage 666 of 668 and 923 of 925. The branches
  left uncovered are `fce_hot_array` 711, `fce_store` 100 (a saturated fail count) and
  `fce_store` 456 (the head victim's way choice when the port of `evict_way` is busy, which A11 of
  the bench notes shows cannot happen), and at the top also `fce_stats` 61.
- Global route ends with gcells over the adjusted capacity at both levels: 3,500 in the partition
  and 387 at the top in release 3.1 (3,567 and 475 in release 3.0). No gcell edge is short of free tracks, and
  detailed routing is clean. The partition's hotspots lie in the strips beside M0, M1 and M2 and
  over those macros: about 290 nets cross M1 and M2 and about 240 cross M0, and the macros leave
  them only TopMetal1 and the gaps in Metal4 between their supply pins. The top's lie under the
  partitions' pin rows, where every partition's 125 pins meet the spine's vertical wires.
- Mutant draws of seeds 0 to 2 ran on the 3.0 RTL at both levels and all pass
  ([runs/mutant-draws.rst](runs/mutant-draws.rst), section *Draws on release 3.0*). One
  survivor of the partition's seed 2, the age bit that a merge write into the lower entry sets
  (`fce_hot_array` 545), is not argued, and the bench has no case for it. Seeds 3 to 7
  were not run on 3.0. On the 3.1 RTL only the default draw of each level ran (in sign-off).

Weaknesses found by probes and reasoning, not covered by a failing check:

- Margins are small in places. In release 3.1 the latest `clk` sink is at 5.069 ns (limit 5.1),
  `rpt_ready` at +0.251 ns against the neighbors' clock (target +0.2), flat hold at the fast
  corner at +0.024 ns inside the partition (victim registers to the store macro `u_way0_hi`),
  and the report outputs' hold against the neighbours at +0.116 ns. The window for the top's
  earliest register is about 0.04 ns wide, and the trim steps on routed wires are about 0.01 to
  0.04 ns, so a new layout can land outside it; the clock and interface scripts then fail.
- The partitions' clock pins moved by up to 0.08 ns between layouts with the same branch cell,
  because the long branch nets route differently; their trim is made at the tree stage only.
- The survivors of the default draws are argued in [tb/README.rst](tb/README.rst) by reading the
  RTL (A1 to A15), since the sign-off's proofs did not settle them.
- The cycle-level reference was written from the specification, and where the text was open,
  the wording follows what the RTL did, so a behaviour that the two share is not questioned by
  it. It holds the design's hot array of 8 entries and leaves STATUS and `DRAIN_HWM` to the other
  checks.
- The layer tables are fitted to layouts made with them; the partition's to route-23 alone, and
  the top's TopMetal1 to the first 3.0 layout.
- The partition timing models agree with flat timing because both read sign-off's extraction.
  Which extraction is nearer the silicon was not judged.
- The metal-only change stage of `tools/change.mk` has not run on 3.0 or 3.1, since no change exists.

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
| `make handoff HANDOFF_RUN=run` | the hand-off views, the spare tables, the manifest against release 3.0 and the layout checksums in `build/handoff/` |
| `make handoff-check` | the partition's timing models against flat timing |
| `make release-check` | a rebuilt release 3.1 against its release checksums, before a metal-only change starts from it |
| `make change-config`, `make spares-change-case` | the start of a metal-only change on 3.1's routed top, and the spare table's check ([tools/README.rst](tools/README.rst)) |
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
