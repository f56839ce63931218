# Partition global route

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow cluster settings.tcl]

set ::clock_tree_built 1
open_corners [file join $results 4_cts.odb]
set_case_analysis 0 [get_ports test_mode]

set route_figures [global_route_stage $route_adjustments $hold_margin $antenna_cell $antenna_margin]
check_placement -verbose

spares_check $spare_table 5_grt
write_db [file join $results 5_grt.odb]

set ::SIGNOFF_MODE func
read_constraints
estimate_parasitics -global_routing
stage_figures 5_grt.func $route_figures
