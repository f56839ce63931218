# Drain status change, made on the routed top of release 1.0

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common route.tcl]
source [file join $flow_root flow common eco.tcl]
source [file join $flow_root flow fce settings.tcl]

# STATUS[4] reads 1 when no record is held from the spine queues to the
# report pins. Read at word 0x001 it is
#
#   (index_q == 1) & all four queue counts 0 & reserved_q == 0
#                  & out_count_q == 0 & !head_valid_q
#
# and it is ORed into the D input of the read data register's bit 4, whose
# old input is 0 at that word. The gates stand in three groups beside the
# registers that they read: east of the low drain macro (reserved_q, queue 3,
# head_valid_q), west of it (queues 0 to 2, out_count_q) and at the register
# file (index_q). Only one net crosses the drain, because global routing
# overflows above the low macro.
#
# Each cell: name, master, its inputs as {pin source}, its output pin, and the
# sources that it is placed beside. A source is a register by its RTL name
# (its Q net) or a cell of the change by its name.
set change_prefix eco_drained_
set change {
  reserved_low   sg13g2_nor4_1  {A u_drain.reserved_q[0] B u_drain.reserved_q[1] C u_drain.reserved_q[2] D u_drain.reserved_q[3]} Y {}
  reserved_high  sg13g2_nor4_1  {A u_drain.reserved_q[4] B u_drain.reserved_q[5] C u_drain.reserved_q[6] D u_drain.reserved_q[7]} Y {}
  east_rest      sg13g2_nor4_1  {A u_drain.reserved_q[8] B u_drain.head_valid_q
                                 C u_arbiter.g_queue[3].u_queue.count_q[0] D u_arbiter.g_queue[3].u_queue.count_q[1]} Y {}
  east_empty     sg13g2_and3_2  {A reserved_low B reserved_high C east_rest} X {reserved_low reserved_high}
  queues_low     sg13g2_nor4_1  {A u_arbiter.g_queue[0].u_queue.count_q[0] B u_arbiter.g_queue[0].u_queue.count_q[1]
                                 C u_arbiter.g_queue[1].u_queue.count_q[0] D u_arbiter.g_queue[1].u_queue.count_q[1]} Y {}
  queue_output   sg13g2_nor3_1  {A u_arbiter.g_queue[2].u_queue.count_q[0] B u_arbiter.g_queue[2].u_queue.count_q[1]
                                 C u_drain.out_count_q[2]} Y {}
  output_low     sg13g2_nor2_1  {A u_drain.out_count_q[0] B u_drain.out_count_q[1]} Y {}
  drained        sg13g2_and4_2  {A queues_low B queue_output C output_low D east_empty} X {queues_low queue_output output_low}
  index_high     sg13g2_nor4_1  {A u_regs.index_q[9] B u_regs.index_q[8] C u_regs.index_q[7] D u_regs.index_q[6]} Y {}
  index_middle   sg13g2_nor4_1  {A u_regs.index_q[5] B u_regs.index_q[4] C u_regs.index_q[3] D u_regs.index_q[2]} Y {}
  index_low      sg13g2_nor2b_1 {A u_regs.index_q[1] B_N u_regs.index_q[0]} Y {}
  status_drained sg13g2_and4_1  {A index_high B index_middle C index_low D drained} X {index_high index_middle index_low}
  status_bit     sg13g2_or2_1   {A read_input B status_drained} X {u_regs.host_rdata[4] read_input}
}
set target_register u_regs.host_rdata[4]
set target_pin D

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "the routed top has no register $name"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# The kit's Liberty allows a fanout of 8. A register output that has all 8
# already is read behind a buffer that it drives, which carries the same value.
set max_fanout 8
proc register_net {name} {
  set net [output_net [register_inst $name]]
  if {[net_loads $net] < $::max_fanout} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set copy [output_net $inst]
    if {[net_loads $copy] < $::max_fanout} {
      stage_log "$name is read from [$copy getName], behind [$inst getName], since its own output has $::max_fanout loads"
      return $copy
    }
  }
  error "$name drives $::max_fanout loads and no buffer behind it has room"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set start_db $::env(ECO_START)
set started [clock seconds]
open_corners $start_db
set spef [file join $results 7_eco.spef]
eco_extract $spef
set before [eco_slacks]
stage_figures 7_eco.before

