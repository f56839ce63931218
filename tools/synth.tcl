# Synthesis of one level: gatesyn tools/synth.tcl LEVEL DESIGN_JSON OUTPUT_FOLDER [NAME=VALUE ..]

lassign $argv level design_file out
set parameters [lrange $argv 3 end]
file mkdir $out
set_thread_count 4

# Libraries
# The first Liberty file sets the units, so the SRAM comes last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Wire load from the technology LEF, not the Liberty wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Technology set-up
source build/tech/cells.tcl
set_dont_use [concat $::tech_dont_use $::tech_dont_use_synthesis]
flow_source build/tech/rc.$level.tcl

# Sources
set channel [open $design_file r]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "synth.tcl: no file list in $design_file"
}
set sources [regexp -all -inline {[^",\s]+\.s?v} $file_list]
set options [list -top $level]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {$level eq "fce"} {
    lappend options -blackbox fce_cluster
}
read_rtl {*}$options {*}$sources

# Resets
if {$level eq "fce"} {
    set_reset_inputs {rst_n hresetn}
} else {
    set_reset_inputs rst_n
}

# Registers as written
# The sign-off RTL check pairs registers by name, and equivalence checking names stored values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

# Constraints
# The flow mode leaves scan_en and test_mode free, as the layout stages see them.
set ::SIGNOFF_MODE flow
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Clock gates
# Each stays as placed by its wrapper, also one whose enable is constant, which synthesis would
# otherwise take out.
set clock_gates [get_cells -hierarchical *u_cell]
if {[llength $clock_gates] == 0} {
    error "synth.tcl: no clock gate found by its wrapper's instance name u_cell"
}
set_dont_touch $clock_gates

# Selects of late inputs
# Each kept mux takes its input as the select alone, so the input is not merged into the logic
# of the next state.
set late_selects [get_cells -hierarchical *u_ready_*]
if {$level eq "fce" && [llength $late_selects] == 0} {
    error "synth.tcl: no select of rpt_ready found by its instance name u_ready_*"
}
if {[llength $late_selects] > 0} {
    set_dont_touch $late_selects
}

# Build
file delete -force $out/synth_stages
synthesize -stages $out/synth_stages

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
write_register_record $out/synth_registers.tsv

# Cell counts, as sign-off takes them
# Cells are standard cells alone; logic cells also leave out buffers and ties.
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 macros 0]
set channel [open $out/synth_cells.rpt r]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} {
        continue
    }
    if {![string match sg13g2_* $cell]} {
        dict incr counts macros $count
        continue
    }
    dict incr counts cells $count
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        dict incr counts buffers $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts ties $count
    } else {
        dict incr counts logic_cells $count
    }
}
close $channel
set channel [open $out/synth_counts.rpt w]
dict for {name value} $counts {
    puts $channel "$name $value"
}
set results [open $out/synth_results.rpt r]
foreach line [split [read $results] "\n"] {
    if {[regexp {^(registers|area) (\S+)$} $line -> name value]} {
        puts $channel "$name $value"
    }
}
close $results
puts $channel "wns [format %.3f [worst_slack -max]]"
puts $channel "tns [format %.3f [total_negative_slack -max]]"
close $channel
