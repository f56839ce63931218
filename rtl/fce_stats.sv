// Statistics counters.
// Event pulses from the lanes and partitions are registered in the spine, then each one advances its
// own 32-bit wrapping counter behind a clock gate. CLEAR empties every counter and the drain high-water
// mark; an event registered in the same cycle as CLEAR is not counted.
module fce_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,

    input  logic [3:0]  lane_valid,
    input  logic [3:0]  evt_open,
    input  logic [3:0]  evt_merge,
    input  logic [3:0]  evt_promote,
    input  logic [3:0]  evt_report,
    input  logic [3:0]  evt_drop,
    input  logic [3:0]  evt_parity,
    input  logic [8:0]  fill_level,

    input  logic [9:0]  read_index,
    output logic [31:0] read_data
);

    localparam int COUNTERS = 28;

    // Counter order: FAILS0..3, then six per partition (opened, merged, promoted, reported, dropped, parity)
    logic [COUNTERS-1:0] event_in;
    logic [COUNTERS-1:0] event_q;

    always_comb begin
        event_in[3:0] = lane_valid;
        for (int p = 0; p < 4; p++) begin
            event_in[4 + 6*p + 0] = evt_open[p];
            event_in[4 + 6*p + 1] = evt_merge[p];
            event_in[4 + 6*p + 2] = evt_promote[p];
            event_in[4 + 6*p + 3] = evt_report[p];
            event_in[4 + 6*p + 4] = evt_drop[p];
            event_in[4 + 6*p + 5] = evt_parity[p];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= '0;
        end else begin
            event_q <= event_in;
        end
    end

    // Counters
    logic [31:0] count [COUNTERS];

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic        count_clk;
        logic [31:0] count_q;
        logic [15:0] low_next;
        logic [15:0] high_next;

        // Halves added apart, so that no carry runs through all 32 bits
        assign low_next  = count_q[15:0] + 16'd1;
        assign high_next = (&count_q[15:0]) ? count_q[31:16] + 16'd1 : count_q[31:16];

        fce_clock_gate u_gate (
            .clk     (clk),
            .enable  (event_q[c] | clear),
            .scan_en (scan_en),
            .gclk    (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (clear) begin
                count_q <= '0;
            end else begin
                count_q <= {high_next, low_next};
            end
        end

        assign count[c] = count_q;
    end

    // Drain high-water mark
    logic [8:0] high_water_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_water_q <= 9'd0;
        end else if (clear) begin
            high_water_q <= 9'd0;
        end else if (fill_level > high_water_q) begin
            high_water_q <= fill_level;
        end
    end

    // Read select, word addresses 0x80 to 0xA8
    always_comb begin
        read_data = '0;
        for (int n = 0; n < 4; n++) begin
            if (read_index == 10'h080 + 10'(n)) begin
                read_data = count[n];
            end
        end
        for (int p = 0; p < 4; p++) begin
            for (int m = 0; m < 6; m++) begin
                if (read_index == 10'h088 + 10'(8*p + m)) begin
                    read_data = count[4 + 6*p + m];
                end
            end
        end
        if (read_index == 10'h0A8) begin
            read_data = {23'd0, high_water_q};
        end
    end

endmodule
