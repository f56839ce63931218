# Top netlist with the hclk spare flop bridge_00 clocked from the clk port, on its hclk chain
/ spare_bridge_00_flop (/,/);$/s/\.CLK([^)]*)/.CLK(clk)/
