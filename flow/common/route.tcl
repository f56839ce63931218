# Routing steps shared by both levels

proc route_layer_adjustments {adjustments} {
  foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

proc count_congestion {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Global route with the repairs that follow it: setup to the global-route
# margin, hold at both corners, antennas, each change routed again.
proc global_route_stage {adjustments hold_margin antenna_cell antenna_margin} {
  global reports
  route_layer_adjustments $adjustments
  set congestion [file join $reports 5_grt.congestion.rpt]
  file delete $congestion
  global_route -congestion_report_file $congestion -allow_congestion
  set congested [count_congestion $congestion]
  stage_log "global route: $congested gcells over the adjusted capacity"

  estimate_parasitics -global_routing
  stage_figures 5_grt.first [list congested_gcells $congested]

  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::margin_grt -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  detailed_placement
  global_route -end_incremental

  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_route -end_incremental
  set antennas [check_antennas -report_file [file join $reports 5_grt.antenna.rpt]]
  set congested [count_congestion $congestion]

  estimate_parasitics -global_routing
  return [list congested_gcells $congested antenna_nets $antennas]
}

proc extraction_rules {} {
  file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Antenna diodes around hardened blocks, given by master name. The blocks'
# abstracts carry no antenna values, so the checker cannot see gates inside
# them, or the wire that reaches a gate of ours from a block. A diode goes
# beside each block input (offset um below its pin), beside each gate that
# drives one, and beside each gate that a block output drives.
proc block_antenna_diodes {masters diode_cell offset} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set dbu [$block getDbUnitsPerMicron]
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - round($offset * $dbu)}]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend places $net {*}[diode_beside [$other getInst]]
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend places $net {*}[diode_beside [$other getInst]]
          }
        }
      }
    }
  }
  set count 0
  set names {}
  foreach {net x y} $places {
    set diode [odb::dbInst_create $block $master "block_antenna_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend names [$diode getName]
    incr count
  }
  global_connect
  detailed_placement
  set_dont_touch [get_cells $names]
  stage_log "block antenna diodes: $count"
  return $count
}

proc diode_beside {inst} {
  set box [$inst getBBox]
  return [list [$box xMax] [$box yMin]]
}

# Wiring faults that the router does not count as violations, such as a loop,
# are cured by routing their nets again from new global routes. A loop can run
# through the pin of an antenna diode that stands against another pin of its
# net; where one stays, the diode moves to the nearest free place a few sites
# along its row and the net is routed once more. Returns the faults left.
proc wiring_fault_nets {} {
  sta::redirect_string_begin
  set faults [check_wiring -verbose]
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match {\[*} $line]} continue
    if {![regexp {^[A-Za-z][A-Za-z ]*? (\S+) \S+ \(} $line -> name]} {
      error "unparsed wiring fault: $line"
    }
    lappend names $name
  }
  if {$faults > 0 && [llength $names] == 0} {
    error "$faults wiring faults without a net"
  }
  return [lsort -unique $names]
}

proc fault_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "wiring fault on net $name, which has no wire"
  }
  return $net
}

# Shifts a cell along its row to the nearest place, up to eight sites away,
# that overlaps no other cell
proc shift_to_free_site {inst} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < $y1 && $y0 < [$other_box yMax] && [$other_box xMax] > $x0 - 10 * $step \
        && [$other_box xMin] < $x1 + 10 * $step} {
      lappend neighbours [list [$other_box xMin] [$other_box xMax]]
    }
  }
  foreach shift {2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set nx0 [expr {$x0 + $shift * $step}]
    set nx1 [expr {$x1 + $shift * $step}]
    set clear 1
    foreach span $neighbours {
      if {[lindex $span 0] < $nx1 && $nx0 < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift * $step}] $y
      return $shift
    }
  }
  return 0
}

proc reroute_nets {names markers {move_cell ""}} {
  global_route -start_incremental
  foreach name $names {
    set net [fault_net $name]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $move_cell} {
        stage_log "wiring fault on $name: [$inst getName] moved [shift_to_free_site $inst] sites"
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $markers -verbose 1
}

proc repair_wiring_faults {markers antenna_cell} {
  set names [wiring_fault_nets]
  if {[llength $names] == 0} {
    return 0
  }
  reroute_nets $names $markers
  set left [wiring_fault_nets]
  if {[llength $left]} {
    reroute_nets $left $markers $antenna_cell
  }
  set faults [check_wiring]
  stage_log "wiring faults on [llength $names] nets, routed again: $faults left"
  return $faults
}
