# Fail-lane and report-stream port timing against the neighbours' clock, for check_interface
#
# Environment: INTERFACE_CORNER (slow or fast), INTERFACE_REPORTS (folder for the reports) and, at
# the fast corner, INTERFACE_SLOW_SINKS (the clock_sinks file of the slow session). SIGNOFF_OUT,
# FLAT_TOP_OUT, FLAT_CLUSTER_OUT and FLAT_EXPECT_CELLS as for flat_timing.tcl.

set ::env(FLAT_TASK) load
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) $::env(INTERFACE_CORNER)
set ::env(FLAT_REPORTS) $::env(INTERFACE_REPORTS)
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set neighbour_insertion 5.1
set lane_delay 3.0
set report_delay 4.1
set setup_uncertainty 0.25
set hold_uncertainty 0.05

# Port groups
set groups {}
dict set groups fail_lanes [list input [get_ports -quiet {fail_valid[*] fail_data[*]}]]
dict set groups report_ready [list input [get_ports -quiet rpt_ready]]
dict set groups report_stream [list output [get_ports -quiet {rpt_valid rpt_data[*]}]]
dict for {group entry} $groups {
  lassign $entry direction ports
  if {[llength $ports] == 0} {
    stop "no ports of $group in the design"
  }
  puts "INTERFACE ports $group $direction [llength $ports]"
}

# Port registers
set register_groups [list \
  fail_lanes [get_fanout -from [lindex [dict get $groups fail_lanes] 1] -endpoints_only] \
  report_ready [get_fanout -from [lindex [dict get $groups report_ready] 1] -endpoints_only] \
  report_stream [get_fanin -to [lindex [dict get $groups report_stream] 1] -startpoints_only]]
set port_registers {}
foreach {group pins} $register_groups {
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock_pin] == 1 && [get_full_name $clock_pin] ni $clock_pins} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  if {[llength $clock_pins] == 0} {
    stop "no port registers of $group"
  }
  dict set port_registers $group $clock_pins
}

# Clock arrivals without derates
# These are the tree's own delays, the figure that the neighbours balance to. The derates of
# the constraints are put back afterwards and checked on one pin.
set probe [get_pins [lindex [dict get $port_registers report_stream] 0]]
set probe_arrival [get_property $probe arrival_max_rise]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] liberty_cell]
  if {[string match *slgcp* [get_name $cell]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "clk"} continue
  dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
}
if {[dict size $sinks] == 0} {
  stop "no clk sinks found"
}
set handle [open [file join $reports clock_sinks.$corner.tsv] w]
puts $handle "pin\tlate_ns"
dict for {pin late} $sinks {
  puts $handle [format "%s\t%.4f" $pin $late]
}
close $handle

set handle [open [file join $reports port_registers.$corner.tsv] w]
puts $handle "port_group\tpin\tlate_ns"
set port_pins {}
dict for {group clock_pins} $port_registers {
  set times {}
  foreach name $clock_pins {
    if {![dict exists $sinks $name]} {
      stop "port register $name is no clk sink"
    }
    set late [dict get $sinks $name]
    lappend times $late
    dict set port_pins $name $late
    puts $handle [format "%s\t%s\t%.4f" $group $name $late]
  }
  puts [format "INTERFACE arrival %s %s %d %.3f %.3f %.3f" $corner $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
close $handle

set handle [open [file join $root constraints fce.sdc]]
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $handle]]
close $handle
if {[llength $derates] == 0} {
  stop "no set_timing_derate lines in the constraints"
}
foreach line $derates {
  eval $line
}
if {abs([get_property $probe arrival_max_rise] - $probe_arrival) > 1e-4} {
  stop "the derates of the constraints did not come back at [get_full_name $probe]"
}

# Neighbour insertion
# At the slow corner the neighbours' flops are clocked at exactly 5.1 ns. At the fast corner
# we scale 5.1 ns as our own tree scales: the nominal figure by the port registers' mean
# ratio, and the range by the lowest and highest ratio of any clk sink of the block. The range
# is rounded outwards to 10 ps.
if {$corner eq "slow"} {
  set neighbour_early $neighbour_insertion
  set neighbour_late $neighbour_insertion
} else {
  if {![info exists ::env(INTERFACE_SLOW_SINKS)]} {
    stop "INTERFACE_SLOW_SINKS names no slow clock_sinks file"
  }
  set handle [open $::env(INTERFACE_SLOW_SINKS)]
  set slow {}
  foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign [split $line "\t"] pin late
    dict set slow $pin $late
  }
  close $handle
  if {[dict size $slow] != [dict size $sinks]} {
    stop "the slow session found [dict size $slow] clk sinks and this one [dict size $sinks]"
  }
  set ratios {}
  dict for {pin late} $sinks {
    if {![dict exists $slow $pin] || [dict get $slow $pin] <= 0} {
      stop "no slow arrival for $pin"
    }
    dict set ratios $pin [expr {$late / [dict get $slow $pin]}]
  }
  set port_ratios [lmap pin [dict keys $port_pins] {dict get $ratios $pin}]
  set port_ratio [expr {[tcl::mathop::+ {*}$port_ratios] / [llength $port_ratios]}]
  set low_ratio [tcl::mathfunc::min {*}[dict values $ratios]]
  set high_ratio [tcl::mathfunc::max {*}[dict values $ratios]]
  puts [format "INTERFACE scaling %.4f %.4f %.4f" $low_ratio $port_ratio $high_ratio]
  puts [format "INTERFACE neighbour_nominal %.3f" [expr {$neighbour_insertion * $port_ratio}]]
  set neighbour_early [expr {floor($neighbour_insertion * $low_ratio * 100) / 100}]
  set neighbour_late [expr {ceil($neighbour_insertion * $high_ratio * 100) / 100}]
}
puts [format "INTERFACE neighbour %s %.3f %.3f" $corner $neighbour_early $neighbour_late]

