// Two-way, 256-set cluster store with its C2 and C3 stages and the port B scheduler.
//
// Port A of all four macros is read with the set index of every fail in C1. C2 takes the read data
// straight into flops and grows the fail by the radius, and C3 compares both ways, where the newest
// port B write to the same set and way of the last three cycles replaces the word from the macro.
// Port B writes victims, reads out records that an eviction or a flush walk removes, and the valid
// bits of all 512 slots are kept in flops beside it.

module fce_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            a_en,
  input  logic [7:0]      a_addr,
  input  logic            c1_valid,
  input  logic            c1_drop,
  input  logic [31:0]     c1_fail,
  input  logic [3:0]      radius,
  input  logic [1:0]      site,

  output logic            c2_valid,
  output logic            c3_valid,
  output logic            c3_drop,
  output logic [15:0]     c3_key,
  output logic [7:0]      c3_row,
  output logic [7:0]      c3_col,
  output logic [7:0]      c3_row_up,
  output logic [7:0]      c3_row_down,
  output logic [7:0]      c3_col_up,
  output logic [7:0]      c3_col_down,
  output logic            c3_hit,
  output logic [60:0]     c3_box,

  input  logic            promote_store,
  input  logic            take_victim,
  input  logic [1:0]      take_slot,

  input  logic            head_valid,
  input  logic [1:0]      head_slot,
  input  logic [15:0]     head_key,
  input  logic [4*61-1:0] victim_box,
  input  logic            incoming_valid,
  input  logic [1:0]      incoming_slot,
  input  logic [15:0]     incoming_key,
  output logic            start_head,
  output logic            start_incoming,
  output logic [3:0]      victim_leave,

  input  logic            freeze,
  input  logic            walk_start,
  output logic            walk_done,
  output logic            port_idle,

  input  logic            credit_ok,
  output logic            reserve,
  output logic            cancel,
  output logic            push_valid,
  output logic [63:0]     push_data,
  output logic            evt_parity
);

  localparam int KEY_HI = 60;
  localparam int KEY_LO = 45;

  localparam logic [1:0] PORT_NONE = 2'd0;
  localparam logic [1:0] PORT_WRITE = 2'd1;
  localparam logic [1:0] PORT_EVICT = 2'd2;
  localparam logic [1:0] PORT_WALK = 2'd3;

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

  function automatic logic [60:0] extend(input logic [60:0] box,
                                         input logic [7:0]  row,
                                         input logic [7:0]  col);
    logic [7:0]  row_lo;
    logic [7:0]  row_hi;
    logic [7:0]  col_lo;
    logic [7:0]  col_hi;
    logic [12:0] count;
    row_lo = (row < box[44:37]) ? row : box[44:37];
    row_hi = (row > box[36:29]) ? row : box[36:29];
    col_lo = (col < box[28:21]) ? col : box[28:21];
    col_hi = (col > box[20:13]) ? col : box[20:13];
    count = (&box[12:0]) ? box[12:0] : box[12:0] + 13'd1;
    return {box[KEY_HI:KEY_LO], row_lo, row_hi, col_lo, col_hi, count};
  endfunction

  function automatic logic [60:0] from_record(input logic [60:0] word);
    logic [7:0] row_hi;
    logic [7:0] col_hi;
    row_hi = word[48:41] + word[40:33];
    col_hi = word[28:21] + word[20:13];
    return {word[60:57], word[56:49], word[32:29], word[48:41], row_hi, word[28:21], col_hi, word[12:0]};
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

  function automatic logic [7:0] set_of(input logic [15:0] key);
    return key[11:4] ^ {key[3:0], key[15:12]};
  endfunction

  // Port B command of this cycle, one per way

  logic [1:0][1:0] op;
  logic [1:0][7:0] op_set;
  logic [1:0][1:0] op_slot;
  logic [1:0]      op_live;

  // Valid bits, indexed by set then way

  logic [255:0][1:0] slot_valid;

  // Macros

  logic [1:0][63:0] a_rdata;
  logic [1:0][63:0] b_rdata;
  logic [1:0][60:0] write_box;
  logic [1:0][63:0] write_word;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      write_box[w] = victim_box[op_slot[w]*61 +: 61];
      write_word[w] = to_record(write_box[w], site);
    end
  end

  fce_sram_2p u_way0_lo (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[0][31:0]),
    .b_en    (op[0] != PORT_NONE),
    .b_write (op[0] == PORT_WRITE),
    .b_addr  (op_set[0]),
    .b_wdata (write_word[0][31:0]),
    .b_rdata (b_rdata[0][31:0])
  );

  fce_sram_2p u_way0_hi (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[0][63:32]),
    .b_en    (op[0] != PORT_NONE),
    .b_write (op[0] == PORT_WRITE),
    .b_addr  (op_set[0]),
    .b_wdata (write_word[0][63:32]),
    .b_rdata (b_rdata[0][63:32])
  );

  fce_sram_2p u_way1_lo (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[1][31:0]),
    .b_en    (op[1] != PORT_NONE),
    .b_write (op[1] == PORT_WRITE),
    .b_addr  (op_set[1]),
    .b_wdata (write_word[1][31:0]),
    .b_rdata (b_rdata[1][31:0])
  );

  fce_sram_2p u_way1_hi (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[1][63:32]),
    .b_en    (op[1] != PORT_NONE),
    .b_write (op[1] == PORT_WRITE),
    .b_addr  (op_set[1]),
    .b_wdata (write_word[1][63:32]),
    .b_rdata (b_rdata[1][63:32])
  );

  // C2: macro data straight into flops, fail grown by the radius

  logic [1:0][63:0] c2_word;
  logic             c2_drop;
  logic [15:0]      c2_key;
  logic [7:0]       c2_set;
  logic [7:0]       c2_row;
  logic [7:0]       c2_col;
  logic [7:0]       c2_row_up;
  logic [7:0]       c2_row_down;
  logic [7:0]       c2_col_up;
  logic [7:0]       c2_col_down;
  logic [15:0]      c1_key;

  assign c1_key = {c1_fail[31:28], c1_fail[27:20], c1_fail[11:8]};

  always_ff @(posedge clk) begin
    c2_word <= a_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_drop <= 1'b0;
      c2_key <= '0;
      c2_set <= '0;
      c2_row <= '0;
      c2_col <= '0;
      c2_row_up <= '0;
      c2_row_down <= '0;
      c2_col_up <= '0;
      c2_col_down <= '0;
    end else begin
      c2_valid <= c1_valid;
      c2_drop <= c1_drop;
      c2_key <= c1_key;
      c2_set <= set_of(c1_key);
      c2_row <= c1_fail[19:12];
      c2_col <= c1_fail[7:0];
      c2_row_up <= plus_radius(c1_fail[19:12], radius);
      c2_row_down <= minus_radius(c1_fail[19:12], radius);
      c2_col_up <= plus_radius(c1_fail[7:0], radius);
      c2_col_down <= minus_radius(c1_fail[7:0], radius);
    end
  end

  // Port B write history of the two cycles before this one

  logic [1:0]       older_valid;
  logic [1:0][7:0]  older_set;
  logic [1:0][60:0] older_box;
  logic [1:0]       oldest_valid;
  logic [1:0][7:0]  oldest_set;
  logic [1:0][60:0] oldest_box;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid <= '0;
      oldest_valid <= '0;
      older_set <= '0;
      oldest_set <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        older_valid[w] <= op[w] == PORT_WRITE;
        older_set[w] <= op_set[w];
        oldest_valid[w] <= older_valid[w];
        oldest_set[w] <= older_set[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    older_box <= write_box;
    oldest_box <= older_box;
  end

  // C3: forwarding and compare per way

  logic [1:0]       c2_slot_valid;
  logic [1:0]       way_cover;
  logic [1:0]       way_live;
  logic [1:0][60:0] way_extended;
  logic             c3_way;
  logic [7:0]       c3_set;

  assign c2_slot_valid = slot_valid[c2_set];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic        current_match;
      logic        older_match;
      logic        oldest_match;
      logic        reading;
      logic        word_good;
      logic        slot_good;
      logic        late_clear;
      logic [60:0] word_box;

      current_match = (op[w] == PORT_WRITE) && (op_set[w] == c2_set);
      older_match = older_valid[w] && (older_set[w] == c2_set);
      oldest_match = oldest_valid[w] && (oldest_set[w] == c2_set);
      reading = ((op[w] == PORT_EVICT) || (op[w] == PORT_WALK)) && (op_set[w] == c2_set);

      word_box = current_match ? write_box[w] :
                 older_match   ? older_box[w] :
                 oldest_match  ? oldest_box[w] :
                                 from_record(c2_word[w][60:0]);
      word_good = current_match || older_match || oldest_match || !(^c2_word[w]);

      // A slot read out by an eviction now is gone by the time C4 looks at it
      slot_good = (c2_slot_valid[w] && !reading) || current_match;

      way_cover[w] = word_good && slot_good &&
                     covers(word_box[60:13], c2_key, c2_row_up, c2_row_down, c2_col_up, c2_col_down);
      way_extended[w] = extend(word_box, c2_row, c2_col);

      // Valid bit cleared at the end of this cycle by C4
      late_clear = (promote_store && (c3_way == 1'(w)) && (c3_set == c2_set)) ||
                   (take_victim && current_match && (take_slot == op_slot[w]));
      way_live[w] = way_cover[w] && !late_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_drop <= 1'b0;
      c3_hit <= 1'b0;
      c3_way <= 1'b0;
      c3_set <= '0;
      c3_key <= '0;
      c3_row <= '0;
      c3_col <= '0;
      c3_row_up <= '0;
      c3_row_down <= '0;
      c3_col_up <= '0;
      c3_col_down <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_drop <= c2_drop;
      c3_hit <= c2_valid && (way_cover[0] ? way_live[0] : way_live[1]);
      c3_way <= !way_cover[0];
      c3_set <= c2_set;
      c3_key <= c2_key;
      c3_row <= c2_row;
      c3_col <= c2_col;
      c3_row_up <= c2_row_up;
      c3_row_down <= c2_row_down;
      c3_col_up <= c2_col_up;
      c3_col_down <= c2_col_down;
    end
  end

  always_ff @(posedge clk) begin
    c3_box <= way_cover[0] ? way_extended[0] : way_extended[1];
  end

  // Scheduler: decides the port B commands of the next cycle. The candidates are the oldest waiting
  // victim and the victim that C4 displaces in this cycle, in that order, so a victim can be written in
  // the cycle after it enters and the second can go when the first is promoted back or waits for a port.

  logic            walk_active;
  logic [7:0]      walk_set;
  logic            walk_way;
  logic            evict_way;
  logic [1:0]      candidate_valid;
  logic [1:0][1:0] candidate_slot;
  logic [1:0][7:0] candidate_set;
  logic [1:0][1:0] candidate_lookup;
  logic [7:0]      lookup_set;

  assign candidate_valid = {incoming_valid, head_valid};
  assign candidate_slot = {incoming_slot, head_slot};
  assign candidate_set[0] = set_of(head_key);
  assign candidate_set[1] = set_of(incoming_key);
  assign lookup_set = walk_active ? walk_set : candidate_set[0];
  assign candidate_lookup[0] = slot_valid[lookup_set];
  assign candidate_lookup[1] = slot_valid[candidate_set[1]];

  logic [1:0][1:0] op_next;
  logic [1:0][7:0] op_set_next;
  logic [1:0][1:0] op_slot_next;
  logic [1:0]      op_live_next;
  logic [1:0]      candidate_go;
  logic            walk_read;
  logic            walk_step;
  logic            walk_last;
  logic            walk_way_next;
  logic            evict_now;
  logic            evict_choice;

  always_comb begin
    logic [1:0]      port_free;

    for (int w = 0; w < 2; w++) begin
      op_next[w] = PORT_NONE;
      op_set_next[w] = op_set[w];
      op_slot_next[w] = op_slot[w];
      op_live_next[w] = 1'b0;
      port_free[w] = op[w] != PORT_EVICT;
    end

    // Second half of an eviction on the same way
    for (int w = 0; w < 2; w++) begin
      if ((op[w] == PORT_EVICT) && !(take_victim && (take_slot == op_slot[w]))) begin
        op_next[w] = PORT_WRITE;
      end
    end

    // Plan each candidate in age order: a free way whose port is free, else an eviction when the set is
    // full. Two can start in one cycle on different ways, with one eviction at most, also in one set,
    // where the way that the first takes counts as taken for the second.
    begin : plan
      logic [1:0][1:0] occupied;
      logic [1:0][1:0] kept;
      logic [1:0]      candidate_ok;
      logic            same_set;
      logic [1:0]      first_takes;
      logic            first_evicts;
      logic            first_choice;
      logic [2:0][1:0] second_takes_if;
      logic [2:0]      second_evicts_if;
      logic [1:0]      second_takes;
      logic            second_evicts;

      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 2; w++) begin
          occupied[c][w] = candidate_lookup[c][w] ||
                           ((op[w] != PORT_NONE) && (op_set[w] == candidate_set[c]));
          // Valid bit of the slot as it will stand when an eviction read issues next cycle
          kept[c][w] = (candidate_lookup[c][w] &&
                        !(promote_store && (c3_way == 1'(w)) && (c3_set == candidate_set[c]))) ||
                       ((op[w] == PORT_WRITE) && (op_set[w] == candidate_set[c]) &&
                        !(take_victim && (take_slot == op_slot[w])));
        end
      end

      // The displaced victim is new in its slot, so a promotion of the slot's old victim does not touch it
      candidate_ok[0] = candidate_valid[0] && !freeze && !walk_active &&
                        !(take_victim && (take_slot == candidate_slot[0]));
      candidate_ok[1] = candidate_valid[1] && !freeze && !walk_active;
      same_set = candidate_set[1] == candidate_set[0];

      // Oldest waiting victim
      first_choice = port_free[evict_way] ? evict_way : !evict_way;
      first_takes = '0;
      first_evicts = 1'b0;
      if (candidate_ok[0]) begin
        if (!occupied[0][0] && port_free[0]) begin
          first_takes[0] = 1'b1;
        end else if (!occupied[0][1] && port_free[1]) begin
          first_takes[1] = 1'b1;
        end else if (occupied[0][0] && occupied[0][1] && port_free[first_choice] && credit_ok) begin
          first_takes[first_choice] = 1'b1;
          first_evicts = 1'b1;
        end
      end

      // Displaced victim, planned for each way the first may take (none, 0, 1) and chosen below, so that
      // the oldest victim's late decision only selects
      for (int h = 0; h < 3; h++) begin
        logic [1:0] taken;
        logic [1:0] usable;
        logic [1:0] full;
        logic       choice;
        taken = (h == 0) ? 2'b00 : (h == 1) ? 2'b01 : 2'b10;
        for (int w = 0; w < 2; w++) begin
          usable[w] = port_free[w] && !taken[w];
          full[w] = occupied[1][w] || (same_set && taken[w]);
        end
        choice = usable[evict_way] ? evict_way : !evict_way;
        second_takes_if[h] = '0;
        second_evicts_if[h] = 1'b0;
        if (candidate_ok[1]) begin
          if (!full[0] && usable[0]) begin
            second_takes_if[h][0] = 1'b1;
          end else if (!full[1] && usable[1]) begin
            second_takes_if[h][1] = 1'b1;
          end else if (full[0] && full[1] && usable[choice] && credit_ok) begin
            second_takes_if[h][choice] = 1'b1;
            second_evicts_if[h] = 1'b1;
          end
        end
      end
      second_takes = first_takes[0] ? second_takes_if[1] :
                     first_takes[1] ? second_takes_if[2] :
                                      second_takes_if[0];
      second_evicts = first_takes[0] ? second_evicts_if[1] :
                      first_takes[1] ? second_evicts_if[2] :
                                       second_evicts_if[0];
      if (first_evicts && second_evicts) begin
        second_takes = '0;
        second_evicts = 1'b0;
      end

      candidate_go[0] = |first_takes;
      candidate_go[1] = |second_takes;
      evict_now = first_evicts || second_evicts;
      evict_choice = first_evicts ? first_takes[1] : second_takes[1];
      for (int w = 0; w < 2; w++) begin
        if (first_takes[w]) begin
          op_next[w] = first_evicts ? PORT_EVICT : PORT_WRITE;
          op_set_next[w] = candidate_set[0];
          op_slot_next[w] = candidate_slot[0];
          op_live_next[w] = first_evicts && kept[0][w];
        end else if (second_takes[w]) begin
          op_next[w] = second_evicts ? PORT_EVICT : PORT_WRITE;
          op_set_next[w] = candidate_set[1];
          op_slot_next[w] = candidate_slot[1];
          op_live_next[w] = second_evicts && kept[1][w];
        end
      end
    end

    // Flush walk, one slot a cycle, skipping empty sets
    walk_read = 1'b0;
    walk_step = 1'b0;
    walk_way_next = walk_way;
    if (walk_active) begin
      if (!walk_way && candidate_lookup[0][0]) begin
        if (credit_ok) begin
          walk_read = 1'b1;
          op_next[0] = PORT_WALK;
          op_set_next[0] = walk_set;
          op_live_next[0] = 1'b1;
          walk_way_next = candidate_lookup[0][1];
          walk_step = !candidate_lookup[0][1];
        end
      end else if (candidate_lookup[0][1]) begin
        if (credit_ok) begin
          walk_read = 1'b1;
          op_next[1] = PORT_WALK;
          op_set_next[1] = walk_set;
          op_live_next[1] = 1'b1;
          walk_way_next = 1'b0;
          walk_step = 1'b1;
        end
      end else begin
        walk_way_next = 1'b0;
        walk_step = 1'b1;
      end
    end
    walk_last = walk_step && (walk_set == 8'hff);
  end

  assign start_head = candidate_go[0];
  assign start_incoming = candidate_go[1];
  assign reserve = evict_now || walk_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= {PORT_NONE, PORT_NONE};
      op_set <= '0;
      op_slot <= '0;
      op_live <= '0;
      evict_way <= 1'b0;
      walk_active <= 1'b0;
      walk_set <= '0;
      walk_way <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      op <= op_next;
      op_set <= op_set_next;
      op_slot <= op_slot_next;
      op_live <= op_live_next;
      if (evict_now) begin
        evict_way <= !evict_choice;
      end
      walk_done <= walk_active && walk_last;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_set <= '0;
        walk_way <= 1'b0;
      end else if (walk_active) begin
        walk_active <= !walk_last;
        walk_way <= walk_way_next;
        if (walk_step) begin
          walk_set <= walk_set + 8'd1;
        end
      end
    end
  end

  // Valid bits, clocked in groups of 16 sets

  logic [1:0] set_write;
  logic [1:0] clear_read;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      set_write[w] = (op[w] == PORT_WRITE) && !(take_victim && (take_slot == op_slot[w]));
      clear_read[w] = (op[w] == PORT_EVICT) || (op[w] == PORT_WALK);
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic             group_clk;
    logic             group_enable;
    logic [15:0][1:0] group_valid;
    logic [15:0][1:0] group_next;

    assign group_enable = ((op[0] != PORT_NONE) && (op_set[0][7:4] == 4'(g))) ||
                          ((op[1] != PORT_NONE) && (op_set[1][7:4] == 4'(g))) ||
                          (promote_store && (c3_set[7:4] == 4'(g)));

    fce_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_comb begin
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 2; w++) begin
          logic set_bit;
          logic clear_bit;
          set_bit = set_write[w] && (op_set[w] == 8'(g * 16 + s));
          clear_bit = (clear_read[w] && (op_set[w] == 8'(g * 16 + s))) ||
                      (promote_store && (c3_way == 1'(w)) && (c3_set == 8'(g * 16 + s)));
          group_next[s][w] = (group_valid[s][w] || set_bit) && !clear_bit;
        end
      end
    end

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= '0;
      end else begin
        group_valid <= group_next;
      end
    end

    assign slot_valid[g*16 +: 16] = group_valid;
  end

  // Victims leave the buffer when their write issues

  always_comb begin
    victim_leave = '0;
    for (int w = 0; w < 2; w++) begin
      if (op[w] == PORT_WRITE) begin
        victim_leave[op_slot[w]] = 1'b1;
      end
    end
  end

  // Read-out path: macro data into flops, then into the report queue

  logic [1:0]       read_issued;
  logic [1:0]       read_ready;
  logic [1:0][63:0] read_word;
  logic [1:0]       read_live;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      // A promotion of the same slot in this cycle wins, and the read is dropped
      read_live[w] = clear_read[w] && op_live[w] &&
                     !(promote_store && (c3_way == 1'(w)) && (c3_set == op_set[w]));
    end
  end

  assign cancel = (clear_read[0] && !read_live[0]) || (clear_read[1] && !read_live[1]);

  always_ff @(posedge clk) begin
    read_word <= b_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_ready <= '0;
      evt_parity <= 1'b0;
    end else begin
      read_issued <= read_live;
      read_ready <= read_issued;
      evt_parity <= push_valid && (^push_data);
    end
  end

  assign push_valid = |read_ready;
  assign push_data = read_ready[1] ? read_word[1] : read_word[0];

  assign port_idle = (op[0] == PORT_NONE) && (op[1] == PORT_NONE) && (read_issued == '0) && (read_ready == '0);

  // Invariants

  assert property (@(posedge clk) disable iff (!rst_n) !((op[0] == PORT_EVICT) && (op[1] == PORT_EVICT)))
    else $error("two eviction reads in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) read_ready != 2'b11)
    else $error("two store reads reach the report queue in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(walk_active && ((candidate_go != '0) || (op[0] == PORT_EVICT) || (op[1] == PORT_EVICT))))
    else $error("victim traffic during the flush walk");

endmodule
