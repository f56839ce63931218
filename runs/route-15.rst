Layout run route-15: the top of release 2.0 after its first sign-off
====================================================================

The first sign-off of route-14 (runs ``signoff-14`` and ``signoff-15`` give the passing figures;
the top's first try was not recorded) gave SIGNOFF PASS at both levels, but three of the
project's scripts failed on the top:

=====================  =========================================================  ==================
script                 failure on route-14                                        cause
=====================  =========================================================  ==================
``check_floorplan``    spine start utilization 63.0% over 60%, 468 cells inside   the soft blockage
                       keep-outs                                                  read as a keep-out
``check_flat_timing``  hold -0.037 ns at the fast corner in both modes, one path  port reference
                       (``scan_in[18]`` to ``u_stats.g_counter[14].count_q[7]``)
``check_rc``           top Metal5 capacitance 6.1% under the set-up               layer table
=====================  =========================================================  ==================

The soft blockage above ``u_drain_lo`` only steers global placement, and the legalizer and the
repairs put 468 cells in it, so ``check_floorplan`` now skips soft blockages (commit 5d2697e).
The spine then starts at 55.4%. This layout with the band taken as a hard keep-out is the bad
input on which the change was seen: the check reports both misses above.

The flat design counts the port budgets from the mean clock arrival over every register, the
partitions' too, which lay 0.375 ns ahead of the top's own at the fast corner (1.842 against
2.217 ns at the failing flop). The top's clock-tree stage now repairs hold at the 153 lane and
``clk`` scan inputs once more with their minimum input delay moved 0.40 ns earlier (commit
6b8c761)::

    FLOW: hold at 153 clk inputs repaired 0.400 ns ahead of the top's mean clock arrival

The top's table of layer capacitance was fitted to layouts of release 1.0, whose spine had its
cells over ``u_drain_lo``. Metal3 to Metal5 were refitted to the extraction of route-14
(occupancy 0.30, 0.15 and 0.28, was 0.35, 0.21 and 0.35; commit 3588312). The partition's table
did not change, and the partition rebuilt byte for byte.

=========================  ================  ================
figure (top)               route-14          route-15
=========================  ================  ================
flat hold, fast            -0.037 ns         +0.005 ns
Metal5 C against set-up    -6.1%             +2.0%
setup, sign-off            +0.630 ns         +0.368 ns
hold, sign-off             +0.125 ns         +0.098 ns
placed cells               22,261            22,603
over adjusted capacity     451               560
=========================  ================  ================

The hold repair added 342 cells, most of them delay cells on the lane inputs, and took the lanes'
setup against the neighbors' clock from +0.910 to +0.407 ns at the slow corner. The worst flat
hold is now ``rpt_ready`` into ``u_drain.head_q[61]`` at +0.005 ns. That port was left out of the
new repair, because its paths carry their own 0.5 ns of hold delay and must keep +0.2 ns of setup
against the neighbors' clock (+0.473 ns). The top's TopMetal1 capacitance reads 5.0% under its
set-up on 14 mm of signal wire, at the bound, and passes. The top's global route leaves 560 gcell
edges over the adjusted capacity and none short of free tracks, and no spare group sits beside a
gcell 3 or more tracks over except ``spare_grid_05`` between the drain macros (worst 4 tracks;
``flow/handoff/spare_room.py``).
