# Partition netlist with the ends of chains 0 and 1 swapped
s/scan_out\[0\]/scan_out_swap/g
s/scan_out\[1\]/scan_out[0]/g
s/scan_out_swap/scan_out[1]/g
