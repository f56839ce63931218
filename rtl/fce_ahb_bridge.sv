// AHB-Lite slave on hclk for the register file on clk.
// Every NONSEQ or SEQ transfer raises a four-phase request whose address, direction and write data stay
// in flops until the synchronized acknowledge returns, and the data phase waits until then. A transfer
// ends with a two-cycle ERROR when the clk domain is in reset, or enters reset before the acknowledge
// arrives. The address phase is captured in flops that the synchronized hclk reset leaves alone, so a
// transfer accepted while that reset is still asserted waits for its release and then completes.
module fce_ahb_bridge (
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        bus_rst_n,
    input  logic        clk_rst_n,

    // AHB-Lite
    input  logic        hsel,
    input  logic [11:2] haddr,
    // SEQ and NONSEQ are handled alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Handshake to the clk domain
    output logic        host_request,
    output logic        host_write,
    output logic [9:0]  host_index,
    output logic [31:0] host_wdata,
    input  logic        host_ack,
    input  logic [31:0] host_rdata
);

    // Synchronizers
    logic clk_live_raw;
    logic clk_live;
    logic ack_sync;

    // clk_live_raw falls with the clk domain's reset and rises two hclk edges after its release. Two
    // more flops resynchronize the fall as well, so every hclk flop that reads clk_live sees one value.
    fce_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_clk_reset_flag (
        .clk   (hclk),
        .rst_n (clk_rst_n),
        .d     (1'b1),
        .q     (clk_live_raw)
    );

    fce_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_clk_reset_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (clk_live_raw),
        .q     (clk_live)
    );

    // Reset high, so that after an hclk reset no request starts until the real acknowledge is seen low.
    fce_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (host_ack),
        .q     (ack_sync)
    );

    // Reset entry detect
    // live_last_q has no reset, so the cycle in which hrst_n asserts is seen as live_last_q && !live_q.
    // That cycle lets go of a transfer captured before the reset and keeps hreadyout high.
    logic live_q;
    logic live_last_q;
    logic reset_entry;

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            live_q <= 1'b0;
        end else begin
            live_q <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        live_last_q <= live_q;
    end

    assign reset_entry = live_last_q & ~live_q;

    // Address phase, captured even while hrst_n is asserted
    logic       phase_valid_q;
    logic       phase_write_q;
    logic [9:0] phase_index_q;

    // The valid bit alone is cleared by the bus reset straight from the pin, so hreadyout is high from the
    // first moment of a reset even at power-up, when nothing else of the bridge has a defined value. Its
    // release needs no synchronizer because a master leaves reset with an IDLE address phase.
    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            phase_valid_q <= 1'b0;
        end else if (hready || reset_entry) begin
            phase_valid_q <= hsel & hready & htrans[1];
        end
    end

    always_ff @(posedge hclk) begin
        if (hready || reset_entry) begin
            phase_write_q <= hwrite;
            phase_index_q <= haddr[11:2];
        end
    end

    // Transfer state
    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        DONE,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    state_t      state_q;
    logic        request_q;
    logic [31:0] rdata_q;
    logic        start;

    assign start = (state_q == IDLE) && phase_valid_q && !ack_sync && clk_live;

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state_q   <= IDLE;
            request_q <= 1'b0;
            rdata_q   <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        request_q <= 1'b1;
                        state_q   <= REQUEST;
                    end else if (phase_valid_q && !ack_sync && !clk_live) begin
                        state_q <= ERROR_FIRST;
                    end
                end
                REQUEST: begin
                    if (ack_sync) begin
                        request_q <= 1'b0;
                        rdata_q   <= host_rdata;
                        state_q   <= DONE;
                    end else if (!clk_live) begin
                        request_q <= 1'b0;
                        state_q   <= ERROR_FIRST;
                    end
                end
                ERROR_FIRST: begin
                    state_q <= ERROR_SECOND;
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Request payload, held while the request is high and never reset, so that an hclk reset
    // cannot change it under a request that the clk side has already seen.
    logic        write_q;
    logic [9:0]  index_q;
    logic [31:0] wdata_q;

    always_ff @(posedge hclk) begin
        if (start) begin
            write_q <= phase_write_q;
            index_q <= phase_index_q;
            wdata_q <= hwdata;
        end
    end

    assign host_request = request_q;
    assign host_write   = write_q;
    assign host_index   = index_q;
    assign host_wdata   = wdata_q;

    // Data phase response
    logic finish;

    assign finish    = (state_q == DONE) || (state_q == ERROR_SECOND);
    assign hreadyout = !(phase_valid_q && !reset_entry && !finish);
    assign hresp     = (state_q == ERROR_FIRST) || (state_q == ERROR_SECOND);
    assign hrdata    = rdata_q;

endmodule
