// Cluster partition: input register, store, hot array and report queue

module fce_cluster #(
  parameter int HOT_ENTRIES = 8
) (
  input  logic        clk,
  // Assertions read rst_n in their disable condition, which is no synchronous use in logic
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        fail_valid,
  input  logic [31:0] fail_data,

  input  logic [3:0]  cfg_radius,
  input  logic        cfg_enable,
  input  logic        cfg_flush,
  input  logic [1:0]  cfg_site,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  output logic        evt_open,
  output logic        evt_merge,
  output logic        evt_promote,
  output logic        evt_report,
  output logic        evt_drop,
  output logic        evt_parity,
  output logic        flush_busy,

  // Scan chains are stitched in the layout, so test_mode and scan_in have no reader in the RTL
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // Input stage

  logic        a_en;
  logic [7:0]  a_addr;
  logic        c1_valid;
  logic        c1_drop;
  logic [31:0] c1_fail;
  logic [3:0]  radius;
  logic [1:0]  site;
  logic        flush_request;

  fce_cluster_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fail_valid    (fail_valid),
    .fail_data     (fail_data),
    .cfg_radius    (cfg_radius),
    .cfg_enable    (cfg_enable),
    .cfg_flush     (cfg_flush),
    .cfg_site      (cfg_site),
    .flush_busy    (flush_busy),
    .a_en          (a_en),
    .a_addr        (a_addr),
    .c1_valid      (c1_valid),
    .c1_drop       (c1_drop),
    .c1_fail       (c1_fail),
    .radius        (radius),
    .site          (site),
    .flush_request (flush_request)
  );

  // Store

  logic            c2_valid;
  logic            c3_valid;
  logic            c3_drop;
  logic [15:0]     c3_key;
  logic [7:0]      c3_row;
  logic [7:0]      c3_col;
  logic [7:0]      c3_row_up;
  logic [7:0]      c3_row_down;
  logic [7:0]      c3_col_up;
  logic [7:0]      c3_col_down;
  logic            c3_hit;
  logic [60:0]     c3_box;
  logic            promote_store;
  logic            take_victim;
  logic [1:0]      take_slot;
  logic            head_valid;
  logic [1:0]      head_slot;
  logic [15:0]     head_key;
  logic [4*61-1:0] victim_box;
  logic            incoming_valid;
  logic [1:0]      incoming_slot;
  logic [15:0]     incoming_key;
  logic            start_head;
  logic            start_incoming;
  logic [3:0]      victim_leave;
  logic            freeze;
  logic            walk_start;
  logic            walk_done;
  logic            port_idle;
  logic            credit_ok;
  logic            reserve;
  logic            cancel;
  logic            store_push;
  logic [63:0]     store_data;

  fce_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .a_en           (a_en),
    .a_addr         (a_addr),
    .c1_valid       (c1_valid),
    .c1_drop        (c1_drop),
    .c1_fail        (c1_fail),
    .radius         (radius),
    .site           (site),
    .c2_valid       (c2_valid),
    .c3_valid       (c3_valid),
    .c3_drop        (c3_drop),
    .c3_key         (c3_key),
    .c3_row         (c3_row),
    .c3_col         (c3_col),
    .c3_row_up      (c3_row_up),
    .c3_row_down    (c3_row_down),
    .c3_col_up      (c3_col_up),
    .c3_col_down    (c3_col_down),
    .c3_hit         (c3_hit),
    .c3_box         (c3_box),
    .promote_store  (promote_store),
    .take_victim    (take_victim),
    .take_slot      (take_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_key       (head_key),
    .victim_box     (victim_box),
    .incoming_valid (incoming_valid),
    .incoming_slot  (incoming_slot),
    .incoming_key   (incoming_key),
    .start_head     (start_head),
    .start_incoming (start_incoming),
    .victim_leave   (victim_leave),
    .freeze         (freeze),
    .walk_start     (walk_start),
    .walk_done      (walk_done),
    .port_idle      (port_idle),
    .credit_ok      (credit_ok),
    .reserve        (reserve),
    .cancel         (cancel),
    .push_valid     (store_push),
    .push_data      (store_data),
    .evt_parity     (evt_parity)
  );

  // Hot array, victim buffer, merge unit and flush

  logic        queue_empty;
  logic        direct_push;
  logic [63:0] direct_data;

  fce_hot_array #(
    .HOT_ENTRIES (HOT_ENTRIES)
  ) u_hot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .radius         (radius),
    .site           (site),
    .c1_valid       (c1_valid),
    .c2_valid       (c2_valid),
    .c3_valid       (c3_valid),
    .c3_drop        (c3_drop),
    .c3_key         (c3_key),
    .c3_row         (c3_row),
    .c3_col         (c3_col),
    .c3_row_up      (c3_row_up),
    .c3_row_down    (c3_row_down),
    .c3_col_up      (c3_col_up),
    .c3_col_down    (c3_col_down),
    .c3_hit         (c3_hit),
    .c3_box         (c3_box),
    .promote_store  (promote_store),
    .take_victim    (take_victim),
    .take_slot      (take_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_key       (head_key),
    .victim_box     (victim_box),
    .incoming_valid (incoming_valid),
    .incoming_slot  (incoming_slot),
    .incoming_key   (incoming_key),
    .start_head     (start_head),
    .start_incoming (start_incoming),
    .victim_leave   (victim_leave),
    .flush_request  (flush_request),
    .port_idle      (port_idle),
    .walk_done      (walk_done),
    .queue_empty    (queue_empty),
    .credit_ok      (credit_ok),
    .flush_busy     (flush_busy),
    .freeze         (freeze),
    .walk_start     (walk_start),
    .push_valid     (direct_push),
    .push_data      (direct_data),
    .evt_open       (evt_open),
    .evt_merge      (evt_merge),
    .evt_promote    (evt_promote),
    .evt_drop       (evt_drop)
  );

  // Report queue

  fce_report_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .reserve     (reserve),
    .cancel      (cancel),
    .store_push  (store_push),
    .store_data  (store_data),
    .direct_push (direct_push),
    .direct_data (direct_data),
    .credit_ok   (credit_ok),
    .queue_empty (queue_empty),
    .rpt_ready   (rpt_ready),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data)
  );

  // Every record sent is counted, so the count pulse is the valid flop itself
  assign evt_report = rpt_valid;

endmodule
