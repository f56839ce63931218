# Top detailed route

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow fce settings.tcl]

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

# Earliest and mean clock arrival at the top's own registers, late and without derates
proc top_register_arrivals {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}]
}

# Trim of the top's delay on extracted wires. The tree moved by up to 0.09 ns
# between the tree stage's estimate and routing, while sign-off reads the
# earliest register a steady 0.09 ns after the routed flow, so the cells are
# sized again here against the routed earliest arrival.
extract_parasitics -ext_model_file [extraction_rules] -for_timing
set block [ord::get_db_block]
set trim {}
foreach {index masters} $top_clock_trim_routed {
  set name [lindex [get_full_name [get_cells top_clock_delay_${index}*]] 0]
  lappend trim [$block findInst $name] $masters
}
set start {}
foreach {inst masters} $trim {
  lappend start [[$inst getMaster] getName]
  unset_dont_touch [get_cells [$inst getName]]
}
lassign [top_register_arrivals] earliest mean
stage_log [format "top delay routed with %s: registers' earliest %.3f ns, mean %.3f ns" [join $start {, }] $earliest $mean]

set choices {{}}
foreach {inst masters} $trim {
  set longer {}
  foreach choice $choices {
    foreach master $masters {
      lappend longer [concat $choice $master]
    }
  }
  set choices $longer
}
set best {}
foreach choice $choices {
  foreach {inst masters} $trim master $choice {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [top_register_arrivals] earliest mean
  set error [expr {abs($earliest - $top_clock_earliest_routed)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $choice $earliest $mean]
  }
}
lassign $best error choice earliest mean
foreach {inst masters} $trim master $choice {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
foreach {inst masters} $trim {
  set_dont_touch [get_cells [$inst getName]]
}
stage_log [format "top delay trimmed on routed wires with %s: registers' earliest %.3f ns, planned %.3f ns, mean %.3f ns" \
  [join $choice {, }] $earliest $top_clock_earliest_routed $mean]

# Cells that the new sizes push aside, and their nets, are routed again
if {$choice ne $start} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places $inst [$inst getLocation]
  }
  detailed_placement
  set nets {}
  foreach {inst place} $places {
    if {[$inst getLocation] ne $place || [lsearch -exact [dict keys $trim] $inst] >= 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          lappend nets [$net getName]
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  stage_log "top delay resized: [llength $nets] nets routed again"
  reroute_nets $nets $markers
  repair_wiring_faults $markers $antenna_cell
}

set violations [count_markers $markers]
stage_log "after repair: $violations violations"

# The database is written ahead of extraction, which drops the router's patches.
spares_check $spare_table 5_route
write_db [file join $results 5_route.odb]

set ::SIGNOFF_MODE func
read_constraints
extract_parasitics -ext_model_file [extraction_rules] -for_timing
stage_figures 5_route.func [list drc $violations]
