include = "signoff/fce_cluster.limits.toml"
design = "build/clk6666/fce_cluster.json"

# Function checks of the partition with clk at 6.666 ns, on the bench and runs of
# designs/fce_cluster.json (make clk6666-designs writes the design description). Not a
# release configuration.

# Store macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
