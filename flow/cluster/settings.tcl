# Partition layout settings

# Floorplan
set site_name CoreSite
set die_width 760.0
set die_height_limit 1400.0
set core_margin 3.0
set band_s 80.0
set band_a_share [expr {520.0 / 710.0}]
set utilization 0.52
set halo_pin 7.56
set halo_side 2.5
set hold_delay_cell sg13g2_dlygate4sd3_1
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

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
