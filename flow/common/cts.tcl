# Clock tree stage shared by both levels

# The delay chain goes in first, at the clk port, and the tree is built
# below it. The chain delays every sink alike, and its last cell sets where the
# tree starts. The tree builder is given no nets, so that it balances the
# clock gates' branches against the rest.
proc clock_tree_stage {settings} {
  global results
  dict with settings {}

  # Port buffers, which repair keeps
  set_opt_config -keep_port_buffers 1
  buffer_ports
  detailed_placement

  clock_delay_chain clk $clock_delay_chain
  clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
  set port_pins {}
  if {[llength $port_register_chain]} {
    set port_pins [port_register_clock_pins $port_inputs $port_outputs]
    delay_register_clocks $port_pins $port_register_chain "port register"
  }
  if {[llength $ready_register_chain]} {
    set ready_pins {}
    foreach pin [port_register_clock_pins $ready_inputs {}] {
      if {$pin ni $port_pins} {
        lappend ready_pins $pin
      }
    }
    delay_register_clocks $ready_pins $ready_register_chain "ready register"
  }
  if {[llength $block_clock_chain]} {
    set block_pins {}
    foreach pin [get_pins $block_clock_pins] {
      lappend block_pins [get_full_name $pin]
    }
    delay_register_clocks $block_pins $block_clock_chain "block"
  }

  # Port budgets now count from the mean arrival of the tree.
  set ::clock_tree_built 1
  read_constraints
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  estimate_parasitics -placement
  stage_figures 4_cts.tree

  # Setup, then hold at both corners. scan_en is held low for setup, because
  # shift runs at 40 ns, and let go for hold, so that the shift paths get their
  # delay cells as well.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::margin_cts -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  detailed_placement
  check_placement -verbose

  spares_check $::spare_table 4_cts
  write_db [file join $results 4_cts.odb]

  set ::SIGNOFF_MODE func
  read_constraints
  estimate_parasitics -placement
  stage_figures 4_cts.func
}
