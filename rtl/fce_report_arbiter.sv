// Report arbiter of the spine.
// Each partition's reports enter its own three-entry queue. A round-robin grant for the next cycle is
// chosen from the queues that will hold a record then, and only while the drain has room, so every
// granted pop is certain. The granted head enters the write register that drives the drain macros.
// queues_empty is high when no queue holds a record, and a popped record stays counted in its queue
// until the edge that loads it into the write register.
module fce_report_arbiter (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Partition report ports
    input  logic [3:0]      rpt_valid,
    input  logic [3:0][63:0] rpt_data,
    output logic [3:0]      rpt_ready,

    // Drain write side
    input  logic            drain_room,
    output logic            drain_reserve,
    output logic            write_valid,
    output logic [63:0]     write_data,

    // Status
    output logic            queues_empty
);

    logic [3:0]       pending;
    logic [3:0]       grant_next;
    logic [3:0]       grant_q;
    logic [1:0]       last_q;
    logic [3:0][63:0] head_data;
    logic [3:0]       queue_empty;
    logic             write_valid_next;

    // Spine queues
    for (genvar p = 0; p < 4; p++) begin : g_queue
        fce_spine_queue u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .in_valid  (rpt_valid[p]),
            .in_data   (rpt_data[p]),
            .ready     (rpt_ready[p]),
            .pending   (pending[p]),
            .pop_next  (grant_next[p]),
            .pop       (grant_q[p]),
            .head_data (head_data[p]),
            .empty     (queue_empty[p])
        );
    end

    assign queues_empty = &queue_empty;

    // Round robin, starting after the last grant
    always_comb begin
        grant_next = 4'b0000;
        if (drain_room) begin
            for (int step = 1; step <= 4; step++) begin
                if (grant_next == 4'b0000 && pending[2'(last_q + 2'(step))]) begin
                    grant_next[2'(last_q + 2'(step))] = 1'b1;
                end
            end
        end
    end

    assign write_valid_next = grant_q != 4'b0000;
    assign drain_reserve    = write_valid_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q     <= 4'b0000;
            last_q      <= 2'd3;
            write_valid <= 1'b0;
        end else begin
            grant_q     <= grant_next;
            write_valid <= write_valid_next;
            for (int p = 0; p < 4; p++) begin
                if (grant_next[p]) begin
                    last_q <= 2'(p);
                end
            end
        end
    end

    // Drain write register
    logic        write_clk;
    logic [63:0] selected;

    always_comb begin
        selected = '0;
        for (int p = 0; p < 4; p++) begin
            selected = selected | (head_data[p] & {64{grant_q[p]}});
        end
    end

    fce_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_valid_next),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= selected;
    end

endmodule
