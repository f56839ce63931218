Setup repair at placement
=========================

Run ``place-2`` placed both levels with timing-driven global placement, ``repair_design`` and
detailed placement only. With the netlists of 16:29 the partition missed the placement target
of -0.375 ns (5% of the period) in the functional mode, and the top met it narrowly.

The partition's worst path ran from the port B command register of the store into the write
data of a store macro::

    Startpoint: u_store.op_slot[1]$_DFFE_PN0P_
    Endpoint:   u_store.u_way0_hi.u_macro/B_DIN[31]
       ...
       1.068    3.817 v _18641_/Y (sg13g2_nand2b_2)
       0.655    4.472 v _19771_/Y (sg13g2_xnor2_1)
       ...
       1.115    5.900 ^ _19780_/Y (sg13g2_xnor2_1)
       1.080    6.979 ^ _19781_/Y (sg13g2_xnor2_1)
       ...
                8.496   data arrival time
                8.077   data required time
               -0.419   slack (VIOLATED)

In ``fce_store`` the write word of each way is built in the cycle that issues the write:
``write_word[w] = to_record(victim_box[op_slot[w]*61 +: 61], site)`` selects the victim by
``op_slot``, subtracts the row and column extents and takes the parity over 63 bits, and the
result goes straight to ``B_DIN``. That is about 13 logic levels and seven XOR levels, spread
over band A, and bit 31 of the high word is the parity bit. Building the record, parity
included, when the victim enters the buffer would take all of this out of the write cycle.

The top's worst functional path was 0.35 ns short, and in the flow mode its worst paths ran from
``test_mode`` through the reset bypass of ``fce_reset_sync`` into ``u_cluster2/rst_n`` and
``u_cluster3/rst_n`` (-1.21 ns). The flow mode times ``test_mode`` with a quarter of the 7.5 ns
period as input delay, while the tester only moves it at 40 ns, so those paths are not real.

Run ``place-3`` added ``repair_timing -setup`` to the margin that the technology set-up gives
the placement stage (0.5 ns), with ``-skip_pin_swap`` so that the logic keeps its synthesized
form for the equivalence check, and with ``test_mode`` held low during the repair.

=========================  ===============  ===============  ===============  ===============
Slow corner, func mode     Partition,       Partition,       Top,             Top,
                           place-2          place-3          place-2          place-3
=========================  ===============  ===============  ===============  ===============
Worst setup slack (ns)     -0.419           +0.750           -0.348           +0.478
TNS (ns)                   -4.147           0                -0.478           0
Worst hold slack (ns)      -0.322           -0.324           -0.671           -0.670
Worst slack, flow mode     -0.419           +0.750           -1.209           -0.222
Crowded gcells             7                0                0                0
Cell area (um2)            354,837          359,084          348,379          347,432
Cells                      23,747           23,497           19,412           19,292
=========================  ===============  ===============  ===============  ===============

The repair cost 1.2% of cell area in the partition and nothing at the top, and ran in a few
seconds. The partition's netlist after it was proved equal to the RTL by the equivalence check
in 16 s.

The repair does not make the long path short. It hides it behind sizing at placement, where
clocks are ideal and wires are estimated, and the margin is gone after the clock tree if the
RTL keeps it. The store's write path should still be shortened in the RTL.

Hold is not repaired at placement. The worst hold slacks are at the macro inputs (about 1.0 ns
is needed there at the slow corner) and wait for the delay cells after the clock tree.
