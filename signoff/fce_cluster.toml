include = "signoff/fce_cluster.limits.toml"
design = "designs/fce_cluster.json"

[files]
synth = "build/fce_cluster/synth.v"
def = "build/fce_cluster/final.def"
gds = "build/fce_cluster/final.gds"


# The layout is made with the kit's own technology and cell LEFs, whose via rules the flow's DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
# Modes
[[mode]]
name = "func"
sdc = ["constraints/fce_cluster.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fce_cluster.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Store macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets from the top's floorplan, release 2.0's at 7.5 ns scaled to 6.666 ns as in
# constraints/fce_cluster.sdc
# The fail lane crosses up to 2.8 mm of the spine from the lane register, and its set hash
# reaches the port A address of all four store macros in the same cycle.
[[timing.port]]
name = ["fail_valid", "fail_data"]
modes = ["func"]
input_ns = [0.0, 3.1]

# Release from the top's reset synchronizer, fanned out to four partitions
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.55]

# Configuration from fce_regs, the site tie-off and the spine queue's ready
[[timing.port]]
name = ["cfg_*", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Reports into the spine queue, events into fce_stats, flush status into fce_regs
[[timing.port]]
name = ["rpt_valid", "rpt_data", "evt_*", "flush_busy"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Test pins at a quarter of the clock period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Tester pins in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# The top's port buffer on every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low and leaves scan_in unread"

# Test input with no load inside the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test mux of its own, so test_mode reaches nothing inside it"

# The 150 MHz grade (release 3.0): the locked limits allow clk up to 7.5 ns, and the grade
# holds it to 6.666 ns
[[goal]]
figure = "period_clk_ns"
max = 6.666
