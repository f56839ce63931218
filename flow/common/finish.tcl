# Fill, checks and the final views of a routed level

proc finish_level {fill_cells} {
  global results reports
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set markers [file join $reports 6_final.drc.rpt]
  detailed_route -check_only -output_drc $markers
  set violations [count_markers $markers]
  set antennas [check_antennas -report_file [file join $reports 6_final.antenna.rpt]]
  set wiring [check_wiring]
  stage_log "final checks: $violations router violations, $antennas antenna nets, $wiring wiring faults"

  # Sign-off reads the DEF. It is written ahead of extraction, which drops the
  # router's patches.
  spares_check $::spare_table 6_final
  write_db [file join $results 6_final.odb]
  write_def [file join $results final.def]
  write_verilog [file join $results final.v]

  extract_parasitics -ext_model_file [extraction_rules] -for_timing
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_constraints
    stage_figures 6_final.$mode [list drc $violations antenna_nets $antennas wiring_faults $wiring]
  }
}
