# Worst setup path of each path class of a level at one stage, at the slow corner in the
# functional mode, with the stage's own parasitics: placement and clock tree by the
# placement estimate, global route by its routes, a routed stage by extraction.
#
# Environment as every layout session, and CLASS_STAGE (3_place, 4_cts, 5_grt or 6_final).
# Writes reports/CLASS_STAGE.classes.tsv (class, worst slack in ns, startpoint, endpoint,
# path count) and reports/CLASS_STAGE.classes.rpt (the worst path of each class in full).
# A class that matches no path fails the session, so a renamed register cannot hide one.

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CLASS_STAGE)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
open_stage [file join $results $stage.odb]
if {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "5_grt"} {
  # The database keeps no global routes, so they are made again as the stage made them.
  source [file join $flow_root flow common route.tcl]
  source [file join $flow_root flow [expr {$level eq "fce" ? "fce" : "cluster"}] settings.tcl]
  route_layer_adjustments $route_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  source [file join $flow_root flow common route.tcl]
  extract_parasitics -ext_model_file [extraction_rules] -for_timing
}

proc macro_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string match $pattern [$inst getName]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  if {$cells eq {}} {
    error "no macro matches $pattern"
  }
  return $cells
}

# name, then the report_checks options that select the class
if {$level eq "fce_cluster"} {
  set classes [list \
    store_read      [list -from [macro_cells *]] \
    c4_hot_to_hot   [list -from [get_cells -quiet {u_hot.*}] -to [get_cells -quiet {u_hot.*}]] \
    hot_to_store    [list -from [get_cells -quiet {u_hot.*}] -to [get_cells -quiet {u_store.*}]] \
    hot_to_queue    [list -from [get_cells -quiet {u_hot.*}] -to [get_cells -quiet {u_queue.*}]] \
    store_to_hot    [list -from [get_cells -quiet {u_store.*}] -to [get_cells -quiet {u_hot.*}]] \
    lane_inputs     [list -from [get_ports {fail_valid fail_data[*]}]] \
    rpt_ready       [list -from [get_ports rpt_ready]] \
    config_inputs   [list -from [get_ports {cfg_*}]] \
    outputs         [list -to [get_ports {rpt_valid rpt_data[*] evt_* flush_busy}]] \
    macro_inputs    [list -to [macro_cells *]] \
    any             {} \
  ]
} else {
  set classes [list \
    drain_read      [list -from [macro_cells u_drain*]] \
    drain_inputs    [list -to [macro_cells u_drain*]] \
    lane_inputs     [list -from [get_ports {fail_valid[*] fail_data[*]}]] \
    lane_to_cluster [list -to [get_pins {u_cluster*/fail_valid u_cluster*/fail_data[*]}]] \
    rpt_ready       [list -from [get_ports rpt_ready]] \
    report_stream   [list -to [get_ports {rpt_valid rpt_data[*]}]] \
    from_clusters   [list -from [get_cells {u_cluster*}]] \
    to_clusters     [list -to [get_cells {u_cluster*}]] \
    spine           [list -from [get_cells -quiet {u_arbiter.* u_queue*}]] \
    drain_logic     [list -from [get_cells -quiet {u_drain.*}] -to [get_cells -quiet {u_drain.*}]] \
    registers       [list -from [get_cells -quiet {u_regs.* u_stats.*}]] \
    any             {} \
  ]
}

set tsv [open [file join $reports $stage.classes.tsv] w]
set rpt [open [file join $reports $stage.classes.rpt] w]
puts $tsv "class\tslack_ns\tstartpoint\tendpoint\tpaths"
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    close $tsv
    close $rpt
    error "path class $name matches no path"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $tsv [format "%s\t%.3f\t%s\t%s\t%d" $name $slack $start $end [llength $paths]]
  stage_log [format "class %-16s %7.3f ns  %s -> %s (%d endpoints)" $name $slack $start $end [llength $paths]]
  puts $rpt "=== $name"
  sta::redirect_string_begin
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$options
  puts $rpt [sta::redirect_string_end]
}
close $tsv
close $rpt
