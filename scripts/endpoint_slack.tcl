# Setup slack of every endpoint of one level at one stage, slow corner, functional mode, for check_stage_margin
#
# Environment: SLACK_LEVEL, SLACK_STAGE (a stage database under build/LEVEL, or final), SLACK_TABLE
# (TSV to write), SIGNOFF_OUT (default build/signoff). Stages before routing are timed as the
# flow's own stage session times them, with the placement estimate of the wires. The final stage
# reads the netlist and slow-corner parasitics that sign-off extracted.

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SLACK_LEVEL)
set stage $::env(SLACK_STAGE)
set ::env(LEVEL) $level
set ::env(SIGNOFF_MODE) func
set ::env(TECH_SETUP) [file join $root build tech setup.tcl]
set ::env(SDC) [file join $root constraints $level.sdc]
set ::env(RESULTS) [file join $root build $level]
set ::env(CLUSTER_RESULTS) [file join $root build fce_cluster]
set signoff_out [file join $root build signoff]
if {[info exists ::env(SIGNOFF_OUT)]} {
  set signoff_out [file normalize $::env(SIGNOFF_OUT)]
}
source [file join $root flow common setup.tcl]

if {$stage eq "final"} {
  set ::clock_tree_built 1
  set netlist [file join $signoff_out $level layout final.v]
  set spef [glob -nocomplain -directory [file join $signoff_out $level parasitics] *slow*.spef]
  if {![file readable $netlist] || [llength $spef] != 1} {
    error "no final netlist and slow-corner parasitics of $level under $signoff_out"
  }
  read_lefs
  read_views slow
  read_verilog $netlist
  link_design $level
  read_constraints
  read_spef [lindex $spef 0]
} else {
  set database [file join $::env(RESULTS) $stage.odb]
  if {![file readable $database]} {
    error "no stage database $database"
  }
  # Clocks are ideal until the tree is built
  set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
  open_stage $database
  estimate_parasitics -placement
}

# Every pin with a setup or recovery check, and every output with a delay
set handle [open $::env(SLACK_TABLE) w]
puts $handle "endpoint\tslack_ns"
set count 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  puts $handle [format "%s\t%.4f" [get_full_name $pin] $slack]
  incr count
}
close $handle
puts "SLACK $level $stage $count endpoints"
