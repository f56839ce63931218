# Session start shared by every layout stage

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]

foreach name {TECH_SETUP LEVEL SDC RESULTS} {
  if {![info exists ::env($name)]} {
    error "layout stage needs $name in the environment"
  }
}

source $::env(TECH_SETUP)

# Runs must repeat, so the thread count is pinned.
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports [file join $results reports]
file mkdir $reports

proc stage_log {text} {
  puts "FLOW: $text"
}

# Spare cells, made at global placement and checked at every later stage
source [file join $flow_root flow common spares.tcl]
set spare_table [file join $reports spares.tsv]

proc read_lefs {} {
  global level
  foreach lef [tech_lefs] {
    read_lef $lef
  }
  if {$level eq "fce"} {
    read_lef [file join $::env(CLUSTER_RESULTS) abstract fce_cluster.lef]
  }
}

proc read_views {{corner slow}} {
  global level
  foreach lib [tech_libs $corner] {
    read_liberty $lib
  }
  if {$level eq "fce"} {
    read_liberty [file join $::env(CLUSTER_RESULTS) abstract fce_cluster.$corner.lib]
  }
}

# Every object that the SDC names must exist: a constraint that matches
# nothing only warns in the timer, so its messages are caught and fail the stage.
# The SDC carries the 5% derates already; they are set again so that the
# placement corner does not depend on the file.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {not found|does nothing} $messages]} {
    error "constraints name objects that the design lacks"
  }
  tech_layer_rc
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc open_stage {db_file} {
  read_views
  read_db $db_file
  read_constraints
  tech_routing_layers
}

# Slow and fast corners in one session, from the clock tree on. Hold is
# repaired at both, and every Liberty file is read for its own corner.
set timing_corners {slow fast}

proc read_corner_views {} {
  global level timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [tech_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "fce"} {
      read_liberty -corner $corner [file join $::env(CLUSTER_RESULTS) abstract fce_cluster.$corner.lib]
    }
  }
}

proc open_corners {db_file} {
  read_corner_views
  read_db $db_file
  read_constraints
  tech_routing_layers
}