set block [ord::get_db_block]

# Registers by their RTL name: synthesis adds a cell suffix after '$', and the
# database escapes the brackets.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

set target [register_inst $target_register]
set target_iterm [$target findITerm $target_pin]
set read_input [$target_iterm getNet]
set read_driver {}
foreach iterm [$read_input getITerms] {
  if {[$iterm isOutputSignal]} {
    set read_driver [$iterm getInst]
  }
}
if {$read_driver eq ""} {
  error "the read data input of $target_register has no driver"
}

# Cells of the change, each placed at the centre of what it is placed beside
set wire_marks [eco_wire_marks]
remove_fillers
global_route -start_incremental
set snapshot [eco_snapshot]

set cells {}
set nets [dict create read_input $read_input]
foreach {name master inputs output beside} $change {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master in the library"
  }
  set inst [odb::dbInst_create $block $master_object $change_prefix$name]
  set net [odb::dbNet_create $block ${change_prefix}${name}_out]
  [$inst findITerm $output] connect $net
  dict set cells $name $inst
  dict set nets $name $net

  set anchors {}
  foreach {pin source} $inputs {
    if {[dict exists $nets $source]} {
      set source_net [dict get $nets $source]
    } else {
      set source_net [register_net $source]
    }
    [$inst findITerm $pin] connect $source_net
    if {[llength $beside] == 0} {
      lappend anchors [expr {[dict exists $cells $source] ? [dict get $cells $source] : [register_inst $source]}]
    }
  }
  foreach source $beside {
    if {[dict exists $cells $source]} {
      lappend anchors [dict get $cells $source]
    } elseif {$source eq "read_input"} {
      lappend anchors $read_driver
    } else {
      lappend anchors [register_inst $source]
    }
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [inst_center $anchor] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  $inst setLocation [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]
  $inst setPlacementStatus PLACED
}
$target_iterm disconnect
$target_iterm connect [dict get $nets status_bit]

eco_place [eco_changes $snapshot]
set changes [eco_changes $snapshot]
if {[llength [dict get $changes removed]] || [llength [dict get $changes moved]] ||
    [llength [dict get $changes resized]]} {
  error "placing the change moved, resized or removed cells of the routed top"
}
set cleared [eco_clear_wires [dict get $changes nets]]
check_placement -verbose
stage_log "change placed: [llength [dict get $changes added]] cells,\
  [llength [dict get $changes nets]] nets to route ($cleared had wires)"

set markers [file join $reports 7_eco.drc.rpt]
set violations [eco_route $markers]
stage_log "detailed route: $violations violations"

# New long nets can break the antenna rules. Each round adds diodes on global
# routes and routes the nets that they touch.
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
stage_log "final checks: $violations router violations, $antennas antenna nets, $wiring wiring faults"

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
set minutes [expr {([clock seconds] - $started) / 60.0}]

# Report
set logic_cells [lmap name [dict get $changes added] {
  if {[string match FILLER* $name]} continue
  set name
}]
set report [open [file join $reports 7_eco.rpt] w]
puts $report "Drain status change on [file tail $start_db] of release 1.0, functional mode"
puts $report ""
puts $report [format "%-12s %8s %8s" slack before after]
foreach {name value} $before {
  puts $report [format "%-12s %8.3f %8.3f ns" $name $value [dict get $after $name]]
}
puts $report ""
puts $report "cells added: [llength $logic_cells] ([eco_count_masters $logic_cells])"
puts $report "nets routed anew: [llength [dict get $changes nets]] ($cleared had wires)"
puts $report "nets whose wires changed: [llength $rewired]"
puts $report "router violations: $violations, antenna nets: $antennas, wiring faults: $wiring"
puts $report [format "run time: %.1f min" $minutes]
puts $report ""
foreach name $logic_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "added %-32s %-16s at %8.2f %8.2f um" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name [dict get $changes nets] {
  puts $report "routed $name"
}
close $report
stage_log [format "ECO done in %.1f min" $minutes]

set faults {}
if {$violations + $antennas + $wiring > 0} {
  lappend faults "the routed top is not clean"
}
foreach {name value} $after {
  if {$value < 0} {
    lappend faults "$name is [format %.3f $value] ns"
  }
}
if {[llength $faults]} {
  error "drain status change: [join $faults {, }]"
}
