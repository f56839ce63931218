-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/fce_sync.sv
rtl/fce_reset_sync.sv
rtl/fce_clock_gate.sv
rtl/fce_sram_2p.sv
rtl/fce_cluster_input.sv
rtl/fce_store.sv
rtl/fce_hot_array.sv
rtl/fce_report_queue.sv
rtl/fce_cluster.sv
rtl/fce_lane.sv
rtl/fce_ahb_bridge.sv
rtl/fce_regs.sv
rtl/fce_stats.sv
rtl/fce_spine_queue.sv
rtl/fce_report_arbiter.sv
rtl/fce_ready_select.sv
rtl/fce_drain.sv
rtl/fce.sv
model/fce_model.sv
model/fce_partition_ref.sv
tb/fce_tb.sv
