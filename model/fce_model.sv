// Cycle-based reference model of the fail-cluster capture engine
`timescale 1ns/1ps

package fce_model_pkg;

  localparam int LANES = 4;
  localparam int COUNT_MAX = 8191;
  localparam int HOT_ENTRIES_DEFAULT = 8;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RADIUS = 12'h008;
  localparam logic [11:0] ADDR_PERM = 12'h100;
  localparam logic [11:0] ADDR_FAILS = 12'h200;
  localparam logic [11:0] ADDR_PART = 12'h220;
  localparam logic [11:0] ADDR_DRAIN_HWM = 12'h2A0;

  // STATUS with no flush running and no record held, which is also its reset value
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
  localparam int STATUS_DRAINED = 4;
  localparam int STATUS_INIT = 5;

  localparam int OFS_OPENED = 'h0;
  localparam int OFS_MERGED = 'h4;
  localparam int OFS_PROMOTED = 'h8;
  localparam int OFS_REPORTED = 'hC;
  localparam int OFS_DROPPED = 'h10;
  localparam int OFS_PARITY = 'h14;

  typedef enum int {
    REG_NONE, REG_CTRL, REG_STATUS, REG_RADIUS, REG_PERM, REG_FAILS,
    REG_OPENED, REG_MERGED, REG_PROMOTED, REG_REPORTED, REG_DROPPED, REG_PARITY, REG_DRAIN_HWM
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    int index;
    int field;
  } reg_slot_t;

  typedef struct {
    int site;
    int bank;
    int row_lo;
    int row_hi;
    int col_lo;
    int col_hi;
    int count;
  } box_t;

  typedef box_t box_list_t[$];
  typedef logic [31:0] word_list_t[$];

  // Fail word fields
  function automatic logic [31:0] fail_word(int bank, int row, int col);
    logic [31:0] word;
    word[31:28] = bank[3:0];
    word[27:12] = row[15:0];
    word[11:0] = col[11:0];
    return word;
  endfunction

  function automatic int word_bank(logic [31:0] word);
    return int'(word[31:28]);
  endfunction

  function automatic int word_row(logic [31:0] word);
    return int'(word[27:12]);
  endfunction

  function automatic int word_col(logic [31:0] word);
    return int'(word[11:0]);
  endfunction

  function automatic logic [7:0] set_index(logic [31:0] word);
    return word[27:20] ^ {word[11:8], word[31:28]};
  endfunction

  // Tile key {bank, row tile, column tile}
  function automatic int tile_key(int bank, int row, int col);
    return (bank << 12) | ((row >> 8) << 4) | (col >> 8);
  endfunction

  function automatic int box_tile(box_t box);
    return tile_key(box.bank, box.row_lo, box.col_lo);
  endfunction

  // Record format
  function automatic logic [63:0] record_pack(box_t box);
    logic [63:0] record;
    record[62:61] = box.site[1:0];
    record[60:57] = box.bank[3:0];
    record[56:41] = box.row_lo[15:0];
    record[40:33] = 8'(box.row_hi - box.row_lo);
    record[32:21] = box.col_lo[11:0];
    record[20:13] = 8'(box.col_hi - box.col_lo);
    record[12:0] = 13'(box.count > COUNT_MAX ? COUNT_MAX : box.count);
    record[63] = ^record[62:0];
    return record;
  endfunction

  function automatic box_t record_unpack(logic [63:0] record);
    box_t box;
    box.site = int'(record[62:61]);
    box.bank = int'(record[60:57]);
    box.row_lo = int'(record[56:41]);
    box.row_hi = box.row_lo + int'(record[40:33]);
    box.col_lo = int'(record[32:21]);
    box.col_hi = box.col_lo + int'(record[20:13]);
    box.count = int'(record[12:0]);
    return box;
  endfunction

  // Empty string when the record is well formed
  function automatic string record_fault(logic [63:0] record);
    box_t box;
    if ($isunknown(record))
      return "unknown bits";
    if (record[63] != ^record[62:0])
      return "bad parity";
    box = record_unpack(record);
    if (box.count == 0)
      return "count 0";
    if ((box.row_lo >> 8) != (box.row_hi >> 8) || box.row_hi > 65535)
      return "rows leave the tile";
    if ((box.col_lo >> 8) != (box.col_hi >> 8) || box.col_hi > 4095)
      return "columns leave the tile";
    return "";
  endfunction

  function automatic string box_text(box_t box);
    return $sformatf("site %0d bank %0d rows %0d..%0d cols %0d..%0d count %0d",
                     box.site, box.bank, box.row_lo, box.row_hi, box.col_lo, box.col_hi, box.count);
  endfunction

  function automatic box_t fail_box(int site, logic [31:0] word);
    box_t box;
    box.site = site;
    box.bank = word_bank(word);
    box.row_lo = word_row(word);
    box.row_hi = box.row_lo;
    box.col_lo = word_col(word);
    box.col_hi = box.col_lo;
    box.count = 1;
    return box;
  endfunction

  function automatic bit box_contains(box_t box, logic [31:0] word);
    int row = word_row(word);
    int col = word_col(word);
    return box.bank == word_bank(word) && row >= box.row_lo && row <= box.row_hi &&
           col >= box.col_lo && col <= box.col_hi;
  endfunction

  // Cover and touch, both inside one tile and without wrap
  function automatic bit box_covers(box_t box, logic [31:0] word, int radius);
    int row = word_row(word);
    int col = word_col(word);
    if (box.bank != word_bank(word) || box_tile(box) != tile_key(word_bank(word), row, col))
      return 0;
    return row >= box.row_lo - radius && row <= box.row_hi + radius &&
           col >= box.col_lo - radius && col <= box.col_hi + radius;
  endfunction

  function automatic bit box_touches(box_t a, box_t b, int radius);
    if (a.site != b.site || box_tile(a) != box_tile(b))
      return 0;
    return a.row_lo - radius <= b.row_hi && b.row_lo <= a.row_hi + radius &&
           a.col_lo - radius <= b.col_hi && b.col_lo <= a.col_hi + radius;
  endfunction

  function automatic box_t box_union(box_t a, box_t b);
    box_t box = a;
    if (b.row_lo < box.row_lo) box.row_lo = b.row_lo;
    if (b.row_hi > box.row_hi) box.row_hi = b.row_hi;
    if (b.col_lo < box.col_lo) box.col_lo = b.col_lo;
    if (b.col_hi > box.col_hi) box.col_hi = b.col_hi;
    box.count = a.count + b.count;
    if (box.count > COUNT_MAX) box.count = COUNT_MAX;
    return box;
  endfunction

  function automatic bit box_equal(box_t a, box_t b);
    return a.site == b.site && a.bank == b.bank && a.row_lo == b.row_lo && a.row_hi == b.row_hi &&
           a.col_lo == b.col_lo && a.col_hi == b.col_hi && a.count == b.count;
  endfunction

  // Records left by fails that all stay hot until the flush: every fail joins a record, and
  // touching records merge until none touch. The result does not depend on the order of the
  // merges, because a merge only grows boxes and growing never separates two touching boxes.
  function automatic box_list_t settle(int site, word_list_t words, int radius);
    box_list_t result;
    box_list_t tiles[int];
    foreach (words[i]) begin
      box_t fail = fail_box(site, words[i]);
      tiles[box_tile(fail)].push_back(fail);
    end
    foreach (tiles[key]) begin
      box_list_t boxes = tiles[key];
      box_list_t live;
      foreach (boxes[i]) begin
        box_t grown = boxes[i];
        bit again = 1;
        while (again) begin
          again = 0;
          for (int j = 0; j < live.size(); j++) begin
            if (box_touches(grown, live[j], radius) || box_touches(live[j], grown, radius)) begin
              grown = box_union(live[j], grown);
              live.delete(j);
              again = 1;
              break;
            end
          end
        end
        live.push_back(grown);
      end
      foreach (live[i]) result.push_back(live[i]);
    end
    return result;
  endfunction

  // Opens and merges of fails that arrive far enough apart for every merge to finish
  function automatic void settle_counts(int site, word_list_t words, int radius,
                                        output int opened, output int merged);
    box_list_t live;
    opened = 0;
    merged = 0;
    foreach (words[i]) begin
      int hit = -1;
      foreach (live[j])
        if (hit < 0 && box_covers(live[j], words[i], radius))
          hit = j;
      if (hit < 0) begin
        live.push_back(fail_box(site, words[i]));
        opened++;
        hit = live.size() - 1;
      end else begin
        live[hit] = box_union(live[hit], fail_box(site, words[i]));
      end
      begin
        bit again = 1;
        while (again) begin
          again = 0;
          for (int a = 0; a < live.size() && !again; a++)
            for (int b = 0; b < live.size() && !again; b++)
              if (a != b && box_touches(live[a], live[b], radius)) begin
                live[a] = box_union(live[a], live[b]);
                live.delete(b);
                merged++;
                again = 1;
              end
        end
      end
    end
  endfunction

  // Order-free comparison of two record sets; returns the differences as text
  function automatic string compare_boxes(box_list_t expected, box_list_t seen);
    string text = "";
    bit used[];
    used = new[seen.size()];
    foreach (expected[i]) begin
      bit found = 0;
      foreach (seen[j])
        if (!found && !used[j] && box_equal(expected[i], seen[j])) begin
          used[j] = 1;
          found = 1;
        end
      if (!found)
        text = {text, "\n  missing  ", box_text(expected[i])};
    end
    foreach (seen[j])
      if (!used[j])
        text = {text, "\n  extra    ", box_text(seen[j])};
    return text;
  endfunction

  class fce_model;

    // register image
    bit enable;
    bit init;
    bit [3:0] radius;
    bit [4:0] select[LANES][32];
    bit [31:0] fails[LANES];
    bit [31:0] reported[LANES];

    // traffic since the last take
    word_list_t accepted[LANES];
    box_list_t records[LANES];

    function new();
      reset_clk_domain();
    endfunction

    function void reset_clk_domain();
      enable = 0;
      init = 0;
      radius = 0;
      foreach (select[lane, bit_index])
        select[lane][bit_index] = 5'(bit_index);
      clear_counters();
      forget_traffic();
    endfunction

    function void clear_counters();
      foreach (fails[lane]) begin
        fails[lane] = 0;
        reported[lane] = 0;
      end
    endfunction

    function void forget_traffic();
      foreach (accepted[lane]) begin
        accepted[lane].delete();
        records[lane].delete();
      end
    endfunction

    // Descramble: output bit i takes raw bit select[i]
    function logic [31:0] descramble(int lane, logic [31:0] raw);
      logic [31:0] word;
      for (int i = 0; i < 32; i++)
        word[i] = raw[select[lane][i]];
      return word;
    endfunction

    // Raw word that descrambles to the given word; the permutation must be a bijection
    function logic [31:0] scramble(int lane, logic [31:0] word);
      logic [31:0] raw = '0;
      for (int i = 0; i < 32; i++)
        raw[select[lane][i]] = word[i];
      return raw;
    endfunction

    // One clk edge with the values that the pins hold at that edge
    function void step(bit reset_active, logic [LANES-1:0] valid, logic [32*LANES-1:0] data);
      if (reset_active)
        return;
      for (int lane = 0; lane < LANES; lane++)
        if (valid[lane] === 1'b1 && enable) begin
          fails[lane]++;
          accepted[lane].push_back(descramble(lane, data[32*lane +: 32]));
        end
    endfunction

    function void take_record(logic [63:0] record);
      box_t box = record_unpack(record);
      reported[box.site]++;
      records[box.site].push_back(box);
    endfunction

    function reg_slot_t decode(logic [11:0] addr);
      reg_slot_t slot;
      int word = int'(addr[11:2]) * 4;
      slot.kind = REG_NONE;
      slot.index = 0;
      slot.field = 0;
      if (word == 'h000) slot.kind = REG_CTRL;
      else if (word == 'h004) slot.kind = REG_STATUS;
      else if (word == 'h008) slot.kind = REG_RADIUS;
      else if (word >= 'h100 && word < 'h180 && (word & 'h1F) < 'h18) begin
        slot.kind = REG_PERM;
        slot.index = (word - 'h100) / 'h20;
        slot.field = ((word - 'h100) % 'h20) / 4;
      end else if (word >= 'h200 && word < 'h210) begin
        slot.kind = REG_FAILS;
        slot.index = (word - 'h200) / 4;
      end else if (word >= 'h220 && word < 'h2A0 && ((word - 'h220) & 'h1F) < 'h18) begin
        slot.index = (word - 'h220) / 'h20;
        case ((word - 'h220) % 'h20)
          OFS_OPENED: slot.kind = REG_OPENED;
          OFS_MERGED: slot.kind = REG_MERGED;
          OFS_PROMOTED: slot.kind = REG_PROMOTED;
          OFS_REPORTED: slot.kind = REG_REPORTED;
          OFS_DROPPED: slot.kind = REG_DROPPED;
          default: slot.kind = REG_PARITY;
        endcase
      end else if (word == 'h2A0) slot.kind = REG_DRAIN_HWM;
      return slot;
    endfunction

    function bit [31:0] perm_value(int lane, int group);
      bit [31:0] value = '0;
      for (int j = 0; j < 6; j++)
        if (6 * group + j < 32)
          value[5*j +: 5] = select[lane][6 * group + j];
      return value;
    endfunction

    // AHB write that completed with OKAY
    function void reg_write(logic [11:0] addr, logic [31:0] data);
      reg_slot_t slot = decode(addr);
      case (slot.kind)
        REG_CTRL: begin
          enable = data[0];
          if (data[2])
            clear_counters();
        end
        REG_STATUS:
          if (data[STATUS_INIT])
            init = 1;
        REG_RADIUS: radius = data[3:0];
        REG_PERM:
          for (int j = 0; j < 6; j++)
            if (6 * slot.field + j < 32)
              select[slot.index][6 * slot.field + j] = data[5*j +: 5];
        default: ;
      endcase
    endfunction

    // STATUS from the busy bits and DRAINED, which only the bench can judge, and INIT from the image
    function bit [31:0] status_value(bit [3:0] busy, bit drained);
      return {26'b0, init, drained, busy};
    endfunction

    // STATUS with no flush running and no record held
    function bit [31:0] status_rest();
      return status_value(4'b0000, 1'b1);
    endfunction

    // Expected read value; known is 0 where only the bench can judge the value
    function bit [31:0] reg_expected(logic [11:0] addr, output bit known);
      reg_slot_t slot = decode(addr);
      known = 1;
      case (slot.kind)
        REG_NONE: return 0;
        REG_CTRL: return {31'b0, enable};
        REG_RADIUS: return {28'b0, radius};
        REG_PERM: return perm_value(slot.index, slot.field);
        REG_FAILS: return fails[slot.index];
        default: begin
          known = 0;
          return 0;
        end
      endcase
    endfunction

  endclass

endpackage
