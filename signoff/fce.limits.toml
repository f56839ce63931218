# Baseline-FCE top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 11,000 own cells planned; a ceiling of twice that
cells = 22000

[limits]
# 2.5% per rail for the block, 1.0% of it in the partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# fail lanes, from the adjacent comparator
[[timing.port]]
name = ["fail_valid", "fail_data"]
modes = ["func"]
input_ns = [0.0, 3.0]

# report stream to the DMA neighbor
[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["rpt_valid", "rpt_data"]
modes = ["func"]
output_ns = [0.0, 4.1]

# AHB-Lite register port; hclk and the asynchronous hresetn carry no delay
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# tester pins in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# every port faces an adjacent block's port buffer
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput at the signed-off clock, from the workload run
[[goal]]
figure = "block_fail_rate_mfps"
value = "bench_fails_per_cycle * 1000 / period_clk_ns"
min = 532.0

# outline fixed at RTL freeze: 3,200 x 1,650 um, from the partition's 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5280000
