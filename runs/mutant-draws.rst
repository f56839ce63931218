Mutant draws before and after the bench strength work, run mutant-draws
=======================================================================

Sign-off's mutant check draws 30 mutants over all modules (bar 26) and 20 more in control
logic (bar 14). Its default draw, seed 0, is the one that CI and the release judge, and it
passed on release 2.0.1's bench. Other seeds did not: of the 40 survivors of seeds 2 to 5 on
the changed top, 33 were wrong choices of the partitions' hot array and store that the bench,
which judged record sets, could not see. Before the RTL is changed for speed, the bench had to
see every choice that the specification fixes.

We ran the check alone with seeds 0 to 7 on the partition (``signoff/fce_cluster.toml``) and on
the changed top (``signoff/fce_init.toml``), and with seeds 0 to 2 on release 2.0's top
(``signoff/fce.toml``), three jobs each and each with its own output folder::

    signoff run signoff/fce_init.toml -j 3 --only mutants --seed N --out build/draws/fce_init-seedN

Seed 0 was run without ``--seed``. The draw depends only on the RTL's text, which did not
change, so each seed draws the same mutants before and after, and the released and changed tops
draw the same mutants for one seed (only ``fce_regs`` differs). "Before" is the bench of release
2.0.1 at commit 1d0d598, with seeds 2 to 5 of the changed top and seed 2 of the other two taken
from the first draw record (commit d07a61e, the same bench). "After" is the bench of commit
e6e73e9. The draws ran four to five at a time on 15 cores, so the times are those of a
loaded machine.

What changed in the bench
-------------------------

The bench gained a cycle-level reference of the partitions, the spine and the drain, written
from the specification and replayed over every run, which checks every record at the port bit
for bit and in its cycle, every counter read and that no record is left over (``tb/README.rst``).
It also gained 54 directed cases for the choices at their edges, in ``hot``, ``tiles``,
``store``, ``race``, ``saturate``, ``regs``, ``stall`` and ``resets``, most of them with the
exact order of each site's records and exact counts. Where the reference found the specification open, the
specification was made exact first (the eviction way, the flush steps' timing, a promoted
oldest victim, a cancelled read's credit, the arbiter's start and drain room, the merge unit's
pending bits). No check was removed, no bound loosened and no run shortened. The partition's
bench now runs ``burst`` and ``overrun`` too, all twelve runs, so its before draws ran ten runs
and its after draws twelve.

One new case fails on the released RTL and is kept out of the runs: a FLUSH pulse that reaches
the partitions in the last cycle of a flush starts a new flush, where the specification ignores
it (``scripts/check_bench_faults``, listed in ``signoff/pending``).

Draws
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 14 10 14 14 10

   * - configuration
     - seed
     - before, all
     - before, control
     - before (s)
     - after, all
     - after, control
     - after (s)
   * - ``fce_cluster``
     - 0
     - 27
     - 19
     - 225
     - 27
     - 19
     - 258
   * - ``fce_cluster``
     - 1
     - 29
     - 17
     - 215
     - 30
     - 20
     - 116
   * - ``fce_cluster``
     - 2
     - **24**
     - 17
     - 229
     - 30
     - 20
     - 87
   * - ``fce_cluster``
     - 3
     - **25**
     - 19
     - 238
     - 28
     - 20
     - 153
   * - ``fce_cluster``
     - 4
     - **24**
     - 16
     - 335
     - 28
     - 16
     - 304
   * - ``fce_cluster``
     - 5
     - 29
     - 16
     - 203
     - 30
     - 19
     - 114
   * - ``fce_cluster``
     - 6
     - **24**
     - 20
     - 250
     - 27
     - 20
     - 227
   * - ``fce_cluster``
     - 7
     - **23**
     - 18
     - 287
     - 29
     - 18
     - 200
   * - ``fce_init``
     - 0
     - 28
     - 19
     - 524
     - 28
     - 19
     - 553
   * - ``fce_init``
     - 1
     - **23**
     - 18
     - 850
     - 29
     - 20
     - 400
   * - ``fce_init``
     - 2
     - **23**
     - 16
     - 865
     - 27
     - 19
     - 696
   * - ``fce_init``
     - 3
     - **24**
     - 16
     - 838
     - 29
     - 19
     - 440
   * - ``fce_init``
     - 4
     - 26
     - 16
     - 736
     - 30
     - 19
     - 441
   * - ``fce_init``
     - 5
     - **22**
     - 17
     - 846
     - 28
     - 18
     - 604
   * - ``fce_init``
     - 6
     - **23**
     - 14
     - 1077
     - **25**
     - 16
     - 937
   * - ``fce_init``
     - 7
     - **25**
     - 16
     - 740
     - 28
     - 19
     - 498
   * - ``fce``
     - 0
     - 28
     - 19
     - 519
     - 28
     - 19
     - 531
   * - ``fce``
     - 1
     - **23**
     - 18
     - 849
     - 29
     - 20
     - 468
   * - ``fce``
     - 2
     - **23**
     - 16
     - 656
     - 27
     - 19
     - 666

Figures in bold miss their bar, 26 of 30 over all modules and 14 of 20 in control logic.
Before, 6 of the 19 draws passed both bars. After, 18 pass.

The draw that still fails is seed 6 of the changed top, with 25 of 30 caught over all
modules. Its five survivors are a lost reset of a C3 field, two changes to the flush walk's way
and held set, a store macro's port B read enable on writes, each argued as invisible at the
ports, and bit 28 of OPENED0 stuck at 0, which needs 2^28 fails. No port-level case can
catch the first four, and no run of the bench reaches the last, so this draw cannot pass with
this design and bench. On release 2.0's bench the same draw caught 23.

Across the 19 draws, 150 mutants survived before and 54 after. Of the 54, 48 are argued in
``tb/README.rst`` as invisible at the ports (A1 to A13), four are high counter bits that no run
reaches (three bits, one of them drawn for both tops), and two are reachable and caught by no
case yet (M1 and M2), which the README lists as misses. An earlier round of these draws, on the
bench of commit b932f71, left 56; the two cases added after it catch the other two reachable
survivors. The partition's draws took 1.5 to 5 minutes and the tops' 7 to 16 minutes, at three
jobs each with four or five draws at a time.

Coverage did not fall. On the bench of commit e6e73e9 the sign-off's coverage check gives
885 of 887 lines and 290 of 293 branches at the top (289 before), 632 of 634 and 173 of 175 in
the partition (172 before), and 887 of 889 and 290 of 293 on the changed top (289 before). The
branch that the top gained is the reset synchronizer's test-mode bypass.

