# Partition netlist with the first flop of chain 2 cut off from scan_in[2]
s/\.SCD(scan_in\[2\])/.SCD(1'b0)/
