# Baseline-FCE top constraints, one file for every mode

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift flow}} {
    error "fce.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 6.666
    set hclk_period 10.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# The flow mode leaves scan_en free, so that repair also times the shift paths, which both
# sign-off modes hold constant. It holds test_mode low: in the flow's 6.666 ns clock the reset
# bypass would otherwise put a test pin in front of every asynchronous reset, a path that only
# the 40 ns shift mode uses.
if {$sdc_mode eq "func"} {
    # Scan and the reset bypass are off in functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds the clock gates open and drives every reset from its port
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Reset bypass off while the flow repairs at the functional clock
    set_case_analysis 0 [get_ports test_mode]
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
# Delays count from the mean clock arrival at the top's own registers.
if {$sdc_mode eq "shift"} {
    set lane_delay 10.0
    set report_delay 10.0
    set host_delay 10.0
} else {
    set lane_delay 3.0
    set report_delay 4.1
    set host_delay 4.5
}
set clk_test_delay [expr {0.25 * $clk_period}]
set hclk_test_delay [expr {0.25 * $hclk_period}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Fail lanes
set lane_inputs [get_ports {fail_valid[*] fail_data[*]}]
set_input_delay {*}$clk_outside -max $lane_delay $lane_inputs
set_input_delay {*}$clk_outside -min 0.0 $lane_inputs

# Report stream
set_input_delay {*}$clk_outside -max $report_delay [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -max $report_delay $report_outputs
set_output_delay {*}$clk_outside -min 0.0 $report_outputs
# The flow repairs the report outputs' hold 0.2 ns beyond the budget. At the fast
# corner the DMA neighbor's flop may be clocked up to 0.13 ns after our mean arrival,
# from which the budget counts (integration notes, section Clocks). The 0.3 ns of
# release 2.0 left 0.31 ns of hold at the neighbor and cost the outputs 1.4 ns of
# delay cells at the slow corner, more than 6.666 ns leaves them.
if {$sdc_mode eq "flow"} {
    set_output_delay {*}$clk_outside -min -0.2 $report_outputs
}

# AHB-Lite register port
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$hclk_outside -max $host_delay $host_inputs
set_input_delay {*}$hclk_outside -min 0.0 $host_inputs
set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$hclk_outside -max $host_delay $host_outputs
set_output_delay {*}$hclk_outside -min 0.0 $host_outputs

# Scan
# Chains 0 to 20 shift on clk and chain 21 on hclk. scan_en and test_mode reach both domains.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $clk_test_delay [concat $test_pins $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0.0 [concat $test_pins $clk_scan_inputs]
set_output_delay {*}$clk_outside -max $clk_test_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max $hclk_test_delay -add_delay $test_pins
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $test_pins
set_input_delay {*}$hclk_outside -max $hclk_test_delay [get_ports {scan_in[21]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$hclk_outside -max $hclk_test_delay [get_ports {scan_out[21]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[21]}]

# Asynchronous resets
# rst_n and hresetn assert asynchronously and are released through fce_reset_sync, so they
# carry no input delay. Each is bounded instead to one period of its own clock.

# rst_n reaches only u_clk_reset in functional mode, and every clk register in test mode
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No removal check against an asynchronous edge
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches u_hclk_reset and the bridge's address-phase valid in functional mode, and every hclk register in test mode
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# No removal check against an asynchronous edge
set_false_path -hold -from [get_ports hresetn]

# Register bridge crossings
# clk and hclk are asynchronous. Each crossing is a two-flop synchronizer, a word held still
# while a synchronized request or acknowledge is high, or the clk reset into the bridge's
# reset flag. Every one is bounded to 6.666 ns, the shorter of the two functional periods, so
# held data settles a full cycle before the synchronized control can select it.
set crossing_bound 6.666

# Request, held index, direction and write data into clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge, held read data and the reset flag into hclk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
# No hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
