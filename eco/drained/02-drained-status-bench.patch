Bench, its README and the model for STATUS[4] DRAINED: reset value 0x10, every flush ends on it, the flush run sweeps reads over the end of a flush and writes CLEAR with FLUSH, and the resets run stalls a flush across each one-sided reset.

diff --git a/model/fce_model.sv b/model/fce_model.sv
index 2d36e08..c19d684 100644
--- a/model/fce_model.sv
+++ b/model/fce_model.sv
@@ -16,6 +16,10 @@ package fce_model_pkg;
   localparam logic [11:0] ADDR_PART = 12'h220;
   localparam logic [11:0] ADDR_DRAIN_HWM = 12'h2A0;
 
+  // STATUS with no flush running and no record held, which is also its reset value
+  localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
+  localparam int STATUS_DRAINED = 4;
+
   localparam int OFS_OPENED = 'h0;
   localparam int OFS_MERGED = 'h4;
   localparam int OFS_PROMOTED = 'h8;
diff --git a/tb/README.rst b/tb/README.rst
index 938f293..a718555 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,8 +35,11 @@ All checks are made at the ports:
   ``hresp`` 1 with ``hreadyout`` 1), IDLE and BUSY with zero wait states, every
   transfer done within 20 ``hclk`` cycles at the nominal clocks, ``hreadyout`` 1
   while ``hresetn`` is low, no unknown value on ``hreadyout`` or ``hresp``.
-* Registers: every read against the model where it knows the value, STATUS and every
-  counter 0 after reset and after CLEAR.
+* Registers: every read against the model where it knows the value, STATUS 0x10
+  (``DRAINED`` alone) and every counter 0 after reset and after CLEAR. The first read
+  served after every clk domain reset is a STATUS read and must return 0x10.
+* A flush ends when STATUS reads 0x10, no partition busy and ``DRAINED`` set. Every
+  record that REPORTED counts has been taken by then, and none may come later.
 * After each flush, for each site: FAILS as the model counts them, REPORTED equal to
   the records seen, OPENED less MERGED equal to REPORTED, the sum of counts plus
   DROPPED equal to FAILS, DROPPED 0 wherever the specification promises no drop,
@@ -70,7 +73,7 @@ Runs
    * - ``tiles``
      - R4: a column of 200 fails displaced and promoted back inside one tile among 8 other clusters (one record); lines across a row edge and a column edge (4 records); tile corners and the top of the address range; radius sweep 0-15 (a pair r apart joins, r+1 apart does not); three passes of radius and permutation changes with OPENED/MERGED exact
    * - ``flush``
-     - R6: full store, rpt_ready low, 400 more new records so victims pend and fails drop; the four stuck victims and eight hot entries, found from DROPPED, hit again without a drop; FLUSH while stalled (STATUS busy 100 and 400 cycles later); a second FLUSH during the flush; 20 fails on lane 1 during the flush, all dropped and counted; then ready; every record one cell of the fails with the count of its hits, none twice, missing = DROPPED
+     - R6: full store, rpt_ready low, 400 more new records so victims pend and fails drop; the four stuck victims and eight hot entries, found from DROPPED, hit again without a drop; FLUSH while stalled (STATUS busy 100 and 400 cycles later); a second FLUSH during the flush; 20 fails on lane 1 during the flush, all dropped and counted; then ready; every record one cell of the fails with the count of its hits, none twice, missing = DROPPED, all of them in the first flush; ``DRAINED`` (E1) in 14 flushes, in each of which partition 0 holds one stored record in set 255, which the walk reaches last, so that it sends the last record of the flush in cycle t: a STATUS read at t+1 to t+7 with the stream free, where the other partitions also hold a stored record (sets 60, 120 and 180) and a further read falls in the cycle after one of them sends it, while its spine queue alone holds a record; and a read at t+1 to t+7 with the stream stalled from before the FLUSH until t+20, with a second read swept from three cycles before to three after the last transfer; every read must give the busy bit up to t+2 and ``DRAINED`` exactly from the cycle after the last transfer; the first of these flushes is written together with CLEAR, and after it FAILS3 and OPENED0 read 0 and REPORTEDp counts every record of the flush
    * - ``stall``
      - long stall on all four lanes with drops; DROPPED exact against the fails missing from the records; lane 2 hits one hot record between new ones, and its count equals the hits (hot hits never drop); 700 cycles after the stall ends, 40 new records per lane at half a report a cycle in total drop nothing; DRAIN_HWM = 256
    * - ``saturate``
@@ -82,15 +85,37 @@ Runs
    * - ``overrun``
      - the trials of ``burst`` one beyond each bound (12, 13, 14 reports, 12 against the full drain, a stall of 255 cycles); the site served last drops (each site against the full drain), records plus DROPPED equal FAILS, and the fails in no record are exactly DROPPED
    * - ``resets``
