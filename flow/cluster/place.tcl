# Partition placement

source [file join [file dirname [info script]] .. common setup.tcl]

open_stage [file join $results 3_gplace.odb]

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair to the placement margin, logic kept as synthesized. test_mode
# is held low for it as in the functional mode: the flow mode times the reset
# bypass at the 7.5 ns clock, which the tester never runs in shift.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::margin_place -skip_pin_swap
detailed_placement
check_placement -verbose
spares_check $spare_table 3_place

write_db [file join $results 3_place.odb]
write_def [file join $results 3_place.def]
write_verilog [file join $results 3_place.v]