# Neighbour clock
# It has clk's period, waveform and uncertainties, and is ideal. An early neighbour clock is
# the worse end for input hold and output setup, a late one for input setup and output hold,
# and the timer takes each end where it is worse.
set clk [get_clocks clk]
set period [get_property $clk period]
set waveform [lmap edge [$clk waveform] {sta::time_sta_ui $edge}]
create_clock -name neighbour -period $period -waveform $waveform
set neighbour [get_clocks neighbour]
set_clock_latency -source -early $neighbour_early $neighbour
set_clock_latency -source -late $neighbour_late $neighbour
set_clock_uncertainty -setup $setup_uncertainty $neighbour
set_clock_uncertainty -hold $hold_uncertainty $neighbour

# Port budgets from the neighbour clock
# Each delay replaces the one of the constraints, which counts from clk at the mean arrival.
# Under OpenSTA the sign-off helper refuses to replace a delay that has a reference pin, and
# the session stops here.
sta::redirect_string_begin
set lanes [lindex [dict get $groups fail_lanes] 1]
set_input_delay -clock neighbour -max $lane_delay $lanes
set_input_delay -clock neighbour -min 0.0 $lanes
set ready [lindex [dict get $groups report_ready] 1]
set_input_delay -clock neighbour -max $report_delay $ready
set_input_delay -clock neighbour -min 0.0 $ready
set stream [lindex [dict get $groups report_stream] 1]
set_output_delay -clock neighbour -max $report_delay $stream
set_output_delay -clock neighbour -min 0.0 $stream
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {not found|does nothing} $messages]} {
  stop "the port budgets name nothing"
}

# No port path may still count from clk
dict for {group entry} $groups {
  lassign $entry direction ports
  foreach side {max min} {
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -from $clk -through $ports -path_delay $side -format end
    } else {
      report_checks -through $ports -to $clk -path_delay $side -format end
    }
    set text [sta::redirect_string_end]
    if {![string match "*No paths found*" $text]} {
      stop "$group still has $side paths timed against clk"
    }
  }
}

# Setup and hold of each port group
# The worst path of each is read back, to see the neighbour clock at its expected end, our
# side on its propagated tree and the uncertainty of the check.
proc clock_line {lines clock} {
  set index [lsearch -regexp $lines "^\\s.*\\sclock $clock \\(rise edge\\)\$"]
  if {$index < 0} {
    return {}
  }
  if {![regexp {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \((\w+)\)} [lindex $lines $index+1] -> delay kind]} {
    return {}
  }
  return [list $delay $kind]
}

foreach {check side} {setup max hold min} {
  dict for {group entry} $groups {
    lassign $entry direction ports
    if {$direction eq "input"} {
      set ends [list -from $ports]
      set expected [expr {$side eq "max" ? $neighbour_late : $neighbour_early}]
    } else {
      set ends [list -to $ports]
      set expected [expr {$side eq "max" ? $neighbour_early : $neighbour_late}]
    }

    set endpoint_report [file join $reports endpoints.$check.$group.$corner.rpt]
    report_checks {*}$ends -path_delay $side -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3 > $endpoint_report
    set handle [open $endpoint_report]
    set endpoints 0
    set worst {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        incr endpoints
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    close $handle
    if {$endpoints == 0} {
      stop "no $check paths for $group at $corner"
    }

    set path_report [file join $reports $check.$group.$corner.rpt]
    report_checks {*}$ends -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -digits 3 -fields {slew cap fanout} > $path_report
    set handle [open $path_report]
    set text [read $handle]
    close $handle
    set first [string first "Startpoint:" $text]
    set next [string first "Startpoint:" $text [expr {$first + 1}]]
    if {$first < 0} {
      stop "no path in $path_report"
    }
    set path [string range $text $first [expr {$next < 0 ? "end" : $next - 1}]]
    set lines [split $path "\n"]
    if {![regexp -line {^Startpoint: (\S+)} $path -> start] || ![regexp -line {^Endpoint: (\S+)} $path -> end]
        || ![regexp -line {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> path_slack]
        || ![regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $path -> uncertainty]} {
      stop "cannot read the worst path of $path_report"
    }
    if {abs($path_slack - $worst) > 0.0015} {
      stop "the worst path of $path_report has $path_slack ns, the endpoint list $worst ns"
    }
    lassign [clock_line $lines neighbour] neighbour_delay neighbour_kind
    lassign [clock_line $lines clk] our_delay our_kind
    if {$neighbour_kind ne "ideal" || abs($neighbour_delay - $expected) > 0.0015} {
      stop "the neighbour clock of $path_report is at {$neighbour_delay $neighbour_kind}, not $expected ideal"
    }
    if {$our_kind ne "propagated"} {
      stop "clk is not propagated in $path_report"
    }
    set wanted [expr {$side eq "max" ? -$setup_uncertainty : $hold_uncertainty}]
    if {abs($uncertainty - $wanted) > 0.0015} {
      stop "the uncertainty of $path_report is $uncertainty, not $wanted"
    }
    puts [format "INTERFACE timing %s %s %s %d %.3f %.3f %.3f %s %s" $corner $check $group $endpoints \
      $worst $neighbour_delay $our_delay $start $end]
  }
}
