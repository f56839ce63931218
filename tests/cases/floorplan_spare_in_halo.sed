# Partition DEF with the inv_0 of spare group queue_02 moved under u_way0_lo, into its halo
s/^\(    - spare_queue_02_inv_0 sg13g2_inv_1 + FIXED\) ( [0-9]* [0-9]* )/\1 ( 100000 81880 )/
