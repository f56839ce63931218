# Placed partition netlist with spare flop hot_00 under a name that is not a spare's
s/^\( sg13g2_sdfrbpq_1\) spare_hot_00_flop (/\1 hot_keep_00_flop (/
