# Interface timing of the top with the partition as its Liberty view, or flat, for check_abstract
#
# Environment: ABSTRACT_MODEL (abstract or flat), ABSTRACT_CORNER (slow, typ or fast), ABSTRACT_REPORTS
# (folder for the tables), ABSTRACT_LIBS (folder of fce_cluster.CORNER.lib, default
# build/fce_cluster/views), CLUSTER_SPEF (partition parasitics of the flat design in place of
# sign-off's), SIGNOFF_OUT (default build/signoff).
# Both designs read the top's netlist and parasitics that sign-off wrote. The flat one adds the
# partition's, once for each instance, as scripts/flat_timing.tcl does.

set root [file normalize [file join [file dirname [info script]] ..]]
set model $::env(ABSTRACT_MODEL)
set corner $::env(ABSTRACT_CORNER)
set reports $::env(ABSTRACT_REPORTS)
set signoff_out [file join $root build signoff]
if {[info exists ::env(SIGNOFF_OUT)]} {
  set signoff_out [file normalize $::env(SIGNOFF_OUT)]
}
set libs [file join $root build fce_cluster views]
if {[info exists ::env(ABSTRACT_LIBS)]} {
  set libs [file normalize $::env(ABSTRACT_LIBS)]
}
set partitions {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

proc stop {text} {
  puts "ABSTRACT FAIL: $text"
  exit 1
}

proc level_file {level pattern} {
  global signoff_out
  set found [glob -nocomplain -directory [file join $signoff_out $level] $pattern]
  if {[llength $found] != 1} {
    stop "expected one [file join $signoff_out $level $pattern], found [llength $found]"
  }
  return [lindex $found 0]
}

if {$model ni {abstract flat} || $corner ni {slow typ fast}} {
  stop "unknown model $model or corner $corner"
}
set ::env(LEVEL) fce
source [file join $root build tech setup.tcl]
set_thread_count 4
file mkdir $reports

# Design
foreach lib [tech_libs $corner] {
  read_liberty $lib
}
set top_netlist [level_file fce layout/final.v]
set top_spef [level_file fce parasitics/*${corner}*.spef]
if {$model eq "abstract"} {
  set view [file join $libs fce_cluster.$corner.lib]
  if {![file readable $view]} {
    stop "cannot read $view"
  }
  read_liberty $view
} else {
  set cluster_netlist [level_file fce_cluster layout/final.v]
  set cluster_spef [level_file fce_cluster parasitics/*${corner}*.spef]
  if {[info exists ::env(CLUSTER_SPEF)]} {
    set cluster_spef [file normalize $::env(CLUSTER_SPEF)]
  }
  puts "ABSTRACT partition parasitics $cluster_spef"
  read_verilog $cluster_netlist
}
read_verilog $top_netlist
link_design fce
if {$model eq "abstract" && ![get_property [get_cells u_cluster0] is_macro]} {
  stop "u_cluster0 is not linked to the Liberty view"
}

# Functional constraints as after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
sta::redirect_string_begin
read_sdc [file join $root constraints fce.sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {not found|does nothing} $messages]} {
  stop "the constraints name objects that the design lacks"
}
read_spef $top_spef
if {$model eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition $cluster_spef
  }
}

# Drivers that have loads but no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation]} {
  stop "no count of unannotated drivers in the annotation report"
}
set unannotated 0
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
    incr unannotated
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
puts "ABSTRACT $model $corner unannotated $unannotated"
if {$unannotated > 0} {
  stop "$unannotated drivers with loads have no parasitics"
}

# Worst setup and hold path through every signal pin of the partitions
# The test pins are left out: in func mode they are held or run between top ports and the
# partition, with no top register on the other side.
set handle [open [file join $reports interface.$model.$corner.tsv] w]
puts $handle "pin\tdirection\tcheck\tslack_ns\tstartpoint\tendpoint"
set timed 0
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
    set direction [get_property $pin direction]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -through $pin -path_delay $side]
      if {[llength $ends] == 0} {
        puts $handle [format "%s\t%s\t%s\tnone\t-\t-" [get_full_name $pin] $direction $check]
        continue
      }
      set end [lindex $ends 0]
      puts $handle [format "%s\t%s\t%s\t%.4f\t%s\t%s" [get_full_name $pin] $direction $check \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
      incr timed
    }
  }
}
close $handle
puts "ABSTRACT $model $corner timed $timed"

# Clock as the Liberty view models it
# The view carries the partition's tree in its arcs and gives the tree's span as clock tree
# path arcs, read here at the slew that the top's tree delivers to each clk pin.
if {$model eq "abstract"} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set tree {}
  set arc {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  set table {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $arc] $text -> template values]} {
      stop "no ${kind}_clock_tree_path rise arc in $view"
    }
    if {![regexp [string map [list TEMPLATE $template] $table] $text -> index]} {
      stop "no index of $template in $view"
    }
    dict set tree $kind [list [split $index ,] [split $values ,]]
  }
  set handle [open [file join $reports clock_model.$corner.tsv] w]
  puts $handle "pin\tslew_ns\tlibrary_min_ns\tlibrary_max_ns"
  foreach partition $partitions {
    set pin [get_pins $partition/clk]
    set slew [get_property $pin slew_max_rise]
    set row [list [get_full_name $pin] [format %.4f $slew]]
    foreach kind {min max} {
      lassign [dict get $tree $kind] index values
      set value [lindex $values end]
      for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i]} {
          set x0 [lindex $index $i-1]
          set x1 [lindex $index $i]
          set y0 [lindex $values $i-1]
          set y1 [lindex $values $i]
          set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
          break
        }
      }
      lappend row [format %.4f $value]
    }
    puts $handle [join $row "\t"]
  }
  close $handle
  exit 0
}

# Clock insertion inside each partition, from its clk pin to every register and macro
# Derates are taken off, so that the figures are the tree's own delays. The clk pin stands
# for the first cell inside, which sits beside it. Clock gates are passed through.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set handle [open [file join $reports clock_insertion.$corner.tsv] w]
puts $handle "partition\tsinks\tcount\tearliest_ns\tmean_ns\tlatest_ns"
foreach partition $partitions {
  set entry [get_fanout -from [get_pins $partition/clk] -pin_levels 1]
  set entry [lsearch -all -inline -glob [lmap pin $entry {
    expr {[get_property $pin direction] eq "input" ? [get_full_name $pin] : ""}}] $partition/*]
  if {[llength $entry] != 1} {
    stop "$partition/clk reaches [llength $entry] cells inside, expected one"
  }
  set origin [get_property [get_pins $entry] arrival_max_rise]
  set times {registers {} macros {}}
  foreach pin [all_registers -clock_pins] {
    if {![string match $partition/* [get_full_name $pin]]} continue
    set cell [get_property $pin instance]
    set master [get_name [get_property $cell liberty_cell]]
    if {[string match *slgcp* $master]} continue
    set kind [expr {[string match RM_IHPSG13* $master] ? "macros" : "registers"}]
    dict lappend times $kind [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  dict for {kind values} $times {
    if {![llength $values]} {
      stop "no $kind clocked in $partition"
    }
    set sorted [lsort -real $values]
    puts $handle [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $partition $kind [llength $values] \
      [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
  }
}
close $handle
exit 0