The function checks' figures did not move: ``bench_cycles`` stays 5,529 and the workload's
window and rate are unchanged, because the reference replays each run after its end, so
``runs/signoff.csv`` needs no new rows.

Survivors after
---------------

Each survivor of the draws on the stronger bench, with the reason that no test catches it.
The arguments are given in full in ``tb/README.rst``, section *Mutation check*.

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 18 40 12

   * - configuration
     - seed
     - mutant
     - place
     - change
     - reason
   * - partition
     - 0
     - 24 (all)
     - ``fce_store``:483
     - the value after 'if (credit_ok) begin' stuck at 0 in 'if (credit_ok) begin', in the logic of u_store.walk_way_next
     - A3
   * - partition
     - 0
     - 27 (all)
     - ``fce_store``:232
     - u_store.c2_key is never reset
     - A1
   * - partition
     - 0
     - 33 (all)
     - ``fce_hot_array``:243
     - '!entry_valid[j]' stuck at 0, in the logic of u_hot.least_recent
     - A4
   * - partition
     - 0
     - 96 (control)
     - ``fce_store``:329
     - 'c3_way == 1'(w)' stuck at 0, in the logic of u_store.way_live
     - A2
   * - partition
     - 3
     - 18 (all)
     - ``fce_store``:329
     - u_store.c3_way stuck at 0 in 'promote_store && (c3_way == 1'(w))', in the logic of u_store.way_live
     - A2
   * - partition
     - 3
     - 24 (all)
     - ``fce_store``:450
     - u_store.evict_way stuck at 1 in '!evict_way', in the logic of u_store.evict_choice
     - A11
   * - partition
     - 4
     - 6 (all)
     - ``fce_hot_array``:717
     - u_hot.freeze is never reset
     - A1
   * - partition
     - 4
     - 15 (all)
     - ``fce_store``:330
     - 'take_slot == op_slot[w]' stuck at 0 in 'take_victim && current_match && (take_slot == op_slot[w])', in the logic of u_store.way_live
     - A2
   * - partition
     - 4
     - 97 (control)
     - ``fce_cluster_input``:32
     - u_input.cfg_enable stuck at 1 in 'cfg_enable != enable', in the logic of u_input.config_change
     - A5
   * - partition
     - 4
     - 99 (control)
     - ``fce_store``:512
     - u_store.walk_set is never reset
     - A1
   * - partition
     - 4
     - 108 (control)
     - ``fce_store``:646
     - 'op[0] == PORT_NONE' stuck at 1, in the logic of u_hot.port_idle
     - M1 (miss)
   * - partition
     - 4
     - 109 (control)
     - ``fce_store``:329
     - 'c3_way == 1'(w)' stuck at 0 in 'promote_store && (c3_way == 1'(w))', in the logic of u_store.way_live
     - A2
   * - partition
     - 5
     - 94 (control)
     - ``fce_store``:639
     - u_store.push_valid stuck at 1 in 'push_valid && (^push_data)', in the logic of u_store.evt_parity
     - A8
   * - partition
     - 6
     - 1 (all)
     - ``fce_store``:335
     - u_store.c3_col_up is never reset
     - A1
   * - partition
     - 6
     - 2 (all)
     - ``fce_hot_array``:554
     - u_hot.merge_first is never reset
     - A1
   * - partition
     - 6
     - 9 (all)
     - ``fce_hot_array``:554
     - u_hot.replaced is never reset
     - A1
   * - partition
     - 7
     - 5 (all)
     - ``fce_cluster_input``:32
     - u_input.enable stuck at 0 in 'cfg_enable != enable', in the logic of u_input.config_change
     - A5
   * - partition
     - 7
     - 104 (control)
     - ``fce_store``:335
     - u_store.c3_hit is never reset
     - A1
   * - partition
     - 7
     - 110 (control)
     - ``fce_store``:330
     - 'take_victim && current_match' stuck at 0 in 'take_victim && current_match && (take_slot == op_slot[w])', in the logic of u_store.way_live
     - A2
   * - changed top
     - 0
     - 7 (all)
     - ``fce_cluster_input``:65
     - u_cluster3.u_input.c1_drop is never reset
     - A1
   * - changed top
     - 0
     - 12 (all)
     - ``fce_drain``:38
     - u_drain.out_count_q[1] stuck at 0 in 'out_count_q != 3'd4', in the logic of u_drain.read_issue
     - A6
   * - changed top
     - 0
     - 95 (control)
     - ``fce_cluster_input``:32
     - 'cfg_site != site' stuck at 0, in the logic of u_cluster3.u_input.config_change
     - A5
   * - changed top
     - 1
     - 5 (all)
     - ``fce_stats``:107
     - bit 22 of the value after 'read_data = count[4 + 6*p + m];' stuck at 0 in 'read_data = count[4 + 6*p + m];', in the logic of u_stats.read_data
     - long count (miss)
   * - changed top
     - 2
     - 4 (all)
     - ``fce_lane``:23
     - u_lane0.lane_data is never reset
     - A1
   * - changed top
     - 2
     - 8 (all)
     - ``fce_cluster_input``:65
     - u_cluster2.u_input.c1_drop is never reset
     - A1
   * - changed top
     - 2
     - 24 (all)
     - ``fce_hot_array``:554
     - u_cluster3.u_hot.replaced is never reset
     - A1
   * - changed top
     - 2
     - 104 (control)
     - ``fce_sync``:15
     - u_regs.u_request_sync.stage1_q is never reset
     - A12
   * - changed top
     - 3
     - 27 (all)
     - ``fce_hot_array``:554
     - u_cluster2.u_hot.replaced is never reset
     - A1
   * - changed top
     - 3
     - 102 (control)
     - ``fce_store``:335
     - u_cluster2.u_store.c3_valid is never reset
     - A1
   * - changed top
     - 4
     - 110 (control)
     - ``fce_store``:646
     - 'read_ready == '0' stuck at 1, in the logic of u_cluster2.u_hot.port_idle
     - M2 (miss)
   * - changed top
     - 5
     - 2 (all)
     - ``fce_store``:335
     - u_cluster0.u_store.c3_key is never reset
     - A1
   * - changed top
     - 5
     - 7 (all)
     - ``fce_report_queue``:60
     - bit 62 of the value after 'head <= tail[0];' stuck at 0, in the logic of u_cluster0.u_queue.head
     - A7
   * - changed top
     - 5
     - 90 (control)
     - ``fce_store``:324
     - 'current_match || older_match || oldest_match || !(^c2_word[w])' stuck at 1 in 'word_good && slot_good', in the logic of u_cluster2.u_store.way_cover
     - A8
   * - changed top
     - 5
     - 108 (control)
     - ``fce_store``:492
     - u_cluster2.u_store.candidate_lookup[1] inverted in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.walk_way_next
     - A3
   * - changed top
     - 6
     - 0 (all)
     - ``fce_store``:335
     - u_cluster2.u_store.c3_col_down is never reset
     - A1
   * - changed top
     - 6
     - 8 (all)
     - ``fce_stats``:70
     - u_stats.g_counter[4].count_q[28] stuck at 0
     - long count (miss)
   * - changed top
     - 6
     - 12 (all)
     - ``fce_sram_2p``:39
     - '!b_write' stuck at 1, in the logic of u_cluster3.u_store.u_way1_hi.a_rdata
     - A9
   * - changed top
     - 6
     - 16 (all)
     - ``fce_store``:492
     - bit 8 of the value after 'if (!occupied[0] && usable[0]) begin' stuck at 0 in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.op_set_next
     - A3
   * - changed top
     - 6
     - 25 (all)
     - ``fce_store``:492
     - u_cluster2.u_store.candidate_lookup[1] stuck at 1 in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.walk_way_next
     - A3
   * - changed top
     - 6
     - 93 (control)
     - ``fce_stats``:61
     - u_stats.g_counter[9].high_next[0] stuck at 1
     - A8
   * - changed top
     - 6
     - 94 (control)
     - ``fce_stats``:70
     - u_stats.g_counter[11].count_q[23] stuck at 0
     - long count (miss)
   * - changed top
     - 6
     - 100 (control)
     - ``fce_store``:492
     - u_cluster1.u_store.candidate_lookup[1] stuck at 1 in 'if (credit_ok) begin', in the logic of u_cluster1.u_store.walk_way_next
     - A3
   * - changed top
     - 6
     - 110 (control)
     - ``fce_sram_2p``:39
     - '!b_write' stuck at 1, in the logic of u_cluster1.u_store.u_way1_hi.a_rdata
     - A9
   * - changed top
     - 7
     - 0 (all)
     - ``fce_ahb_bridge``:81
     - u_bridge.live_q stuck at 0
     - A13
   * - changed top
     - 7
     - 7 (all)
     - ``fce_report_queue``:73
     - u_cluster1.u_queue.push stuck at 1 in 'push && (count_kept == 3'd2)', in the logic of u_cluster1.u_queue.tail
     - A10
   * - changed top
     - 7
     - 101 (control)
     - ``fce_store``:330
     - 'take_victim && current_match && (take_slot == op_slot[w])' stuck at 0, in the logic of u_cluster2.u_store.way_live
     - A2
   * - 2.0 top
     - 0
     - 7 (all)
     - ``fce_cluster_input``:65
     - u_cluster3.u_input.c1_drop is never reset
     - A1
   * - 2.0 top
     - 0
     - 12 (all)
     - ``fce_drain``:38
     - u_drain.out_count_q[1] stuck at 0 in 'out_count_q != 3'd4', in the logic of u_drain.read_issue
     - A6
   * - 2.0 top
     - 0
     - 95 (control)
     - ``fce_cluster_input``:32
     - 'cfg_site != site' stuck at 0, in the logic of u_cluster3.u_input.config_change
     - A5
   * - 2.0 top
     - 1
     - 5 (all)
     - ``fce_stats``:107
     - bit 22 of the value after 'read_data = count[4 + 6*p + m];' stuck at 0 in 'read_data = count[4 + 6*p + m];', in the logic of u_stats.read_data
     - long count (miss)
   * - 2.0 top
     - 2
     - 4 (all)
     - ``fce_lane``:23
     - u_lane0.lane_data is never reset
     - A1
   * - 2.0 top
     - 2
     - 8 (all)
     - ``fce_cluster_input``:65
     - u_cluster2.u_input.c1_drop is never reset
     - A1
   * - 2.0 top
     - 2
     - 24 (all)
     - ``fce_hot_array``:554
     - u_cluster3.u_hot.replaced is never reset
     - A1
   * - 2.0 top
     - 2
     - 104 (control)
     - ``fce_sync``:15
     - u_regs.u_request_sync.stage1_q is never reset
     - A12

