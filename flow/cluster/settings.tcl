# Partition layout settings

# Floorplan
set site_name CoreSite
# The outline and bands are fixed at RTL freeze, at the sizes that the cells' area
# gave for 52% starting utilization in run place-4
set die_width 760.0
set die_height 1375.14
set core_margin 3.0
set band_s 79.38
set band_a 510.30
set band_b 189.00
set halo_pin 7.56
set halo_side 2.5
# The strips beside the macros that the bands' wires pass (M0, M1 and M2) carry no cells,
# since about 290 nets cross M1 and M2 and 240 cross M0, more than the tracks over them.
set route_strips {u_way0_lo u_way0_hi u_way1_lo}
set hold_delay_cell sg13g2_dlygate4sd3_1

# Power grid
# Core Metal5 straps run midway between two rails (rows are 3.78 um). At 1 um
# they clear the TopVia1 landings of the rail stacks; at 1.6 um the grid left
# rails unconnected (PDN-0179).
set metal5_width 1.0
set metal5_pitch 37.8
set metal5_offset 1.39
set macro_metal5_width 2.2

# TopMetal1 straps go in VDD and VSS pairs that land in both columns beside
# the macros.
set topmetal1_width 4.0
set topmetal1_spacing 2.0
set topmetal1_pitch 73.0
set topmetal1_offset 6.0

# Placement
set place_density 0.62
set place_seed 1

# Scan
set scan_chains 4
set scan_max_length 700
set scan_strip 30.0

# Clock tree
# The fanout limit of 8 in the cells' Liberty binds the tree as well.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.30
# Delay at the root, beside the clk pin: {cell x y}, x and y in um
set clock_delay_chain {
  sg13g2_dlygate4sd2_1 380.0 12.0
  sg13g2_buf_4         380.0 16.0
}

# Spare cells: groups beside the logic that a fix is likeliest to touch, the
# rest on a grid of 2 x 7 over the cells, every group 30 um from the next and
# clear of the macros' halos and of the clock root
set spare_plan {
  {store u_store.* 10 clk}
  {hot   u_hot.*   10 clk}
  {queue u_queue.* 6  clk}
  {grid  {}        14 clk}
}
set spare_grid {2 7}
set spare_spacing 30.0
set spare_halo 10.0
set spare_clock_ports {clk}
set spare_clock_keepout 25.0
set spare_clock_cells {}
foreach {cell x y} $clock_delay_chain {
  lappend spare_clock_cells $x $y
}

# Hold repair at both corners
set hold_margin 0.15
set hold_margin_routed 0.05

# Setup on routed wires. Sign-off read the worst path of a routed partition 0.045 ns
# worse than the flow's extraction (c2_set to c3_box, -0.023 against +0.022 ns), and the
# top's minimum period from the partition's view needs about 0.1 ns more than 0.10 gave.
set setup_margin_routed 0.20

# Global route
# Capacity taken off each layer for pin access and vias. Metal2 carries most
# pin access, and a crowded Metal2 slows detailed routing most.
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Fill, without the decap cells, which break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
