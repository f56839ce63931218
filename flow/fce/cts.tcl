# Top clock tree, then setup and hold repair

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow fce settings.tcl]

# Chain of cells on a net, each {cell x y} in um, the last driving every load
# that the net had. Returns the last cell's output net.
proc net_delay_chain {net_name chain prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set names {}
  set index 0
  foreach {cell x y} $chain {
    set inst [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    set odb_inst [$block findInst [get_full_name $inst]]
    set net [[$odb_inst findITerm [clock_output_pin $odb_inst]] getNet]
    lappend names [get_full_name $inst]
    incr index
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  stage_log "$prefix: [llength $names] cells, ends on [$net getName]"
  return [$net getName]
}

# Mean clock arrival at the top's own registers, late and without derates
proc top_register_mean {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {$count == 0} {
    error "no top registers on clk"
  }
  expr {$sum / $count}
}

# Mean clock arrival at the given pins, late and without derates
proc pin_mean_arrival {names} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  expr {$sum / [llength $names]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

open_corners [file join $results 3_place.odb]
set block [ord::get_db_block]

# Port buffers, which repair keeps
set_opt_config -keep_port_buffers 1
buffer_ports
detailed_placement

# Rebuilding a cone of logic took a lane port's buffer away once, so every
# buffer on a port's net is kept from here on. A port that placement had
# buffered already gets no new buffer, so its own buffers are kept too.
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend port_buffers [get_full_name $cell]
    }
  }
}
set port_buffers [lsort -unique $port_buffers]
set_dont_touch [get_cells $port_buffers]
stage_log "port buffers kept: [llength $port_buffers]"

# The partitions' clock pins leave the clock net while the tree is built, so
# that the tree builder balances the top's own sinks only. Left on, the pins
# carry the partitions' 1.6 to 2.0 ns of internal insertion, and the builder
# matched it with a chain of up to 13 buffer levels sized from the wire
# estimate, which moved the top's registers by 0.5 ns between layouts.
set partition_pins {}
foreach pin [get_pins $partition_clock_pins] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  $iterm disconnect
  lappend partition_pins $name
}
stage_log "partition clock pins off the tree: [llength $partition_pins]"

# Root chain and trunk, common to every sink
set trunk_net [clock_delay_chain clk $clock_root_chain]
set trunk_end [net_driver [$block findNet $trunk_net]]

# The top's own delay, then its tree. The trunk's end is let go for a moment,
# since a kept driver takes no buffer behind it.
unset_dont_touch [get_cells [$trunk_end getName]]
net_delay_chain $trunk_net $top_clock_delay top_clock_delay
set_dont_touch [get_cells [$trunk_end getName]]

clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# Trim of the top's delay to the planned mean arrival of its registers. The
# builder's tree moved by 0.1 to 0.2 ns with small changes ahead of it, so the
# cells ahead of it are sized once it stands: every pair of the candidates is
# tried, and the pair nearest the target is kept. The estimate's mean came
# within 0.01 ns of the mean after routing and extraction.
estimate_parasitics -placement
set trim_insts {}
foreach index $top_clock_trim {
  lappend trim_insts [lindex [get_full_name [get_cells top_clock_delay_${index}*]] 0]
}
unset_dont_touch [get_cells $trim_insts]
set best {}
foreach first $top_clock_trim_cells {
  foreach second $top_clock_trim_cells {
    foreach inst $trim_insts master [list $first $second] {
      [$block findInst $inst] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set mean [top_register_mean]
    stage_log [format "top delay tried: %s and %s, registers' mean %.3f ns" $first $second $mean]
    set error [expr {abs($mean - $top_clock_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $first $second $mean]
    }
  }
}
lassign $best error first second mean
foreach inst $trim_insts master [list $first $second] {
  [$block findInst $inst] swapMaster [[ord::get_db] findMaster $master]
}
set_dont_touch [get_cells $trim_insts]
stage_log [format "top delay trimmed with %s and %s: registers' mean %.3f ns, planned %.3f ns" \
  $first $second $mean $top_clock_target]

# Partition branches from the trunk's end, each level a buffer in front of
# the pins below it, from the root down
set branch_net [[$trunk_end findITerm [clock_output_pin $trunk_end]] getNet]
foreach name $partition_pins {
  [$block findITerm $name] connect $branch_net
}
set names {}
set index 0
foreach {cell x y pins} $partition_clock_branches {
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name partition_clock_$index -net_name partition_clock_$index]
  lappend names [get_full_name $inst]
  incr index
}
stage_log "partition clock branches: [llength $names] cells from [$branch_net getName]"

# Trim of the branches' first cell to the planned arrival at the partitions' pins
set trim_inst [$block findInst [lindex $names 0]]
set best {}
foreach master $partition_clock_trim_cells {
  $trim_inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set mean [pin_mean_arrival $partition_pins]
  stage_log [format "partition branch tried: %s, pins' mean %.3f ns" $master $mean]
  set error [expr {abs($mean - $partition_clock_target)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $master $mean]
  }
}
lassign $best error master mean
$trim_inst swapMaster [[ord::get_db] findMaster $master]
set_dont_touch [get_cells $names]
stage_log [format "partition branch trimmed with %s: pins' mean %.3f ns, planned %.3f ns" \
  $master $mean $partition_clock_target]
detailed_placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach name $partition_pins {
  stage_log [format "clock arrival at %s: %.3f ns" $name \
    [expr {[get_property [get_pins $name] arrival_max_rise] * 1.0}]]
}
stage_figures 4_cts.tree

# Setup, then hold at both corners. scan_en is held low for setup, because
# shift runs at 40 ns, and let go for hold, so that the shift paths get their
# delay cells as well.
set_case_analysis 0 [get_ports scan_en]

# Placement strung the rpt_ready select through four buffers in series, each
# with eight loads (0.8 ns). They are taken out, and setup repair may rebuild
# the logic of the cone, which brought the rpt_ready paths from +0.19 to
# +0.67 ns against the neighbor's clock in a trial.
set chain {}
foreach cell [get_fanout -from [get_ports $ready_input] -only_cells -levels 12] {
  set name [get_full_name $cell]
  if {[string match rebuffer* $name] && [get_property [get_property $cell liberty_cell] is_buffer]} {
    lappend chain $name
  }
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
stage_log "buffers taken off the $ready_input cone: [llength $chain]"
repair_timing -setup -setup_margin $::margin_cts -skip_pin_swap -remap
unset_case_analysis [get_ports scan_en]

# The rpt_ready paths need about 0.5 ns of delay for hold against the budget,
# which counts from the mean arrival with the early derate. Repair put it on the
# port's own buffer, where the long paths into the head register carried it as
# well. The port's buffer and nets are kept, so that it goes further down.
set ready_nets [get_nets -of_objects [get_ports $ready_input]]
set ready_cells [get_cells -of_objects [get_pins -of_objects $ready_nets -filter "direction == input"]]
foreach cell $ready_cells {
  lappend ready_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
set_dont_touch $ready_cells
set_dont_touch $ready_nets
stage_log "kept at $ready_input: [llength $ready_cells] cells, [llength $ready_nets] nets"

# That hold delay goes on the port's own net, behind its buffer, as one delay
# cell sized so that no branch of the cone needs its own. Branch cells would
# sit on the setup paths into the head register as well. The cell is chosen
# against the hold margin of the later stages' repairs, which would otherwise
# add a cell on the shortest branches.
proc ready_hold_slack {port} {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner fast -sort_by_slack]
  get_property [lindex $paths 0] slack
}
set ready_buffer [lindex $ready_cells 0]
set ready_out [get_nets -of_objects [get_pins -of_objects $ready_buffer -filter "direction == output"]]
unset_dont_touch $ready_buffer
unset_dont_touch $ready_out
set ready_delay [insert_buffer -buffer_cell [lindex $ready_hold_cells 0] -net [get_full_name $ready_out] \
  -buffer_name ready_hold -net_name ready_hold]
set_dont_touch $ready_buffer
set_dont_touch $ready_out
set ready_delay_inst [$block findInst [get_full_name $ready_delay]]
set chosen {}
foreach master $ready_hold_cells {
  $ready_delay_inst swapMaster [[ord::get_db] findMaster $master]
  set slack [ready_hold_slack $ready_input]
  set chosen [list $master $slack]
  stage_log [format "hold delay on %s tried: %s, worst hold %.3f ns" $ready_input $master $slack]
  if {$slack >= $ready_hold_margin} {
    break
  }
}
lassign $chosen master slack
set_dont_touch [get_cells [get_full_name $ready_delay]]
stage_log [format "hold delay on %s: %s, worst hold %.3f ns at the fast corner" $ready_input $master $slack]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Hold at the clk inputs against the flat design. With the partitions'
# registers counted, the mean clock arrival that the port budgets count from
# lies earlier than the top's own, so these paths are repaired once more with
# their minimum input delay moved back by that much.
set flat_inputs [get_ports $flat_hold_inputs]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$flat_hold_offset}] $flat_inputs
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
stage_log [format "hold at %d clk inputs repaired %.3f ns ahead of the top's mean clock arrival" \
  [llength $flat_inputs] $flat_hold_offset]
read_constraints
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

spares_check $spare_table 4_cts
write_db [file join $results 4_cts.odb]

set ::SIGNOFF_MODE func
read_constraints
estimate_parasitics -placement
stage_figures 4_cts.func
