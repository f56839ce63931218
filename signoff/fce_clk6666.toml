include = "signoff/fce.limits.toml"
design = "build/clk6666/fce.json"

# Function checks of the whole block with clk at 6.666 ns, on the bench and runs of design.json
# (make clk6666-designs writes the design description). Not a release configuration.
patience = 3

# Drain macros, and the store macros inside each partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
