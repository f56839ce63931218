First synthesis and the size of the hot array
=============================================

We synthesized both levels for the first time on 20 December, from the RTL of commit ccc1ec9.
Both runs used ``make synth``
at the slow corner (1.08 V, 125 C) with the clock at 7.5 ns, and the partition had its planned
eight hot entries. We then synthesized the partition alone with ``HOT_ENTRIES`` from 6 to 12
(``make synth-cluster CLUSTER_PARAMETERS=HOT_ENTRIES=N``) to see which size comes nearest the
18,000 cells of the plan.

Cell counts
-----------

Cells are the standard cells, and logic cells leave out buffers and ties, as sign-off counts
them against the planned size. The SRAMs and the top's four partitions are not counted.

===========  ==========  ======  ===========  =======  =========  ============  ===========
Level        Plan        Cells   Logic cells  Buffers  Registers  Area um2      Logic/plan
===========  ==========  ======  ===========  =======  =========  ============  ===========
fce_cluster  18,000      19,184  18,400       782      2,433      666,913       +2.2%
fce          11,000      15,555  14,313       1,240    3,101      462,527       +30%
===========  ==========  ======  ===========  =======  =========  ============  ===========

The areas include the SRAMs at 96,267 um2 each, so the partition's own cells take 281,847 um2
and the top's 269,994 um2.

The top is 30% over its estimate. Its registers are 933 in the statistics counters, 871 in the
spine queues and the arbiter, 698 in the registers block (640 of them are the lanes' select
fields), 366 in the drain, 97 in the bridge and 132 in the four lanes. The estimate of the design
review counted about 2,250 flops and 7,300 other cells, and we have 3,101 flops and about 11,200
other cells, most of them the 32-to-1 selects of the permutation and the counters' incrementers.
That is still well inside the sign-off ceiling (22,000 cells), but the spine's area should be
checked against it at the first placement of the top.

Hot array size
--------------

============  ======  ===========  =========  ==========  =====================
HOT_ENTRIES   Cells   Logic cells  Registers  Area um2    Slack by the estimate
============  ======  ===========  =========  ==========  =====================
6             17,348  16,595       2,288      642,708     0.11 ns
7             18,116  17,300       2,360      653,492     0.02 ns
8             19,184  18,400       2,433      666,913     0.14 ns
9             20,212  19,578       2,507      679,125     0.04 ns
10            21,374  20,689       2,582      692,373     0.04 ns
11            22,388  21,671       2,658      704,651     0.08 ns
12            23,257  22,416       2,735      718,009     0.07 ns
============  ======  ===========  =========  ==========  =====================

Each entry adds 700 to 1,200 logic cells (about 1,000) and 72 to 77 registers. Eight entries come nearest the
plan by sign-off's count (18,400, 2.2% over), while seven would come nearest by all cells
(18,116). We keep the planned eight: it is the nearest by the figure that sign-off judges, and
seven would leave only 0.02 ns in the estimate.

Timing
------

Every size met 7.5 ns. The slack above is synthesis' own estimate of the layout (wires from the
set-up's layer RC, a clock tree and port buffers). With ideal clocks and fan-out wires before any
repair, the worst slack was 0.214 ns in the partition and 1.151 ns in the top, with no negative
total.

===========  ======================================================================  =======
Level        Latest path by the estimate                                             Slack
===========  ======================================================================  =======
fce_cluster  ``u_hot.entry_valid[5]`` to ``u_queue.used[2]``                          0.14 ns
fce          ``u_cluster3/rpt_valid`` to ``u_arbiter.g_queue[1].u_queue.ready_q``     0.23 ns
===========  ======================================================================  =======

The top's latest path starts at a partition output, which synthesis times from 0.4 of the period
because the partition is a black box without a timing view there. The partition drives that pin
from a flop, so the path has more slack than shown.

What else the runs showed
-------------------------

* The instantiated clock gates stay as written (29 in the partition, 66 in the top) although the
  kit's Liberty bars the cell, which is what we want.
* In the top, a choice in front of an asynchronous clear, or in front of the first register of
  what may be a synchronizer, is built of gates. That is the reset bypass of the reset
  synchronizers or a select before a synchronizer. In functional mode ``test_mode`` is held at 0,
  so it cannot glitch there, but the RTL could place a multiplexer cell in that wrapper.
* The equivalence check proved the partition netlist equal to its RTL, both as synthesized and
  after placement with the scan chains stitched.

Not checked
-----------

The netlists have not been simulated yet. The bench passed on the RTL of both levels, and the
gate simulation of sign-off comes with the routed layouts.
