# Partition DEF with input A of spare_store_01_xor2 moved onto spare_store_00_lo_0, a ninth load of another group's tie
s/ ( spare_store_01_xor2 A )//
s/^\(    - spare_store_00_lo_0 ( spare_store_00_tielo_0 L_LO )\)/\1 ( spare_store_01_xor2 A )/
