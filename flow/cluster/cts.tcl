# Partition clock tree, then setup and hold repair

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common clock.tcl]
source [file join $flow_root flow common figures.tcl]
source [file join $flow_root flow common cts.tcl]
source [file join $flow_root flow cluster settings.tcl]

open_corners [file join $results 3_place.odb]

clock_tree_stage [dict create clock_buffers $clock_buffers clock_cluster_size $clock_cluster_size \
  clock_max_skew $clock_max_skew clock_delay_chain $clock_delay_chain hold_margin $hold_margin \
  port_inputs {} port_outputs {} port_register_chain {} ready_inputs {} ready_register_chain {} \
  block_clock_pins {} block_clock_chain {}]
