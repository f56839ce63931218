# Baseline-FCE cluster partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 18,000 cells planned at 8 hot entries; a ceiling of twice that
cells = 36000

[limits]
# the partition's share of the block's 2.5% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze: 760.00 x 1,375.14 um, from its 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1045107