-     - bus run as a single-slave system (hready = hreadyout); R7: rst_n alone in mid-traffic with reads going on, accesses during it end in the two-cycle ERROR, the access in the first hclk cycle after rst_n rises ends in ERROR with no effect, every register at its reset value afterwards, no stale record, traffic works after; rst_n in the middle of a flush with fails arriving: STATUS, FAILS and the partition counters 0 after, no record, the next flush exact; hresetn alone in mid-traffic at six phases of a write in flight (old or new value, nothing else); review case 4: a write in the first hclk cycle after hresetn rises takes effect, and in the next cycles; records exact across the hresetn pulses; review case 2: rst_n falls while an access waits, 8 phases, ERROR (OKAY only within 4 hclk cycles), then ERROR during the reset; B1: rst_n pulses of exactly four hclk periods falling 0.7 to 66 ns into a write (ERROR or OKAY, RADIUS 0 after), and the model's sequence (rst_n rises, hresetn two hclk periods later, a write in the first hclk cycle after hresetn meets a four-period rst_n pulse, 4 phases); a write whose address phase is the third hclk edge after the clk domain leaves reset ends with ERROR; synchronizer release at each of the three phases of hclk against clk: a write at the third hclk edge after the clk domain leaves reset ends with ERROR and one at the fourth with OKAY, and writes at the first to fourth hclk edge after hresetn rises all end at the edge of a reference write made without a reset four edges after an edge of the same phase
+     - bus run as a single-slave system (hready = hreadyout); R7: rst_n alone in mid-traffic with reads going on, accesses during it end in the two-cycle ERROR, the access in the first hclk cycle after rst_n rises ends in ERROR with no effect, every register at its reset value afterwards, no stale record, traffic works after; rst_n in the middle of a flush with the stream stalled and fails arriving: STATUS 0x0F before it, a STATUS read in the first hclk cycle after rst_n rises ends in ERROR, the first read served gives 0x10, FAILS and the partition counters 0, no record once the stream runs again, the next flush exact; hresetn alone in mid-traffic at six phases of a write in flight (old or new value, nothing else); review case 4: a write in the first hclk cycle after hresetn rises takes effect, and in the next cycles; hresetn alone in a flush with the stream stalled, a STATUS read in the first hclk cycle after it served with 0x0F, and the flush ends with every record taken once the stream runs; records exact across the hresetn pulses; review case 2: rst_n falls while an access waits, 8 phases, ERROR (OKAY only within 4 hclk cycles), then ERROR during the reset; B1: rst_n pulses of exactly four hclk periods falling 0.7 to 66 ns into a write (ERROR or OKAY, RADIUS 0 after), and the model's sequence (rst_n rises, hresetn two hclk periods later, a write in the first hclk cycle after hresetn meets a four-period rst_n pulse, 4 phases); a write whose address phase is the third hclk edge after the clk domain leaves reset ends with ERROR; synchronizer release at each of the three phases of hclk against clk: a write at the third hclk edge after the clk domain leaves reset ends with ERROR and one at the fourth with OKAY, and writes at the first to fourth hclk edge after hresetn rises all end at the edge of a reference write made without a reset four edges after an edge of the same phase
 
 All twelve runs take about 7.7 s of simulation in Verilator. In the four-state
 simulator, one after another with four threads each, they took 68 s, compilation
 included. Every run has a watchdog.
 
+The runs of release 1.1 simulate 128,316 clk cycles against 1.0's 128,583 and execute
+0.2% fewer instructions (24.33 against 24.37 billion, counted by callgrind, since the
+sign-off's simulation time moved by up to 15% between runs of one bench on the shared
+machine). The ``DRAINED`` trials add about 4,000 cycles to ``flush``. The flush helper
+saves some of that, because it ends on STATUS 0x10 instead of waiting 16 more cycles
+and no longer idles 8 cycles before the FLUSH, and the start of each run saves the
+rest, because it no longer writes the identity permutation. In the four-state
+simulator the 1.1 runs took 82 s, and they also pass in Verilator from zeros, from all
+ones and from random starts.
+
 Decisions the bench makes
 -------------------------
 
+* The ``DRAINED`` trials need the access cycle of a STATUS read, which no port shows.
+  A write that clears ENABLE while lane 0 fails every cycle stops FAILS0 at the fail of
+  its access cycle, so the bench measures the cycles from the hclk edge of the address
+  phase to the access cycle at each of the three phases (4, 4 and 5 at the nominal
+  clocks), inside the first flush so that the fails are dropped. It then places each
+  read by its address phase on a quiet bus (eight hclk cycles after the last transfer).
+  The cycle t in which a partition sends a record comes from the port, six cycles
+  before the record is taken with the stream free, and a flush repeats it to the cycle.
+  A read that lands in another cycle than planned fails the run, so a wrong
+  measurement cannot pass unseen.
+* Tests start from the identity permutation that the reset leaves, which ``regs``
+  checks, and do not write it again.
 * Inputs change 1 ns after the clock edge and outputs are judged at the falling edge,
   because an input that changes on the edge races with flops behind clock gates.
 * The power-on reset is two pulses, so that every register behind a clock gate sees a
@@ -185,6 +210,22 @@ the release trials of ``resets``, where writes at the first three edges after
 modules of ``fce_cluster`` in all four instances, and the bench catches 27 of 30 and
 19 of 20 (bars 26 and 14).
 
+On the top of release 1.1, with the drain status change, the draw is the same but for
+one new top mutant, 15 (``u_regs.drained`` stuck at 0), which every run catches at its
+first flush because STATUS never reads 0x10 again. The bench catches 28 of 30 and 19
+of 20 there. Control mutant 95, which the 1.0 run set aside by rule, stays a survivor
+in the 1.1 run (see below). The ``DRAINED`` trials of ``flush`` were also seen to fail
+on copies of the patched RTL made outside the repository: with ``out_count_q``,
+``reserved_q`` or the spine queues left out of the bit, with queue 2 alone left out,
+with the bit stuck at 1 or taken a cycle late through a flop, and with the RTL of 1.0.
+For example, without ``out_count_q`` and without queue 2::
+
+    BENCH FAIL flush: free stream, t+4: STATUS 00000010 in cycle t+4, before the last record was taken in t+6 (clk cycle 4236, 31767300)
+    BENCH FAIL flush: free stream, record of partition 2 in the middle of the walk: STATUS 0000001f in cycle t+1, 0000000f expected with the last record taken in t+6 (clk cycle 3333, 24997500)
+
+Leaving out ``head_valid_q`` passes every run, as it should, since the head is counted
+in ``out_count_q`` as well.
+
 .. list-table:: Partition mutants and the cases that catch them
    :header-rows: 1
    :widths: 10 45 45
