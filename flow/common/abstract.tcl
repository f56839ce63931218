# Abstract, timing, parasitic and constraint views of a routed level

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow common route.tcl]

set view $::env(ABSTRACT_VIEW)
set abstract [file join $results abstract]
file mkdir $abstract
set final_db [file join $results 6_final.odb]

if {$view eq "lef"} {
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers [file join $abstract $level.lef]
  exit
}

# Parasitics
# The extraction rules hold a single model, so one SPEF serves every corner.
if {$view eq "spef"} {
  read_views
  read_db $final_db
  extract_parasitics -ext_model_file [extraction_rules]
  write_spef [file join $abstract $level.spef]
  exit
}

# Constraints of one mode
# The port delays count from the mean clock arrival of this layout, so the
# constraints are read on extracted wires at both corners, as in the finish
# stage, and written out with the arrival that they resolved to.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_corner_views
  read_db $final_db
  tech_routing_layers
  extract_parasitics -ext_model_file [extraction_rules] -for_timing
  read_constraints
  write_sdc [file join $abstract $level.$::env(SIGNOFF_MODE).sdc]
  exit
}

# Timing view of one corner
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
set undriven [file join $abstract $level.$view.sdc]
set handle [open $undriven w]
puts $handle [join $lines "\n"]
close $handle
set ::env(SDC) $undriven

# The clock arcs of the view carry the level's own tree.
set ::clock_tree_built 1
read_views $view
read_db $final_db
read_constraints
tech_routing_layers

# Sign-off reads the one extracted model with its capacitance 12% higher at the
# slow corner and 12% lower at the fast one. The view is written on the same
# wires, or it comes out up to 0.11 ns optimistic at the slow corner.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $view]
set spef [file join $abstract $level.$view.parasitics.spef]
extract_parasitics -ext_model_file [extraction_rules]
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "no capacitance unit line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef
write_timing_model -library_name ${level}_$view [file join $abstract $level.$view.lib]
