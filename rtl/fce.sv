// Baseline-FCE top: fail lanes, four cluster partitions, report spine and drain, register port
module fce (
    input  logic         clk,
    input  logic         rst_n,

    // Fail lanes
    input  logic [3:0]   fail_valid,
    input  logic [127:0] fail_data,

    // Report stream
    output logic         rpt_valid,
    output logic [63:0]  rpt_data,
    input  logic         rpt_ready,

    // AHB-Lite register port
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    input  logic         hready,
    input  logic [31:0]  hwdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [21:0]  scan_in,
    output logic [21:0]  scan_out
);

    // Transfer size, burst, protection and lock do not change how a register is accessed, and the
    // top's own scan chains are stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_inputs;
    assign unused_inputs = ^{hsize, hburst, hprot, hmastlock, haddr[1:0], scan_in[21:16]};
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out[21:16] = 6'd0;

    // Resets
    logic clk_rst_n;
    logic hclk_rst_n;

    fce_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (clk_rst_n)
    );

    fce_reset_sync u_hclk_reset (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (hclk_rst_n)
    );

    // Register bridge
    logic        host_request;
    logic        host_write;
    logic [9:0]  host_index;
    logic [31:0] host_wdata;
    logic        host_ack;
    logic [31:0] host_rdata;

    fce_ahb_bridge u_bridge (
        .hclk         (hclk),
        .hrst_n       (hclk_rst_n),
        .bus_rst_n    (hresetn),
        .clk_rst_n    (clk_rst_n),
        .hsel         (hsel),
        .haddr        (haddr[11:2]),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hready       (hready),
        .hwdata       (hwdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .host_request (host_request),
        .host_write   (host_write),
        .host_index   (host_index),
        .host_wdata   (host_wdata),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata)
    );

    // Registers and counters
    logic              cfg_enable;
    logic              cfg_flush;
    logic [3:0]        cfg_radius;
    logic [3:0][159:0] lane_select;
    logic              stats_clear;
    logic [9:0]        stats_index;
    logic [31:0]       stats_data;
    logic [3:0]        flush_busy;
    logic              drained;
    logic [8:0]        fill_level;

    logic [3:0] evt_open;
    logic [3:0] evt_merge;
    logic [3:0] evt_promote;
    logic [3:0] evt_report;
    logic [3:0] evt_drop;
    logic [3:0] evt_parity;

    fce_regs u_regs (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .scan_en      (scan_en),
        .host_request (host_request),
        .host_write   (host_write),
        .host_index   (host_index),
        .host_wdata   (host_wdata),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata),
        .cfg_enable   (cfg_enable),
        .cfg_flush    (cfg_flush),
        .cfg_radius   (cfg_radius),
        .lane_select  (lane_select),
        .stats_clear  (stats_clear),
        .flush_busy   (flush_busy),
        .drained      (drained),
        .stats_index  (stats_index),
        .stats_data   (stats_data)
    );

    logic [3:0]        lane_valid;
    logic [3:0][31:0]  lane_data;

    fce_stats u_stats (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .scan_en     (scan_en),
        .clear       (stats_clear),
        .lane_valid  (lane_valid),
        .evt_open    (evt_open),
        .evt_merge   (evt_merge),
        .evt_promote (evt_promote),
        .evt_report  (evt_report),
        .evt_drop    (evt_drop),
        .evt_parity  (evt_parity),
        .fill_level  (fill_level),
        .read_index  (stats_index),
        .read_data   (stats_data)
    );

    // Fail lanes
    fce_lane u_lane0 (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .enable     (cfg_enable),
        .select     (lane_select[0]),
        .fail_valid (fail_valid[0]),
        .fail_data  (fail_data[31:0]),
        .lane_valid (lane_valid[0]),
        .lane_data  (lane_data[0])
    );

    fce_lane u_lane1 (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .enable     (cfg_enable),
        .select     (lane_select[1]),
        .fail_valid (fail_valid[1]),
        .fail_data  (fail_data[63:32]),
        .lane_valid (lane_valid[1]),
        .lane_data  (lane_data[1])
    );

    fce_lane u_lane2 (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .enable     (cfg_enable),
        .select     (lane_select[2]),
        .fail_valid (fail_valid[2]),
        .fail_data  (fail_data[95:64]),
        .lane_valid (lane_valid[2]),
        .lane_data  (lane_data[2])
    );

    fce_lane u_lane3 (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .enable     (cfg_enable),
        .select     (lane_select[3]),
        .fail_valid (fail_valid[3]),
        .fail_data  (fail_data[127:96]),
        .lane_valid (lane_valid[3]),
        .lane_data  (lane_data[3])
    );

    // Cluster partitions
    logic [3:0]       cluster_valid;
    logic [3:0][63:0] cluster_data;
    logic [3:0]       cluster_ready;

    fce_cluster u_cluster0 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .fail_valid  (lane_valid[0]),
        .fail_data   (lane_data[0]),
        .cfg_radius  (cfg_radius),
        .cfg_enable  (cfg_enable),
        .cfg_flush   (cfg_flush),
        .cfg_site    (2'd0),
        .rpt_valid   (cluster_valid[0]),
        .rpt_data    (cluster_data[0]),
        .rpt_ready   (cluster_ready[0]),
        .evt_open    (evt_open[0]),
        .evt_merge   (evt_merge[0]),
        .evt_promote (evt_promote[0]),
        .evt_report  (evt_report[0]),
        .evt_drop    (evt_drop[0]),
        .evt_parity  (evt_parity[0]),
        .flush_busy  (flush_busy[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    fce_cluster u_cluster1 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .fail_valid  (lane_valid[1]),
        .fail_data   (lane_data[1]),
        .cfg_radius  (cfg_radius),
        .cfg_enable  (cfg_enable),
        .cfg_flush   (cfg_flush),
        .cfg_site    (2'd1),
        .rpt_valid   (cluster_valid[1]),
        .rpt_data    (cluster_data[1]),
        .rpt_ready   (cluster_ready[1]),
        .evt_open    (evt_open[1]),
        .evt_merge   (evt_merge[1]),
        .evt_promote (evt_promote[1]),
        .evt_report  (evt_report[1]),
        .evt_drop    (evt_drop[1]),
        .evt_parity  (evt_parity[1]),
        .flush_busy  (flush_busy[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    fce_cluster u_cluster2 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .fail_valid  (lane_valid[2]),
        .fail_data   (lane_data[2]),
        .cfg_radius  (cfg_radius),
        .cfg_enable  (cfg_enable),
        .cfg_flush   (cfg_flush),
        .cfg_site    (2'd2),
        .rpt_valid   (cluster_valid[2]),
        .rpt_data    (cluster_data[2]),
        .rpt_ready   (cluster_ready[2]),
        .evt_open    (evt_open[2]),
        .evt_merge   (evt_merge[2]),
        .evt_promote (evt_promote[2]),
        .evt_report  (evt_report[2]),
        .evt_drop    (evt_drop[2]),
        .evt_parity  (evt_parity[2]),
        .flush_busy  (flush_busy[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    fce_cluster u_cluster3 (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .fail_valid  (lane_valid[3]),
        .fail_data   (lane_data[3]),
        .cfg_radius  (cfg_radius),
        .cfg_enable  (cfg_enable),
        .cfg_flush   (cfg_flush),
        .cfg_site    (2'd3),
        .rpt_valid   (cluster_valid[3]),
        .rpt_data    (cluster_data[3]),
        .rpt_ready   (cluster_ready[3]),
        .evt_open    (evt_open[3]),
        .evt_merge   (evt_merge[3]),
        .evt_promote (evt_promote[3]),
        .evt_report  (evt_report[3]),
        .evt_drop    (evt_drop[3]),
        .evt_parity  (evt_parity[3]),
        .flush_busy  (flush_busy[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // Report spine and drain
    logic        drain_room;
    logic        drain_reserve;
    logic        write_valid;
    logic [63:0] write_data;
    logic        queues_empty;
    logic        drain_empty;

    fce_report_arbiter u_arbiter (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .rpt_valid     (cluster_valid),
        .rpt_data      (cluster_data),
        .rpt_ready     (cluster_ready),
        .drain_room    (drain_room),
        .drain_reserve (drain_reserve),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .queues_empty  (queues_empty)
    );

    fce_drain u_drain (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .drain_reserve (drain_reserve),
        .drain_room    (drain_room),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .rpt_ready     (rpt_ready),
        .fill_level    (fill_level),
        .drain_empty   (drain_empty)
    );

    // No record held from the spine queues to the report port. The term is combinational from flops,
    // so a STATUS read never shows it older than the registered flush_busy beside it.
    assign drained = queues_empty && drain_empty;

endmodule
