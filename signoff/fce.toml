include = "signoff/fce.limits.toml"
design = "design.json"

# Four hardened partitions and the whole RTL in gate simulation and mutants
patience = 3

# The partition's timing views; an early run may point this at other views with -D
[vars]
cluster_views = "build/fce_cluster/abstract"

[files]
synth = "build/fce/synth.v"
def = "build/fce/final.def"
gds = "build/fce/final.gds"


# The layout is made with the kit's own technology and cell LEFs, whose via rules the flow's DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
# The 150 MHz grade (release 3.0): the locked limits allow clk up to 7.5 ns and ask 532 M
# fails/s; the grade holds clk to 6.666 ns and asks 600 M fails/s of the workload run
[[goal]]
figure = "period_clk_ns"
max = 6.666

[[goal]]
figure = "block_fail_rate_150mhz_mfps"
value = "bench_fails_per_cycle * 1000 / period_clk_ns"
min = 600.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fce.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fce.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Test pins at a quarter of their clock's period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drain macros, and the store macros inside each partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Cluster partition, placed four times
[[macro]]
name = "fce_cluster"
lef = "$cluster_views/fce_cluster.lef"
gds = "build/fce_cluster/final.gds"
lib = { slow = "$cluster_views/fce_cluster.slow.lib", typical = "$cluster_views/fce_cluster.typ.lib", fast = "$cluster_views/fce_cluster.fast.lib" }

# Bus reset into the address-phase valid bit
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_bridge.phase_valid_q"]
modes = ["func"]
reason = "the pin clears the captured address-phase valid at once so that hreadyout is high in reset from power-up; on release the master drives an IDLE address phase, so the bit's input equals its reset value and its release cannot go metastable"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through the two flops of u_clk_reset and u_hclk_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every reset pin straight from the port and holds it inactive while the chains shift"

# clk domain reset into the bridge's reset flag
[[crossing]]
scheme = "reset"
from = ["u_clk_reset.stage2_q"]
to = ["u_bridge.u_clk_reset_flag.*"]
modes = ["func"]
reason = "the synchronized clk reset clears the hclk flag asynchronously, and its release passes the flag's two hclk flops and then u_bridge.u_clk_reset_sync before any hclk logic reads it"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q"]
reason = "four-phase request from hclk, synchronized by u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "four-phase acknowledge from clk, synchronized by u_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.write_q", "u_bridge.index_q", "u_bridge.wdata_q"]
reason = "direction, register index and write data are loaded before the request rises and held until the acknowledge returns, and the clk side copies them only once u_regs.u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_rdata"]
reason = "read data is loaded on the edge that raises the acknowledge and held while it is high, and the bridge samples it only once u_bridge.u_ack_sync shows the acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL only ties the top's scan_out[21:16] low and passes scan_in[15:0] and scan_out[15:0] through to the partitions"

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hburst", "hprot", "hmastlock", "hwdata[30]", "hwdata[31]"]
reason = "registers are whole words chosen by haddr[11:2], size, burst, protection and lock change no access, SEQ and NONSEQ are handled alike, and no register stores write data bits 31:30"

