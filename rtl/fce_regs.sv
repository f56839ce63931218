// Register file and the clk side of the register bridge.
// A request from the bridge is synchronized into clk, and in the cycle it first appears the word index
// and direction are copied into clk flops. In the next cycle the addressed register is written, or read
// into a read-data register, and the acknowledge rises. The write data comes straight from bridge flops
// that hold still while the request is high; reading in one clk cycle keeps every counter read coherent.
module fce_regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Bridge handshake
    input  logic             host_request,
    input  logic             host_write,
    input  logic [9:0]       host_index,
    // Bits 31:30 of the write data are never stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      host_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             host_ack,
    output logic [31:0]      host_rdata,

    // Configuration
    output logic             cfg_enable,
    output logic             cfg_flush,
    output logic [3:0]       cfg_radius,
    output logic [3:0][159:0] lane_select,
    output logic             stats_clear,

    // Status and counters
    input  logic [3:0]       flush_busy,
    input  logic             drained,
    output logic [9:0]       stats_index,
    input  logic [31:0]      stats_data
);

    // Request synchronizer and acknowledge
    logic request_sync;
    logic capture;
    logic access_q;
    logic ack_q;
    logic write_access;

    fce_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_request),
        .q     (request_sync)
    );

    assign capture = request_sync & ~access_q & ~ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_q <= 1'b0;
            ack_q    <= 1'b0;
        end else begin
            access_q <= capture;
            ack_q    <= access_q | (ack_q & request_sync);
        end
    end

    assign host_ack = ack_q;

    // Index and direction in clk flops
    // Every write enable and clock-gate enable is decoded from these copies, never from the bridge
    // flops directly, so that no decode of an hclk bus can glitch into a clk edge.
    logic [9:0] index_q;
    logic       write_q;

    always_ff @(posedge clk) begin
        if (capture) begin
            index_q <= host_index;
            write_q <= host_write;
        end
    end

    assign write_access = access_q & write_q;

    // CTRL, RADIUS and STATUS
    logic       enable_q;
    logic       flush_q;
    logic       clear_q;
    logic       init_q;
    logic [3:0] radius_q;
    logic [3:0] busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            flush_q  <= 1'b0;
            clear_q  <= 1'b0;
            init_q   <= 1'b0;
            radius_q <= 4'd0;
            busy_q   <= 4'd0;
        end else begin
            flush_q <= write_access && index_q == 10'h000 && host_wdata[1];
            clear_q <= write_access && index_q == 10'h000 && host_wdata[2];
            init_q  <= init_q | (write_access && index_q == 10'h001 && host_wdata[5]);
            busy_q  <= flush_busy;
            if (write_access && index_q == 10'h000) begin
                enable_q <= host_wdata[0];
            end
            if (write_access && index_q == 10'h002) begin
                radius_q <= host_wdata[3:0];
            end
        end
    end

    assign cfg_enable  = enable_q;
    assign cfg_flush   = flush_q;
    assign cfg_radius  = radius_q;
    assign stats_clear = clear_q;

    // Permutation registers PERMn_k at word 0x40 + 8n + k, six 5-bit fields each (two for k = 5)
    logic [31:0] perm_read [4][6];

    for (genvar n = 0; n < 4; n++) begin : g_lane
        for (genvar k = 0; k < 6; k++) begin : g_perm
            localparam int FIELDS = (k == 5) ? 2 : 6;

            logic perm_clk;

            fce_clock_gate u_gate (
                .clk     (clk),
                .enable  (write_access && index_q == 10'h040 + 10'(8*n + k)),
                .scan_en (scan_en),
                .gclk    (perm_clk)
            );

            for (genvar j = 0; j < FIELDS; j++) begin : g_field
                logic [4:0] select_q;

                always_ff @(posedge perm_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        select_q <= 5'(6*k + j);
                    end else begin
                        select_q <= host_wdata[5*j +: 5];
                    end
                end

                assign lane_select[n][5*(6*k + j) +: 5] = select_q;
                assign perm_read[n][k][5*j +: 5]        = select_q;
            end

            assign perm_read[n][k][31:5*FIELDS] = '0;
        end
    end

    // Read select
    logic [31:0] read_value;

    assign stats_index = index_q;

    always_comb begin
        read_value = stats_data;
        case (index_q)
            10'h000: read_value = {31'd0, enable_q};
            10'h001: read_value = {26'd0, init_q, drained, busy_q};
            10'h002: read_value = {28'd0, radius_q};
            default: begin
                for (int n = 0; n < 4; n++) begin
                    for (int k = 0; k < 6; k++) begin
                        if (index_q == 10'h040 + 10'(8*n + k)) begin
                            read_value = perm_read[n][k];
                        end
                    end
                end
            end
        endcase
    end

    // Read data register, loaded on every access and never reset, so the bridge can sample it
    // after the acknowledge even if rst_n has asserted meanwhile.
    logic read_clk;

    fce_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (access_q),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        host_rdata <= read_value;
    end

endmodule
