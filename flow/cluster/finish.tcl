# Partition fill and final views

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow common finish.tcl]
source [file join $flow_root flow cluster settings.tcl]

set ::clock_tree_built 1
open_corners [file join $results 5_route.odb]

finish_level $fill_cells
spares_report_distances $spare_plan [file join $reports spare_distances.tsv]