# Supply feeds at the west and east ends of every TopMetal2 strap, where the chip's ring joins
# them (10 um straps at a 60 um pitch, VSS centred 10 um above the core's lower edge and VDD
# 15 um above each VSS strap)
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 28.78], ["TopMetal2", 3195.0, 28.78],
  ["TopMetal2", 5.0, 88.78], ["TopMetal2", 3195.0, 88.78],
  ["TopMetal2", 5.0, 148.78], ["TopMetal2", 3195.0, 148.78],
  ["TopMetal2", 5.0, 208.78], ["TopMetal2", 3195.0, 208.78],
  ["TopMetal2", 5.0, 268.78], ["TopMetal2", 3195.0, 268.78],
  ["TopMetal2", 5.0, 328.78], ["TopMetal2", 3195.0, 328.78],
  ["TopMetal2", 5.0, 388.78], ["TopMetal2", 3195.0, 388.78],
  ["TopMetal2", 5.0, 448.78], ["TopMetal2", 3195.0, 448.78],
  ["TopMetal2", 5.0, 508.78], ["TopMetal2", 3195.0, 508.78],
  ["TopMetal2", 5.0, 568.78], ["TopMetal2", 3195.0, 568.78],
  ["TopMetal2", 5.0, 628.78], ["TopMetal2", 3195.0, 628.78],
  ["TopMetal2", 5.0, 688.78], ["TopMetal2", 3195.0, 688.78],
  ["TopMetal2", 5.0, 748.78], ["TopMetal2", 3195.0, 748.78],
  ["TopMetal2", 5.0, 808.78], ["TopMetal2", 3195.0, 808.78],
  ["TopMetal2", 5.0, 868.78], ["TopMetal2", 3195.0, 868.78],
  ["TopMetal2", 5.0, 928.78], ["TopMetal2", 3195.0, 928.78],
  ["TopMetal2", 5.0, 988.78], ["TopMetal2", 3195.0, 988.78],
  ["TopMetal2", 5.0, 1048.78], ["TopMetal2", 3195.0, 1048.78],
  ["TopMetal2", 5.0, 1108.78], ["TopMetal2", 3195.0, 1108.78],
  ["TopMetal2", 5.0, 1168.78], ["TopMetal2", 3195.0, 1168.78],
  ["TopMetal2", 5.0, 1228.78], ["TopMetal2", 3195.0, 1228.78],
  ["TopMetal2", 5.0, 1288.78], ["TopMetal2", 3195.0, 1288.78],
  ["TopMetal2", 5.0, 1348.78], ["TopMetal2", 3195.0, 1348.78],
  ["TopMetal2", 5.0, 1408.78], ["TopMetal2", 3195.0, 1408.78],
  ["TopMetal2", 5.0, 1468.78], ["TopMetal2", 3195.0, 1468.78],
  ["TopMetal2", 5.0, 1528.78], ["TopMetal2", 3195.0, 1528.78],
  ["TopMetal2", 5.0, 1588.78], ["TopMetal2", 3195.0, 1588.78]
]
sources.VSS = [
  ["TopMetal2", 5.0, 13.78], ["TopMetal2", 3195.0, 13.78],
  ["TopMetal2", 5.0, 73.78], ["TopMetal2", 3195.0, 73.78],
  ["TopMetal2", 5.0, 133.78], ["TopMetal2", 3195.0, 133.78],
  ["TopMetal2", 5.0, 193.78], ["TopMetal2", 3195.0, 193.78],
  ["TopMetal2", 5.0, 253.78], ["TopMetal2", 3195.0, 253.78],
  ["TopMetal2", 5.0, 313.78], ["TopMetal2", 3195.0, 313.78],
  ["TopMetal2", 5.0, 373.78], ["TopMetal2", 3195.0, 373.78],
  ["TopMetal2", 5.0, 433.78], ["TopMetal2", 3195.0, 433.78],
  ["TopMetal2", 5.0, 493.78], ["TopMetal2", 3195.0, 493.78],
  ["TopMetal2", 5.0, 553.78], ["TopMetal2", 3195.0, 553.78],
  ["TopMetal2", 5.0, 613.78], ["TopMetal2", 3195.0, 613.78],
  ["TopMetal2", 5.0, 673.78], ["TopMetal2", 3195.0, 673.78],
  ["TopMetal2", 5.0, 733.78], ["TopMetal2", 3195.0, 733.78],
  ["TopMetal2", 5.0, 793.78], ["TopMetal2", 3195.0, 793.78],
  ["TopMetal2", 5.0, 853.78], ["TopMetal2", 3195.0, 853.78],
  ["TopMetal2", 5.0, 913.78], ["TopMetal2", 3195.0, 913.78],
  ["TopMetal2", 5.0, 973.78], ["TopMetal2", 3195.0, 973.78],
  ["TopMetal2", 5.0, 1033.78], ["TopMetal2", 3195.0, 1033.78],
  ["TopMetal2", 5.0, 1093.78], ["TopMetal2", 3195.0, 1093.78],
  ["TopMetal2", 5.0, 1153.78], ["TopMetal2", 3195.0, 1153.78],
  ["TopMetal2", 5.0, 1213.78], ["TopMetal2", 3195.0, 1213.78],
  ["TopMetal2", 5.0, 1273.78], ["TopMetal2", 3195.0, 1273.78],
  ["TopMetal2", 5.0, 1333.78], ["TopMetal2", 3195.0, 1333.78],
  ["TopMetal2", 5.0, 1393.78], ["TopMetal2", 3195.0, 1393.78],
  ["TopMetal2", 5.0, 1453.78], ["TopMetal2", 3195.0, 1453.78],
  ["TopMetal2", 5.0, 1513.78], ["TopMetal2", 3195.0, 1513.78],
  ["TopMetal2", 5.0, 1573.78], ["TopMetal2", 3195.0, 1573.78]
]
