{
  "top": "fce",
  "files": [
    "build/eco/init/tree/rtl/fce_sync.sv",
    "build/eco/init/tree/rtl/fce_reset_sync.sv",
    "build/eco/init/tree/rtl/fce_clock_gate.sv",
    "build/eco/init/tree/rtl/fce_sram_2p.sv",
    "build/eco/init/tree/rtl/fce_cluster_input.sv",
    "build/eco/init/tree/rtl/fce_store.sv",
    "build/eco/init/tree/rtl/fce_hot_array.sv",
    "build/eco/init/tree/rtl/fce_report_queue.sv",
    "build/eco/init/tree/rtl/fce_cluster.sv",
    "build/eco/init/tree/rtl/fce_lane.sv",
    "build/eco/init/tree/rtl/fce_ahb_bridge.sv",
    "build/eco/init/tree/rtl/fce_regs.sv",
    "build/eco/init/tree/rtl/fce_stats.sv",
    "build/eco/init/tree/rtl/fce_spine_queue.sv",
    "build/eco/init/tree/rtl/fce_report_arbiter.sv",
    "build/eco/init/tree/rtl/fce_drain.sv",
    "build/eco/init/tree/rtl/fce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fce_tb",
    "files": ["build/eco/init/tree/model/fce_model.sv", "build/eco/init/tree/model/fce_partition_ref.sv",
              "build/eco/init/tree/tb/fce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=regs +hclk_ns=10.037", "+test=workload", "+test=store", "+test=hot +hclk_ns=9.963", "+test=tiles", "+test=flush +hclk_ns=10.061", "+test=stall", "+test=saturate", "+test=race +hclk_ns=9.941", "+test=resets +hclk_ns=10.023", "+test=burst +hclk_ns=9.977", "+test=overrun"]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/init/tree/model/fce_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "fce_cluster"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fce/settings.tcl", "sdc": ["constraints/fce.sdc"]},
  "goal": {"figure": "block_fail_rate_mfps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
