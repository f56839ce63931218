# Partition timing ECO on the routed database

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow common eco.tcl]
source [file join $flow_root flow cluster settings.tcl]

eco_level [dict create setup_margin_routed $setup_margin_routed hold_margin_routed $hold_margin_routed \
  antenna_cell $antenna_cell antenna_margin $antenna_margin fill_cells $fill_cells]
