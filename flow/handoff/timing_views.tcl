# Timing view of the routed partition at one corner, on sign-off's parasitics

source [file join [file dirname [info script]] .. common setup.tcl]

foreach name {VIEW_CORNER VIEW_SPEF VIEW_LIB VIEW_WORK} {
  if {![info exists ::env($name)]} {
    error "timing view needs $name in the environment"
  }
}
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
if {![file readable $spef]} {
  error "cannot read the $corner parasitics $spef"
}

# Constraints without drivers
# write_timing_model can count an input's driving cell into every arc, the clock pin's
# included, so the view is written from a copy of the SDC without set_driving_cell.
set handle [open $::env(SDC)]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend lines $line
  }
}
close $handle
file mkdir $::env(VIEW_WORK)
set undriven [file join $::env(VIEW_WORK) $level.$corner.sdc]
set handle [open $undriven w]
puts $handle [join $lines "\n"]
close $handle
set ::env(SDC) $undriven

# Design and constraints
# The clock arcs of the view carry the partition's own tree.
set ::clock_tree_built 1
read_views $corner
read_db [file join $results 6_final.odb]
read_constraints

# Parasitics
# The layout tool's own extraction gives the partition's nets about 5% more capacitance
# than sign-off's, and views written on it were up to 0.097 ns pessimistic for setup and
# 0.070 ns optimistic for hold at the slow corner. The view is written on the parasitics
# that sign-off extracted from the same layout, already scaled for the corner, which are
# also those of a flat timing of both levels.
read_spef $spef

# Every driver with loads must have parasitics, or the SPEF is of another layout.
# The free test_mode pin has none in sign-off's extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found \d+ unannotated drivers} $annotation] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no counts in the annotation report"
}
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $name]} {
    set section part
  } elseif {$section eq "whole" && $name ne ""} {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $driver] != 1 || ([llength $net] &&
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
      lappend loaded $name
    }
  }
}
if {[llength $loaded] || $partial > 0} {
  error "[llength $loaded] drivers with loads and $partial partly have no parasitics in $spef: [lrange $loaded 0 9]"
}
stage_log "$corner parasitics: every loaded driver annotated from [file tail $spef]"

write_timing_model -library_name ${level}_$corner $::env(VIEW_LIB)
stage_log "$corner view [file tail $::env(VIEW_LIB)]"
