# Placement figures of one stage in one mode

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] area.tcl]

proc write_figures {file figures} {
  set out [open $file w]
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  close $out
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc placement_reports {stage mode} {
  global reports
  set stage $stage.$mode

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > [file join $reports $stage.setup.rpt]
  report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > [file join $reports $stage.endpoints.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports $stage.hold.rpt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $reports $stage.electrical.rpt]

  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set wns_report [expr {min($wns, 0.0)}]

  lassign [std_cell_area] area cells
  set free [free_core_area]

  # The global route estimate runs last; this session writes no database.
  set congestion [file join $reports $stage.congestion.rpt]
  file delete $congestion
  global_route -allow_congestion -congestion_report_file $congestion
  set overflow [count_markers $congestion]

  set scan_en [[ord::get_db_block] findNet scan_en]
  set scan_en_loads [expr {$scan_en eq "NULL" ? 0 : [llength [$scan_en getITerms]]}]

  set figures [list \
    stage $stage \
    wns_ns [format %.3f $wns_report] \
    worst_slack_ns [format %.3f $wns] \
    tns_ns [format %.3f $tns] \
    hold_ns [format %.3f $hold] \
    congested_gcells $overflow \
    scan_en_loads $scan_en_loads \
    cell_area_um2 [format %.0f $area] \
    cells $cells \
    free_area_um2 [format %.0f $free] \
    utilization_pct [format %.1f [expr {100.0 * $area / $free}]]]
  write_figures [file join $reports $stage.figures] $figures
  foreach {name value} $figures {
    stage_log "$name $value"
  }
}

set stage $::env(REPORT_STAGE)
set mode $::env(SIGNOFF_MODE)
open_stage [file join $results $stage.odb]
estimate_parasitics -placement
placement_reports $stage $mode
