// Hot cluster array, victim buffer, merge unit and flush sequencer of one partition.
//
// Each cycle the fail leaving C3 is compared with every hot entry and every victim, and in the same
// cycle the lowest covering hot entry is extended, or a covering victim or C3 store hit is promoted
// into a hot entry, or a new entry is opened. A new entry takes a free slot or displaces the least
// recently written entry into the four-entry victim buffer, whose records the store writes back on
// port B. A two-stage merge unit checks the newest entry with its check-pending bit set against all
// others and joins a touching pair, and the flush sequencer empties entries, victims and store.

module fce_hot_array #(
  parameter int HOT_ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           radius,
  input  logic [1:0]           site,

  input  logic                 c1_valid,
  input  logic                 c2_valid,
  input  logic                 c3_valid,
  input  logic                 c3_drop,
  input  logic [15:0]          c3_key,
  input  logic [7:0]           c3_row,
  input  logic [7:0]           c3_col,
  input  logic [7:0]           c3_row_up,
  input  logic [7:0]           c3_row_down,
  input  logic [7:0]           c3_col_up,
  input  logic [7:0]           c3_col_down,
  input  logic                 c3_hit,
  input  logic [60:0]          c3_box,

  output logic                 promote_store,
  output logic                 take_victim,
  output logic [1:0]           take_slot,

  output logic                 head_valid,
  output logic [1:0]           head_slot,
  output logic [15:0]          head_key,
  output logic [4*61-1:0]      victim_box,
  output logic                 incoming_valid,
  output logic [1:0]           incoming_slot,
  output logic [15:0]          incoming_key,
  input  logic                 start_head,
  input  logic                 start_incoming,
  input  logic [3:0]           victim_leave,

  input  logic                 flush_request,
  input  logic                 port_idle,
  input  logic                 walk_done,
  input  logic                 queue_empty,
  input  logic                 credit_ok,
  output logic                 flush_busy,
  output logic                 freeze,
  output logic                 walk_start,
  output logic                 push_valid,
  output logic [63:0]          push_data,

  output logic                 evt_open,
  output logic                 evt_merge,
  output logic                 evt_promote,
  output logic                 evt_drop
);

  localparam int N = HOT_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int VICTIMS = 4;
  localparam int VICTIM_PAIRS = 6;

  // Box layout: key {bank, tile row, tile column}, then both row edges, both column edges, count
  localparam int KEY_HI = 60;
  localparam int KEY_LO = 45;

  // Box helpers

  function automatic logic covers(input logic [60:13] box,
                                  input logic [15:0] key,
                                  input logic [7:0]  row_up,
                                  input logic [7:0]  row_down,
                                  input logic [7:0]  col_up,
                                  input logic [7:0]  col_down);
    logic same_tile;
    logic row_fit;
    logic col_fit;
    same_tile = box[KEY_HI:KEY_LO] == key;
    row_fit = (box[44:37] <= row_up) && (row_down <= box[36:29]);
    col_fit = (box[28:21] <= col_up) && (col_down <= box[20:13]);
    return same_tile && row_fit && col_fit;
  endfunction

  function automatic logic [12:0] count_plus_one(input logic [12:0] count);
    return (&count) ? count : count + 13'd1;
  endfunction

  function automatic logic [12:0] count_sum(input logic [12:0] first, input logic [12:0] second);
    logic [13:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return sum[13] ? 13'h1fff : sum[12:0];
  endfunction

  function automatic logic [60:0] extend(input logic [60:0] box,
                                         input logic [7:0]  row,
                                         input logic [7:0]  col);
    logic [7:0] row_lo;
    logic [7:0] row_hi;
    logic [7:0] col_lo;
    logic [7:0] col_hi;
    row_lo = (row < box[44:37]) ? row : box[44:37];
    row_hi = (row > box[36:29]) ? row : box[36:29];
    col_lo = (col < box[28:21]) ? col : box[28:21];
    col_hi = (col > box[20:13]) ? col : box[20:13];
    return {box[KEY_HI:KEY_LO], row_lo, row_hi, col_lo, col_hi, count_plus_one(box[12:0])};
  endfunction

  function automatic logic [60:0] union_of(input logic [60:0] first, input logic [44:0] second);
    logic [7:0] row_lo;
    logic [7:0] row_hi;
    logic [7:0] col_lo;
    logic [7:0] col_hi;
    row_lo = (second[44:37] < first[44:37]) ? second[44:37] : first[44:37];
    row_hi = (second[36:29] > first[36:29]) ? second[36:29] : first[36:29];
    col_lo = (second[28:21] < first[28:21]) ? second[28:21] : first[28:21];
    col_hi = (second[20:13] > first[20:13]) ? second[20:13] : first[20:13];
    return {first[KEY_HI:KEY_LO], row_lo, row_hi, col_lo, col_hi, count_sum(first[12:0], second[12:0])};
  endfunction

  function automatic logic [7:0] plus_radius(input logic [7:0] value, input logic [3:0] grow);
    logic [8:0] sum;
    sum = {1'b0, value} + {5'd0, grow};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  function automatic logic [7:0] minus_radius(input logic [7:0] value, input logic [3:0] grow);
    logic [8:0] difference;
    difference = {1'b0, value} - {5'd0, grow};
    return difference[8] ? 8'h00 : difference[7:0];
  endfunction

  function automatic logic [63:0] to_record(input logic [60:0] box, input logic [1:0] site_id);
    logic [62:0] body;
    logic [7:0]  row_extent;
    logic [7:0]  col_extent;
    row_extent = box[36:29] - box[44:37];
    col_extent = box[20:13] - box[28:21];
    body = {site_id, box[60:57], box[56:49], box[44:37], row_extent,
            box[48:45], box[28:21], col_extent, box[12:0]};
    return {^body, body};
  endfunction

  // Age order of hot entries, one bit per pair (i < j), set when i was written before j

  function automatic int pair_index(input int first, input int second);
    return first * (2 * N - first - 1) / 2 + (second - first - 1);
  endfunction

  function automatic int victim_pair_index(input int first, input int second);
    return first * (2 * VICTIMS - first - 1) / 2 + (second - first - 1);
  endfunction

  // Hot entry state

  logic [N-1:0]         entry_valid;
  logic [N-1:0]         entry_pending;
  logic [N-1:0][60:0]   entry_box;
  logic [PAIRS-1:0]     entry_age;

  logic [VICTIMS-1:0]        victim_valid;
  logic [VICTIMS-1:0]        victim_busy;
  logic [VICTIMS-1:0][60:0]  victim_entry;
  logic [VICTIM_PAIRS-1:0]   victim_age;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_QUIESCE,
    FLUSH_HOT,
    FLUSH_VICTIM,
    FLUSH_WALK,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t flush_state;
  flush_state_t flush_state_next;

  // Age queries

  logic [N-1:0][N-1:0] entry_older;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          entry_older[i][j] = entry_age[pair_index(i, j)];
        end else if (i > j) begin
          entry_older[i][j] = !entry_age[pair_index(j, i)];
        end else begin
          entry_older[i][j] = 1'b0;
        end
      end
    end
  end

  logic [VICTIMS-1:0][VICTIMS-1:0] victim_older;

  always_comb begin
    for (int i = 0; i < VICTIMS; i++) begin
      for (int j = 0; j < VICTIMS; j++) begin
        if (i < j) begin
          victim_older[i][j] = victim_age[victim_pair_index(i, j)];
        end else if (i > j) begin
          victim_older[i][j] = !victim_age[victim_pair_index(j, i)];
        end else begin
          victim_older[i][j] = 1'b0;
        end
      end
    end
  end

  // Slot for a new entry, prepared from registers ahead of the compare

  logic [N-1:0] first_free;
  logic [N-1:0] least_recent;
  logic [N-1:0] target;
  logic         any_free;
  logic [60:0]  target_box;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      first_free[i] = !entry_valid[i] && !seen;
      seen = seen || !entry_valid[i];
    end
    any_free = seen;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      least_recent[i] = entry_valid[i];
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          least_recent[i] = least_recent[i] && (!entry_valid[j] || entry_older[i][j]);
        end
      end
    end
  end

  assign target = any_free ? first_free : least_recent;

  always_comb begin
    target_box = '0;
    for (int i = 0; i < N; i++) begin
      target_box = target_box | (entry_box[i] & {61{least_recent[i]}});
    end
  end

  // C4 compare against hot entries

  logic [N-1:0]       entry_cover;
  logic [N-1:0]       entry_first_cover;
  logic [N-1:0][60:0] entry_extended;
  logic               hot_hit;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      entry_cover[i] = entry_valid[i] &&
                       covers(entry_box[i][60:13], c3_key, c3_row_up, c3_row_down, c3_col_up, c3_col_down);
      entry_first_cover[i] = entry_cover[i] && !seen;
      seen = seen || entry_cover[i];
      entry_extended[i] = extend(entry_box[i], c3_row, c3_col);
    end
    hot_hit = seen;
  end

  // C4 compare against victims

  logic [VICTIMS-1:0]       victim_cover;
  logic [VICTIMS-1:0]       victim_first_cover;
  logic [VICTIMS-1:0][60:0] victim_extended;
  logic                     victim_hit;
  logic [60:0]              victim_hit_box;
  logic [1:0]               victim_hit_slot;

  always_comb begin
    logic seen;
    seen = 1'b0;
    victim_hit_box = '0;
    victim_hit_slot = '0;
    for (int j = 0; j < VICTIMS; j++) begin
      victim_cover[j] = victim_valid[j] &&
                        covers(victim_entry[j][60:13], c3_key, c3_row_up, c3_row_down, c3_col_up, c3_col_down);
      victim_first_cover[j] = victim_cover[j] && !seen;
      seen = seen || victim_cover[j];
      victim_extended[j] = extend(victim_entry[j], c3_row, c3_col);
      victim_hit_box = victim_hit_box | (victim_extended[j] & {61{victim_first_cover[j]}});
      victim_hit_slot = victim_hit_slot | (victim_first_cover[j] ? 2'(j) : 2'd0);
    end
    victim_hit = seen;
  end

  // A slot counts as free when its victim leaves at the end of this cycle, by its store write or by
  // a promotion of this fail, so a promoted victim never makes the buffer look full
  logic [VICTIMS-1:0] victim_free;
  logic [VICTIMS-1:0] victim_first_free;
  logic               victim_full;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < VICTIMS; j++) begin
      victim_free[j] = !victim_valid[j] || victim_leave[j] || victim_first_cover[j];
      victim_first_free[j] = victim_free[j] && !seen;
      seen = seen || victim_free[j];
    end
    victim_full = !seen;
  end

  // C4 outcome

  logic         need_entry;
  logic         drop_now;
  logic         fill;
  logic         displace;
  logic         open_now;
  logic [60:0]  open_box;
  logic [60:0]  fill_box;
  logic [N-1:0] extend_write;
  logic [N-1:0] fill_write;
  logic [N-1:0] loop_write;

  assign need_entry = c3_valid && !hot_hit;
  assign drop_now = need_entry && !any_free && victim_full;
  assign fill = need_entry && !drop_now;
  assign displace = fill && !any_free;

  assign take_victim = fill && victim_hit;
  assign take_slot = victim_hit_slot;
  assign promote_store = fill && !victim_hit && c3_hit;
  assign open_now = fill && !victim_hit && !c3_hit;

  assign open_box = {c3_key, c3_row, c3_row, c3_col, c3_col, 13'd1};

  // The fill data does not depend on the hot compare, only its write enable does
  assign fill_box = victim_hit ? victim_hit_box :
                    c3_hit     ? c3_box :
                                 open_box;

  assign extend_write = entry_first_cover & {N{c3_valid}};
  assign fill_write = target & {N{fill}};
  assign loop_write = extend_write | fill_write;

  // Merge stage 1: newest pending entry against all others

  logic [N-1:0] candidate;
  logic [60:0]  candidate_box;
  logic [7:0]   candidate_row_up;
  logic [7:0]   candidate_row_down;
  logic [7:0]   candidate_col_up;
  logic [7:0]   candidate_col_down;
  logic [N-1:0] touch;
  logic [N-1:0] partner;
  logic         touch_found;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      candidate[i] = entry_pending[i];
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          candidate[i] = candidate[i] && (!entry_pending[j] || entry_older[j][i]);
        end
      end
    end
  end

  always_comb begin
    candidate_box = '0;
    for (int i = 0; i < N; i++) begin
      candidate_box = candidate_box | (entry_box[i] & {61{candidate[i]}});
    end
  end

  assign candidate_row_up = plus_radius(candidate_box[36:29], radius);
  assign candidate_row_down = minus_radius(candidate_box[44:37], radius);
  assign candidate_col_up = plus_radius(candidate_box[20:13], radius);
  assign candidate_col_down = minus_radius(candidate_box[28:21], radius);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      touch[i] = entry_valid[i] && !candidate[i] &&
                 covers(entry_box[i][60:13], candidate_box[KEY_HI:KEY_LO], candidate_row_up,
                        candidate_row_down, candidate_col_up, candidate_col_down);
      partner[i] = touch[i] && !seen;
      seen = seen || touch[i];
    end
    touch_found = seen;
  end

  // Merge stage 2 registers

  logic         merge_valid;
  logic [N-1:0] merge_first;
  logic [N-1:0] merge_second;
  logic [N-1:0] replaced;

  // Merge stage 2: join the pair unless either entry was replaced or is written by the loop now

  logic         merge_ok;
  logic         merge_go;
  logic         merge_abort;
  logic [N-1:0] merge_write;
  logic [N-1:0] merge_free;
  logic [60:0]  merge_first_box;
  logic [60:0]  merge_second_box;
  logic [60:0]  merge_box;

  assign merge_ok = merge_valid &&
                    !(|((merge_first | merge_second) & replaced)) &&
                    ((merge_first & entry_valid) != '0) &&
                    ((merge_second & entry_valid) != '0);
  assign merge_go = merge_ok && !(|((merge_first | merge_second) & loop_write));
  assign merge_abort = merge_valid && !merge_go;
  assign merge_write = merge_first & {N{merge_go}};
  assign merge_free = merge_second & {N{merge_go}};

  always_comb begin
    merge_first_box = '0;
    merge_second_box = '0;
    for (int i = 0; i < N; i++) begin
      merge_first_box = merge_first_box | (entry_box[i] & {61{merge_first[i]}});
      merge_second_box = merge_second_box | (entry_box[i] & {61{merge_second[i]}});
    end
  end

  assign merge_box = union_of(merge_first_box, merge_second_box[44:0]);

  // Flush sends

  logic [N-1:0]       send_entry;
  logic [VICTIMS-1:0] send_victim;
  logic               any_entry;
  logic               any_victim;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      send_entry[i] = entry_valid[i] && !seen && (flush_state == FLUSH_HOT) && credit_ok;
      seen = seen || entry_valid[i];
    end
    any_entry = seen;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < VICTIMS; j++) begin
      send_victim[j] = victim_valid[j] && !seen && (flush_state == FLUSH_VICTIM) && credit_ok;
      seen = seen || victim_valid[j];
    end
    any_victim = seen;
  end

  always_comb begin
    logic [60:0] send_box;
    send_box = '0;
    for (int i = 0; i < N; i++) begin
      send_box = send_box | (entry_box[i] & {61{send_entry[i]}});
    end
    for (int j = 0; j < VICTIMS; j++) begin
      send_box = send_box | (victim_entry[j] & {61{send_victim[j]}});
    end
    push_data = to_record(send_box, site);
  end

  assign push_valid = (|send_entry) || (|send_victim);

  // Hot entry registers

  logic [N-1:0] entry_valid_next;
  logic [N-1:0] entry_pending_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_valid_next[i] = (entry_valid[i] || fill_write[i]) && !merge_free[i] && !send_entry[i];
      entry_pending_next[i] = entry_valid_next[i] &&
                              (loop_write[i] || merge_write[i] ||
                               (merge_abort && merge_first[i]) ||
                               (entry_pending[i] && !candidate[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_pending <= entry_pending_next;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic [60:0] entry_next;
    logic [60:0] entry_q;

    assign entry_next = !loop_write[i] ? merge_box :
                        extend_write[i] ? entry_extended[i] :
                                          fill_box;

    fce_clock_gate u_gate (
      .clk     (clk),
      .enable  (loop_write[i] || merge_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next;
    end

    assign entry_box[i] = entry_q;
  end

  // Age order: the loop write is newer than a merge write of the same cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_age <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        for (int j = i + 1; j < N; j++) begin
          if (loop_write[j]) begin
            entry_age[pair_index(i, j)] <= 1'b1;
          end else if (loop_write[i]) begin
            entry_age[pair_index(i, j)] <= 1'b0;
          end else if (merge_write[j]) begin
            entry_age[pair_index(i, j)] <= 1'b1;
          end else if (merge_write[i]) begin
            entry_age[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Merge unit registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_first <= '0;
      merge_second <= '0;
      replaced <= '0;
    end else begin
      merge_valid <= touch_found && (|candidate);
      merge_first <= candidate;
      merge_second <= partner;
      replaced <= fill_write | merge_free | send_entry;
    end
  end

  // Victim buffer

  logic [VICTIMS-1:0] victim_enter;
  logic [VICTIMS-1:0] victim_take;
  logic [VICTIMS-1:0] victim_start;
  logic [VICTIMS-1:0] victim_waiting;
  logic [VICTIMS-1:0] victim_head;

  always_comb begin
    for (int j = 0; j < VICTIMS; j++) begin
      victim_enter[j] = displace && victim_first_free[j];
      victim_take[j] = take_victim && victim_first_cover[j];
      victim_start[j] = start_head && victim_head[j];
      victim_waiting[j] = victim_valid[j] && !victim_busy[j];
    end
  end

  // Oldest waiting victim, offered to the store

  always_comb begin
    for (int i = 0; i < VICTIMS; i++) begin
      victim_head[i] = victim_waiting[i];
      for (int j = 0; j < VICTIMS; j++) begin
        if (j != i) begin
          victim_head[i] = victim_head[i] && (!victim_waiting[j] || victim_older[i][j]);
        end
      end
    end
  end

  always_comb begin
    head_slot = '0;
    head_key = '0;
    for (int j = 0; j < VICTIMS; j++) begin
      head_slot = head_slot | (victim_head[j] ? 2'(j) : 2'd0);
      head_key = head_key | (victim_entry[j][KEY_HI:KEY_LO] & {16{victim_head[j]}});
    end
  end

  assign head_valid = |victim_head;

  // The displaced entry is offered to the store in the cycle it enters, so its write can issue next cycle
  assign incoming_valid = displace;
  assign incoming_key = target_box[KEY_HI:KEY_LO];

  always_comb begin
    incoming_slot = '0;
    for (int j = 0; j < VICTIMS; j++) begin
      incoming_slot = incoming_slot | (victim_first_free[j] ? 2'(j) : 2'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= '0;
      victim_busy <= '0;
      victim_age <= '0;
    end else begin
      for (int j = 0; j < VICTIMS; j++) begin
        victim_valid[j] <= (victim_valid[j] && !victim_leave[j] && !victim_take[j] && !send_victim[j]) ||
                           victim_enter[j];
        if (victim_enter[j]) begin
          victim_busy[j] <= start_incoming;
        end else begin
          victim_busy[j] <= victim_valid[j] && !victim_leave[j] && !victim_take[j] && !send_victim[j] &&
                            (victim_busy[j] || victim_start[j]);
        end
      end
      for (int i = 0; i < VICTIMS; i++) begin
        for (int j = i + 1; j < VICTIMS; j++) begin
          if (victim_enter[j]) begin
            victim_age[victim_pair_index(i, j)] <= 1'b1;
          end else if (victim_enter[i]) begin
            victim_age[victim_pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar j = 0; j < VICTIMS; j++) begin : g_victim
    logic        victim_clk;
    logic [60:0] victim_q;

    fce_clock_gate u_gate (
      .clk     (clk),
      .enable  (victim_enter[j]),
      .scan_en (scan_en),
      .gclk    (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      victim_q <= target_box;
    end

    assign victim_entry[j] = victim_q;
    assign victim_box[j*61 +: 61] = victim_q;
  end

  // Flush sequencer

  logic pipeline_empty;

  assign pipeline_empty = !c1_valid && !c2_valid && !c3_valid;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_request) begin
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (pipeline_empty && !(|entry_pending) && !merge_valid) begin
          flush_state_next = FLUSH_QUIESCE;
        end
      end
      FLUSH_QUIESCE: begin
        if (port_idle) begin
          flush_state_next = FLUSH_HOT;
        end
      end
      FLUSH_HOT: begin
        if (!any_entry) begin
          flush_state_next = FLUSH_VICTIM;
        end
      end
      FLUSH_VICTIM: begin
        if (!any_victim) begin
          flush_state_next = FLUSH_WALK;
        end
      end
      FLUSH_WALK: begin
        if (walk_done) begin
          flush_state_next = FLUSH_FINISH;
        end
      end
      FLUSH_FINISH: begin
        if (port_idle && queue_empty) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_busy <= 1'b0;
      freeze <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      flush_busy <= flush_state_next != FLUSH_IDLE;
      freeze <= (flush_state_next != FLUSH_IDLE) && (flush_state_next != FLUSH_DRAIN);
      walk_start <= (flush_state == FLUSH_VICTIM) && (flush_state_next == FLUSH_WALK);
    end
  end

  // Event pulses

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_open <= 1'b0;
      evt_merge <= 1'b0;
      evt_promote <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      evt_open <= open_now;
      evt_merge <= merge_go;
      evt_promote <= take_victim || promote_store;
      evt_drop <= c3_drop || drop_now;
    end
  end

  // Invariants

  assert property (@(posedge clk) disable iff (!rst_n) (loop_write & (loop_write - 1'b1)) == '0)
    else $error("more than one hot entry written by the loop");

  assert property (@(posedge clk) disable iff (!rst_n) !(displace && victim_full))
    else $error("victim buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(c3_valid && c3_drop))
    else $error("live fail and drop token in one stage");

  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && !credit_ok))
    else $error("flush push without report credit");

  assert property (@(posedge clk) disable iff (!rst_n) (victim_leave & ~victim_valid) == '0)
    else $error("victim leave on an empty slot");

endmodule
