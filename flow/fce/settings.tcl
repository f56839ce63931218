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

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.30

# The chain at the clk root is the trunk along the spine: two delay cells at
# the pin, then buffers east to the spine's middle, where the tree starts.
# It gives the tree the insertion that the port registers need. hclk gets a
# plain tree. Each cell is {cell x y}, x and y in um.
set clock_delay_chain {
  sg13g2_dlygate4sd3_1   30.0 190.0
  sg13g2_dlygate4sd3_1   40.0 190.0
  sg13g2_buf_8          420.0 190.0
  sg13g2_buf_8          810.0 190.0
  sg13g2_buf_8         1200.0 190.0
  sg13g2_buf_8         1590.0 190.0
}

# The registers at the lane and report ports are clocked later than the rest,
# toward the 5.1 ns at which the neighbours clock theirs. Two buffers put them
# about 0.25 ns late. A delay cell in their place put them 0.4 ns late, and the
# partitions' store macros, which are clocked about 0.35 ns ahead of the
# partitions' registers, then ended 0.78 ns ahead of them (run route-10).
set port_inputs {fail_valid[*] fail_data[*]}
set port_outputs {rpt_valid rpt_data[*]}
set port_register_chain {sg13g2_buf_2 sg13g2_buf_4}

# The registers behind rpt_ready get a buffer only. Its minimum input delay is 0,
# so the port registers' full delay would buy hold cells there, and these cost
# about 2.5 times as much setup at the slow corner as the hold they give at the
# fast one.
set ready_inputs {rpt_ready}
set ready_register_chain {sg13g2_buf_4}

# No delay at the partitions' clock pins. Delaying them moved the flat mean
# arrival, from which the port budgets count, 0.2 ns later, and the rpt_ready
# paths failed flat timing (run route-11).
set block_clock_pins {u_cluster*/clk}
set block_clock_chain {}

# Hold repair at both corners
set hold_margin 0.15
set hold_margin_routed 0.10

# Setup on routed wires
# The rpt_ready paths carry hold cells and end near zero without a margin.
set setup_margin_routed 0.05

# Global route
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Fill, without the decap cells, which break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
