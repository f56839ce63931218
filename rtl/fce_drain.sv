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
    logic        head_valid_q;

    // reserved_q counts records popped by the arbiter and not yet read from the macros. The pop in
    // progress is not in it yet, so the next grant needs room for both. Both terms come from flops.
    assign drain_room = drain_reserve ? (reserved_q < 9'd255) : (reserved_q < 9'd256);
    assign read_issue = (fill_q != 9'd0) && (out_count_q != 3'd4);

    // rpt_ready arrives late in the cycle, so every register that it steers has its next value
    // computed for both values of the port, and the port only selects between them at the register.
    logic [2:0]  out_count_on_ready;
    logic [2:0]  out_count_on_wait;

    logic [2:0]  out_count_next;

    assign out_count_on_wait  = out_count_q + {2'd0, read_issue};
    assign out_count_on_ready = out_count_q + {2'd0, read_issue} - {2'd0, head_valid_q};

    fce_ready_select #(.WIDTH(3)) u_ready_out_count (
        .select    (rpt_ready),
        .when_high (out_count_on_ready),
        .when_low  (out_count_on_wait),
        .chosen    (out_count_next)
    );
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
            out_count_q <= out_count_next;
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
    // waiting entries are a ring that is written whenever a record arrives. The next state of the
    // head and the ring's control is computed once for a pop (rpt_ready high with a record at the
    // head) and once without, and rpt_ready selects between the two at the registers.
    logic [63:0] head_q;
    logic [1:0]  ring_count_q;
    logic [1:0]  ring_write_q;
    logic [1:0]  ring_read_q;
    logic [63:0] ring [3];
    logic        ring_empty;
    logic [63:0] ring_head;
    logic [63:0] head_on_pop;
    logic [63:0] head_on_hold;

    assign ring_empty = ring_count_q == 2'd0;

    always_comb begin
        case (ring_read_q)
            2'd1:    ring_head = ring[1];
            2'd2:    ring_head = ring[2];
            default: ring_head = ring[0];
        endcase
    end

    assign head_on_pop  = ring_empty ? read_data_q : ring_head;
    assign head_on_hold = head_valid_q ? head_q : read_data_q;

    // Next state with rpt_ready low. The ring holds records only while the head is valid (a
    // record goes to the ring only behind a valid head, and the head empties only when the ring
    // is empty), so without a pop the ring is never read and an arrival goes to the ring exactly
    // when the head is valid.
    logic        wait_arrival;
    logic        head_valid_on_wait;
    logic [1:0]  ring_count_on_wait;
    logic [1:0]  ring_read_on_wait;

    assign wait_arrival       = read_valid_q & head_valid_q;
    assign head_valid_on_wait = head_valid_q | read_valid_q;
    assign ring_count_on_wait = ring_count_q + {1'b0, wait_arrival};
    assign ring_read_on_wait  = ring_read_q;

    // Next state with rpt_ready high: a held record leaves and the head always refills
    logic        ready_ring_pop;
    logic        ready_arrival;
    logic        head_valid_on_ready;
    logic [63:0] head_on_ready;
    logic [1:0]  ring_count_on_ready;
    logic [1:0]  ring_read_on_ready;

    assign ready_ring_pop      = ~ring_empty;
    assign ready_arrival       = read_valid_q & ~ring_empty;
    assign head_valid_on_ready = head_valid_q ? (~ring_empty | read_valid_q) : read_valid_q;
    assign head_on_ready       = head_valid_q ? head_on_pop : head_on_hold;
    assign ring_count_on_ready = ring_count_q + {1'b0, ready_arrival} - {1'b0, ready_ring_pop};
    assign ring_read_on_ready  = !ready_ring_pop ? ring_read_q : (ring_read_q == 2'd2) ? 2'd0 : ring_read_q + 2'd1;

    // The port's selects, one kept mux for each register
    logic        head_valid_next;
    logic [63:0] head_next;
    logic [1:0]  ring_count_next;
    logic [1:0]  ring_read_next;
    logic [1:0]  ring_write_step;
    logic [1:0]  ring_write_next;

    fce_ready_select #(.WIDTH(1)) u_ready_head_valid (
        .select    (rpt_ready),
        .when_high (head_valid_on_ready),
        .when_low  (head_valid_on_wait),
        .chosen    (head_valid_next)
    );

    fce_ready_select #(.WIDTH(64)) u_ready_head (
        .select    (rpt_ready),
        .when_high (head_on_ready),
        .when_low  (head_on_hold),
        .chosen    (head_next)
    );

    fce_ready_select #(.WIDTH(2)) u_ready_ring_count (
        .select    (rpt_ready),
        .when_high (ring_count_on_ready),
        .when_low  (ring_count_on_wait),
        .chosen    (ring_count_next)
    );

    fce_ready_select #(.WIDTH(2)) u_ready_ring_read (
        .select    (rpt_ready),
        .when_high (ring_read_on_ready),
        .when_low  (ring_read_on_wait),
        .chosen    (ring_read_next)
    );

    assign ring_write_step = (ring_write_q == 2'd2) ? 2'd0 : ring_write_q + 2'd1;

    fce_ready_select #(.WIDTH(2)) u_ready_ring_write (
        .select    (rpt_ready),
        .when_high (ready_arrival ? ring_write_step : ring_write_q),
        .when_low  (wait_arrival ? ring_write_step : ring_write_q),
        .chosen    (ring_write_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_q       <= '0;
            ring_count_q <= 2'd0;
            ring_write_q <= 2'd0;
            ring_read_q  <= 2'd0;
        end else begin
            head_valid_q <= head_valid_next;
            head_q       <= head_next;
            ring_count_q <= ring_count_next;
            ring_read_q  <= ring_read_next;
            ring_write_q <= ring_write_next;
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
