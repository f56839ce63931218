# Timing ECO on a routed level

# Cells with their master and place, and the pins of every signal net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# What changed since a snapshot: cells added, removed, resized ({name old new}),
# resized and moved (shifted), only moved, and the signal nets that need new wires
proc eco_changes {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set shifted {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $cells $name] master location orient
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      lappend resized [list $name $master $now]
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend shifted $name
      }
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells] {
    if {![dict exists $seen $name]} {
      lappend removed $name
    }
  }

  # Nets whose pins changed, and every net of a cell that is new, resized or
  # moved, since its pin shapes are new to the router
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name 1
    }
  }
  foreach name [concat $added [lmap item $resized {lindex $item 0}] $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict create added $added removed $removed resized $resized shifted $shifted moved $moved \
    nets [dict keys $touched]
}

# Legalize only what a repair changed. Every other placed cell is locked for
# the placer and released afterwards, so wires that stay keep their pins.
proc eco_place {changes} {
  set block [ord::get_db_block]
  set free {}
  foreach name [concat [dict get $changes added] [lmap item [dict get $changes resized] {lindex $item 0}] \
                  [dict get $changes moved]] {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the touched nets go, so that global routing guides them again and
# the router starts them afresh.
proc eco_clear_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Length, segment count and box of every routed net, to count what the
# router changed, the repair's nets and any neighbours it moved
proc eco_wire_marks {} {
  set marks {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set marks [$net getName] [list [$wire getLength] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $marks
}

proc eco_rewired {marks} {
  set nets {}
  dict for {name mark} [eco_wire_marks] {
    if {![dict exists $marks $name] || [dict get $marks $name] ne $mark} {
      lappend nets $name
    }
  }
  return $nets
}

# Parasitics as sign-off reads them: one extraction, with its capacitance 12%
# higher at the slow corner and 12% lower at the fast one. Without the scale,
# route-12 read 0.110 ns of hold at the top and 0.439 ns of setup in the
# partition, where sign-off found 0.084 and 0.359 ns. With it, every slack of
# both levels read at or under sign-off's.
proc eco_extract {spef} {
  extract_parasitics -ext_model_file [extraction_rules]
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $::timing_corners {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit line in $spef"
    }
    set corner_spef [file rootname $spef].$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $corner_spef
    file delete $corner_spef
  }
}

proc eco_slacks {} {
  set slacks {}
  foreach corner $::timing_corners {
    dict set slacks setup_$corner [corner_slack $corner max]
    dict set slacks hold_$corner [corner_slack $corner min]
  }
  return $slacks
}

proc eco_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco_options {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc eco_count_masters {names} {
  set block [ord::get_db_block]
  set counts {}
  foreach name $names {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  set text {}
  foreach master [lsort [dict keys $counts]] {
    lappend text "$master [dict get $counts $master]"
  }
  join $text ", "
}

# Routes of the touched nets, then detailed routing, which goes on from the
# wires that stay. A route that ends with violations is run once more from
# where it stopped. Returns the violations left.
proc eco_route {markers} {
  global_route -end_incremental
  detailed_route -output_drc $markers -verbose 1
  set violations [count_markers $markers]
  if {$violations > 0} {
    stage_log "detailed route left $violations violations, routing again"
    detailed_route -output_drc $markers -verbose 1
    set violations [count_markers $markers]
  }
  return $violations
}

proc eco_level {settings} {
  global results reports level
  dict with settings {}
  set started [clock seconds]
  set ::SIGNOFF_MODE func
  set eco_folder [file join $results eco]
  file mkdir $eco_folder

  # Slack on the routed level at both corners. The functional mode holds
  # scan_en and test_mode low.
  set ::clock_tree_built 1
  set final_db [file join $results 6_final.odb]
  set spef [file join $eco_folder final.spef]
  open_corners $final_db
  eco_extract $spef
  set before [eco_slacks]
  stage_figures 7_eco.before

  # An endpoint under either trigger margin calls for a repair. A check that
  # fails is repaired to the larger of its trigger and the level's own margin
  # on routed wires. The other check only keeps what it had, up to that
  # margin, so that a hold repair does not turn into a setup repair.
  set setup_trigger [eco_margin ECO_SETUP_MARGIN 0.0]
  set hold_trigger [eco_margin ECO_HOLD_MARGIN 0.0]
  set failing {}
  foreach kind {setup hold} trigger [list $setup_trigger $hold_trigger] \
          margin [list $setup_margin_routed $hold_margin_routed] {
    set worst [tcl::mathfunc::min {*}[lmap corner $::timing_corners {dict get $before ${kind}_$corner}]]
    set aim($kind) [expr {max($trigger, min($worst, $margin))}]
    foreach corner $::timing_corners {
      if {[dict get $before ${kind}_$corner] < $trigger} {
        lappend failing "$kind at $corner"
        set aim($kind) [expr {max($trigger, $margin)}]
      }
    }
  }
  set setup_aim $aim(setup)
  set hold_aim $aim(hold)

  set report [open [file join $reports 7_eco.rpt] w]
  puts $report "ECO of $level on 6_final.odb, functional mode"
  puts $report [format "trigger: setup under %.3f ns or hold under %.3f ns at either corner" \
    $setup_trigger $hold_trigger]

  if {[llength $failing] == 0} {
    puts $report "nothing to fix: 7_eco.odb is a copy of 6_final.odb"
    puts $report ""
    foreach {name value} $before {
      puts $report [format "%-12s %8.3f ns" $name $value]
    }
    close $report
    stage_log "nothing to fix on $level"

    # The copies get the time of this run, as a copy keeps its source's.
    set now [clock seconds]
    foreach {source target} [list $final_db [file join $results 7_eco.odb] \
                               [file join $results final.def] [file join $eco_folder final.def] \
                               [file join $results final.v] [file join $eco_folder final.v]] {
      file copy -force $source $target
      file mtime $target $now
    }
    return
  }
  stage_log "repair for [join $failing {, }]"
  puts $report [format "repair aims: setup %.3f ns, hold %.3f ns" $setup_aim $hold_aim]

  # Repair on the extracted wires. The make include adds the tool's own
  # options that keep every existing cell and the clock tree where they are,
  # so that only the new and resized cells need placing.
  set wire_marks [eco_wire_marks]
  remove_fillers
  global_route -start_incremental
  set snapshot [eco_snapshot]
  repair_timing -hold -hold_margin $hold_aim -skip_pin_swap {*}[eco_options ECO_HOLD_ARGS]
  repair_timing -setup -setup_margin $setup_aim -skip_pin_swap {*}[eco_options ECO_SETUP_ARGS]
  eco_place [eco_changes $snapshot]
  set changes [eco_changes $snapshot]
  set cleared [eco_clear_wires [dict get $changes nets]]
  check_placement -verbose
  stage_log "changed: [llength [dict get $changes added]] cells added,\
    [llength [dict get $changes resized]] resized, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes moved]] moved, [llength [dict get $changes nets]] nets to route"

  set markers [file join $reports 7_eco.drc.rpt]
  set violations [eco_route $markers]
  stage_log "detailed route: $violations violations"

  # Rerouted long nets can break the antenna rules again. Each round adds
  # diodes on global routes and routes the nets that they touch.
  set antennas [check_antennas]
  set round 0
  while {$antennas > 0 && $round < 3} {
    incr round
    global_route -start_incremental
    set antenna_snapshot [eco_snapshot]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    eco_place [eco_changes $antenna_snapshot]
    set antenna_changes [eco_changes $antenna_snapshot]
    eco_clear_wires [dict get $antenna_changes nets]
    dict lappend changes added {*}[dict get $antenna_changes added]
    dict set changes nets [lsort -unique [concat [dict get $changes nets] [dict get $antenna_changes nets]]]
    set violations [eco_route $markers]
    set antennas [check_antennas]
    stage_log "antenna round $round: $antennas antenna nets, $violations violations"
  }

  # Fill and the final checks, as in the finish stage
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set final_markers [file join $reports 7_eco.final.drc.rpt]
  detailed_route -check_only -output_drc $final_markers
  set violations [count_markers $final_markers]
  set antennas [check_antennas -report_file [file join $reports 7_eco.antenna.rpt]]
  set wiring [check_wiring]
  set rewired [eco_rewired $wire_marks]
  set neighbours [llength [lmap name $rewired {
    if {$name in [dict get $changes nets]} continue
    set name
  }]]
  stage_log "final checks: $violations router violations, $antennas antenna nets, $wiring wiring faults"

  # Written ahead of extraction, as in the finish stage
  spares_check $::spare_table 7_eco
  write_db [file join $results 7_eco.odb]
  write_def [file join $eco_folder final.def]
  write_verilog [file join $eco_folder final.v]

  eco_extract $spef
  set after [eco_slacks]
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_constraints
    stage_figures 7_eco.$mode [list drc $violations antenna_nets $antennas wiring_faults $wiring]
    if {$mode eq "shift"} {
      set shift_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
    }
  }
  set minutes [expr {([clock seconds] - $started) / 60.0}]

  # Report
  set added [dict get $changes added]
  puts $report ""
  puts $report [format "%-12s %8s %8s" slack before after]
  foreach {name value} $before {
    puts $report [format "%-12s %8.3f %8.3f ns" $name $value [dict get $after $name]]
  }
  puts $report [format "%-12s %8s %8.3f ns (both corners)" shift_hold "" $shift_hold]
  puts $report ""
  if {[llength $added]} {
    puts $report "cells added: [llength $added] ([eco_count_masters $added])"
  } else {
    puts $report "cells added: 0"
  }
  puts $report "cells resized: [llength [dict get $changes resized]] ([llength [dict get $changes shifted]] of them moved)"
  puts $report "cells removed: [llength [dict get $changes removed]]"
  puts $report "other cells moved: [llength [dict get $changes moved]]"
  puts $report "nets routed anew: [llength [dict get $changes nets]] ($cleared had wires)"
  puts $report "nets whose wires changed: [llength $rewired] ($neighbours of them neighbours that the router moved)"
  puts $report "router violations: $violations, antenna nets: $antennas, wiring faults: $wiring"
  puts $report [format "run time: %.1f min" $minutes]
  puts $report ""
  foreach name $added {
    puts $report "added $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  foreach item [dict get $changes resized] {
    if {[lindex $item 0] in [dict get $changes shifted]} {
      puts $report "resized [join $item] moved"
    } else {
      puts $report "resized [join $item]"
    }
  }
  foreach name [dict get $changes removed] {
    puts $report "removed $name"
  }
  foreach name [dict get $changes moved] {
    puts $report "moved $name"
  }
  close $report
  stage_log [format "ECO done in %.1f min" $minutes]

  # A layout that the router left unclean, or a level that still misses
  # timing, fails the stage. A margin that is only partly met is reported.
  set faults {}
  if {$violations + $antennas + $wiring > 0} {
    lappend faults "the routed level is not clean"
  }
  foreach corner $::timing_corners {
    foreach kind {setup hold} {
      set slack [dict get $after ${kind}_$corner]
      if {$slack < 0} {
        lappend faults "$kind misses at $corner"
      } elseif {$kind eq "setup" && $slack < $setup_trigger || $kind eq "hold" && $slack < $hold_trigger} {
        stage_log [format "%s at %s ends at %.4f ns, under its trigger margin" $kind $corner $slack]
      }
    }
  }
  if {[llength $faults]} {
    error "ECO of $level: [join $faults {, }]"
  }
}
