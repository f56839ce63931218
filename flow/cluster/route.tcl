# Partition detailed route

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow cluster settings.tcl]

set ::clock_tree_built 1
open_corners [file join $results 5_grt.odb]
set_case_analysis 0 [get_ports test_mode]

set markers [file join $reports 5_route.drc.rpt]
detailed_route -output_drc $markers -verbose 1
stage_log "detailed route: [count_markers $markers] violations"

# Setup and hold on extracted wires, each round routed again. The shift paths
# kept their hold margin from global routing, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -setup_margin $setup_margin_routed -hold_margin $hold_margin_routed \
  -extract_args [list -ext_model_file [extraction_rules]] -route_args [list -output_drc $markers]
repair_wiring_faults $markers $antenna_cell
set violations [count_markers $markers]
stage_log "after repair: $violations violations"

# The database is written ahead of extraction, which drops the router's patches.
spares_check $spare_table 5_route
write_db [file join $results 5_route.odb]

set ::SIGNOFF_MODE func
read_constraints
extract_parasitics -ext_model_file [extraction_rules] -for_timing
stage_figures 5_route.func [list drc $violations]