@@ -229,6 +270,9 @@ Survivors left, none reachable by a port-level test that the specification allow
    * - top 12
      - drain ``out_count_q[1]`` stuck at 0 in ``out_count_q != 4``
      - redundant: the count only takes 0 to 4, and clearing bit 1 maps 2 and 3 to 0 and 1, which compare the same
+   * - control 95 (1.1)
+     - u_cluster3 ``config_change`` blind to a change of ``cfg_site``
+     - equivalent: ``site`` is loaded through the same clock gate as the enable copy, which changes only through it, and no fail is taken before ENABLE is first set, so ``site`` holds 3 whenever a record is made
    * - partition 24
      - the flush walk goes back to way 0 when it waits for a credit on way 1
      - equivalent: the walk is on way 1 only in the cycles after its way 0 read was decided, and that read clears the way 0 bit at the end of its issue cycle. The next cycle therefore finds way 0 empty and turns to way 1 again, with the same reads in the same cycles
diff --git a/tb/fce_tb.sv b/tb/fce_tb.sv
index 0c5a05f..f04377a 100644
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -286,6 +286,8 @@ module fce_tb;
   bit stream_held = 0;
   logic [63:0] stream_held_data;
   int records_taken = 0;
+  longint unsigned last_taken_cycle = 0;
+  longint unsigned site_taken_cycle[LANES];
 
   // Sites in the order the port gave them, for the round-robin checks
   int port_sites[$];
@@ -313,6 +315,8 @@ module fce_tb;
           else
             model.take_record(rpt_data);
           records_taken++;
