# A metal-only change on the spare cells of the release's routed top, in metal and vias alone

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow common eco.tcl]
source [file join $flow_root flow fce settings.tcl]

# The change's spare table (CHANGE_TABLE) gives every pin that it joins, as
# PIN=net, on the spares that it uses and on the cells of the release whose pins
# move. Rows marked with the change's name (CHANGE) are the change. New nets are
# named after the change (CHANGE_*), and every other net is one of the
# release's, which must exist.
set change $::env(CHANGE)
set change_table $::env(CHANGE_TABLE)
if {![regexp {^\w+$} $change]} {
  error "the change's name '$change' is not a word"
}

proc change_rows {table change} {
  set handle [open $table]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set lines [lmap line $lines {
    if {[string match #* $line]} continue
    set line
  }]
  set columns [split [lindex $lines 0] \t]
  if {$columns ne {group region clock cell master x_um y_um orient inputs output change}} {
    error "$table has other columns: $columns"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      error "unparsed row in $table: $line"
    }
    if {[lindex $fields end] eq $change} {
      lappend rows $fields
    }
  }
  return $rows
}

proc pin_nets {text} {
  set pins {}
  if {$text eq "-" || $text eq ""} {
    return $pins
  }
  foreach item [split $text ,] {
    if {![regexp {^([A-Z_0-9]+)=(\S+)$} $item -> pin net]} {
      error "unparsed pin $item"
    }
    dict set pins $pin $net
  }
  return $pins
}

proc change_net {block name change} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match ${change}_* $name]} {
    error "the routed top has no net $name"
  }
  return [odb::dbNet_create $block $name]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set started [clock seconds]
open_corners $::env(ECO_START)
set block [ord::get_db_block]
set spef [file join $results 7_eco.spef]
eco_extract $spef
set before [eco_slacks]
stage_figures 7_eco.before
set rows [change_rows $change_table $change]
if {[llength $rows] == 0} {
  error "$change_table marks no cell of the change $change"
}

# Every cell stays where it stands: the router sees them all locked.
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

set wire_marks [eco_wire_marks]
global_route -start_incremental
set snapshot [eco_snapshot]

# Used cells and their tie nets lose dont_touch, and each planned pin leaves
# its tie or its old net for the planned one.
set joined 0
foreach row $rows {
  lassign $row group region clock name master x y orient inputs output
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "the routed top has no $master $name"
  }
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet] setDoNotTouch 0
    continue
  }
  $inst setDoNotTouch 0
  dict for {pin name} [dict merge [pin_nets $inputs] [pin_nets $output]] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set net [change_net $block $name $change]
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    incr joined
  }
}

set changes [eco_changes $snapshot]
foreach kind {added removed moved resized} {
  if {[llength [dict get $changes $kind]]} {
    error "the change $kind cells: [lrange [dict get $changes $kind] 0 9]"
  }
}
set cleared [eco_clear_wires [dict get $changes nets]]
stage_log "change joined: $joined pins on [llength $rows] cells,\
  [llength [dict get $changes nets]] nets to route ($cleared had wires)"

set markers [file join $reports 7_eco.drc.rpt]
set violations [eco_route $markers]
stage_log "detailed route: $violations violations"
set wiring [repair_wiring_faults $markers $antenna_cell]

foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# Final checks, as in the finish stage. The fill stays as the release placed it.
set final_markers [file join $reports 7_eco.final.drc.rpt]
detailed_route -check_only -output_drc $final_markers
set violations [count_markers $final_markers]
set antennas [check_antennas -report_file [file join $reports 7_eco.antenna.rpt]]
set wiring [check_wiring]
set rewired [eco_rewired $wire_marks]
set planned [dict get $changes nets]
set neighbours [lmap name $rewired {
  if {$name in $planned} continue
  set name
}]
stage_log "final checks: $violations router violations, $antennas antenna nets, $wiring wiring faults"

set changes [eco_changes $snapshot]
foreach kind {added removed moved resized} {
  if {[llength [dict get $changes $kind]]} {
    error "routing $kind cells: [lrange [dict get $changes $kind] 0 9]"
  }
}

