# Top layout settings

# Floorplan
set site_name CoreSite
set die_width 3200.0
set die_height 1650.0
set core_margin 3.0
set spine_height 230.0
set edge_margin 20.0
set channel 40.0
set halo_pin 7.56
set halo_side 2.5

# The spine's start utilization (netlist cells with scan flops over the spine
# less the drain macros and halos) may not pass this.
set utilization_limit 0.60

set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# Power grid
# Core Metal5 and TopMetal1 straps follow the partition's rules; TopMetal2
# runs across the whole die, partitions included, for power alone.
set metal5_width 1.0
set metal5_pitch 37.8
set metal5_offset 1.39
set macro_metal5_width 2.2
set topmetal1_width 4.0
set topmetal1_spacing 2.0
# A TopMetal1 pair every 80 um lands in every 40 um channel, since the
# partitions repeat at 800 um; the offset counts from the core's west edge.
set topmetal1_pitch 80.0
set topmetal1_offset 50.32
set topmetal2_width 10.0
set topmetal2_spacing 5.0
set topmetal2_pitch 60.0
set topmetal2_offset 10.0

# Placement
set place_density 0.55
set place_seed 1

# Scan: scan_in[20:16] for clk, scan_in[21] for hclk
set scan_chains {{clk 16 5} {hclk 21 1}}
set scan_max_length 700
set scan_strip 30.0
