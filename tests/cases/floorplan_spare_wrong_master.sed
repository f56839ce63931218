# Partition DEF with the xor2 of spare group grid_05 an xnor2, and its flop PLACED instead of FIXED
s/^\(    - spare_grid_05_xor2\) sg13g2_xor2_1 /\1 sg13g2_xnor2_1 /
s/^\(    - spare_grid_05_flop sg13g2_sdfrbpq_1 +\) FIXED /\1 PLACED /
