# Top netlist with spare flop regs_00 clocked straight from the clk port, ahead of the tree
/ spare_regs_00_flop (/,/);$/s/\.CLK([^)]*)/.CLK(clk)/
