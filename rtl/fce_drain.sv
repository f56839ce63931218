// Drain buffer between the report arbiter and the report port.
// Records are written through port B of two macros acting as a 256-entry FIFO and read back through
// port A into a register at the macro pins. A four-entry FIFO of flops at the east edge feeds the
// port; reads are issued from its registered count of held and in-flight records, which keeps one
// report a cycle flowing over the two-cycle macro read. drain_empty is high when no record is held
// from the write register to the port, taken from the two counts and the head's valid flop.
module fce_drain (
    input  logic        clk,
    input  logic        rst_n,

    // Arbiter side
    input  logic        drain_reserve,
    output logic        drain_room,
    input  logic        write_valid,
    input  logic [63:0] write_data,

    // Report port
    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    input  logic        rpt_ready,

    output logic [8:0]  fill_level,
    output logic        drain_empty
);

    // Macro FIFO pointers and counts
    logic [8:0]  reserved_q;
    logic [8:0]  fill_q;
    logic [7:0]  write_index_q;
    logic [7:0]  read_index_q;
    logic [2:0]  out_count_q;
    logic        read_issue;
    logic        pop;

    // reserved_q counts records popped by the arbiter and not yet read from the macros. The pop in
    // progress is not in it yet, so the next grant needs room for both. Both terms come from flops.
    assign drain_room = drain_reserve ? (reserved_q < 9'd255) : (reserved_q < 9'd256);
    assign read_issue = (fill_q != 9'd0) && (out_count_q != 3'd4);
    assign fill_level = fill_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_q    <= 9'd0;
            fill_q        <= 9'd0;
            write_index_q <= 8'd0;
            read_index_q  <= 8'd0;
            out_count_q   <= 3'd0;
        end else begin
            reserved_q  <= reserved_q + {8'd0, drain_reserve} - {8'd0, read_issue};
            fill_q      <= fill_q + {8'd0, write_valid} - {8'd0, read_issue};
            out_count_q <= out_count_q + {2'd0, read_issue} - {2'd0, pop};
            if (write_valid) begin
                write_index_q <= write_index_q + 8'd1;
            end
            if (read_issue) begin
                read_index_q <= read_index_q + 8'd1;
            end
        end
    end

    // Drain macros, low and high word
    logic [31:0] read_low;
    logic [31:0] read_high;

    /* verilator lint_off PINCONNECTEMPTY */
    // Port B only writes here, so its read data is left open.
    fce_sram_2p u_drain_lo (
        .clk     (clk),
        .a_en    (read_issue),
        .a_addr  (read_index_q),
        .a_rdata (read_low),
        .b_en    (write_valid),
        .b_write (write_valid),
        .b_addr  (write_index_q),
        .b_wdata (write_data[31:0]),
        .b_rdata ()
    );

    fce_sram_2p u_drain_hi (
        .clk     (clk),
        .a_en    (read_issue),
        .a_addr  (read_index_q),
        .a_rdata (read_high),
        .b_en    (write_valid),
        .b_write (write_valid),
        .b_addr  (write_index_q),
        .b_wdata (write_data[63:32]),
        .b_rdata ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read register at the macro pins
    logic        issue_last_q;
    logic        read_valid_q;
    logic [63:0] read_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_last_q <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            issue_last_q <= read_issue;
            read_valid_q <= issue_last_q;
        end
    end

    // No enable here, so nothing sits between the macro outputs and these flops.
    always_ff @(posedge clk) begin
        read_data_q <= {read_high, read_low};
    end

    // Output FIFO: the head register drives the port and three more entries wait behind it. The
    // waiting entries are a ring that is written whenever a record arrives, so rpt_ready only
    // selects the head's next value and steers the few control flops.
    logic        head_valid_q;
    logic [63:0] head_q;
    logic [1:0]  ring_count_q;
    logic [1:0]  ring_write_q;
    logic [1:0]  ring_read_q;
    logic [63:0] ring [3];
    logic        refill;
    logic        ring_empty;
    logic        arrival_to_ring;
    logic        ring_pop;
    logic [63:0] ring_head;
    logic [63:0] head_on_pop;
    logic [63:0] head_on_hold;

    assign pop             = head_valid_q & rpt_ready;
    assign refill          = pop | ~head_valid_q;
    assign ring_empty      = ring_count_q == 2'd0;
    assign ring_pop        = refill & ~ring_empty;
    assign arrival_to_ring = read_valid_q & ~(refill & ring_empty);

    always_comb begin
        case (ring_read_q)
            2'd1:    ring_head = ring[1];
            2'd2:    ring_head = ring[2];
            default: ring_head = ring[0];
        endcase
    end

    assign head_on_pop  = ring_empty ? read_data_q : ring_head;
    assign head_on_hold = head_valid_q ? head_q : read_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_q       <= '0;
            ring_count_q <= 2'd0;
            ring_write_q <= 2'd0;
            ring_read_q  <= 2'd0;
        end else begin
            head_valid_q <= head_valid_q ? (~pop | ~ring_empty | read_valid_q) : read_valid_q;
            head_q       <= pop ? head_on_pop : head_on_hold;
            ring_count_q <= ring_count_q + {1'b0, arrival_to_ring} - {1'b0, ring_pop};
            if (arrival_to_ring) begin
                ring_write_q <= (ring_write_q == 2'd2) ? 2'd0 : ring_write_q + 2'd1;
            end
            if (ring_pop) begin
                ring_read_q <= (ring_read_q == 2'd2) ? 2'd0 : ring_read_q + 2'd1;
            end
        end
    end

    // A record that goes straight to the head is also written here, harmlessly, because the write
    // index does not advance for it.
    for (genvar i = 0; i < 3; i++) begin : g_ring
        logic [63:0] ring_q;

        always_ff @(posedge clk) begin
            if (read_valid_q && ring_write_q == 2'(i)) begin
                ring_q <= read_data_q;
            end
        end

        assign ring[i] = ring_q;
    end

    assign rpt_valid = head_valid_q;
    assign rpt_data  = head_q;

    // Status
    assign drain_empty = (reserved_q == 9'd0) && (out_count_q == 3'd0) && !head_valid_q;

endmodule
