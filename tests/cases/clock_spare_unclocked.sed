# Partition netlist with the clock pin of spare flop hot_04 left unconnected
/ spare_hot_04_flop (/,/);$/s/\.CLK([^)]*)/.CLK()/