Survivors before
----------------

Every survivor of the draws on release 2.0.1's bench, as each draw's report lists it, and
whether the same mutant survives the stronger bench.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 18 40 10

   * - configuration
     - seed
     - mutant
     - place
     - change
     - after
   * - partition
     - 0
     - 24 (all)
     - ``fce_store``:483
     - the value after 'if (credit_ok) begin' stuck at 0 in 'if (credit_ok) begin', in the logic of u_store.walk_way_next
     - survives
   * - partition
     - 0
     - 27 (all)
     - ``fce_store``:232
     - u_store.c2_key is never reset
     - survives
   * - partition
     - 0
     - 33 (all)
     - ``fce_hot_array``:243
     - '!entry_valid[j]' stuck at 0, in the logic of u_hot.least_recent
     - survives
   * - partition
     - 0
     - 96 (control)
     - ``fce_store``:329
     - 'c3_way == 1'(w)' stuck at 0, in the logic of u_store.way_live
     - survives
   * - partition
     - 1
     - 17 (all)
     - ``fce_hot_array``:475
     - u_hot.send_victim[0] stuck at 0 in 'victim_entry[j] & {61{send_victim[j]}}', in the logic of u_hot.push_data
     - caught
   * - partition
     - 1
     - 97 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' stuck at 0 in '!entry_pending[j] || entry_older[j][i]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 1
     - 102 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' inverted in '!entry_pending[j] || entry_older[j][i]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 1
     - 110 (control)
     - ``fce_store``:450
     - 'op[w] != PORT_EVICT' inverted in 'usable[evict_way]', in the logic of u_store.evict_choice
     - caught
   * - partition
     - 2
     - 0 (all)
     - ``fce_hot_array``:641
     - u_hot.victim_age[2] inverted in 'victim_age[victim_pair_index(i, j)] <= 1'b0;', in the logic of u_hot.victim_age
     - caught
   * - partition
     - 2
     - 6 (all)
     - ``fce_store``:315
     - u_store.write_box[119] stuck at 1 in 'word_box = current_match ? write_box[w] :', in the logic of u_store.way_extended
     - caught
   * - partition
     - 2
     - 11 (all)
     - ``fce_hot_array``:86
     - u_hot.g_victim[1].victim_q[47] stuck at 0 in 'box[KEY_HI:KEY_LO] == key', in the logic of u_hot.victim_cover
     - caught
   * - partition
     - 2
     - 18 (all)
     - ``fce_store``:452
     - 'candidate_ok = candidate_valid[c] && !freeze && !walk_active &&' inverted as the condition of 'if (!occupied[0] && usable[0]) begin', in the logic of u_store.evict_choice
     - caught
   * - partition
     - 2
     - 21 (all)
     - ``fce_hot_array``:372
     - u_hot.entry_pending[2] stuck at 0 in '!entry_pending[j]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 2
     - 25 (all)
     - ``fce_store``:136
     - u_hot.head_key[3] inverted in 'key[11:4] ^ {key[3:0], key[15:12]}', in the logic of u_store.candidate_set
     - caught
   * - partition
     - 2
     - 90 (control)
     - ``fce_store``:458
     - '!occupied[1] && usable[1]' inverted as the condition of 'end else if (!occupied[1] && usable[1]) begin', in the logic of u_store.evict_choice
     - caught
   * - partition
     - 2
     - 91 (control)
     - ``fce_store``:512
     - u_store.walk_active is never reset
     - caught
   * - partition
     - 2
     - 106 (control)
     - ``fce_store``:529
     - u_store.evict_now stuck at 1 as the condition of 'evict_way <= !evict_choice;', in the logic of u_store.evict_way
     - caught
   * - partition
     - 3
     - 0 (all)
     - ``fce_hot_array``:137
     - bit 6 of a constant inverted in 'difference[8] ? 8'h00 : difference[7:0]', in the logic of u_hot.candidate_row_down
     - caught
   * - partition
     - 3
     - 7 (all)
     - ``fce_store``:452
     - the value after 'if (!occupied[0] && usable[0]) begin' stuck at 0 in 'if (!occupied[0] && usable[0]) begin', in the logic of u_store.evict_choice
     - caught
   * - partition
     - 3
     - 15 (all)
     - ``fce_hot_array``:372
     - u_hot.entry_pending[6] stuck at 1 in '!entry_pending[j]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 3
     - 18 (all)
     - ``fce_store``:329
     - u_store.c3_way stuck at 0 in 'promote_store && (c3_way == 1'(w))', in the logic of u_store.way_live
     - survives
   * - partition
     - 3
     - 24 (all)
     - ``fce_store``:450
     - u_store.evict_way stuck at 1 in '!evict_way', in the logic of u_store.evict_choice
     - survives
   * - partition
     - 3
     - 100 (control)
     - ``fce_hot_array``:372
     - u_hot.entry_pending[4] stuck at 1 in '!entry_pending[j]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 4
     - 6 (all)
     - ``fce_hot_array``:717
     - u_hot.freeze is never reset
     - survives
   * - partition
     - 4
     - 8 (all)
     - ``fce_hot_array``:592
     - '!victim_waiting[j]' stuck at 0 in '!victim_waiting[j] || victim_older[i][j]', in the logic of u_hot.victim_head
     - caught
   * - partition
     - 4
     - 15 (all)
     - ``fce_store``:330
     - 'take_slot == op_slot[w]' stuck at 0 in 'take_victim && current_match && (take_slot == op_slot[w])', in the logic of u_store.way_live
     - survives
   * - partition
     - 4
     - 16 (all)
     - ``fce_store``:468
     - bit 1 of 'op_set_next[choice] = candidate_set[c]' stuck at 0, in the logic of u_store.op_set_next
     - caught
   * - partition
     - 4
     - 18 (all)
     - ``fce_hot_array``:493
     - u_hot.entry_pending[7] stuck at 0 in 'entry_pending[i] && !candidate[i]', in the logic of u_hot.entry_pending_next
     - caught
   * - partition
     - 4
     - 29 (all)
     - ``fce_hot_array``:616
     - u_hot.victim_first_free[2] stuck at 0 in 'incoming_slot | (victim_first_free[j] ? 2'(j) : 2'd0)', in the logic of u_hot.incoming_slot
     - caught
   * - partition
     - 4
     - 97 (control)
     - ``fce_cluster_input``:32
     - u_input.cfg_enable stuck at 1 in 'cfg_enable != enable', in the logic of u_input.config_change
     - survives
   * - partition
     - 4
     - 99 (control)
     - ``fce_store``:512
     - u_store.walk_set is never reset
     - survives
   * - partition
     - 4
     - 108 (control)
     - ``fce_store``:646
     - 'op[0] == PORT_NONE' stuck at 1, in the logic of u_hot.port_idle
     - survives
   * - partition
     - 4
     - 109 (control)
     - ``fce_store``:329
     - 'c3_way == 1'(w)' stuck at 0 in 'promote_store && (c3_way == 1'(w))', in the logic of u_store.way_live
     - survives
   * - partition
     - 5
     - 20 (all)
     - ``fce_hot_array``:299
     - u_hot.victim_hit_slot[1] stuck at 0
     - caught
   * - partition
     - 5
     - 92 (control)
     - ``fce_hot_array``:372
     - u_hot.entry_pending[7] stuck at 1 in '!entry_pending[j]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 5
     - 94 (control)
     - ``fce_store``:639
     - u_store.push_valid stuck at 1 in 'push_valid && (^push_data)', in the logic of u_store.evt_parity
     - survives
   * - partition
     - 5
     - 99 (control)
     - ``fce_store``:330
     - 'take_slot == op_slot[w]' stuck at 1, in the logic of u_store.way_live
     - caught
   * - partition
     - 5
     - 109 (control)
     - ``fce_store``:448
     - 'take_slot == candidate_slot[0]' stuck at 1, in the logic of u_hot.start_head
     - caught
   * - partition
     - 6
     - 0 (all)
     - ``fce_cluster_input``:32
     - u_input.cfg_radius[2] inverted in 'cfg_radius != radius', in the logic of u_input.config_change
     - caught
   * - partition
     - 6
     - 1 (all)
     - ``fce_store``:335
     - u_store.c3_col_up is never reset
     - survives
   * - partition
     - 6
     - 2 (all)
     - ``fce_hot_array``:554
     - u_hot.merge_first is never reset
     - survives
   * - partition
     - 6
     - 9 (all)
     - ``fce_hot_array``:554
     - u_hot.replaced is never reset
     - survives
   * - partition
     - 6
     - 17 (all)
     - ``fce_store``:582
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_store.g_valid[7].group_next
     - caught
   * - partition
     - 6
     - 29 (all)
     - ``fce_hot_array``:579
     - u_hot.victim_first_cover[3] stuck at 0 in 'take_victim && victim_first_cover[j]', in the logic of u_hot.victim_take
     - caught
   * - partition
     - 7
     - 0 (all)
     - ``fce_store``:316
     - u_store.older_box[79] stuck at 1 in 'older_match ? older_box[w] :', in the logic of u_store.way_extended
     - caught
   * - partition
     - 7
     - 5 (all)
     - ``fce_cluster_input``:32
     - u_input.enable stuck at 0 in 'cfg_enable != enable', in the logic of u_input.config_change
     - survives
   * - partition
     - 7
     - 7 (all)
     - ``fce_hot_array``:492
     - u_hot.merge_first[5] stuck at 0 in 'merge_abort && merge_first[i]', in the logic of u_hot.entry_pending_next
     - caught
   * - partition
     - 7
     - 9 (all)
     - ``fce_hot_array``:112
     - 'col > box[20:13]' stuck at 0, in the logic of u_hot.victim_extended
     - caught
   * - partition
     - 7
     - 11 (all)
     - ``fce_hot_array``:592
     - '!victim_waiting[j]' stuck at 1, in the logic of u_hot.victim_head
     - caught
   * - partition
     - 7
     - 22 (all)
     - ``fce_store``:437
     - '(op[w] != PORT_NONE) && (op_set[w] == candidate_set[c])' stuck at 1, in the logic of u_hot.start_head
     - caught
   * - partition
     - 7
     - 30 (all)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' inverted in '!entry_pending[j] || entry_older[j][i]', in the logic of u_hot.candidate
     - caught
   * - partition
     - 7
     - 104 (control)
     - ``fce_store``:335
     - u_store.c3_hit is never reset
     - survives
   * - partition
     - 7
     - 110 (control)
     - ``fce_store``:330
     - 'take_victim && current_match' stuck at 0 in 'take_victim && current_match && (take_slot == op_slot[w])', in the logic of u_store.way_live
     - survives
   * - changed top
     - 0
     - 7 (all)
     - ``fce_cluster_input``:65
     - u_cluster3.u_input.c1_drop is never reset
     - survives
   * - changed top
     - 0
     - 12 (all)
     - ``fce_drain``:38
     - u_drain.out_count_q[1] stuck at 0 in 'out_count_q != 3'd4', in the logic of u_drain.read_issue
     - survives
   * - changed top
     - 0
     - 95 (control)
     - ``fce_cluster_input``:32
     - 'cfg_site != site' stuck at 0, in the logic of u_cluster3.u_input.config_change
     - survives
   * - changed top
     - 1
     - 0 (all)
     - ``fce_hot_array``:726
     - bit 0 of a constant inverted in 'flush_state_next != FLUSH_DRAIN', in the logic of u_cluster1.u_hot.freeze
     - caught
   * - changed top
     - 1
     - 5 (all)
     - ``fce_stats``:107
     - bit 22 of the value after 'read_data = count[4 + 6*p + m];' stuck at 0 in 'read_data = count[4 + 6*p + m];', in the logic of u_stats.read_data
     - survives
   * - changed top
     - 1
     - 17 (all)
     - ``fce_store``:283
     - u_cluster1.u_store.oldest_box[61] inverted
     - caught
   * - changed top
     - 1
     - 22 (all)
     - ``fce_hot_array``:632
     - 'victim_busy[j] <= victim_valid[j] && !victim_leave[j] && !victim_take[j] && !send_victim[j] &&' stuck at 1, in the logic of u_cluster0.u_hot.victim_busy
     - caught
   * - changed top
     - 1
     - 25 (all)
     - ``fce_store``:582
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_cluster1.u_store.g_valid[4].group_next
     - caught
   * - changed top
     - 1
     - 29 (all)
     - ``fce_store``:440
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_cluster1.u_store.op_live_next
     - caught
   * - changed top
     - 1
     - 30 (all)
     - ``fce_store``:441
     - 'op_set[w] == candidate_set[c]' stuck at 0 in '(op[w] == PORT_WRITE) && (op_set[w] == candidate_set[c])', in the logic of u_cluster3.u_store.op_live_next
     - caught
   * - changed top
     - 1
     - 90 (control)
     - ``fce_store``:452
     - the value after 'if (!occupied[0] && usable[0]) begin' stuck at 0 in 'if (!occupied[0] && usable[0]) begin', in the logic of u_cluster1.u_store.evict_choice
     - caught
   * - changed top
     - 1
     - 101 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' stuck at 1, in the logic of u_cluster3.u_hot.candidate
     - caught
   * - changed top
     - 2
     - 4 (all)
     - ``fce_lane``:23
     - u_lane0.lane_data is never reset
     - survives
   * - changed top
     - 2
     - 8 (all)
     - ``fce_cluster_input``:65
     - u_cluster2.u_input.c1_drop is never reset
     - survives
   * - changed top
     - 2
     - 18 (all)
     - ``fce_store``:582
     - 'promote_store && (c3_way == 1'(w))' stuck at 0 in 'promote_store && (c3_way == 1'(w)) && (c3_set == 8'(g * 16 + s))', in the logic of u_cluster3.u_store.g_valid[10].group_next
     - caught
   * - changed top
     - 2
     - 24 (all)
     - ``fce_hot_array``:554
     - u_cluster3.u_hot.replaced is never reset
     - survives
   * - changed top
     - 2
     - 25 (all)
     - ``fce_hot_array``:592
     - '!victim_waiting[j]' stuck at 1, in the logic of u_cluster3.u_hot.victim_head
     - caught
   * - changed top
     - 2
     - 29 (all)
     - ``fce_hot_array``:295
     - '!seen' stuck at 0 in 'victim_cover[j] && !seen', in the logic of u_cluster1.u_hot.victim_first_cover
     - caught
   * - changed top
     - 2
     - 30 (all)
     - ``fce_hot_array``:659
     - u_cluster2.u_hot.g_victim[2].victim_q[59] stuck at 0
     - caught
   * - changed top
     - 2
     - 90 (control)
     - ``fce_store``:468
     - bit 1 of 'op_set_next[choice] = candidate_set[c]' stuck at 0 as the condition of 'op_set_next[choice] = candidate_set[c]', in the logic of u_cluster3.u_store.op_set_next
     - caught
   * - changed top
     - 2
     - 104 (control)
     - ``fce_sync``:15
     - u_regs.u_request_sync.stage1_q is never reset
     - survives
   * - changed top
     - 2
     - 106 (control)
     - ``fce_ahb_bridge``:150
     - the case match for 'if (ack_sync) begin' stuck at 1 as the condition of 'if (ack_sync) begin', in the logic of u_bridge.rdata_q
     - caught
   * - changed top
     - 2
     - 107 (control)
     - ``fce_hot_array``:372
     - u_cluster2.u_hot.entry_older[35] stuck at 1 in '!entry_pending[j] || entry_older[j][i]', in the logic of u_cluster2.u_hot.candidate
     - caught
   * - changed top
     - 3
     - 2 (all)
     - ``fce_hot_array``:462
     - bit 1 of a constant inverted in 'flush_state == FLUSH_VICTIM', in the logic of u_cluster3.u_hot.send_victim
     - caught
   * - changed top
     - 3
     - 3 (all)
     - ``fce_cluster_input``:32
     - u_cluster0.u_input.cfg_radius[3] stuck at 0 in 'cfg_radius != radius', in the logic of u_cluster3.u_input.config_change
     - caught
   * - changed top
     - 3
     - 5 (all)
     - ``fce_lane``:18
     - u_lane3.fail_data[7] stuck at 0 in 'fail_data[select[5*i +: 5]]', in the logic of u_lane3.permuted
     - caught
   * - changed top
     - 3
     - 17 (all)
     - ``fce_hot_array``:397
     - '!seen' stuck at 0, in the logic of u_cluster2.u_hot.partner
     - caught
   * - changed top
     - 3
     - 27 (all)
     - ``fce_hot_array``:554
     - u_cluster2.u_hot.replaced is never reset
     - survives
   * - changed top
     - 3
     - 30 (all)
     - ``fce_store``:283
     - u_cluster1.u_store.oldest_box[87] stuck at 0
     - caught
   * - changed top
     - 3
     - 95 (control)
     - ``fce_store``:566
     - u_cluster3.u_hot.promote_store stuck at 0 in 'promote_store && (c3_set[7:4] == 4'(g))', in the logic of u_cluster3.u_store.g_valid[7].group_enable
     - caught
   * - changed top
     - 3
     - 102 (control)
     - ``fce_store``:335
     - u_cluster2.u_store.c3_valid is never reset
     - survives
   * - changed top
     - 3
     - 103 (control)
     - ``fce_store``:452
     - the value after 'if (!occupied[0] && usable[0]) begin' inverted in 'if (!occupied[0] && usable[0]) begin', in the logic of u_cluster2.u_store.evict_choice
     - caught
   * - changed top
     - 3
     - 106 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' stuck at 0, in the logic of u_cluster0.u_hot.candidate
     - caught
   * - changed top
     - 4
     - 3 (all)
     - ``fce_store``:582
     - bit 4 of a constant inverted in 'c3_set == 8'(g * 16 + s)', in the logic of u_cluster1.u_store.g_valid[8].group_next
     - caught
   * - changed top
     - 4
     - 21 (all)
     - ``fce_store``:448
     - 'take_slot == candidate_slot[0]' stuck at 1, in the logic of u_cluster3.u_hot.start_head
     - caught
   * - changed top
     - 4
     - 24 (all)
     - ``fce_hot_array``:580
     - u_cluster3.u_hot.victim_start[1] stuck at 1
     - caught
   * - changed top
     - 4
     - 28 (all)
     - ``fce_store``:417
     - 'take_slot == op_slot[w]' stuck at 1, in the logic of u_cluster1.u_store.op_next
     - caught
   * - changed top
     - 4
     - 98 (control)
     - ``fce_hot_array``:671
     - '!c3_valid' stuck at 1 in '!c1_valid && !c2_valid && !c3_valid', in the logic of u_cluster1.u_hot.pipeline_empty
     - caught
   * - changed top
     - 4
     - 100 (control)
     - ``fce_hot_array``:372
     - u_cluster2.u_hot.entry_pending[2] stuck at 0 in '!entry_pending[j]', in the logic of u_cluster2.u_hot.candidate
     - caught
   * - changed top
     - 4
     - 105 (control)
     - ``fce_hot_array``:372
     - u_cluster1.u_hot.entry_older[17] stuck at 1 in '!entry_pending[j] || entry_older[j][i]', in the logic of u_cluster1.u_hot.candidate
     - caught
   * - changed top
     - 4
     - 110 (control)
     - ``fce_store``:646
     - 'read_ready == '0' stuck at 1, in the logic of u_cluster2.u_hot.port_idle
     - survives
   * - changed top
     - 5
     - 0 (all)
     - ``fce_hot_array``:110
     - u_cluster3.u_hot.g_victim[3].victim_q[35] stuck at 1 in 'row > box[36:29]', in the logic of u_cluster3.u_hot.victim_extended
     - caught
   * - changed top
     - 5
     - 2 (all)
     - ``fce_store``:335
     - u_cluster0.u_store.c3_key is never reset
     - survives
   * - changed top
     - 5
     - 7 (all)
     - ``fce_report_queue``:60
     - bit 62 of the value after 'head <= tail[0];' stuck at 0, in the logic of u_cluster0.u_queue.head
     - survives
   * - changed top
     - 5
     - 18 (all)
     - ``fce_hot_array``:298
     - bit 12 of 'victim_extended[j] & {61{victim_first_cover[j]}}' stuck at 0 in 'victim_hit_box | (victim_extended[j] & {61{victim_first_cover[j]}})', in the logic of u_cluster2.u_hot.victim_hit_box
     - caught
   * - changed top
     - 5
     - 20 (all)
     - ``fce_hot_array``:372
     - u_cluster1.u_hot.entry_pending[1] stuck at 0 in '!entry_pending[j]', in the logic of u_cluster1.u_hot.candidate
     - caught
   * - changed top
     - 5
     - 24 (all)
     - ``fce_hot_array``:397
     - '!seen' stuck at 1, in the logic of u_cluster3.u_hot.partner
     - caught
   * - changed top
     - 5
     - 27 (all)
     - ``fce_store``:582
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_cluster0.u_store.g_valid[12].group_next
     - caught
   * - changed top
     - 5
     - 29 (all)
     - ``fce_store``:566
     - u_cluster1.u_hot.promote_store stuck at 0 in 'promote_store && (c3_set[7:4] == 4'(g))', in the logic of u_cluster1.u_store.g_valid[9].group_enable
     - caught
   * - changed top
     - 5
     - 90 (control)
     - ``fce_store``:324
     - 'current_match || older_match || oldest_match || !(^c2_word[w])' stuck at 1 in 'word_good && slot_good', in the logic of u_cluster2.u_store.way_cover
     - survives
   * - changed top
     - 5
     - 108 (control)
     - ``fce_store``:492
     - u_cluster2.u_store.candidate_lookup[1] inverted in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.walk_way_next
     - survives
   * - changed top
     - 5
     - 109 (control)
     - ``fce_store``:437
     - 'op[w] != PORT_NONE' inverted, in the logic of u_cluster1.u_hot.start_head
     - caught
   * - changed top
     - 6
     - 0 (all)
     - ``fce_store``:335
     - u_cluster2.u_store.c3_col_down is never reset
     - survives
   * - changed top
     - 6
     - 8 (all)
     - ``fce_stats``:70
     - u_stats.g_counter[4].count_q[28] stuck at 0
     - survives
   * - changed top
     - 6
     - 12 (all)
     - ``fce_sram_2p``:39
     - '!b_write' stuck at 1, in the logic of u_cluster3.u_store.u_way1_hi.a_rdata
     - survives
   * - changed top
     - 6
     - 16 (all)
     - ``fce_store``:492
     - bit 8 of the value after 'if (!occupied[0] && usable[0]) begin' stuck at 0 in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.op_set_next
     - survives
   * - changed top
     - 6
     - 19 (all)
     - ``fce_hot_array``:88
     - 'col_down <= box[20:13]' stuck at 1, in the logic of u_cluster1.u_hot.touch
     - caught
   * - changed top
     - 6
     - 25 (all)
     - ``fce_store``:492
     - u_cluster2.u_store.candidate_lookup[1] stuck at 1 in 'if (credit_ok) begin', in the logic of u_cluster2.u_store.walk_way_next
     - survives
   * - changed top
     - 6
     - 28 (all)
     - ``fce_store``:582
     - 'promote_store && (c3_way == 1'(w))' stuck at 0, in the logic of u_cluster0.u_store.g_valid[7].group_next
     - caught
   * - changed top
     - 6
     - 93 (control)
     - ``fce_stats``:61
     - u_stats.g_counter[9].high_next[0] stuck at 1
     - survives
   * - changed top
     - 6
     - 94 (control)
     - ``fce_stats``:70
     - u_stats.g_counter[11].count_q[23] stuck at 0
     - survives
   * - changed top
     - 6
     - 100 (control)
     - ``fce_store``:492
     - u_cluster1.u_store.candidate_lookup[1] stuck at 1 in 'if (credit_ok) begin', in the logic of u_cluster1.u_store.walk_way_next
     - survives
   * - changed top
     - 6
     - 101 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' stuck at 0, in the logic of u_cluster2.u_hot.candidate
     - caught
   * - changed top
     - 6
     - 103 (control)
     - ``fce_store``:566
     - u_cluster1.u_hot.promote_store stuck at 0 in 'promote_store && (c3_set[7:4] == 4'(g))', in the logic of u_cluster1.u_store.g_valid[12].group_enable
     - caught
   * - changed top
     - 6
     - 110 (control)
     - ``fce_sram_2p``:39
     - '!b_write' stuck at 1, in the logic of u_cluster1.u_store.u_way1_hi.a_rdata
     - survives
   * - changed top
     - 7
     - 0 (all)
     - ``fce_ahb_bridge``:81
     - u_bridge.live_q stuck at 0
     - survives
   * - changed top
     - 7
     - 1 (all)
     - ``fce_hot_array``:381
     - bit 39 of 'entry_box[i] & {61{candidate[i]}}' stuck at 0 in 'candidate_box | (entry_box[i] & {61{candidate[i]}})', in the logic of u_cluster1.u_hot.candidate_box
     - caught
   * - changed top
     - 7
     - 6 (all)
     - ``fce_stats``:92
     - bit 2 of the value after 'high_water_q <= fill_level;' stuck at 0, in the logic of u_stats.high_water_q
     - caught
   * - changed top
     - 7
     - 7 (all)
     - ``fce_report_queue``:73
     - u_cluster1.u_queue.push stuck at 1 in 'push && (count_kept == 3'd2)', in the logic of u_cluster1.u_queue.tail
     - survives
   * - changed top
     - 7
     - 14 (all)
     - ``fce_reset_sync``:23
     - u_hclk_reset.rst_in_n stuck at 0 in 'test_mode ? rst_in_n : stage2_q', in the logic of u_hclk_reset.rst_out_n
     - caught
   * - changed top
     - 7
     - 95 (control)
     - ``fce_hot_array``:88
     - 'box[28:21] <= col_up' stuck at 1, in the logic of u_cluster0.u_hot.victim_cover
     - caught
   * - changed top
     - 7
     - 98 (control)
     - ``fce_hot_array``:512
     - u_cluster0.u_hot.merge_box[4] inverted in 'assign entry_next = !loop_write[i] ? merge_box :', in the logic of u_cluster0.u_hot.g_entry[2].entry_next
     - caught
   * - changed top
     - 7
     - 101 (control)
     - ``fce_store``:330
     - 'take_victim && current_match && (take_slot == op_slot[w])' stuck at 0, in the logic of u_cluster2.u_store.way_live
     - survives
   * - changed top
     - 7
     - 108 (control)
     - ``fce_hot_array``:233
     - 'seen || !entry_valid[i]' stuck at 0 in 'seen || !entry_valid[i]', in the logic of u_cluster2.u_hot.any_free
     - caught
   * - 2.0 top
     - 0
     - 7 (all)
     - ``fce_cluster_input``:65
     - u_cluster3.u_input.c1_drop is never reset
     - survives
   * - 2.0 top
     - 0
     - 12 (all)
     - ``fce_drain``:38
     - u_drain.out_count_q[1] stuck at 0 in 'out_count_q != 3'd4', in the logic of u_drain.read_issue
     - survives
   * - 2.0 top
     - 0
     - 95 (control)
     - ``fce_cluster_input``:32
     - 'cfg_site != site' stuck at 0, in the logic of u_cluster3.u_input.config_change
     - survives
   * - 2.0 top
     - 1
     - 0 (all)
     - ``fce_hot_array``:726
     - bit 0 of a constant inverted in 'flush_state_next != FLUSH_DRAIN', in the logic of u_cluster1.u_hot.freeze
     - caught
   * - 2.0 top
     - 1
     - 5 (all)
     - ``fce_stats``:107
     - bit 22 of the value after 'read_data = count[4 + 6*p + m];' stuck at 0 in 'read_data = count[4 + 6*p + m];', in the logic of u_stats.read_data
     - survives
   * - 2.0 top
     - 1
     - 17 (all)
     - ``fce_store``:283
     - u_cluster1.u_store.oldest_box[61] inverted
     - caught
   * - 2.0 top
     - 1
     - 22 (all)
     - ``fce_hot_array``:632
     - 'victim_busy[j] <= victim_valid[j] && !victim_leave[j] && !victim_take[j] && !send_victim[j] &&' stuck at 1, in the logic of u_cluster0.u_hot.victim_busy
     - caught
   * - 2.0 top
     - 1
     - 25 (all)
     - ``fce_store``:582
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_cluster1.u_store.g_valid[4].group_next
     - caught
   * - 2.0 top
     - 1
     - 29 (all)
     - ``fce_store``:440
     - 'c3_way == 1'(w)' stuck at 1, in the logic of u_cluster1.u_store.op_live_next
     - caught
   * - 2.0 top
     - 1
     - 30 (all)
     - ``fce_store``:441
     - 'op_set[w] == candidate_set[c]' stuck at 0 in '(op[w] == PORT_WRITE) && (op_set[w] == candidate_set[c])', in the logic of u_cluster3.u_store.op_live_next
     - caught
   * - 2.0 top
     - 1
     - 90 (control)
     - ``fce_store``:452
     - the value after 'if (!occupied[0] && usable[0]) begin' stuck at 0 in 'if (!occupied[0] && usable[0]) begin', in the logic of u_cluster1.u_store.evict_choice
     - caught
   * - 2.0 top
     - 1
     - 101 (control)
     - ``fce_hot_array``:372
     - '!entry_pending[j]' stuck at 1, in the logic of u_cluster3.u_hot.candidate
     - caught
   * - 2.0 top
     - 2
     - 4 (all)
     - ``fce_lane``:23
     - u_lane0.lane_data is never reset
     - survives
   * - 2.0 top
     - 2
     - 8 (all)
     - ``fce_cluster_input``:65
     - u_cluster2.u_input.c1_drop is never reset
     - survives
   * - 2.0 top
     - 2
     - 18 (all)
     - ``fce_store``:582
     - 'promote_store && (c3_way == 1'(w))' stuck at 0 in 'promote_store && (c3_way == 1'(w)) && (c3_set == 8'(g * 16 + s))', in the logic of u_cluster3.u_store.g_valid[10].group_next
     - caught
   * - 2.0 top
     - 2
     - 24 (all)
     - ``fce_hot_array``:554
     - u_cluster3.u_hot.replaced is never reset
     - survives
   * - 2.0 top
     - 2
     - 25 (all)
     - ``fce_hot_array``:592
     - '!victim_waiting[j]' stuck at 1, in the logic of u_cluster3.u_hot.victim_head
     - caught
   * - 2.0 top
     - 2
     - 29 (all)
     - ``fce_hot_array``:295
     - '!seen' stuck at 0 in 'victim_cover[j] && !seen', in the logic of u_cluster1.u_hot.victim_first_cover
     - caught
   * - 2.0 top
     - 2
     - 30 (all)
     - ``fce_hot_array``:659
     - u_cluster2.u_hot.g_victim[2].victim_q[59] stuck at 0
     - caught
   * - 2.0 top
     - 2
     - 90 (control)
     - ``fce_store``:468
     - bit 1 of 'op_set_next[choice] = candidate_set[c]' stuck at 0 as the condition of 'op_set_next[choice] = candidate_set[c]', in the logic of u_cluster3.u_store.op_set_next
     - caught
   * - 2.0 top
     - 2
     - 104 (control)
     - ``fce_sync``:15
     - u_regs.u_request_sync.stage1_q is never reset
     - survives
   * - 2.0 top
     - 2
     - 106 (control)
     - ``fce_ahb_bridge``:150
     - the case match for 'if (ack_sync) begin' stuck at 1 as the condition of 'if (ack_sync) begin', in the logic of u_bridge.rdata_q
     - caught
   * - 2.0 top
     - 2
     - 107 (control)
     - ``fce_hot_array``:372
     - u_cluster2.u_hot.entry_older[35] stuck at 1 in '!entry_pending[j] || entry_older[j][i]', in the logic of u_cluster2.u_hot.candidate
     - caught

