// Four-record report queue in flops, the head of which drives the partition's report port.
//
// A record is sent in every cycle with rpt_valid high, and rpt_valid is only raised when the registered
// copy of rpt_ready is high. Credits count queued records plus store reads still on their way, so a
// read is only issued when its record is sure to find a place.

module fce_report_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,
  input  logic        cancel,
  input  logic        store_push,
  input  logic [63:0] store_data,
  input  logic        direct_push,
  input  logic [63:0] direct_data,
  output logic        credit_ok,
  output logic        queue_empty,

  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data
);

  logic             ready;
  logic [63:0]      head;
  logic [2:0][63:0] tail;
  logic [2:0]       count;
  logic [2:0]       used;

  logic        push;
  logic [63:0] push_data;
  logic [2:0]  count_kept;
  logic [2:0]  count_next;

  assign push = store_push || direct_push;
  assign push_data = store_push ? store_data : direct_data;
  assign count_kept = count - {2'd0, rpt_valid};
  assign count_next = count_kept + {2'd0, push};

  // A record sent this cycle frees its credit for a reservation in the same cycle
  assign credit_ok = (used < 3'd4) || rpt_valid;
  assign queue_empty = used == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      count <= '0;
      used <= '0;
      rpt_valid <= 1'b0;
      head <= '0;
    end else begin
      ready <= rpt_ready;
      count <= count_next;
      used <= used + {2'd0, reserve} + {2'd0, direct_push} - {2'd0, cancel} - {2'd0, rpt_valid};
      rpt_valid <= ready && (count_next != 3'd0);
      if (push && (count_kept == 3'd0)) begin
        head <= push_data;
      end else if (rpt_valid && (count_kept != 3'd0)) begin
        head <= tail[0];
      end
    end
  end

  // Tail entries are never read before they are written, so they have no reset
  always_ff @(posedge clk) begin
    if (push && (count_kept == 3'd1)) begin
      tail[0] <= push_data;
    end else if (rpt_valid) begin
      tail[0] <= tail[1];
    end

    if (push && (count_kept == 3'd2)) begin
      tail[1] <= push_data;
    end else if (rpt_valid) begin
      tail[1] <= tail[2];
    end

    if (push && (count_kept == 3'd3)) begin
      tail[2] <= push_data;
    end
  end

  assign rpt_data = head;

  // Invariants

  assert property (@(posedge clk) disable iff (!rst_n) !(store_push && direct_push))
    else $error("two pushes into the report queue in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(push && (count_kept == 3'd4)))
    else $error("report queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && direct_push))
    else $error("store reservation and flush push in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) used <= 3'd4)
    else $error("report credits overdrawn");

endmodule