spares_check_change $change_table 7_eco
write_db [file join $results 6_final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]

eco_extract $spef
set after [eco_slacks]
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_constraints
  stage_figures 7_eco.$mode [list drc $violations antenna_nets $antennas wiring_faults $wiring]
}
set ::SIGNOFF_MODE func
read_constraints

# Report: slack, the changed nets with their wires, and the new paths
set report [open [file join $reports 7_eco.rpt] w]
puts $report "Change $change on [file tail $::env(ECO_START)], functional mode"
puts $report ""
puts $report [format "%-12s %8s %8s" slack before after]
foreach {name value} $before {
  puts $report [format "%-12s %8.3f %8.3f ns" $name $value [dict get $after $name]]
}
puts $report ""
puts $report "cells added 0, removed 0, moved 0, resized 0"
puts $report "pins joined: $joined on [llength $rows] cells"
puts $report "nets routed anew: [llength $planned] ($cleared had wires)"
puts $report "nets whose wires changed: [llength $rewired] ([llength $neighbours] of them neighbours that the router moved)"
puts $report "router violations: $violations, antenna nets: $antennas, wiring faults: $wiring"
puts $report [format "run time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set ports [$net getName] [$bterm getName]
  }
}
puts $report ""
puts $report [format "%-40s %9s  %-10s %s" net length_um port kind]
foreach name [lsort [concat $planned $neighbours]] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set port [expr {[dict exists $ports $name] ? [dict get $ports $name] : "-"}]
  puts $report [format "%-40s %9.1f  %-10s %s" $name $length $port [expr {$name in $planned ? "planned" : "neighbour"}]]
}
close $report

# New paths: the worst path from each startpoint into the spare flops that the
# change uses, and through the change's new nets into the cells of the release
# whose pins it moves, setup at the slow corner and hold at the fast one, with
# the length of every data net on it
proc new_paths {endpoint corner kind through_new change} {
  set worst {}
  foreach path [find_timing_paths -to $endpoint -path_delay $kind -scenes $corner \
                  -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set nets {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match */CLK [get_full_name $pin]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
    if {$through_new && ![llength [lsearch -all -inline $nets ${change}_*]]} continue
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $start] || $slack < [lindex [dict get $worst $start] 0]} {
      dict set worst $start [list $slack $nets]
    }
  }
  return $worst
}

set block_units [expr {double([$block getDbUnitsPerMicron])}]
set paths [open [file join $reports 7_eco.paths.rpt] w]
puts $paths [format "%-6s %-44s %-26s %8s %9s  %s" check startpoint endpoint slack_ns wire_um nets]
set register_pins [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set register_pins [get_full_name $pin] 1
}
set endpoints {}
foreach row $rows {
  lassign $row group region clock name master x y orient inputs
  if {$group eq "-" || ![string match *_flop $name]} continue
  foreach pin [dict keys [pin_nets $inputs]] {
    lappend endpoints [list [get_pins $name/$pin] 0]
  }
}
foreach net [get_nets -quiet ${change}_*] {
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && [dict exists $register_pins $name] && ![string match spare_* $name]} {
      lappend endpoints [list $pin 1]
    }
  }
}
foreach {corner kind check} {slow max setup fast min hold} {
  foreach item $endpoints {
    lassign $item endpoint through_new
    dict for {start found} [new_paths $endpoint $corner $kind $through_new $change] {
      lassign $found slack nets
      set length 0.0
      foreach name $nets {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
          error "no net $name in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          set length [expr {$length + [$wire getLength] / $block_units}]
        }
      }
      puts $paths [format "%-6s %-44s %-26s %8.3f %9.1f  %s" $check $start [get_full_name $endpoint] \
        $slack $length [join $nets " "]]
    }
  }
}
close $paths
stage_log [format "change %s done in %.1f min" $change [expr {([clock seconds] - $started) / 60.0}]]

set faults {}
if {$violations + $antennas + $wiring > 0} {
  lappend faults "the changed top is not clean"
}
foreach {name value} $after {
  if {$value < 0} {
    lappend faults "$name is [format %.3f $value] ns"
  }
}
if {[llength $faults]} {
  error "change $change: [join $faults {, }]"
}
