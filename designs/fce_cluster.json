{
  "top": "fce_cluster",
  "files": [
    "rtl/fce_clock_gate.sv",
    "rtl/fce_sram_2p.sv",
    "rtl/fce_cluster_input.sv",
    "rtl/fce_store.sv",
    "rtl/fce_hot_array.sv",
    "rtl/fce_report_queue.sv",
    "rtl/fce_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fce_tb",
    "instance": "dut.u_cluster0",
    "files": [
      "rtl/fce_sync.sv",
      "rtl/fce_reset_sync.sv",
      "rtl/fce_lane.sv",
      "rtl/fce_ahb_bridge.sv",
      "rtl/fce_regs.sv",
      "rtl/fce_stats.sv",
      "rtl/fce_spine_queue.sv",
      "rtl/fce_report_arbiter.sv",
      "rtl/fce_ready_select.sv", "rtl/fce_drain.sv",
      "rtl/fce.sv",
      "model/fce_model.sv",
      "model/fce_partition_ref.sv",
      "tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=regs +hclk_ns=10.037", "+test=workload", "+test=store", "+test=hot +hclk_ns=9.963", "+test=tiles", "+test=flush +hclk_ns=10.061 +late_flush_pulse", "+test=stall", "+test=saturate", "+test=race +hclk_ns=9.941", "+test=resets +hclk_ns=10.023", "+test=burst +hclk_ns=9.977", "+test=overrun"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fce_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cluster/settings.tcl", "sdc": ["constraints/fce_cluster.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 6.666},
  "lineage": {"kind": "own", "documents": []}
}