+          last_taken_cycle = clk_cycles;
+          site_taken_cycle[rpt_data[62:61]] = clk_cycles;
           port_sites.push_back(int'(rpt_data[62:61]));
           last_port_site = int'(rpt_data[62:61]);
         end else begin
@@ -323,6 +327,14 @@ module fce_tb;
     end
   end
 
+  // clk cycles in which lane 0 carries a fail, while a test logs them
+  bit fail_log_on = 0;
+  longint unsigned fail_log[$];
+
+  always @(negedge clk)
+    if (fail_log_on && fail_valid[0] === 1'b1)
+      fail_log.push_back(clk_cycles);
+
   // ---------------------------------------------------------------------------------------------
   // AHB protocol monitor: response shapes and a bound on wait states
 
@@ -428,6 +440,8 @@ module fce_tb;
     logic [31:0] rdata;
     int waits;
     longint unsigned end_cycle;
+    longint unsigned address_cycle;
+    real address_offset;
   } ahb_response_t;
 
   typedef ahb_request_t ahb_request_list_t[$];
@@ -453,6 +467,7 @@ module fce_tb;
 
   ahb_job_t ahb_jobs[$];
   ahb_response_list_t ahb_result;
+  longint unsigned ahb_last_end = 0;
   int ahb_jobs_posted = 0;
   int ahb_jobs_done = 0;
 
@@ -483,6 +498,8 @@ module fce_tb;
       empty.rdata = '0;
       empty.waits = 0;
       empty.end_cycle = 0;
+      empty.address_cycle = 0;
+      empty.address_offset = 0.0;
       responses.push_back(empty);
     end
     if (count == 0)
@@ -532,8 +549,13 @@ module fce_tb;
           responses[data_index].rdata = sample_hrdata;
           responses[data_index].waits = waits;
           responses[data_index].end_cycle = hclk_cycles;
+          ahb_last_end = hclk_cycles;
         end
         waits = 0;
+        if (address_index >= 0) begin
+          responses[address_index].address_cycle = clk_cycles;
+          responses[address_index].address_offset = $realtime - clk_rise_ns;
+        end
         data_index = address_index;
         #(DRIVE_DELAY);
         if (data_index >= 0)
@@ -639,12 +661,17 @@ module fce_tb;
     // ---------------------------------------------------------------------------------------------
     // configuration
 
-    function automatic bit zero_after_reset(logic [11:0] addr);
+    function automatic bit fixed_after_reset(logic [11:0] addr);
       reg_slot_t slot = model.decode(addr);
       return slot.kind inside {REG_STATUS, REG_OPENED, REG_MERGED, REG_PROMOTED, REG_REPORTED, REG_DROPPED,
                                REG_PARITY, REG_DRAIN_HWM};
     endfunction
 
+    function automatic logic [31:0] reset_value(logic [11:0] addr);
+      reg_slot_t slot = model.decode(addr);
+      return slot.kind == REG_STATUS ? STATUS_IDLE : 32'd0;
+    endfunction
+
     function automatic bit is_mapped(logic [11:0] addr);
       reg_slot_t slot = model.decode(addr);
       return slot.kind != REG_NONE;
@@ -727,21 +754,24 @@ module fce_tb;
       clk_wait(8);
     endtask
 
-    // Tests program the identity permutation themselves, so that each starts from a known one
+    // Tests start from the identity permutation that the reset leaves, which regs checks
     task automatic start();
       reset_both();
-      wait_registers_ready();
-      for (int lane = 0; lane < LANES; lane++)
-        identity_permutation(lane);
+      wait_registers_ready(1);
     endtask
 
-    // While the hclk side still sees the clk domain in reset, accesses end in ERROR; wait that out
-    task automatic wait_registers_ready();
+    // While the hclk side still sees the clk domain in reset, accesses end in ERROR; wait that out. The
+    // first read served after a clk domain reset must find STATUS at its reset value.
+    task automatic wait_registers_ready(bit after_clk_reset = 0);
       ahb_response_t response;
       for (int attempt = 0; attempt < 20; attempt++) begin
-        ahb_access(0, ADDR_CTRL, '0, response);
-        if (response.done && !response.error)
+        ahb_access(0, ADDR_STATUS, '0, response);
+        if (response.done && !response.error) begin
+          if (after_clk_reset && response.rdata !== STATUS_IDLE)
+            fail($sformatf("STATUS %h in the first read after a clk domain reset, %h expected", response.rdata,
+                           STATUS_IDLE));
           return;
+        end
       end
       fail("registers still answer ERROR long after reset");
     endtask
@@ -755,45 +785,44 @@ module fce_tb;
       model.forget_traffic();
     endtask
 
+    // Poll STATUS until no partition is busy and DRAINED is set. Every record of the flush has been
+    // taken by then, and taken_when_drained lets the caller check that none comes later.
+    int taken_when_drained = 0;
+
     task automatic wait_flush_done(int limit_cycles);
       logic [31:0] status;
       longint unsigned start = clk_cycles;
       do begin
         reg_read(ADDR_STATUS, status, 0);
-      end while (status[3:0] != 0 && clk_cycles - start < limit_cycles);
-      if (status[3:0] != 0)
+      end while (status !== STATUS_IDLE && clk_cycles - start < limit_cycles);
+      taken_when_drained = records_taken;
+      if (status !== STATUS_IDLE)
         fail($sformatf("STATUS still %h after %0d cycles of flush", status, limit_cycles));
     endtask
 
+    function automatic void check_none_after_drained(string what);
+      if (records_taken != taken_when_drained)
+        fail($sformatf("%s: %0d records taken after STATUS showed the block drained", what,
+                       records_taken - taken_when_drained));
+    endfunction
+
     // Flush all four partitions and wait until every record they sent has left the drain
     task automatic flush_all(int limit_cycles = 20000);
       logic [31:0] status;
-      logic [31:0] sent[LANES];
-      longint unsigned start;
-      bit waiting;
+      logic [31:0] sent;
       lanes_drain();
-      clk_wait(8);
       reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
       reg_read(ADDR_STATUS, status, 0);
-      if (status !== 32'hF)
+      if (status[3:0] !== 4'hF)
         fail($sformatf("STATUS %h right after FLUSH, all four partitions busy expected", status));
       wait_flush_done(limit_cycles);
-      for (int site = 0; site < LANES; site++)
-        reg_read(part_addr(site, OFS_REPORTED), sent[site], 0);
-      start = clk_cycles;
-      waiting = 1;
-      while (waiting && clk_cycles - start < limit_cycles) begin
-        @(posedge clk);
-        waiting = 0;
-        for (int site = 0; site < LANES; site++)
-          if (model.reported[site] < sent[site])
-            waiting = 1;
-      end
-      clk_wait(16);
-      for (int site = 0; site < LANES; site++)
-        if (model.reported[site] != sent[site])
-          fail($sformatf("site %0d: REPORTED %0d but %0d records left the stream", site, sent[site],
+      for (int site = 0; site < LANES; site++) begin
+        reg_read(part_addr(site, OFS_REPORTED), sent, 0);
+        if (model.reported[site] != sent)
+          fail($sformatf("site %0d: REPORTED %0d but %0d records left the stream", site, sent,
                          model.reported[site]));
+      end
+      check_none_after_drained("flush");
     endtask
 
     typedef struct {
@@ -947,13 +976,12 @@ module fce_tb;
       bit [4:0] select[32];
 
       reset_both();
-      wait_registers_ready();
+      wait_registers_ready(1);
 
-      // reset values over the whole map; counters and status are zero after reset
+      // reset values over the whole map; counters are zero and STATUS shows DRAINED alone
       for (int addr = 0; addr < 'h300; addr += 4) begin
         reg_read(12'(addr), value);
-        if (zero_after_reset(12'(addr)) &&
-            value !== 0)
+        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
           fail($sformatf("register %h is %h after reset", addr, value));
       end
       for (int i = 0; i < 24; i++)
@@ -966,8 +994,7 @@ module fce_tb;
         reg_write(12'('h300 + 4 * random_below('h340)), 32'hFFFF_FFFF);
       for (int addr = 0; addr < 'h300; addr += 4) begin
         reg_read(12'(addr), value);
-        if (zero_after_reset(12'(addr)) &&
-            value !== 0)
+        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
           fail($sformatf("read-only register %h took a write (%h)", addr, value));
       end
 
@@ -1791,8 +1818,8 @@ module fce_tb;
         fail($sformatf("STATUS %h: flush finished while records could not leave", status));
       set_ready(1'b1);
       wait_flush_done(20000);
-      flush_all();
       check_conservation(0);
+      check_none_after_drained("stalled flush");
 
       // every record is one cell of the fails with the count of its hits, none twice, and the missing
       // fails are exactly the drops
@@ -1823,6 +1850,323 @@ module fce_tb;
       if (counters[1].dropped != stalled_fails || model.records[1].size() != 0)
         fail($sformatf("fails during the flush: DROPPED %0d of %0d, %0d records", counters[1].dropped,
                        stalled_fails, model.records[1].size()));
+
+      drained_sweep();
+    endtask
+
+    // ---------------------------------------------------------------------------------------------
+    // DRAINED at the end of a flush
+
+    // clk cycles from the hclk edge that takes an address phase to the access cycle, at each of the
+    // three phases of hclk against clk, for a transfer that starts on a quiet bus
+    int access_latency[3];
+
+    function automatic int phase_index(real offset);
+      int index = int'($floor(offset / (clk_period_ns / 3.0)));
+      return index < 0 ? 0 : (index > 2 ? 2 : index);
+    endfunction
+
+    function automatic longint unsigned access_cycle(ahb_response_t response);
+      return response.address_cycle + longint'(access_latency[phase_index(response.address_offset)]);
+    endfunction
+
+    // clk cycle and phase of the hclk edge that comes some edges after this one; call at an hclk edge
+    function automatic void edge_ahead(int ahead, output longint unsigned cycle, output int phase);
+      real since = $realtime + ahead * hclk_period_ns - clk_rise_ns;
+      longint unsigned whole = longint'($floor(since / clk_period_ns));
+      cycle = clk_cycles + whole;
+      phase = phase_index(since - whole * clk_period_ns);
+    endfunction
+
+    function automatic bit access_reachable(longint unsigned target);
+      for (int ahead = 2; ahead < 2000; ahead++) begin
+        longint unsigned cycle;
+        int phase;
+        edge_ahead(ahead, cycle, phase);
+        if (cycle + access_latency[phase] == target)
+          return 1;
+        if (cycle + access_latency[phase] > target)
+          return 0;
+      end
+      return 0;
+    endfunction
+
+    // STATUS read from the first edge, on a quiet bus, whose access cycle is target or later
+    task automatic status_read_at(longint unsigned target, output ahb_response_t response);
+      forever begin
+        longint unsigned cycle;
+        int phase;
+        @(posedge hclk);
+        edge_ahead(1, cycle, phase);
+        if (hclk_cycles >= ahb_last_end + 8 && cycle + access_latency[phase] >= target)
+          break;
+      end
+      #(DRIVE_DELAY);
+      ahb_access(0, ADDR_STATUS, '0, response, 1);
+    endtask
+
+    task automatic wait_quiet_bus();
+      while (hclk_cycles < ahb_last_end + 8)
+        @(posedge hclk);
+    endtask
+
+    // ENABLE applies to fails on the pins from the cycle after the access cycle, so a write that clears
+    // it while lane 0 fails every cycle ends FAILS0 at the fail of the access cycle. Run inside a flush,
+    // which drops the fails, so that they make no record.
+    task automatic measure_access_latency();
+      logic [31:0] counted_before;
+      logic [31:0] counted_after;
+      bit measured[3] = '{0, 0, 0};
+      reg_read(fails_addr(0), counted_before, 0);
+      for (int trial = 0; trial < 3; trial++) begin
+        ahb_response_t response;
+        longint unsigned aligned;
+        int taken;
+        wait_quiet_bus();
+        fail_log.delete();
+        fail_log_on = 1;
+        for (int i = 0; i < 16; i++)
+          push_fail(0, fail_word(9, 4000, 700));
+        clk_wait(3);
+        align_hclk(trial, aligned);
+        #(DRIVE_DELAY);
+        ahb_access(1, ADDR_CTRL, 32'h0, response, 1);
+        model.reg_write(ADDR_CTRL, 32'h0);
+        lanes_drain();
+        fail_log_on = 0;
+        reg_read(fails_addr(0), counted_after, 0);
+        taken = int'(counted_after - counted_before);
+        counted_before = counted_after;
+        if (!response.done || response.error || taken < 1 || taken >= fail_log.size()) begin
+          fail($sformatf("access cycle not found, %0d of %0d fails taken around the ENABLE write", taken,
+                         fail_log.size()));
+        end else begin
+          int phase = phase_index(response.address_offset);
+          access_latency[phase] = int'(fail_log[taken - 1] - response.address_cycle);
+          measured[phase] = 1;
+        end
+        set_enable(1);
+      end
+      if (!(measured[0] && measured[1] && measured[2]))
+        fail("access cycle not measured at every phase of hclk against clk");
+      note($sformatf("access cycle %0d, %0d and %0d clk cycles after the address phase", access_latency[0],
+                     access_latency[1], access_latency[2]));
+    endtask
+
+    // Store sets of the one stored record of each partition. A flush walks set 255 last, so partition 0
+    // sends the last record of the flush, and the others send theirs while the walk goes on.
+    int stored_set[LANES] = '{255, 60, 120, 180};
+    int flush_to_send[LANES];
+    int release_to_take = 8;
+    bit free_offset_seen[8];
+    bit queue_seen[LANES];
+    bit late_held_seen = 0;
+    bit late_drained_seen = 0;
+
+    // Nine cells on each of the lanes given. The ninth displaces the first into the store, and the other
+    // eight stay in the hot array, which a flush sends first.
+    task automatic load_trial_records(int trial, int lanes);
+      for (int i = 0; i < 9; i++)
+        for (int site = 0; site < lanes; site++)
+          if (i == 0)
+            push_fail(site, set_fail(stored_set[site], 5, 2, 2 * trial, 2 * trial));
+          else
+            push_fail(site, set_fail(16 * i + 8, 6, 2, 2 * trial, 2 * trial));
+      lanes_drain();
+    endtask
+
+    // The read must return busy as given and DRAINED exactly when the record taken last was taken
+    // before its access cycle
+    task automatic judge_drained(ahb_response_t response, logic [3:0] busy, longint unsigned send_cycle,
+                                 longint unsigned taken_cycle, string what);
+      longint unsigned access = access_cycle(response);
+      logic [31:0] expected = {27'd0, access > taken_cycle, busy};
+      if (!response.done || response.error)
+        fail($sformatf("%s: STATUS read ended badly", what));
+      else if (response.rdata[3:0] === 4'd0 && response.rdata[STATUS_DRAINED] === 1'b1 && access <= taken_cycle)
+        fail($sformatf("%s: STATUS %h in cycle t+%0d, before the last record was taken in t+%0d", what,
+                       response.rdata, access - send_cycle, taken_cycle - send_cycle));
+      else if (response.rdata !== expected)
+        fail($sformatf("%s: STATUS %h in cycle t+%0d, %h expected with the last record taken in t+%0d", what,
+                       response.rdata, access - send_cycle, expected, taken_cycle - send_cycle));
+    endtask
+
+    // One flush with a STATUS read at t+offset, t being the cycle in which partition 0 sends the last
+    // record of the flush. With the stream free, an earlier read falls in the cycle after partition q
+    // sends its stored record, when that record is the only one held. With the stream stalled, a
+    // second read after the release falls next to the transfer of the last record.
+    task automatic drained_trial(int offset, bit stalled, int trial);
+      ahb_response_t flush_response;
+      ahb_response_t middle;
+      ahb_response_t early;
+      ahb_response_t late;
+      longint unsigned flush_access;
+      longint unsigned send_cycle;
+      longint unsigned release_cycle;
+      longint unsigned late_target;
+      longint unsigned limit;
+      int q = 1 + trial % 3;
+      int taken_before;
+      int records = stalled ? 9 : 9 * LANES;
+      string what;
+
+      if (stalled)
+        what = $sformatf("stalled stream, t+%0d", offset);
+      else
+        what = $sformatf("free stream, t+%0d", offset);
+
+      // A stalled trial needs no partition but 0, whose last send does not depend on the others
+      load_trial_records(trial, stalled ? 1 : LANES);
+      if (stalled)
+        set_ready(1'b0);
+
+      // FLUSH from an edge at which the reads can be made in their cycles
+      forever begin
+        longint unsigned cycle;
+        int phase;
+        @(posedge hclk);
+        edge_ahead(1, cycle, phase);
+        flush_access = cycle + access_latency[phase];
+        if (hclk_cycles >= ahb_last_end + 8 && access_reachable(flush_access + flush_to_send[0] + offset) &&
+            (stalled || access_reachable(flush_access + flush_to_send[q] + 1)))
+          break;
+      end
+      #(DRIVE_DELAY);
+      taken_before = records_taken;
+      ahb_access(1, ADDR_CTRL, {30'b0, 1'b1, model.enable}, flush_response, 1);
+      if (!flush_response.done || flush_response.error || access_cycle(flush_response) != flush_access)
+        fail($sformatf("%s: FLUSH not made in the planned cycle", what));
+      if (!stalled)
+        status_read_at(flush_access + flush_to_send[q] + 1, middle);
+      send_cycle = flush_access + flush_to_send[0];
+      release_cycle = send_cycle + 20;
+      late_target = release_cycle + release_to_take + offset - 4;
+      fork
+        begin
+          status_read_at(send_cycle + offset, early);
+          if (stalled)
+            status_read_at(late_target, late);
+        end
+        if (stalled) begin
+          while (clk_cycles + 1 < release_cycle)
+            @(negedge clk);
+          set_ready(1'b1);
+          @(negedge clk);
+          release_cycle = clk_cycles;
+        end
+      join
+      if (access_cycle(early) != send_cycle + offset)
+        fail($sformatf("%s: STATUS read made in cycle t+%0d", what, access_cycle(early) - send_cycle));
+
+      limit = clk_cycles + 1000;
+      while (records_taken - taken_before < records && clk_cycles < limit)
+        @(negedge clk);
+      if (records_taken - taken_before != records || port_sites[$] != 0)
+        fail($sformatf("%s: %0d records taken, the last from site %0d; %0d expected, the last from site 0", what,
+                       records_taken - taken_before, port_sites[$], records));
+
+      if (stalled) begin
+        release_to_take = int'(last_taken_cycle - release_cycle);
+        judge_drained(early, offset <= 2 ? 4'b0001 : 4'b0000, send_cycle, last_taken_cycle, what);
+        judge_drained(late, 4'b0000, send_cycle, last_taken_cycle, {what, ", after the release"});
+        if (access_cycle(late) <= last_taken_cycle)
+          late_held_seen = 1;
+        else if (access_cycle(late) == last_taken_cycle + 1)
+          late_drained_seen = 1;
+      end else begin
+        // With the stream free, a record is taken six cycles after its partition sends it
+        longint unsigned queue_send = site_taken_cycle[q] - 6;
+        send_cycle = last_taken_cycle - 6;
+        judge_drained(early, access_cycle(early) <= send_cycle + 2 ? 4'b0001 : 4'b0000, send_cycle,
+                      last_taken_cycle, what);
+        judge_drained(middle, 4'b1111, queue_send, site_taken_cycle[q],
+                      $sformatf("free stream, record of partition %0d in the middle of the walk", q));
+        if (access_cycle(early) > send_cycle && access_cycle(early) <= send_cycle + 7)
+          free_offset_seen[access_cycle(early) - send_cycle] = 1;
+        if (access_cycle(middle) == queue_send + 1)
+          queue_seen[q] = 1;
+      end
+    endtask
+
+    // The STATUS access cycle swept over t+1 to t+7 after the last report of a flush, with the stream
+    // free and with it stalled and then released. The first flush, made together with CLEAR, gives t.
+    task automatic drained_sweep();
+      ahb_response_t response;
+      ahb_response_t reading;
+      logic [31:0] value;
+      longint unsigned flush_access;
+      longint unsigned send_cycle;
+      longint unsigned limit;
+      int estimate;
+      int trial = 0;
+      int taken_before;
+      int seen_before[LANES];
+
+      // FLUSH and CLEAR in one write: both act, and the counters clear at the edge at which the flush is
+      // requested, so REPORTEDp counts every record of that flush
+      load_trial_records(trial++, LANES);
+      for (int site = 0; site < LANES; site++)
+        seen_before[site] = model.records[site].size();
+      taken_before = records_taken;
+      wait_quiet_bus();
+      ahb_access(1, ADDR_CTRL, {29'b0, 1'b1, 1'b1, model.enable}, response);
+      model.reg_write(ADDR_CTRL, {29'b0, 1'b1, 1'b1, model.enable});
+      measure_access_latency();
+      flush_access = access_cycle(response);
+
+      // The walk takes one set a cycle, so the stored records of partitions 1 to 3 give partition 0's
+      // last send, and a read goes to t+7 in this flush already
+      limit = clk_cycles + 1000;
+      while (records_taken - taken_before < 9 * LANES - 1 && clk_cycles < limit)
+        @(negedge clk);
+      for (int site = 1; site < LANES; site++)
+        flush_to_send[site] = int'(site_taken_cycle[site] - 6 - flush_access);
+      estimate = flush_to_send[3] + (flush_to_send[3] - flush_to_send[2]) * (stored_set[0] - stored_set[3]) /
+                 (stored_set[3] - stored_set[2]);
+      status_read_at(flush_access + estimate + 7, reading);
+      while (records_taken - taken_before < 9 * LANES && clk_cycles < limit)
+        @(negedge clk);
+      if (records_taken - taken_before != 9 * LANES || port_sites[$] != 0)
+        fail($sformatf("FLUSH with CLEAR: %0d records taken, the last from site %0d; %0d expected, the last from site 0",
+                       records_taken - taken_before, port_sites[$], 9 * LANES));
+      send_cycle = last_taken_cycle - 6;
+      flush_to_send[0] = int'(send_cycle - flush_access);
+      note($sformatf("partitions 0 to 3 send their last records %0d, %0d, %0d and %0d cycles after the FLUSH",
+                     flush_to_send[0], flush_to_send[1], flush_to_send[2], flush_to_send[3]));
+      judge_drained(reading, access_cycle(reading) <= send_cycle + 2 ? 4'b0001 : 4'b0000, send_cycle,
+                    last_taken_cycle, "FLUSH with CLEAR");
+      if (access_cycle(reading) > send_cycle && access_cycle(reading) <= send_cycle + 7)
+        free_offset_seen[access_cycle(reading) - send_cycle] = 1;
+      reg_read(fails_addr(3), value, 0);
+      if (value != 0)
+        fail($sformatf("FAILS3 %0d after FLUSH with CLEAR", value));
+      reg_read(part_addr(0, OFS_OPENED), value, 0);
+      if (value != 0)
+        fail($sformatf("OPENED0 %0d after FLUSH with CLEAR", value));
+      for (int site = 0; site < LANES; site += 3) begin
+        reg_read(part_addr(site, OFS_REPORTED), value, 0);
+        if (value != model.records[site].size() - seen_before[site])
+          fail($sformatf("REPORTED%0d %0d after FLUSH with CLEAR, %0d records of the flush", site, value,
+                         model.records[site].size() - seen_before[site]));
+      end
+
+      // The fails of the measurement were dropped, and the model forgets them
+      model.forget_traffic();
+      for (int offset = 1; offset <= 7; offset++)
+        if (!free_offset_seen[offset])
+          drained_trial(offset, 0, trial++);
+      for (int offset = 1; offset <= 7; offset++)
+        drained_trial(offset, 1, trial++);
+      for (int offset = 1; offset <= 7; offset++)
+        if (!free_offset_seen[offset])
+          fail($sformatf("no STATUS read at t+%0d with the stream free", offset));
+      for (int site = 1; site < LANES; site++)
+        if (!queue_seen[site])
+          fail($sformatf("no STATUS read while the spine queue of partition %0d alone held a record", site));
+      if (!late_held_seen || !late_drained_seen)
+        fail("no STATUS read just before and just after the last transfer of a released stream");
+      for (int site = 0; site < LANES; site++)
+        check_exact(site, settle(site, model.accepted[site], model.radius), "DRAINED trials");
     endtask
 
     // ---------------------------------------------------------------------------------------------
@@ -2525,7 +2869,7 @@ module fce_tb;
         model.reg_write(addr, data);
         accepted = 1;
       end
-      wait_registers_ready();
+      wait_registers_ready(1);
       reg_read(addr, value);
     endtask
 
@@ -2579,26 +2923,28 @@ module fce_tb;
       lanes_drain();
       for (int addr = 0; addr < 'h2A4; addr += 4) begin
         reg_read(12'(addr), value);
-        if (zero_after_reset(12'(addr)) &&
-            value !== 0)
+        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
           fail($sformatf("register %h is %h after rst_n", addr, value));
       end
       if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
         fail("records appeared after rst_n without fails behind them");
 
-      // rst_n in the middle of a flush, while fails arrive and are dropped. Every partition must come
-      // out of the reset idle, with nothing left to report.
+      // rst_n in the middle of a flush, with the stream stalled while fails arrive and are dropped. The
+      // reset ends every flush and discards the records held, so every partition comes out idle, STATUS
+      // shows DRAINED alone, and nothing is reported once the stream runs again.
       set_radius(1);
       set_enable(1);
       epoch_begin();
       traffic_burst(200, 4);
       lanes_drain();
+      set_ready(1'b0);
       reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
       traffic_burst(100, 5);
       clk_wait(40);
       reg_read(ADDR_STATUS, value, 0);
-      if (value[3:0] !== 4'hF)
-        fail($sformatf("STATUS %h during the flush, all four partitions busy expected", value));
+      if (value !== 32'h0000_000F)
+        fail($sformatf("STATUS %h during the stalled flush, all four partitions busy and records held expected",
+                       value));
       #(2.7);
       rst_n_request = 1'b0;
       model.reset_clk_domain();
@@ -2607,13 +2953,17 @@ module fce_tb;
       traffic_burst(20, 5);
       #(4.5 * hclk_period_ns);
       rst_n_request = 1'b1;
-      wait_registers_ready();
+      ahb_access(0, ADDR_STATUS, '0, response, 1);
+      if (!response.done || !response.error)
+        fail("STATUS read in the first hclk cycle after rst_n rose did not end with ERROR");
+      wait_registers_ready(1);
+      set_ready(1'b1);
       lanes_drain();
       clk_wait(20);
       for (int addr = 0; addr < 'h2A4; addr += 4)
         if (addr < 'h100 || addr >= 'h200) begin
           reg_read(12'(addr), value);
-          if (zero_after_reset(12'(addr)) && value !== 0)
+          if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
             fail($sformatf("register %h is %h after rst_n during a flush", addr, value));
         end
       if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
@@ -2677,8 +3027,25 @@ module fce_tb;
         end
       end
       lanes_drain();
-      flush_all();
+
+      // hresetn alone in the middle of a flush with the stream stalled. The clk domain carries on, so a
+      // read in the first hclk cycle after the reset is served and finds the flush with records held.
+      set_ready(1'b0);
+      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
+      clk_wait(20);
+      hresetn_request = 1'b0;
+      #(42.0);
+      hresetn_request = 1'b1;
+      ahb_access(0, ADDR_STATUS, '0, response, 1);
+      if (!response.done || response.error)
+        fail("STATUS read in the first hclk cycle after hresetn rose ended badly");
+      else if (response.rdata !== 32'h0000_000F)
+        fail($sformatf("STATUS %h after hresetn in a stalled flush, all four partitions busy and records held expected",
+                       response.rdata));
+      set_ready(1'b1);
+      wait_flush_done(2000);
       check_conservation(1);
+      check_none_after_drained("flush across hresetn");
       for (int site = 0; site < LANES; site++)
         check_exact(site, settle(site, model.accepted[site], model.radius), "across hresetn");
 
@@ -2709,7 +3076,7 @@ module fce_tb;
           fail("access during rst_n did not end with ERROR");
         #(37.0);
         rst_n_request = 1'b1;
-        wait_registers_ready();
+        wait_registers_ready(1);
         reg_read(ADDR_RADIUS, value);
       end
 
@@ -2730,7 +3097,7 @@ module fce_tb;
         if (!response.done)
           fail($sformatf("write with a four-period rst_n (phase %0d) never completed", p));
         note($sformatf("write with a four-period rst_n, phase %0d: %s", p, response.error ? "ERROR" : "OKAY"));
-        wait_registers_ready();
+        wait_registers_ready(1);
         reg_read(ADDR_RADIUS, value);
       end
 
@@ -2761,7 +3128,7 @@ module fce_tb;
           fail($sformatf("write after hresetn with a four-period rst_n (phase %0d) never completed", p));
         note($sformatf("write after hresetn with a four-period rst_n, phase %0d: %s", p,
                        response.error ? "ERROR" : "OKAY"));
-        wait_registers_ready();
+        wait_registers_ready(1);
         reg_read(ADDR_RADIUS, value);
       end
 
@@ -2785,7 +3152,7 @@ module fce_tb;
         if (!response.done || !response.error)
           fail($sformatf("write at the third hclk edge after the clk domain left reset ended without ERROR (phase %0d)",
                          p));
-        wait_registers_ready();
+        wait_registers_ready(1);
         reg_read(ADDR_RADIUS, value);
       end
 
@@ -2842,7 +3209,7 @@ module fce_tb;
                        edge_index, phase));
       if (response.done && !response.error)
         model.reg_write(ADDR_RADIUS, data);
-      wait_registers_ready();
+      wait_registers_ready(1);
       reg_read(ADDR_RADIUS, value);
     endtask
 
