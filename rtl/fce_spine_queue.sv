// Spine report queue of one partition.
// Three records in flops take the partition's reports, and ready is a flop that falls early enough for
// every record launched under an earlier ready to fit. The partition registers ready and launches one
// cycle later, so the ready values of the last two cycles each count as a record in flight. The pop
// that the arbiter has already granted for the next cycle counts as space, which is what lets one
// partition send a record every cycle. empty covers the stored records only, not one on the input.
module fce_spine_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // From the partition
    input  logic        in_valid,
    input  logic [63:0] in_data,
    output logic        ready,

    // To the arbiter
    output logic        pending,
    input  logic        pop_next,
    input  logic        pop,
    output logic [63:0] head_data,

    // To the status register
    output logic        empty
);

    logic [1:0]  count_q;
    logic [1:0]  write_index_q;
    logic [1:0]  read_index_q;
    logic        ready_q;
    logic        ready_last_q;
    logic [2:0]  write_enable;
    logic [2:0]  entry_clk;
    logic [63:0] entry [3];

    // Occupancy in the next cycle
    logic [1:0] count_next;
    logic [2:0] committed;
    logic       ready_next;

    assign count_next = count_q + {1'b0, in_valid} - {1'b0, pop};
    assign pending    = count_next != 2'd0;
    assign committed  = {1'b0, count_next} - {2'b00, pop_next} + {2'b00, ready_q} + {2'b00, ready_last_q};
    assign ready_next = committed < 3'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q       <= 2'd0;
            write_index_q <= 2'd0;
            read_index_q  <= 2'd0;
            ready_q       <= 1'b0;
            ready_last_q  <= 1'b0;
        end else begin
            count_q      <= count_next;
            ready_q      <= ready_next;
            ready_last_q <= ready_q;
            if (in_valid) begin
                write_index_q <= (write_index_q == 2'd2) ? 2'd0 : write_index_q + 2'd1;
            end
            if (pop) begin
                read_index_q <= (read_index_q == 2'd2) ? 2'd0 : read_index_q + 2'd1;
            end
        end
    end

    assign ready = ready_q;
    assign empty = count_q == 2'd0;

    // Record storage, one clock gate per entry
    for (genvar i = 0; i < 3; i++) begin : g_entry
        logic [63:0] entry_q;

        assign write_enable[i] = in_valid && (write_index_q == 2'(i));

        fce_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_enable[i]),
            .scan_en (scan_en),
            .gclk    (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            entry_q <= in_data;
        end

        assign entry[i] = entry_q;
    end

    // Head of the queue
    always_comb begin
        case (read_index_q)
            2'd1:    head_data = entry[1];
            2'd2:    head_data = entry[2];
            default: head_data = entry[0];
        endcase
    end

endmodule
