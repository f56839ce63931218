# Cluster partition constraints, one file for every mode

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
    error "fce_cluster.sdc: unknown mode $sdc_mode"
}

# Clock
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 6.666
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# The flow mode leaves scan_en and test_mode free, so that repair also times their nets,
# which both sign-off modes hold constant.
if {$sdc_mode eq "func"} {
    # Scan is off in functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds the clock gates open and shifts the chains
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every port is registered on both sides, so each budget splits one cycle between the
# top and the partition. Delays count from the mean clock arrival at the registers.
# At 6.666 ns each budget is release 2.0's at 7.5 ns (3.5, 4.0, 4.5 and 4.5 ns) scaled by
# the period ratio and rounded to 0.05 ns, so the top and the partition give up the 0.834 ns
# in proportion to their shares.
if {$sdc_mode eq "shift"} {
    set lane_delay 10.0
    set reset_delay 10.0
    set config_delay 10.0
    set report_delay 10.0
} else {
    set lane_delay 3.1
    set reset_delay 3.55
    set config_delay 4.0
    set report_delay 4.0
}
set test_delay [expr {0.25 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fail lane from the top's lane register
# The lane register sits up to 2.8 mm west of the pin (about 2.2 ns with skew). Inside,
# the set hash runs 1.2 mm up to M3's address pins behind two hold delay cells (2.8 ns).
set lane_inputs [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$outside -max $lane_delay $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# Reset release from the top's reset synchronizer
# The top fans the release out to four partitions (2.7 ns). The partition's own reset
# tree and recovery take about 2.0 ns.
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Configuration from fce_regs, site tie-off, spine ready
# fce_regs may be 3 mm away (2.3 ns). Inside, a compare of the held configuration
# drives a clock gate enable (1.1 ns).
set config_inputs [get_ports {cfg_radius[*] cfg_enable cfg_flush cfg_site[*] rpt_ready}]
set_input_delay {*}$outside -max $config_delay $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Reports to the spine queue, events to fce_stats, flush status to fce_regs
# Outputs leave flops in band S (1.0 ns). fce_stats may be 3 mm away (1.9 ns).
set report_outputs [get_ports {rpt_valid rpt_data[*] evt_* flush_busy}]
set_output_delay {*}$outside -max $report_delay $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
