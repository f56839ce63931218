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

# Supply feeds at the west and east ends of every TopMetal2 strap pair (10 um straps,
# 5 um apart, 60 um pitch, first VDD strap 10 um above the core's lower edge)
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 18.78], ["TopMetal2", 3195.0, 18.78],
  ["TopMetal2", 5.0, 78.78], ["TopMetal2", 3195.0, 78.78],
  ["TopMetal2", 5.0, 138.78], ["TopMetal2", 3195.0, 138.78],
  ["TopMetal2", 5.0, 198.78], ["TopMetal2", 3195.0, 198.78],
  ["TopMetal2", 5.0, 258.78], ["TopMetal2", 3195.0, 258.78],
  ["TopMetal2", 5.0, 318.78], ["TopMetal2", 3195.0, 318.78],
  ["TopMetal2", 5.0, 378.78], ["TopMetal2", 3195.0, 378.78],
  ["TopMetal2", 5.0, 438.78], ["TopMetal2", 3195.0, 438.78],
  ["TopMetal2", 5.0, 498.78], ["TopMetal2", 3195.0, 498.78],
  ["TopMetal2", 5.0, 558.78], ["TopMetal2", 3195.0, 558.78],
  ["TopMetal2", 5.0, 618.78], ["TopMetal2", 3195.0, 618.78],
  ["TopMetal2", 5.0, 678.78], ["TopMetal2", 3195.0, 678.78],
  ["TopMetal2", 5.0, 738.78], ["TopMetal2", 3195.0, 738.78],
  ["TopMetal2", 5.0, 798.78], ["TopMetal2", 3195.0, 798.78],
  ["TopMetal2", 5.0, 858.78], ["TopMetal2", 3195.0, 858.78],
  ["TopMetal2", 5.0, 918.78], ["TopMetal2", 3195.0, 918.78],
  ["TopMetal2", 5.0, 978.78], ["TopMetal2", 3195.0, 978.78],
  ["TopMetal2", 5.0, 1038.78], ["TopMetal2", 3195.0, 1038.78],
  ["TopMetal2", 5.0, 1098.78], ["TopMetal2", 3195.0, 1098.78],
  ["TopMetal2", 5.0, 1158.78], ["TopMetal2", 3195.0, 1158.78],
  ["TopMetal2", 5.0, 1218.78], ["TopMetal2", 3195.0, 1218.78],
  ["TopMetal2", 5.0, 1278.78], ["TopMetal2", 3195.0, 1278.78],
  ["TopMetal2", 5.0, 1338.78], ["TopMetal2", 3195.0, 1338.78],
  ["TopMetal2", 5.0, 1398.78], ["TopMetal2", 3195.0, 1398.78],
  ["TopMetal2", 5.0, 1458.78], ["TopMetal2", 3195.0, 1458.78],
  ["TopMetal2", 5.0, 1518.78], ["TopMetal2", 3195.0, 1518.78],
  ["TopMetal2", 5.0, 1578.78], ["TopMetal2", 3195.0, 1578.78],
  ["TopMetal2", 5.0, 1638.78], ["TopMetal2", 3195.0, 1638.78]
]
sources.VSS = [
  ["TopMetal2", 5.0, 33.78], ["TopMetal2", 3195.0, 33.78],
  ["TopMetal2", 5.0, 93.78], ["TopMetal2", 3195.0, 93.78],
  ["TopMetal2", 5.0, 153.78], ["TopMetal2", 3195.0, 153.78],
  ["TopMetal2", 5.0, 213.78], ["TopMetal2", 3195.0, 213.78],
  ["TopMetal2", 5.0, 273.78], ["TopMetal2", 3195.0, 273.78],
  ["TopMetal2", 5.0, 333.78], ["TopMetal2", 3195.0, 333.78],
  ["TopMetal2", 5.0, 393.78], ["TopMetal2", 3195.0, 393.78],
  ["TopMetal2", 5.0, 453.78], ["TopMetal2", 3195.0, 453.78],
  ["TopMetal2", 5.0, 513.78], ["TopMetal2", 3195.0, 513.78],
  ["TopMetal2", 5.0, 573.78], ["TopMetal2", 3195.0, 573.78],
  ["TopMetal2", 5.0, 633.78], ["TopMetal2", 3195.0, 633.78],
  ["TopMetal2", 5.0, 693.78], ["TopMetal2", 3195.0, 693.78],
  ["TopMetal2", 5.0, 753.78], ["TopMetal2", 3195.0, 753.78],
  ["TopMetal2", 5.0, 813.78], ["TopMetal2", 3195.0, 813.78],
  ["TopMetal2", 5.0, 873.78], ["TopMetal2", 3195.0, 873.78],
  ["TopMetal2", 5.0, 933.78], ["TopMetal2", 3195.0, 933.78],
  ["TopMetal2", 5.0, 993.78], ["TopMetal2", 3195.0, 993.78],
  ["TopMetal2", 5.0, 1053.78], ["TopMetal2", 3195.0, 1053.78],
  ["TopMetal2", 5.0, 1113.78], ["TopMetal2", 3195.0, 1113.78],
  ["TopMetal2", 5.0, 1173.78], ["TopMetal2", 3195.0, 1173.78],
  ["TopMetal2", 5.0, 1233.78], ["TopMetal2", 3195.0, 1233.78],
  ["TopMetal2", 5.0, 1293.78], ["TopMetal2", 3195.0, 1293.78],
  ["TopMetal2", 5.0, 1353.78], ["TopMetal2", 3195.0, 1353.78],
  ["TopMetal2", 5.0, 1413.78], ["TopMetal2", 3195.0, 1413.78],
  ["TopMetal2", 5.0, 1473.78], ["TopMetal2", 3195.0, 1473.78],
  ["TopMetal2", 5.0, 1533.78], ["TopMetal2", 3195.0, 1533.78],
  ["TopMetal2", 5.0, 1593.78], ["TopMetal2", 3195.0, 1593.78]
]
