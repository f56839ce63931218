# Stage figures by corner

source [file join [file dirname [info script]] area.tcl]

proc corner_slack {corner kind} {
  set scene [sta::find_scene $corner]
  expr {[sta::worst_slack_scene $scene $kind] * 1e9}
}

proc corner_tns {corner} {
  set scene [sta::find_scene $corner]
  expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}
}

proc stage_figures {stage {extra {}}} {
  global reports timing_corners
  set figures [list stage $stage]
  foreach corner $timing_corners {
    lappend figures wns_${corner}_ns [format %.3f [corner_slack $corner max]] \
      tns_${corner}_ns [format %.3f [corner_tns $corner]] \
      hold_${corner}_ns [format %.3f [corner_slack $corner min]]
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lassign [clock_arrivals $name slow] earliest latest
    lappend figures insertion_${name}_min_ns $earliest insertion_${name}_max_ns $latest \
      skew_${name}_ns [format %.3f [expr {$latest - $earliest}]]
  }
  dict for {master spread} [block_clock_arrivals slow] {
    lappend figures insertion_${master}_min_ns [lindex $spread 0] insertion_${master}_max_ns [lindex $spread 1]
  }
  lassign [std_cell_area] area cells
  lappend figures cell_area_um2 [format %.0f $area] cells $cells {*}$extra

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > [file join $reports $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 20 -digits 3 > [file join $reports $stage.hold.rpt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout > [file join $reports $stage.electrical.rpt]
  report_clock_latency -digits 3 > [file join $reports $stage.latency.rpt]

  set out [open [file join $reports $stage.figures] w]
  foreach {name value} $figures {
    puts $out "$name $value"
    stage_log "$name $value"
  }
  close $out
}