The first draws
---------------

The first draws of the changed top, before this work, are kept as they were recorded:
Sign-off's mutant check of ``signoff/fce_init.toml`` draws 30 mutants over all modules and 20
more in control logic. Its default draw passes in every run of release 2.0.1 (28 of 30 and 19 of
20 caught in run ``init-bench``), but it put no mutant on ``init_q``. To see whether another draw
would, and how far the default figure speaks for the bench, the check was run alone with four
other seeds on the patched tree at commit d07a61e, three jobs each::

    signoff run signoff/fce_init.toml -j 3 --only mutants --seed N --out build/signoff-mutants/seedN

====  ==============================  ============================  =========
seed  all modules (bar 26 of 30)      control logic (bar 14 of 20)  result
====  ==============================  ============================  =========
2     23 caught, 1 proved equivalent  16 caught                     FAIL
3     24 caught, 1 proved equivalent  16 caught, 1 set aside        FAIL
4     26 caught                       16 caught, 1 proved           PASS
5     22 caught                       17 caught                     FAIL
====  ==============================  ============================  =========

From seed 5::

    FAIL  mutants      1 of 2 items passed, 846 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

No draw put a mutant on ``init_q`` or its decode. The draws that reached ``fce_regs`` hit the
permutation registers, the index decode of their clock gates, ``capture``, ``write_access`` and
``enable_q``, and the bench caught each of them.

