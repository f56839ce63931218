# Partition abstract for the top, from the routed partition

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common route.tcl]

set view $::env(ABSTRACT_VIEW)
set abstract [file join $results abstract]
file mkdir $abstract

if {$view eq "lef"} {
  read_db [file join $results 6_final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $abstract fce_cluster.lef]
  exit
}

# A view written with several corners loaded takes the slow clock-to-output,
# so each corner gets a session of its own. A driving cell on an input would be
# counted into every arc of the view, so the SDC is read without those lines.
set handle [open $::env(SDC)]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend lines $line
  }
}
close $handle
set undriven [file join $abstract fce_cluster.$view.sdc]
set handle [open $undriven w]
puts $handle [join $lines "\n"]
close $handle
set ::env(SDC) $undriven

# The clock arcs of the view carry the partition's own tree.
set ::clock_tree_built 1
read_views $view
read_db [file join $results 6_final.odb]
read_constraints
tech_routing_layers

extract_parasitics -ext_model_file [extraction_rules] -for_timing
write_timing_model -library_name fce_cluster_$view [file join $abstract fce_cluster.$view.lib]
