# Flat timing session of the top and its four partitions, for check_clock, check_flat_timing
# and check_interface
#
# Environment: FLAT_TASK (clock, slack, or load to stop after loading), FLAT_MODE (func or shift),
# FLAT_CORNER (slow or fast), FLAT_REPORTS (folder for the reports), FLAT_TOP_OUT and
# FLAT_CLUSTER_OUT (each level's sign-off output folder, default SIGNOFF_OUT/fce and
# SIGNOFF_OUT/fce_cluster, SIGNOFF_OUT itself defaulting to build/signoff), FLAT_EXPECT_CELLS
# (an instance name prefix that must be found in the linked design).
# Netlists and parasitics are the ones that sign-off wrote for each level: layout/final.v and
# parasitics/CORNER.spef under its output folder.

set root [file normalize [file join [file dirname [info script]] ..]]
set task $::env(FLAT_TASK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set signoff_out [file join $root build signoff]
if {[info exists ::env(SIGNOFF_OUT)]} {
  set signoff_out [file normalize $::env(SIGNOFF_OUT)]
}
set top_out [file join $signoff_out fce]
if {[info exists ::env(FLAT_TOP_OUT)]} {
  set top_out [file join [pwd] $::env(FLAT_TOP_OUT)]
}
set cluster_out [file join $signoff_out fce_cluster]
if {[info exists ::env(FLAT_CLUSTER_OUT)]} {
  set cluster_out [file join [pwd] $::env(FLAT_CLUSTER_OUT)]
}
set partitions {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

proc stop {text} {
  puts "FLAT FAIL: $text"
  exit 1
}

proc level_file {folder pattern} {
  set found [glob -nocomplain -directory $folder $pattern]
  if {[llength $found] != 1} {
    stop "expected one [file join $folder $pattern], found [llength $found]"
  }
  return [lindex $found 0]
}

proc read_note {kind path} {
  puts "FLAT read $kind $path"
}

set ::env(LEVEL) fce
source [file join $root build tech setup.tcl]
file mkdir $reports

# Design
set top_netlist [level_file $top_out layout/final.v]
set cluster_netlist [level_file $cluster_out layout/final.v]
set top_spef [level_file $top_out parasitics/*${corner}*.spef]
set cluster_spef [level_file $cluster_out parasitics/*${corner}*.spef]

foreach lib [tech_libs $corner] {
  read_note liberty $lib
  read_liberty $lib
}
read_note netlist $cluster_netlist
read_verilog $cluster_netlist
read_note netlist $top_netlist
read_verilog $top_netlist
link_design fce

# Cells of a change, counted where the timer sees them
if {[info exists ::env(FLAT_EXPECT_CELLS)] && $::env(FLAT_EXPECT_CELLS) ne ""} {
  set prefix $::env(FLAT_EXPECT_CELLS)
  set expected [get_cells -quiet -hierarchical ${prefix}*]
  puts "FLAT expected_cells $prefix [llength $expected]"
  if {[llength $expected] == 0} {
    stop "no cell named ${prefix}* in the linked design"
  }
}

# Constraints as after the tree, then the parasitics, so that the SDC's loads are timed
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_note constraints [file join $root constraints fce.sdc]
sta::redirect_string_begin
read_sdc [file join $root constraints fce.sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {not found|does nothing} $messages]} {
  stop "the constraints name objects that the flat design lacks"
}
read_note parasitics $top_spef
read_spef $top_spef
read_note parasitics $cluster_spef
foreach partition $partitions {
  read_spef -path $partition $cluster_spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open [file join $reports annotation.$mode.$corner.rpt] w]
puts $handle $annotation
close $handle
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> found]} {
  stop "no count of unannotated drivers in the annotation report"
}

# A driver whose net has no load needs no parasitics. Partly annotated nets all count.
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section whole
    continue
  } elseif {[regexp {^Found \d+ partially} $name]} {
    set section part
    continue
  } elseif {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "part"} {
    incr partial
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    stop "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr unannotated
  }
}
puts "FLAT unannotated_drivers $unannotated with loads, of $found unannotated, and $partial partly annotated"

# Design and constraints only, for scripts/interface_timing.tcl
if {$task eq "load"} {
  return
}

# Slack of every check, late and early
if {$task eq "slack"} {
  foreach {side name} {max setup min hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    puts [format "FLAT %s %s %s wns %.3f tns %.3f" $mode $corner $name $worst $total]
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 3 -fields {slew cap fanout} \
      > [file join $reports $name.$mode.$corner.rpt]
  }
  exit 0
}

# Clock arrival at every flop and macro clock pin
# Derates are taken off, so that the figures are the tree's own delays, as the neighbours
# plan theirs. Clock gates are passed through, not counted as sinks.
if {$task ne "clock"} {
  stop "unknown task $task"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sinks [open [file join $reports clock_sinks.$mode.$corner.tsv] w]
puts $sinks "pin\tclock\tlate_ns\tearly_ns"
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] liberty_cell]
  if {[string match *slgcp* [get_name $cell]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    stop "[get_full_name $pin] is clocked by {$clocks}"
  }
  # A register that no clock reaches is listed as such, and check_clock fails it by name.
  if {[llength $clocks] == 0} {
    puts $sinks [format "%s\tnone\t-\t-" [get_full_name $pin]]
    incr count
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $sinks [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [lindex $clocks 0] $late $early]
  incr count
}
close $sinks
puts "FLAT sinks $count"

# Port registers of the fail lanes and the report stream
set ports [open [file join $reports port_registers.$mode.$corner.tsv] w]
puts $ports "port_group\tpin\tlate_ns"
set groups [list \
  fail_lanes [get_fanout -from [get_ports {fail_valid[*] fail_data[*]}] -endpoints_only] \
  report_ready [get_fanout -from [get_ports rpt_ready] -endpoints_only] \
  report_stream [get_fanin -to [get_ports {rpt_valid rpt_data[*]}] -startpoints_only]]
foreach {group pins} $groups {
  set seen {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] != 1 || [dict exists $seen [get_full_name $clock_pin]]} continue
    dict set seen [get_full_name $clock_pin] 1
    puts $ports [format "%s\t%s\t%.4f" $group [get_full_name $clock_pin] \
      [get_property $clock_pin arrival_max_rise]]
  }
  puts "FLAT port_group $group [dict size $seen]"
}
close $ports