Over the four draws 40 mutants survived, 33 of them in the partitions' hot array (17) and store
(16). The other seven are in ``fce_lane.sv`` and ``fce_cluster_input.sv`` (two each),
``fce_report_queue.sv``, ``fce_sync.sv`` and ``fce_ahb_bridge.sv``. Six are lost resets of registers that are loaded
before they are read (``u_lane0.lane_data``, ``c1_drop``, ``replaced``, ``c3_valid``, ``c3_key``
and ``u_request_sync.stage1_q``), which a bench that starts from zeros cannot see. Most of the
others are stuck terms of the hot array's victim and merge selection (``victim_head``,
``partner``, ``candidate``, ``victim_first_cover``) and of the store's slot choice
(``take_slot``, ``promote_store``, ``c3_way``).

This is a weakness of the bench, not of the change. Release 2.0's bench is the same outside the
``INIT`` cases, and seed 2 on the released configurations gave the same picture:

============================  ==============================  ============================  ======
configuration, seed 2         all modules (bar 26 of 30)      control logic (bar 14 of 20)  result
============================  ==============================  ============================  ======
``signoff/fce.toml``          23 caught, 1 proved equivalent  16 caught                     FAIL
``signoff/fce_cluster.toml``  24 caught                       17 caught                     FAIL
============================  ==============================  ============================  ======

The survivors of these draws have no better test yet. Seeds 3 to 5 were not run on the released
configurations.

What was not checked
--------------------

* The draws cover seeds 0 to 7 and 0 to 2 only. Other seeds may leave other survivors.
* The arguments for survivors that no port can see were made by reading the RTL, and the
  sign-off's proofs did not settle them.
* No draw puts a mutant on ``init_q`` or its decode, so only the four hand-made mutants of
  ``runs/init-bench.rst`` test the change of release 2.0.1.
