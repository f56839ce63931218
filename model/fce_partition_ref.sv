// Cycle-level reference of the four partitions, the spine and the drain
`timescale 1ns/1ps

package fce_ref_pkg;

  import fce_model_pkg::*;

  localparam int HOT_SLOTS = HOT_ENTRIES_DEFAULT;
  localparam int VICTIM_SLOTS = 4;
  localparam int REPORT_CREDITS = 4;
  localparam int SETS = 256;
  localparam int SPINE_DEPTH = 3;
  localparam int DRAIN_PLACES = 256;
  localparam int DRAIN_OUTPUT = 4;
  localparam int READS_IN_FLIGHT = 4;

  localparam int RUN_CYCLES = 1 << 17;
  localparam int TRANSFERS_HELD = 4096;
  localparam int CHECKPOINTS = 512;
  localparam int PENDING_RECORDS = 1024;
  localparam int FLIPS_HELD = 16;

  typedef enum int {
    PORT_IDLE, PORT_WRITE, PORT_EVICT_READ, PORT_EVICT_WRITE, PORT_WALK_READ
  } port_kind_t;

  typedef struct {
    port_kind_t kind;
    int set;
    int slot;
  } port_command_t;

  typedef enum int {
    FLUSH_NONE, FLUSH_DRAIN, FLUSH_QUIESCE, FLUSH_HOT, FLUSH_VICTIMS, FLUSH_WALK, FLUSH_END
  } flush_phase_t;

  typedef struct {
    bit valid;
    bit token;
    logic [31:0] word;
    int radius;
    bit hit;
    int way;
    box_t record;
  } stage_t;

  typedef enum int {
    COUNT_FAILS, COUNT_OPENED, COUNT_MERGED, COUNT_PROMOTED, COUNT_REPORTED, COUNT_DROPPED, COUNT_PARITY
  } count_kind_t;

  function automatic int record_set(box_t box);
    return ((box.row_lo >> 8) ^ (((box.col_lo >> 8) << 4) | box.bank)) & 255;
  endfunction

  // -----------------------------------------------------------------------------------------------
  // one partition

  class fce_partition_ref;

    int site;

    stage_t c1;
    stage_t c2;
    stage_t c3;

    // hot array and merge unit
    bit hot_valid[HOT_SLOTS];
    box_t hot[HOT_SLOTS];
    longint hot_written[HOT_SLOTS];
    bit hot_pending[HOT_SLOTS];
    bit filled_before[HOT_SLOTS];
    bit freed_before[HOT_SLOTS];
    bit pair_valid;
    int pair_checked;
    int pair_partner;

    // victim buffer
    bit victim_valid[VICTIM_SLOTS];
    bit victim_decided[VICTIM_SLOTS];
    box_t victim[VICTIM_SLOTS];
    longint victim_age[VICTIM_SLOTS];
    longint next_age;

    // store and port B; port[way][k] issues k cycles from now
    bit store_valid[SETS][2];
    box_t store[SETS][2];

    // Bits of a stored word flipped from outside, as an XOR on the record, and the cycle of the
    // last flip. A port B read sees a flip made in its own cycle, and a lookup one made in its C1
    // cycle or earlier, since port A reads at the end of C1.
    logic [63:0] store_flip[SETS][2];
    longint store_flip_cycle[SETS][2];

    port_command_t port[2][3];
    int last_evict_way;

    // store reads on their way to the report queue
    bit read_live[READS_IN_FLIGHT];
    longint read_due[READS_IN_FLIGHT];
    logic [63:0] read_record[READS_IN_FLIGHT];

    // report queue
    logic [63:0] queue[REPORT_CREDITS];
    int queue_count;
    int credits_used;
    int credits_back;
    bit ready_before;

    // flush
    bit flush_request;
    bit flush_active;
    flush_phase_t phase;
    int walk_set;
    int walk_way;

    // outputs in the current cycle
    bit rpt_valid;
    logic [63:0] rpt_data;
    bit evt_open;
    bit evt_merge;
    bit evt_promote;
    bit evt_drop;
    bit evt_parity;
    bit flush_busy;

    function new(int site);
      this.site = site;
      reset();
    endfunction

    function void reset();
      c1 = '{default: 0};
      c2 = '{default: 0};
      c3 = '{default: 0};
      foreach (hot_valid[e]) begin
        hot_valid[e] = 0;
        hot_pending[e] = 0;
        hot_written[e] = 0;
        filled_before[e] = 0;
        freed_before[e] = 0;
      end
      pair_valid = 0;
      foreach (victim_valid[v]) begin
        victim_valid[v] = 0;
        victim_decided[v] = 0;
      end
      next_age = 0;
      foreach (store_valid[set, way]) begin
        store_valid[set][way] = 0;
        store_flip[set][way] = '0;
      end
      foreach (port[way, k])
        port[way][k] = '{PORT_IDLE, 0, 0};
      last_evict_way = 1;
      foreach (read_live[k])
        read_live[k] = 0;
      queue_count = 0;
      credits_used = 0;
      credits_back = 0;
      ready_before = 0;
      flush_request = 0;
      flush_active = 0;
      phase = FLUSH_NONE;
      rpt_valid = 0;
      rpt_data = '0;
      evt_open = 0;
      evt_merge = 0;
      evt_promote = 0;
      evt_drop = 0;
      evt_parity = 0;
      flush_busy = 0;
    endfunction

    function bit port_idle();
      foreach (port[way, k])
        if (port[way][k].kind != PORT_IDLE)
          return 0;
      foreach (read_live[k])
        if (read_live[k])
          return 0;
      return 1;
    endfunction

    function void push_report(logic [63:0] record);
      queue[queue_count] = record;
      queue_count++;
    endfunction

    function void push_read(longint due, logic [63:0] record);
      foreach (read_live[k])
        if (!read_live[k]) begin
          read_live[k] = 1;
          read_due[k] = due;
          read_record[k] = record;
          return;
        end
    endfunction

    // Port B is free in the next cycle for a new command
    function bit port_open(int way);
      return port[way][1].kind == PORT_IDLE;
    endfunction

    function bit set_busy(int way, int set);
      return (port[way][0].kind != PORT_IDLE && port[way][0].set == set) ||
             (port[way][1].kind != PORT_IDLE && port[way][1].set == set);
    endfunction

    // Decide a victim's port B command for the next cycle. Two victims may start in one cycle, on
    // different ways, with one eviction at most. A way that the first takes in the second's set is
    // busy for the second through port[way][1].
    bit decision_evicted;

    function bit start_victim(int slot, int set);
      bit free_way[2];
      int way;
      for (int w = 0; w < 2; w++)
        free_way[w] = !store_valid[set][w] && !set_busy(w, set);
      if (free_way[0] || free_way[1]) begin
        for (int w = 0; w < 2; w++)
          if (free_way[w] && port_open(w)) begin
            port[w][1] = '{PORT_WRITE, set, slot};
            return 1;
          end
        return 0;
      end
      if (decision_evicted || credits_used >= REPORT_CREDITS)
        return 0;
      way = 1 - last_evict_way;
      if (!port_open(way))
        way = 1 - way;
      if (!port_open(way))
        return 0;
      port[way][1] = '{PORT_EVICT_READ, set, slot};
      port[way][2] = '{PORT_EVICT_WRITE, set, slot};
      credits_used++;
      last_evict_way = way;
      decision_evicted = 1;
      return 1;
    endfunction

    // One line of state for the trace: port B of the next cycle per way (kind/set), victims, hot
    // entries, rpt_valid and credits
    function void show(longint cycle, bit spine_ready, int grant, int reserved, int port_count);
      bit [HOT_SLOTS-1:0] hot_bits;
      bit [VICTIM_SLOTS-1:0] victim_bits;
      foreach (hot_bits[e])
        hot_bits[e] = hot_valid[e];
      foreach (victim_bits[v])
        victim_bits[v] = victim_valid[v];
      $display("reference %0d site %0d: port %0d/%0d %0d/%0d victims %b hot %b valid %b ready %b credits %0d phase %0d | grant %0d reserved %0d port %0d",
               cycle, site, port[0][1].kind, port[0][1].set, port[1][1].kind, port[1][1].set, victim_bits, hot_bits,
               rpt_valid, spine_ready, credits_used, phase, grant, reserved, port_count);
    endfunction

    // A bit of a stored word flipped in this cycle, ahead of port B. Two flipped bits in one word
    // give good parity and a box that the reference does not follow, so that returns 0.
    function bit flip(int set, int way, int bit_index, longint cycle);
      store_flip[set][way][bit_index] = !store_flip[set][way][bit_index];
      store_flip_cycle[set][way] = cycle;
      return store_flip[set][way] == '0 || ^store_flip[set][way];
    endfunction

    function bit writes_now(int slot);
      for (int w = 0; w < 2; w++)
        if ((port[w][0].kind == PORT_WRITE || port[w][0].kind == PORT_EVICT_WRITE) && port[w][0].slot == slot)
          return 1;
      return 0;
    endfunction

    // One clk cycle. The pins are the partition's inputs in this cycle; the outputs of this cycle
    // were set by the call before, and this call sets those of the next.
    function void step(longint cycle, bit pin_valid, logic [31:0] pin_word, int pin_radius, int merge_radius,
                       bit pin_flush, bit pin_ready);
      int check = -1;
      int partner = -1;
      int loop_entry = -1;
      int promoted_slot = -1;
      bit store_promote = 0;
      int promote_set = 0;
      int promote_way = 0;
      bit displaced = 0;
      bit displaced_started = 0;
      int displaced_slot = -1;
      box_t displaced_record;
      bit next_open = 0;
      bit next_merge = 0;
      bit next_promote = 0;
      bit next_drop = 0;
      bit next_parity = 0;
      bit filled_now[HOT_SLOTS];
      bit freed_now[HOT_SLOTS];
      stage_t c3_next;
      int decided_old = -1;
      int oldest = -1;
      flush_phase_t phase_next;
      bit walk_now = 0;
      bit flushing = flush_request || flush_active;
      bit was_active = flush_active;

      // commands issuing in this cycle
      for (int w = 0; w < 2; w++) begin
        port[w][0] = port[w][1];
        port[w][1] = port[w][2];
        port[w][2] = '{PORT_IDLE, 0, 0};
      end

      // A cancelled eviction read gives its credit back in the cycle after the read, and the record
      // sent in this cycle gives its credit back at once
      credits_used -= credits_back;
      credits_back = 0;
      if (rpt_valid) begin
        for (int k = 1; k < queue_count; k++)
          queue[k - 1] = queue[k];
        queue_count--;
        credits_used--;
      end

      foreach (filled_now[e]) begin
        filled_now[e] = 0;
        freed_now[e] = 0;
      end

      // flush, on the state at the start of the cycle
      phase_next = phase;
      if (flush_active)
        case (phase)
          FLUSH_DRAIN: begin
            bit pending = pair_valid || c1.valid || c2.valid || c3.valid;
            foreach (hot_pending[e])
              if (hot_valid[e] && hot_pending[e])
                pending = 1;
            if (!pending)
              phase_next = FLUSH_QUIESCE;
          end
          FLUSH_QUIESCE:
            if (port_idle())
              phase_next = FLUSH_HOT;
          FLUSH_HOT: begin
            int entry = -1;
            foreach (hot_valid[e])
              if (entry < 0 && hot_valid[e])
                entry = e;
            if (entry < 0)
              phase_next = FLUSH_VICTIMS;
            else if (credits_used < REPORT_CREDITS) begin
              push_report(record_pack(hot[entry]));
              hot_valid[entry] = 0;
              hot_pending[entry] = 0;
              credits_used++;
            end
          end
          FLUSH_VICTIMS: begin
            int slot = -1;
            foreach (victim_valid[v])
              if (slot < 0 && victim_valid[v])
                slot = v;
            if (slot < 0) begin
              phase_next = FLUSH_WALK;
              walk_set = -1;
              walk_way = 0;
            end else if (credits_used < REPORT_CREDITS) begin
              push_report(record_pack(victim[slot]));
              victim_valid[slot] = 0;
              credits_used++;
            end
          end
          // The walk starts a cycle after the victims are out, and sees itself done a cycle after its
          // last set
          FLUSH_WALK:
            if (walk_set < 0)
              walk_set = 0;
            else if (walk_set >= SETS)
              phase_next = FLUSH_END;
            else
              walk_now = 1;
          FLUSH_END:
            if (port_idle() && queue_count == 0 && !rpt_valid)
              phase_next = FLUSH_NONE;
          default: ;
        endcase

      // merge check on the entries as they stand at the start of the cycle
      begin
        longint newest = -1;
        foreach (hot_valid[e])
          if (hot_valid[e] && hot_pending[e] && hot_written[e] > newest) begin
            newest = hot_written[e];
            check = e;
          end
        if (check >= 0) begin
          hot_pending[check] = 0;
          foreach (hot_valid[e])
            if (partner < 0 && e != check && hot_valid[e] && box_touches(hot[check], hot[e], merge_radius))
              partner = e;
        end
      end

      // C4
      if (c3.valid) begin
        logic [31:0] word = c3.word;
        int radius = c3.radius;
        int hit = -1;
        foreach (hot_valid[e])
          if (hit < 0 && hot_valid[e] && box_covers(hot[e], word, radius))
            hit = e;
        if (hit >= 0) begin
          hot[hit] = box_union(hot[hit], fail_box(site, word));
          hot_written[hit] = 2 * cycle + 1;
          hot_pending[hit] = 1;
          loop_entry = hit;
        end else begin
          box_t fresh;
          int covering = -1;
          int entry = -1;
          bit dropped = 0;
          foreach (victim_valid[v])
            if (covering < 0 && victim_valid[v] && box_covers(victim[v], word, radius))
              covering = v;
          if (covering >= 0)
            fresh = box_union(victim[covering], fail_box(site, word));
          else if (c3.hit && store_valid[record_set(c3.record)][c3.way])
            fresh = c3.record;
          else
            fresh = fail_box(site, word);
          foreach (hot_valid[e])
            if (entry < 0 && !hot_valid[e])
              entry = e;
          if (entry < 0) begin
            longint oldest_write = 0;
            foreach (hot_valid[e])
              if (entry < 0 || hot_written[e] < oldest_write) begin
                entry = e;
                oldest_write = hot_written[e];
              end
            foreach (victim_valid[v])
              if (displaced_slot < 0 && (!victim_valid[v] || writes_now(v) || v == covering))
                displaced_slot = v;
            if (displaced_slot < 0)
              dropped = 1;
            else begin
              displaced = 1;
              displaced_record = hot[entry];
            end
          end
          if (dropped) begin
            next_drop = 1;
          end else begin
            hot[entry] = fresh;
            hot_valid[entry] = 1;
            hot_written[entry] = 2 * cycle + 1;
            hot_pending[entry] = 1;
            loop_entry = entry;
            filled_now[entry] = 1;
            if (covering >= 0) begin
              promoted_slot = covering;
              next_promote = 1;
            end else if (c3.hit && store_valid[record_set(c3.record)][c3.way]) begin
              store_promote = 1;
              promote_set = record_set(c3.record);
              promote_way = c3.way;
              next_promote = 1;
            end else begin
              next_open = 1;
            end
          end
        end
      end else if (c3.token) begin
        next_drop = 1;
      end

      // merge join of the pair checked in the cycle before
      if (pair_valid) begin
        int x = pair_checked;
        int y = pair_partner;
        if (filled_before[x] || filled_before[y] || freed_before[x] || freed_before[y] || loop_entry == x ||
            loop_entry == y) begin
          if (hot_valid[x])
            hot_pending[x] = 1;
        end else begin
          hot[x] = box_union(hot[x], hot[y]);
          hot_written[x] = 2 * cycle;
          hot_pending[x] = 1;
          hot_valid[y] = 0;
          hot_pending[y] = 0;
          freed_now[y] = 1;
          next_merge = 1;
        end
      end
      pair_valid = partner >= 0;
      pair_checked = check;
      pair_partner = partner;
      filled_before = filled_now;
      freed_before = freed_now;

      // C3 against the store as port B leaves it in this cycle
      c3_next = c2;
      c3_next.hit = 0;
      if (c2.valid) begin
        int set = int'(set_index(c2.word));
        for (int w = 0; w < 2 && !c3_next.hit; w++) begin
          bit writing = (port[w][0].kind == PORT_WRITE || port[w][0].kind == PORT_EVICT_WRITE) && port[w][0].set == set;
          bit reading = (port[w][0].kind == PORT_EVICT_READ || port[w][0].kind == PORT_WALK_READ) &&
                        port[w][0].set == set;
          box_t record = writing ? victim[port[w][0].slot] : store[set][w];
          bit valid = (store_valid[set][w] && !reading) || writing;
          // The lookup read port A two cycles ago, and a word with bad parity is never hit
          if (!writing && ^store_flip[set][w] && store_flip_cycle[set][w] + 2 <= cycle)
            valid = 0;
          if (store_promote && promote_set == set && promote_way == w)
            valid = 0;
          if (writing && promoted_slot == port[w][0].slot)
            valid = 0;
          if (valid && box_covers(record, c2.word, c2.radius)) begin
            c3_next.hit = 1;
            c3_next.way = w;
            c3_next.record = box_union(record, fail_box(site, c2.word));
          end
        end
      end

      // port B decisions for the next cycle
      if (phase == FLUSH_NONE || phase == FLUSH_DRAIN) begin
        longint age = 0;
        foreach (victim_valid[v])
          if (victim_valid[v] && !victim_decided[v] && (oldest < 0 || victim_age[v] < age)) begin
            oldest = v;
            age = victim_age[v];
          end
        decision_evicted = 0;

        // A victim that this fail promotes cannot start, and the displaced one may go instead
        if (oldest >= 0 && oldest != promoted_slot) begin
          if (start_victim(oldest, record_set(victim[oldest])))
            decided_old = oldest;
        end
        if (displaced)
          displaced_started = start_victim(displaced_slot, record_set(displaced_record));
      end else if (walk_now) begin
        if (walk_way == 0 && store_valid[walk_set][0]) begin
          if (credits_used < REPORT_CREDITS) begin
            port[0][1] = '{PORT_WALK_READ, walk_set, 0};
            credits_used++;
            if (store_valid[walk_set][1])
              walk_way = 1;
            else
              walk_set++;
          end
        end else if (store_valid[walk_set][1]) begin
          if (credits_used < REPORT_CREDITS) begin
            port[1][1] = '{PORT_WALK_READ, walk_set, 1};
            credits_used++;
            walk_way = 0;
            walk_set++;
          end
        end else begin
          walk_way = 0;
          walk_set++;
        end
      end

      // port B in this cycle
      for (int w = 0; w < 2; w++) begin
        port_command_t command = port[w][0];
        case (command.kind)
          PORT_WRITE, PORT_EVICT_WRITE: begin
            store[command.set][w] = victim[command.slot];
            store_flip[command.set][w] = '0;
            store_valid[command.set][w] = promoted_slot != command.slot;
            victim_valid[command.slot] = 0;
            victim_decided[command.slot] = 0;
          end
          PORT_EVICT_READ: begin
            bit promoted_here = store_promote && promote_set == command.set && promote_way == w;
            if (store_valid[command.set][w] && !promoted_here)
              push_read(cycle + 2, record_pack(store[command.set][w]) ^ store_flip[command.set][w]);
            else
              credits_back++;
            store_valid[command.set][w] = 0;
            if (promoted_slot == command.slot)
              port[w][1] = '{PORT_IDLE, 0, 0};
          end
          PORT_WALK_READ: begin
            push_read(cycle + 2, record_pack(store[command.set][w]) ^ store_flip[command.set][w]);
            store_valid[command.set][w] = 0;
          end
          default: ;
        endcase
      end
      if (store_promote)
        store_valid[promote_set][promote_way] = 0;

      // victim buffer at the end of the cycle
      if (promoted_slot >= 0) begin
        victim_valid[promoted_slot] = 0;
        victim_decided[promoted_slot] = 0;
      end
      if (decided_old >= 0)
        victim_decided[decided_old] = 1;
      if (displaced) begin
        victim_valid[displaced_slot] = 1;
        victim_decided[displaced_slot] = displaced_started;
        victim[displaced_slot] = displaced_record;
        victim_age[displaced_slot] = next_age++;
      end

      // reads that reach the report queue now
      foreach (read_live[k])
        if (read_live[k] && read_due[k] == cycle) begin
          read_live[k] = 0;
          push_report(read_record[k]);
          if (read_record[k][63] != ^read_record[k][62:0])
            next_parity = 1;
        end

      if (flush_active)
        phase = phase_next;
      if (flush_active && phase == FLUSH_NONE)
        flush_active = 0;
      else if (!flush_active && flush_request) begin
        flush_active = 1;
        phase = FLUSH_DRAIN;
      end

      // C1 and C2
      c3 = c3_next;
      c2 = c1;
      c1 = '{default: 0};
      if (pin_valid) begin
        if (flushing)
          c1.token = 1;
        else begin
          c1.valid = 1;
          c1.word = pin_word;
          c1.radius = pin_radius;
        end
      end
      flush_request = pin_flush && !was_active;

      // outputs of the next cycle
      rpt_valid = queue_count > 0 && ready_before;
      rpt_data = queue_count > 0 ? queue[0] : '0;
      ready_before = pin_ready;
      evt_open = next_open;
      evt_merge = next_merge;
      evt_promote = next_promote;
      evt_drop = next_drop;
      evt_parity = next_parity;
      flush_busy = flush_active;
    endfunction

  endclass

  // -----------------------------------------------------------------------------------------------
  // the block: lanes, register timing, four partitions, spine queues, arbiter, drain and counters.
  // The bench records the pins of a whole run, and the reference replays them once the access cycle
  // of every register write is known.

  class fce_block_ref;

    fce_partition_ref part[LANES];

    // register image in force
    bit enable;
    bit [4:0] select[LANES][32];
    int pin_radius;
    int merge_radius;

    // register writes by access cycle
    int write_count;
    int write_next;
    logic [11:0] write_addr[TRANSFERS_HELD];
    logic [31:0] write_data[TRANSFERS_HELD];
    longint write_cycle[TRANSFERS_HELD];

    // lane registers
    bit lane_valid[LANES];
    bit [31:0] lane_word[LANES];

    // spine queues and arbiter
    logic [63:0] spine[LANES][SPINE_DEPTH];
    int spine_count[LANES];
    bit spine_ready[LANES];
    bit spine_ready_before[LANES];
    int grant;
    int last_served;

    // drain: places reserved in the macros, the macro FIFO, reads in flight and the output FIFO
    int reserved;
    bit write_valid;
    logic [63:0] write_record;
    logic [63:0] macro[DRAIN_PLACES + 1];
    longint macro_ready_cycle[DRAIN_PLACES + 1];
    int macro_head;
    int macro_count;
    bit read_valid[3];
    logic [63:0] read_record[3];
    logic [63:0] output_fifo[DRAIN_OUTPUT];
    int output_count;
    int output_places;

    // counters as the stats block holds them, and the event pulses of the cycle before, which they
    // take at the end of this one
    longint unsigned counts[LANES][7];
    bit pulses[LANES][7];

    // the run as the bench saw it, by clk cycle
    bit seen_reset[RUN_CYCLES];
    bit seen_valid[RUN_CYCLES][LANES];
    bit [31:0] seen_raw[RUN_CYCLES][LANES];
    bit seen_ready[RUN_CYCLES];
    bit seen_taken[RUN_CYCLES];
    logic [63:0] seen_record[RUN_CYCLES];
    longint last_cycle_seen;

    // points where every record must have been taken
    int checkpoint_count;
    longint checkpoint_cycle[CHECKPOINTS];
    string checkpoint_what[CHECKPOINTS];

    // store bits flipped by the bench, by cycle
    int flip_count;
    int flip_next;
    int flip_site[FLIPS_HELD];
    int flip_way[FLIPS_HELD];
    int flip_set[FLIPS_HELD];
    int flip_bit[FLIPS_HELD];
    longint flip_cycle[FLIPS_HELD];

    // counter reads by access cycle
    int read_count;
    int read_next;
    int read_site[TRANSFERS_HELD];
    int read_kind[TRANSFERS_HELD];
    logic [31:0] read_value[TRANSFERS_HELD];
    longint read_cycle[TRANSFERS_HELD];

    // records at the port by site, as predicted and as taken, in order
    logic [63:0] predicted[LANES][PENDING_RECORDS];
    longint predicted_cycle[LANES][PENDING_RECORDS];
    int predicted_head[LANES];
    int predicted_count[LANES];
    logic [63:0] taken[LANES][PENDING_RECORDS];
    longint taken_cycle[LANES][PENDING_RECORDS];
    int taken_head[LANES];
    int taken_count[LANES];

    int reset_hold;

    // mismatches, reported by the bench, and what was compared
    string faults[$];
    int records_matched;
    int counters_compared;
    int record_faults;
    int cycle_faults;
    int counter_faults;
    int unseen_faults;

    bit trace;
    int trace_site;
    longint trace_from;
    longint trace_to;

    function new();
      for (int p = 0; p < LANES; p++)
        part[p] = new(p);
      write_count = 0;
      flip_count = 0;
      read_count = 0;
      checkpoint_count = 0;
      last_cycle_seen = -1;
      trace = 0;
      reset_all();
    endfunction

    function void reset_all();
      enable = 0;
      foreach (select[lane, i])
        select[lane][i] = 5'(i);
      pin_radius = 0;
      merge_radius = 0;
      foreach (lane_valid[lane])
        lane_valid[lane] = 0;
      for (int p = 0; p < LANES; p++) begin
        part[p].reset();
        spine_count[p] = 0;
        spine_ready[p] = 0;
        spine_ready_before[p] = 0;
        predicted_head[p] = 0;
        predicted_count[p] = 0;
        taken_head[p] = 0;
        taken_count[p] = 0;
        for (int k = 0; k < 7; k++) begin
          counts[p][k] = 0;
          pulses[p][k] = 0;
        end
      end
      grant = -1;
      last_served = LANES - 1;
      reserved = 0;
      write_valid = 0;
      macro_head = 0;
      macro_count = 0;
      foreach (read_valid[k])
        read_valid[k] = 0;
      output_count = 0;
      output_places = 0;
    endfunction

    function void fault(string text);
      faults.push_back(text);
    endfunction

    // The pins in one clk cycle, as the rising edge at its end takes them
    function void sample(longint cycle, bit in_reset, logic [LANES-1:0] valid, logic [32*LANES-1:0] data,
                         logic ready);
      if (cycle >= RUN_CYCLES)
        return;
      seen_reset[cycle] = in_reset;
      for (int lane = 0; lane < LANES; lane++) begin
        seen_valid[cycle][lane] = valid[lane] === 1'b1;
        seen_raw[cycle][lane] = data[32*lane +: 32];
      end
      seen_ready[cycle] = ready === 1'b1;
      last_cycle_seen = cycle;
    endfunction

    // The port's transfer in one clk cycle
    function void port_taken(longint cycle, bit record_taken, logic [63:0] record);
      if (cycle >= RUN_CYCLES)
        return;
      seen_taken[cycle] = record_taken;
      seen_record[cycle] = record;
    endfunction

    // A register write that ended OKAY, with its access cycle
    function void add_write(logic [11:0] addr, logic [31:0] data, longint access);
      if (write_count == TRANSFERS_HELD) begin
        fault($sformatf("more than %0d register writes in one run", TRANSFERS_HELD));
        return;
      end
      if (write_count > 0 && access <= write_cycle[write_count - 1])
        fault($sformatf("register write %h in cycle %0d, not after the write before it (cycle %0d)", addr, access,
                        write_cycle[write_count - 1]));
      write_addr[write_count] = addr;
      write_data[write_count] = data;
      write_cycle[write_count] = access;
      write_count++;
    endfunction

    function void add_checkpoint(longint cycle, string what);
      if (checkpoint_count == CHECKPOINTS) begin
        fault($sformatf("more than %0d checks of the reference in one run", CHECKPOINTS));
        return;
      end
      checkpoint_cycle[checkpoint_count] = cycle;
      checkpoint_what[checkpoint_count] = what;
      checkpoint_count++;
    endfunction

    // A bit of a stored record flipped in the given cycle, ahead of that cycle's port B command
    function void add_flip(int site, int way, int set, int bit_index, longint cycle);
      if (flip_count == FLIPS_HELD) begin
        fault($sformatf("more than %0d store words flipped in one run", FLIPS_HELD));
        return;
      end
      if (flip_count > 0 && cycle < flip_cycle[flip_count - 1])
        fault($sformatf("store bit flipped in cycle %0d, before the flip ahead of it (cycle %0d)", cycle,
                        flip_cycle[flip_count - 1]));
      flip_site[flip_count] = site;
      flip_way[flip_count] = way;
      flip_set[flip_count] = set;
      flip_bit[flip_count] = bit_index;
      flip_cycle[flip_count] = cycle;
      flip_count++;
    endfunction

    // A counter read that ended OKAY, with its access cycle; other registers are ignored
    function void add_read(logic [11:0] addr, logic [31:0] value, longint access);
      int word = int'(addr[11:2]) * 4;
      int site;
      int kind;
      if (word >= int'(ADDR_FAILS) && word < int'(ADDR_FAILS) + 4 * LANES) begin
        site = (word - int'(ADDR_FAILS)) / 4;
        kind = COUNT_FAILS;
      end else if (word >= int'(ADDR_PART) && word < int'(ADDR_PART) + 'h20 * LANES &&
                   (word - int'(ADDR_PART)) % 'h20 < 'h18) begin
        site = (word - int'(ADDR_PART)) / 'h20;
        kind = 1 + ((word - int'(ADDR_PART)) % 'h20) / 4;
      end else begin
        return;
      end
      if (read_count == TRANSFERS_HELD) begin
        fault($sformatf("more than %0d counter reads in one run", TRANSFERS_HELD));
        return;
      end
      read_site[read_count] = site;
      read_kind[read_count] = kind;
      read_value[read_count] = value;
      read_cycle[read_count] = access;
      read_count++;
    endfunction

    function void count(int site, count_kind_t kind);
      pulses[site][kind] = 1;
    endfunction

    function void add_predicted(int site, logic [63:0] record, longint cycle);
      int index = (predicted_head[site] + predicted_count[site]) % PENDING_RECORDS;
      if (predicted_count[site] == PENDING_RECORDS) begin
        fault($sformatf("site %0d: more than %0d predicted records not taken", site, PENDING_RECORDS));
        return;
      end
      predicted[site][index] = record;
      predicted_cycle[site][index] = cycle;
      predicted_count[site]++;
    endfunction

    function void add_taken(int site, logic [63:0] record, longint cycle);
      int index = (taken_head[site] + taken_count[site]) % PENDING_RECORDS;
      if (taken_count[site] == PENDING_RECORDS) begin
        fault($sformatf("site %0d: more than %0d records taken ahead of the prediction", site, PENDING_RECORDS));
        return;
      end
      taken[site][index] = record;
      taken_cycle[site][index] = cycle;
      taken_count[site]++;
    endfunction

    // Records of one site pair off in order; a record must match bit for bit, in its cycle
    function void match(int site);
      while (predicted_count[site] > 0 && taken_count[site] > 0) begin
        logic [63:0] expected;
        longint expected_cycle;
        logic [63:0] record;
        longint record_cycle;
        expected = predicted[site][predicted_head[site]];
        expected_cycle = predicted_cycle[site][predicted_head[site]];
        record = taken[site][taken_head[site]];
        record_cycle = taken_cycle[site][taken_head[site]];
        if (record !== expected) begin
          record_faults++;
          fault($sformatf("site %0d: record %h taken in cycle %0d, the reference expects %h (cycle %0d)", site,
                          record, record_cycle, expected, expected_cycle));
        end else if (record_cycle != expected_cycle) begin
          cycle_faults++;
          fault($sformatf("site %0d: record %h taken in cycle %0d, the reference expects it in cycle %0d", site,
                          record, record_cycle, expected_cycle));
        end
        records_matched++;
        predicted_head[site] = (predicted_head[site] + 1) % PENDING_RECORDS;
        predicted_count[site]--;
        taken_head[site] = (taken_head[site] + 1) % PENDING_RECORDS;
        taken_count[site]--;
      end
    endfunction

    // Every record predicted so far has been taken, and none other
    function void check_unseen(string what, longint cycle);
      for (int site = 0; site < LANES; site++) begin
        if (predicted_count[site] > 0 || taken_count[site] > 0)
          unseen_faults++;
        if (predicted_count[site] > 0)
          fault($sformatf("site %0d %s (cycle %0d): %0d records predicted but not taken, the first %h in cycle %0d",
                          site, what, cycle, predicted_count[site], predicted[site][predicted_head[site]],
                          predicted_cycle[site][predicted_head[site]]));
        if (taken_count[site] > 0)
          fault($sformatf("site %0d %s (cycle %0d): %0d records taken that the reference did not predict, the first %h in cycle %0d",
                          site, what, cycle, taken_count[site], taken[site][taken_head[site]],
                          taken_cycle[site][taken_head[site]]));
      end
    endfunction

    // A read returns what the counter held at the end of the cycle before its access cycle
    function void check_reads(longint cycle);
      string names[7] = '{"FAILS", "OPENED", "MERGED", "PROMOTED", "REPORTED", "DROPPED", "PARITY"};
      while (read_next < read_count && read_cycle[read_next] <= cycle) begin
        int site = read_site[read_next];
        int kind = read_kind[read_next];
        if (read_cycle[read_next] == cycle && !(reset_hold > 0)) begin
          counters_compared++;
          if (read_value[read_next] !== 32'(counts[site][kind])) begin
            counter_faults++;
            fault($sformatf("site %0d: %s%0d read in cycle %0d gives %0d, the reference counts %0d", site,
                            names[kind], site, cycle, read_value[read_next], counts[site][kind]));
          end
        end
        read_next++;
      end
    endfunction

    // Run the recorded cycles up to the given one
    function void replay(longint last);
      int point = 0;
      reset_all();
      reset_hold = 0;
      write_next = 0;
      flip_next = 0;
      read_next = 0;
      records_matched = 0;
      counters_compared = 0;
      record_faults = 0;
      cycle_faults = 0;
      counter_faults = 0;
      unseen_faults = 0;
      if (last > last_cycle_seen) begin
        fault($sformatf("only the first %0d cycles of the run are kept, %0d ran", RUN_CYCLES, last + 1));
        last = last_cycle_seen;
      end
      for (longint cycle = 0; cycle <= last; cycle++) begin
        check_reads(cycle);
        run_cycle(cycle);
        while (point < checkpoint_count && checkpoint_cycle[point] <= cycle) begin
          check_unseen(checkpoint_what[point], checkpoint_cycle[point]);
          point++;
        end
      end
      check_unseen("at the end of the run", last);
    endfunction

    function void run_cycle(longint cycle);
      bit flush_pin;
      bit clear_now;
      bit sent[LANES];
      logic [63:0] sent_record[LANES];
      int pop;
      bit take;
      bit room;
      int next_grant;

      flush_pin = 0;
      clear_now = 0;
      pop = grant;
      next_grant = -1;

      // The clk domain leaves reset two edges after rst_n rises
      if (seen_reset[cycle])
        reset_hold = 2;
      if (reset_hold > 0) begin
        reset_hold--;
        reset_all();
        while (write_next < write_count && write_cycle[write_next] + 2 <= cycle)
          write_next++;
        return;
      end

      // register writes acting in this cycle
      while (write_next < write_count && write_cycle[write_next] + 2 < cycle)
        write_next++;
      for (int k = write_next; k < write_count && write_cycle[k] + 1 <= cycle; k++) begin
        logic [11:0] addr;
        logic [31:0] data;
        int word;
        addr = write_addr[k];
        data = write_data[k];
        word = int'(addr[11:2]) * 4;
        if (write_cycle[k] + 1 == cycle) begin
          if (word == int'(ADDR_CTRL)) begin
            enable = data[0];
            flush_pin = data[1];
            clear_now = data[2];
          end else if (word == int'(ADDR_RADIUS)) begin
            pin_radius = int'(data[3:0]);
          end else if (word >= 'h100 && word < 'h180 && (word & 'h1F) < 'h18) begin
            int lane;
            int group;
            lane = (word - 'h100) / 'h20;
            group = ((word - 'h100) % 'h20) / 4;
            for (int j = 0; j < 6; j++)
              if (6 * group + j < 32)
                select[lane][6 * group + j] = data[5*j +: 5];
          end
        end
        if (write_cycle[k] + 2 == cycle && word == int'(ADDR_RADIUS))
          merge_radius = int'(data[3:0]);
      end

      // Counters take the pulses of the cycle before at the end of this one, and CLEAR wins
      foreach (counts[site, kind])
        if (clear_now)
          counts[site][kind] = 0;
        else if (pulses[site][kind] && counts[site][kind] != 64'hFFFF_FFFF)
          counts[site][kind]++;
      foreach (pulses[site, kind])
        pulses[site][kind] = 0;

      // outputs of this cycle, all from flops
      for (int p = 0; p < LANES; p++) begin
        sent[p] = part[p].rpt_valid;
        sent_record[p] = part[p].rpt_data;
        if (lane_valid[p])
          count(p, COUNT_FAILS);
        if (part[p].evt_open)
          count(p, COUNT_OPENED);
        if (part[p].evt_merge)
          count(p, COUNT_MERGED);
        if (part[p].evt_promote)
          count(p, COUNT_PROMOTED);
        if (part[p].rpt_valid)
          count(p, COUNT_REPORTED);
        if (part[p].evt_drop)
          count(p, COUNT_DROPPED);
        if (part[p].evt_parity)
          count(p, COUNT_PARITY);
      end

      if (trace && cycle >= trace_from && cycle < trace_to)
        part[trace_site].show(cycle, spine_ready[trace_site], grant, reserved, output_count);

      // store bits flipped in this cycle; one made while the clk domain was in reset is lost
      while (flip_next < flip_count && flip_cycle[flip_next] <= cycle) begin
        if (flip_cycle[flip_next] == cycle &&
            !part[flip_site[flip_next]].flip(flip_set[flip_next], flip_way[flip_next], flip_bit[flip_next], cycle))
          fault($sformatf("site %0d: a second bit flipped in set %0d way %0d (cycle %0d), which the reference cannot follow",
                          flip_site[flip_next], flip_set[flip_next], flip_way[flip_next], cycle));
        flip_next++;
      end

      // the port
      take = output_count > 0 && seen_ready[cycle];
      if (take)
        add_predicted(int'(output_fifo[0][62:61]), output_fifo[0], cycle);
      if (seen_taken[cycle])
        add_taken(int'(seen_record[cycle][62:61]), seen_record[cycle], cycle);
      for (int site = 0; site < LANES; site++)
        match(site);

      // partitions
      for (int p = 0; p < LANES; p++)
        part[p].step(cycle, lane_valid[p], lane_word[p], pin_radius, merge_radius, flush_pin, spine_ready[p]);

      // lane registers
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] = seen_valid[cycle][lane] && enable;
        for (int i = 0; i < 32; i++)
          lane_word[lane][i] = seen_raw[cycle][lane][select[lane][i]];
      end

      // A place freed by this cycle's read counts for the grant of the next cycle
      room = reserved < DRAIN_PLACES;

      // drain output side: the read register enters the output FIFO, reads move on, a read issues
      if (take) begin
        for (int k = 1; k < output_count; k++)
          output_fifo[k - 1] = output_fifo[k];
        output_count--;
      end
      if (read_valid[2]) begin
        output_fifo[output_count] = read_record[2];
        output_count++;
      end
      read_valid[2] = read_valid[1];
      read_record[2] = read_record[1];
      read_valid[1] = 0;
      if (output_places < DRAIN_OUTPUT && macro_count > 0 && macro_ready_cycle[macro_head] <= cycle) begin
        read_valid[1] = 1;
        read_record[1] = macro[macro_head];
        macro_head = (macro_head + 1) % (DRAIN_PLACES + 1);
        macro_count--;
        reserved--;
        output_places++;
      end
      if (take)
        output_places--;

      // drain input side: the write register enters the macros
      if (write_valid) begin
        int index;
        index = (macro_head + macro_count) % (DRAIN_PLACES + 1);
        macro[index] = write_record;
        macro_ready_cycle[index] = cycle + 1;
        macro_count++;
      end
      write_valid = 0;

      // spine queues: the granted pop, the partitions' records, and the arbiter's next choice
      if (pop >= 0) begin
        write_valid = 1;
        write_record = spine[pop][0];
        for (int k = 1; k < spine_count[pop]; k++)
          spine[pop][k - 1] = spine[pop][k];
        spine_count[pop]--;
      end
      for (int p = 0; p < LANES; p++)
        if (sent[p]) begin
          if (spine_count[p] == SPINE_DEPTH)
            fault($sformatf("site %0d: spine queue overflows in cycle %0d", p, cycle));
          else begin
            spine[p][spine_count[p]] = sent_record[p];
            spine_count[p]++;
          end
        end
      if (room)
        for (int k = 1; k <= LANES && next_grant < 0; k++)
          if (spine_count[(last_served + k) % LANES] > 0)
            next_grant = (last_served + k) % LANES;
      if (next_grant >= 0) begin
        reserved++;
        last_served = next_grant;
      end
      grant = next_grant;
      for (int p = 0; p < LANES; p++) begin
        int coming;
        coming = spine_count[p] + int'(spine_ready[p]) + int'(spine_ready_before[p]) - int'(grant == p);
        spine_ready_before[p] = spine_ready[p];
        spine_ready[p] = coming + 1 <= SPINE_DEPTH;
      end
    endfunction

  endclass

endpackage
