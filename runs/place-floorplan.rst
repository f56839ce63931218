Floorplans of the partition and the top
=======================================

These runs set the outline, the macro stack, the power grid and the keep-outs of both levels.
They were made on the synthesized netlists of the afternoon of 2026-12-20 and repeat with
``make place-cluster place-fce``.

Partition bands
---------------

The partition is 760 um wide and its height follows from the cell area. The floorplan script
measures the netlist with every flop counted as its scan twin and leaves the synthesized buffers
out, because timing-driven placement removes them and buffers anew. To that it adds two
``sg13g2_dlygate4sd3_1`` (16.33 um2) on every macro input that logic drives, for the hold of the
store macros at the slow corner. Band S keeps its 80 um (21 rows), the macro slots are the
macro's 136.97 um with a 7.56 um halo on the pin edge and 2.5 um on the others, rounded up to
39 rows, and the rest is split between bands A and B in the plan's ratio of 520 to 190.

With the netlist of 16:27::

    FLOW: cells 310125 um2, 212 macro inputs, delay cells 6924 um2
    FLOW: bands S 79.38 A 510.30 B 189.00, macro slot 147.42 um
    FLOW: die 760.00 x 1375.14 um, free 613146 um2, start utilization 51.7%

The core keeps 3 um to the west, east and north edges. We started with 10 um, and on a scratch
netlist of 23,000 cells, made before the RTL was complete, global routing then overflowed on
Metal2 and Metal4 across the M1 and M2 pair (5,170 gcell edges). About 350 nets run between bands
A and B there, and over the macros only TopMetal1 goes north. The narrower margins widen the
columns beside the macros from 16 to 23 um. The synthesized partition routes without overflow
with them; we did not place it with the old margins.

Partition grid
--------------

The first grid stopped with PDN-0179 (rails left unconnected) for two reasons. Straps of 2.2 um on
Metal5 came within 0.16 um of the TopVia1 landings of the rail stacks, and the TopMetal1 straps at
a pitch of 50 um missed the 16 um column east of the macros. Metal5 straps are now 1 um wide and
lie midway between two rails, at a pitch of ten rows (37.8 um), and TopMetal1 goes in VDD and VSS
pairs (4 um, 2 um apart) every 73 um, one pair in each column. The macro grid puts 2.2 um Metal5
straps across the macros, where no rails are, and both nets pass ``check_power_grid``.

=========================  ==========  ==========  ==========  ==========
Metal5 strap, pitch 37.8    1.6 um      1.6 um      1.6 um      1.0 um
Offset from the core (um)   1.09        3.0         20.0        1.39
Channels left (PDN-0178)    110         113         113         0
=========================  ==========  ==========  ==========  ==========

Top floorplan
-------------

The top's core stops at the outer edges of the partitions, so that the 20 um margins carry no
rows. The partitions sit 20 um below the north edge, and the spine below them is whatever the
partition height leaves, 253 um with the partition above. The first top placement let cells into
the 40 um channels between the partitions. Nets between two channels then had to cross a
partition, which blocks every signal layer in its abstract, and the global route estimate
reported 553 crowded places, most of them over P1 and P2. A placement blockage over the whole
partition row keeps the top's cells in the spine.

=========================  ==========================  ==========================
Top, slow corner           Cells in the channels       Cells in the spine only
=========================  ==========================  ==========================
Crowded gcells             553, will not route         0
Worst slack (ns)           +0.596                      +0.702
Cell area (um2)            409,583                     389,945
Utilization after repair   56.5% (with channels)       65.8%
=========================  ==========================  ==========================

TopMetal1 pairs at the top repeat every 80 um from 50.32 um, so that one lands in every channel
(the partitions repeat at 800 um). Without them the channel rails had no strap (PDN-0179).

Check of the floorplan
----------------------

``scripts/check_floorplan`` passes on both placed levels. To see it fail, we flipped
``u_way0_hi`` from R0 to MX in a copy of the partition's DEF::

    $ scripts/check_floorplan fce_cluster=build/flow_place/flipped.def
      MISS u_way0_hi (MX) has its pins north, away from its band
      MISS u_store.u_way0_hi.u_macro lacks its halo (north pins)
    check_floorplan: 2 misses

It exits 1 there. The CI checks of ``flow/common/check.tcl`` were also run on bad inputs: an SDC
with a false path to a missing pin stops at ``read_sdc``, an SDC without the output delays of the
report ports fails with 72 unconstrained endpoints, and a copy of ``3_gplace.odb`` with
``u_way1_lo`` moved onto ``u_way0_hi`` and the ``VDD!`` pin of ``u_way1_hi`` disconnected fails
on both. ``check_power_grid`` alone did not see the loose macro pin, so the check also looks at
every supply pin.

Unchecked
---------

Routing congestion is judged from the global route estimate only. The hold delay cells are
counted in the band sizing but not placed, and the pin-edge halos that hold room for them stay
empty until the clock tree stage.
