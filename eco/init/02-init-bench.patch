--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -1167,9 +1167,10 @@
                                REG_PARITY, REG_DRAIN_HWM};
     endfunction
 
-    function automatic logic [31:0] reset_value(logic [11:0] addr);
+    // STATUS at rest carries INIT as the model holds it, which is 0 after every clk domain reset
+    function automatic logic [31:0] rest_value(logic [11:0] addr);
       reg_slot_t slot = model.decode(addr);
-      return slot.kind == REG_STATUS ? STATUS_IDLE : 32'd0;
+      return slot.kind == REG_STATUS ? model.status_rest() : 32'd0;
     endfunction
 
     function automatic bit is_mapped(logic [11:0] addr);
@@ -1269,9 +1270,9 @@
       for (int attempt = 0; attempt < 20; attempt++) begin
         ahb_access(0, ADDR_STATUS, '0, response);
         if (response.done && !response.error) begin
-          if (after_clk_reset && response.rdata !== STATUS_IDLE)
+          if (after_clk_reset && response.rdata !== model.status_rest())
             fail($sformatf("STATUS %h in the first read after a clk domain reset, %h expected", response.rdata,
-                           STATUS_IDLE));
+                           model.status_rest()));
           return;
         end
       end
@@ -1289,6 +1290,8 @@
 
     // Poll STATUS until no partition is busy and DRAINED is set. Every record of the flush has been
     // taken by then, and taken_when_drained lets the caller check that none comes later.
+    // The poll tests bits 4:0, as a driver that sets INIT must, and the whole word must then be the
+    // model's, so a run that never writes INIT ends every flush at 0x10.
     int taken_when_drained = 0;
 
     task automatic wait_flush_done(int limit_cycles);
@@ -1296,10 +1299,12 @@
       longint unsigned start = clk_cycles;
       do begin
         reg_read(ADDR_STATUS, status, 0);
-      end while (status !== STATUS_IDLE && clk_cycles - start < limit_cycles);
+      end while (status[4:0] !== STATUS_IDLE[4:0] && clk_cycles - start < limit_cycles);
       taken_when_drained = records_taken;
-      if (status !== STATUS_IDLE)
+      if (status[4:0] !== STATUS_IDLE[4:0])
         fail($sformatf("STATUS still %h after %0d cycles of flush", status, limit_cycles));
+      else if (status !== model.status_rest())
+        fail($sformatf("STATUS %h at the end of a flush, %h expected", status, model.status_rest()));
     endtask
 
     function automatic void check_none_after_drained(string what);
@@ -1331,6 +1336,38 @@
       check_none_after_drained("flush");
     endtask
 
+    // STATUS with no flush running and no record held, INIT included
+    task automatic check_status_rest(string what);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value, 0);
+      if (value !== model.status_rest())
+        fail($sformatf("%s: STATUS %h, %h expected", what, value, model.status_rest()));
+    endtask
+
+    // INIT alone, for reads that may meet a record in flight
+    task automatic check_init(string what);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value, 0);
+      if (value[STATUS_INIT] !== model.init)
+        fail($sformatf("%s: STATUS %h, INIT %0d expected", what, value, model.init));
+    endtask
+
+    // STATUS write at rest, which returns the old value as every write does
+    task automatic status_write(logic [31:0] data, string what);
+      ahb_response_t response;
+      logic [31:0] previous = model.status_rest();
+      ahb_access(1, ADDR_STATUS, data, response);
+      if (!response.done || response.error) begin
+        fail($sformatf("%s: STATUS write of %h ended badly", what, data));
+      end else begin
+        if (response.rdata !== previous)
+          fail($sformatf("%s: STATUS write of %h returned %h, its old value is %h", what, data, response.rdata,
+                         previous));
+        model.reg_write(ADDR_STATUS, data);
+      end
+      check_status_rest(what);
+    endtask
+
     typedef struct {
       logic [31:0] fails;
       logic [31:0] opened;
@@ -1487,12 +1524,23 @@
       // reset values over the whole map; counters are zero and STATUS shows DRAINED alone
       for (int addr = 0; addr < 'h300; addr += 4) begin
         reg_read(12'(addr), value);
-        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
+        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
           fail($sformatf("register %h is %h after reset", addr, value));
       end
       for (int i = 0; i < 24; i++)
         reg_read(12'('h300 + 4 * random_below('h340)), value);
 
+      // INIT: bit 5 written to RADIUS and to the words one index bit away from STATUS, CTRL among them,
+      // leaves it clear; STATUS takes no other bit, a 1 sets INIT and a 0 leaves it set
+      for (int bit_index = 0; bit_index < 10; bit_index++)
+        reg_write(12'(4 * (1 ^ (1 << bit_index))), 32'h0000_0020);
+      reg_write(ADDR_RADIUS, 32'h0000_0020);
+      check_status_rest("bit 5 written next to STATUS");
+      status_write(32'hFFFF_FFDF, "STATUS written with every bit but INIT");
+      status_write(32'h0000_0020, "INIT written with 1");
+      status_write(32'h0000_0000, "STATUS written with 0 after INIT");
+      status_write(32'hFFFF_FFDF, "STATUS written with every bit but INIT after INIT");
+
       // all ones everywhere but CTRL: RW fields keep their bits, read-only and unmapped words ignore it
       for (int addr = 4; addr < 'h300; addr += 4)
         reg_write(12'(addr), 32'hFFFF_FFFF);
@@ -1500,7 +1548,7 @@
         reg_write(12'('h300 + 4 * random_below('h340)), 32'hFFFF_FFFF);
       for (int addr = 0; addr < 'h300; addr += 4) begin
         reg_read(12'(addr), value);
-        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
+        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
           fail($sformatf("read-only register %h took a write (%h)", addr, value));
       end
 
@@ -2950,7 +2998,7 @@
     task automatic judge_drained(ahb_response_t response, logic [3:0] busy, longint unsigned send_cycle,
                                  longint unsigned taken_cycle, string what);
       longint unsigned access = access_cycle(response);
-      logic [31:0] expected = {27'd0, access > taken_cycle, busy};
+      logic [31:0] expected = model.status_value(busy, access > taken_cycle);
       if (!response.done || response.error)
         fail($sformatf("%s: STATUS read ended badly", what));
       else if (response.rdata[3:0] === 4'd0 && response.rdata[STATUS_DRAINED] === 1'b1 && access <= taken_cycle)
@@ -6291,9 +6339,10 @@
       set_radius(1);
       set_enable(1);
       epoch_begin();
+      status_write(32'h0000_0020, "INIT set before rst_n in mid-traffic");
       start_cycle = clk_cycles;
 
-      // rst_n alone in mid-traffic, with reads going on
+      // rst_n alone in mid-traffic, with reads going on; it clears INIT
       traffic_burst(600, 1);
       while (clk_cycles < 300 + start_cycle)
         reg_read(fails_addr(clk_cycles % 4), value, 0);
@@ -6319,7 +6368,7 @@
       lanes_drain();
       for (int addr = 0; addr < 'h2A4; addr += 4) begin
         reg_read(12'(addr), value);
-        if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
+        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
           fail($sformatf("register %h is %h after rst_n", addr, value));
       end
       if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
@@ -6331,6 +6380,7 @@
       set_radius(1);
       set_enable(1);
       epoch_begin();
+      status_write(32'h0000_0020, "INIT set before rst_n in a flush");
       traffic_burst(200, 4);
       lanes_drain();
       set_ready(1'b0);
@@ -6338,9 +6388,9 @@
       traffic_burst(100, 5);
       clk_wait(40);
       reg_read(ADDR_STATUS, value, 0);
-      if (value !== 32'h0000_000F)
-        fail($sformatf("STATUS %h during the stalled flush, all four partitions busy and records held expected",
-                       value));
+      if (value !== model.status_value(4'hF, 1'b0))
+        fail($sformatf("STATUS %h during the stalled flush, %h expected with all four partitions busy and records held",
+                       value, model.status_value(4'hF, 1'b0)));
       #(2.7);
       rst_n_request = 1'b0;
       model.reset_clk_domain();
@@ -6359,7 +6409,7 @@
       for (int addr = 0; addr < 'h2A4; addr += 4)
         if (addr < 'h100 || addr >= 'h200) begin
           reg_read(12'(addr), value);
-          if (fixed_after_reset(12'(addr)) && value !== reset_value(12'(addr)))
+          if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
             fail($sformatf("register %h is %h after rst_n during a flush", addr, value));
         end
       if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
@@ -6415,8 +6465,9 @@
         set_radius(1);
       end
 
-      // hresetn alone in mid-traffic and in the middle of a write, several phases
+      // hresetn alone in mid-traffic and in the middle of a write, several phases; INIT stays set
       epoch_begin();
+      status_write(32'h0000_0020, "INIT set before hresetn in mid-traffic");
       traffic_burst(900, 3, 3);
       foreach (phases[p]) begin
         logic [31:0] old_value = model.perm_value(3, 2);
@@ -6444,6 +6495,7 @@
           model.reg_write(perm_addr(3, 2), new_value);
         else if (value !== old_value)
           fail($sformatf("write cut by hresetn left %h, neither %h nor %h", value, old_value, new_value));
+        check_init($sformatf("hresetn in mid-traffic (phase %0.1f)", phases[p]));
         // and again in the second and third cycle
         #(hclk_period_ns * 0.3);
         hresetn_request = 1'b0;
@@ -6472,9 +6524,9 @@
       ahb_access(0, ADDR_STATUS, '0, response, 1);
       if (!response.done || response.error)
         fail("STATUS read in the first hclk cycle after hresetn rose ended badly");
-      else if (response.rdata !== 32'h0000_000F)
-        fail($sformatf("STATUS %h after hresetn in a stalled flush, all four partitions busy and records held expected",
-                       response.rdata));
+      else if (response.rdata !== model.status_value(4'hF, 1'b0))
+        fail($sformatf("STATUS %h after hresetn in a stalled flush, %h expected with all four partitions busy and records held",
+                       response.rdata, model.status_value(4'hF, 1'b0)));
       set_ready(1'b1);
       wait_flush_done(2000);
       check_conservation(1);
@@ -6482,6 +6534,47 @@
       for (int site = 0; site < LANES; site++)
         check_exact(site, settle(site, model.accepted[site], model.radius), "across hresetn");
 
+      // INIT in the first hclk cycle after each reset: a write after rst_n ends with ERROR and leaves INIT
+      // clear, a write and a read back to back after hresetn set it, and a read after a second hresetn
+      // pulse still finds it set
+      begin
+        ahb_request_list_t requests;
+        ahb_response_list_t responses;
+        check_status_rest("INIT set before rst_n alone");
+        rst_n_request = 1'b0;
+        model.reset_clk_domain();
+        #(4.5 * hclk_period_ns);
+        rst_n_request = 1'b1;
+        ahb_access(1, ADDR_STATUS, 32'h0000_0020, response, 1);
+        if (!response.done || !response.error)
+          fail("STATUS write in the first hclk cycle after rst_n rose did not end with ERROR");
+        wait_registers_ready(1);
+        check_status_rest("INIT after rst_n alone");
+        hresetn_request = 1'b0;
+        #(42.0);
+        hresetn_request = 1'b1;
+        requests.push_back(ahb_request(1, ADDR_STATUS, 32'h0000_0020));
+        requests.push_back(ahb_request(0, ADDR_STATUS));
+        ahb_run(requests, responses, 1);
+        if (!responses[0].done || responses[0].error || !responses[1].done || responses[1].error) begin
+          fail("STATUS write and read in the first hclk cycles after hresetn rose ended badly");
+        end else begin
+          if (responses[0].rdata !== STATUS_IDLE || responses[1].rdata !== 32'h0000_0030)
+            fail($sformatf("STATUS write of INIT after hresetn returned %h and the read after it %h, %h and %h expected",
+                           responses[0].rdata, responses[1].rdata, STATUS_IDLE, 32'h0000_0030));
+          model.reg_write(ADDR_STATUS, 32'h0000_0020);
+        end
+        hresetn_request = 1'b0;
+        #(42.0);
+        hresetn_request = 1'b1;
+        ahb_access(0, ADDR_STATUS, '0, response, 1);
+        if (!response.done || response.error)
+          fail("STATUS read in the first hclk cycle after a second hresetn pulse ended badly");
+        else if (response.rdata !== model.status_rest())
+          fail($sformatf("STATUS %h in the first hclk cycle after a second hresetn pulse, %h expected", response.rdata,
+                         model.status_rest()));
+      end
+
       // rst_n falls while an access waits for its acknowledge
       for (int p = 0; p < 8; p++) begin
         longint unsigned fall_cycle;
@@ -6590,8 +6683,10 @@
 
       // release edges of both reset synchronizers, at each phase of hclk against clk
       for (int phase = 0; phase < 3; phase++) begin
-        for (int edge_index = 3; edge_index <= 4; edge_index++)
-          clk_release_trial(phase, edge_index);
+        for (int edge_index = 3; edge_index <= 4; edge_index++) begin
+          clk_release_trial(phase, edge_index, ADDR_RADIUS);
+          clk_release_trial(phase, edge_index, ADDR_STATUS);
+        end
         hclk_release_trial(phase);
       end
 
@@ -6670,11 +6765,12 @@
 
     // rst_n rises just after an aligned hclk edge. A write whose address phase is at hclk edge
     // edge_index after the clk domain leaves reset must end with ERROR before the fourth and OKAY from it.
-    task automatic clk_release_trial(int phase, int edge_index);
+    // A STATUS write sets INIT, so STATUS then shows whether it landed.
+    task automatic clk_release_trial(int phase, int edge_index, logic [11:0] addr);
       ahb_response_t response;
       logic [31:0] value;
       longint unsigned aligned;
-      logic [31:0] data = 32'(4 * phase + edge_index);
+      logic [31:0] data = addr == ADDR_STATUS ? 32'h0000_0020 : 32'(4 * phase + edge_index);
       rst_n_request = 1'b0;
       model.reset_clk_domain();
       #(4.5 * hclk_period_ns);
@@ -6684,20 +6780,27 @@
       repeat (2) @(posedge clk);
       repeat (edge_index - 1) @(posedge hclk);
       #(DRIVE_DELAY);
-      ahb_access(1, ADDR_RADIUS, data, response, 1);
+      ahb_access(1, addr, data, response, 1);
       if (!response.done)
-        fail($sformatf("write at hclk edge %0d after the clk domain left reset never completed (phase %0d)",
-                       edge_index, phase));
+        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset never completed (phase %0d)",
+                       addr, edge_index, phase));
       else if (response.error && edge_index >= 4)
-        fail($sformatf("write at hclk edge %0d after the clk domain left reset ended with ERROR (phase %0d)",
-                       edge_index, phase));
+        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset ended with ERROR (phase %0d)",
+                       addr, edge_index, phase));
       else if (!response.error && edge_index < 4)
-        fail($sformatf("write at hclk edge %0d after the clk domain left reset ended OKAY (phase %0d)",
-                       edge_index, phase));
+        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset ended OKAY (phase %0d)",
+                       addr, edge_index, phase));
+      else if (!response.error && addr == ADDR_STATUS && response.rdata !== STATUS_IDLE)
+        fail($sformatf("STATUS write at hclk edge %0d after the clk domain left reset returned %h, %h expected (phase %0d)",
+                       edge_index, response.rdata, STATUS_IDLE, phase));
       if (response.done && !response.error)
-        model.reg_write(ADDR_RADIUS, data);
+        model.reg_write(addr, data);
       wait_registers_ready(1);
-      reg_read(ADDR_RADIUS, value);
+      if (addr == ADDR_STATUS)
+        check_status_rest($sformatf("STATUS write at hclk edge %0d after the clk domain left reset (phase %0d)",
+                                    edge_index, phase));
+      else
+        reg_read(addr, value);
     endtask
 
     // hresetn rises just after an aligned hclk edge, and a write has its address phase at one of the
--- a/model/fce_model.sv
+++ b/model/fce_model.sv
@@ -19,6 +19,7 @@
   // STATUS with no flush running and no record held, which is also its reset value
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
   localparam int STATUS_DRAINED = 4;
+  localparam int STATUS_INIT = 5;
 
   localparam int OFS_OPENED = 'h0;
   localparam int OFS_MERGED = 'h4;
@@ -279,6 +280,7 @@
 
     // register image
     bit enable;
+    bit init;
     bit [3:0] radius;
     bit [4:0] select[LANES][32];
     bit [31:0] fails[LANES];
@@ -294,6 +296,7 @@
 
     function void reset_clk_domain();
       enable = 0;
+      init = 0;
       radius = 0;
       foreach (select[lane, bit_index])
         select[lane][bit_index] = 5'(bit_index);
@@ -395,6 +398,9 @@
           if (data[2])
             clear_counters();
         end
+        REG_STATUS:
+          if (data[STATUS_INIT])
+            init = 1;
         REG_RADIUS: radius = data[3:0];
         REG_PERM:
           for (int j = 0; j < 6; j++)
@@ -404,6 +410,16 @@
       endcase
     endfunction
 
+    // STATUS from the busy bits and DRAINED, which only the bench can judge, and INIT from the image
+    function bit [31:0] status_value(bit [3:0] busy, bit drained);
+      return {26'b0, init, drained, busy};
+    endfunction
+
+    // STATUS with no flush running and no record held
+    function bit [31:0] status_rest();
+      return status_value(4'b0000, 1'b1);
+    endfunction
+
     // Expected read value; known is 0 where only the bench can judge the value
     function bit [31:0] reg_expected(logic [11:0] addr, output bit known);
       reg_slot_t slot = decode(addr);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,8 +7,8 @@
 leaves in which cycle and what every counter reads, as the specification fixes them.
 
 The record-set model is stepped at every rising clk edge with what the
-bench applies to the fail lanes. It holds the register image (ENABLE, RADIUS and the
-permutations), descrambles every accepted fail, counts FAILSn and collects the
+bench applies to the fail lanes. It holds the register image (ENABLE, INIT, RADIUS and
+the permutations), descrambles every accepted fail, counts FAILSn and collects the
 records seen on the report stream. For directed patterns it also computes the exact
 set of records: per site, bank and tile every fail joins a record, and touching
 records merge until none touch, which gives one answer whatever the order. The
@@ -75,9 +75,16 @@
 * Registers: every read against the model where it knows the value, STATUS 0x10
   (``DRAINED`` alone) and every counter 0 after reset and after CLEAR. The first read
   served after every clk domain reset is a STATUS read and must return 0x10.
-* A flush ends when STATUS reads 0x10, no partition busy and ``DRAINED`` set. Every
-  record that REPORTED counts has been taken by then, and none may come later. The
-  flush helper idles 16 cycles after that read before it reads REPORTED.
+* ``INIT`` (STATUS bit 5) against the model's copy, which a clk domain reset clears
+  and a STATUS write with bit 5 set sets. A write with bit 5 clear and ``hresetn``
+  leave it. At rest STATUS reads 0x10 without ``INIT`` and 0x30 with it, and a STATUS
+  write returns the old value as every write does.
+* A flush ends when STATUS bits 4:0 read 0x10, no partition busy and ``DRAINED``
+  set. The poll tests only these bits, as the specification asks of a driver that
+  sets ``INIT``, and the whole word must then equal the model's. A run that never
+  writes ``INIT`` therefore ends every flush at exactly 0x10. Every record that
+  REPORTED counts has been taken by then, and none may come later. The flush helper
+  idles 16 cycles after that read before it reads REPORTED.
 * ``DRAINED`` at the end of a flush: a STATUS read in cycle t+1 to t+7 after the
   partition that sends the last record sends it in cycle t gives that partition's
   busy bit up to t+2 and ``DRAINED`` exactly from the cycle after the last transfer,
@@ -105,7 +112,7 @@
    * - run
      - covers
    * - ``regs``
-     - whole map 0x000-0x2FC and 24 random higher words read after reset; all ones written everywhere (RO and unmapped ignore it); random RW values read back; CTRL bits; haddr[1:0], hsize, hburst, hprot, hmastlock ignored; back-to-back write-read and SEQ; IDLE and BUSY zero-wait; hsel low; hready low from another slave; random and duplicate-select permutations with traffic; CLEAR; ENABLE low; DRAIN_HWM; ``hrdata`` through every wait state of a read keeps the word of the read before
+     - whole map 0x000-0x2FC and 24 random higher words read after reset; ``INIT``: bit 5 written to RADIUS and to the ten words one index bit away from STATUS (CTRL among them) leaves it 0, STATUS written with 0xFFFFFFDF reads 0x10, with 0x20 reads 0x30, and with 0 and again 0xFFFFFFDF still 0x30, so the rest of the run and its flushes go with ``INIT`` set; all ones written everywhere (RO and unmapped ignore it, STATUS takes ``INIT`` alone); random RW values read back; CTRL bits; haddr[1:0], hsize, hburst, hprot, hmastlock ignored; back-to-back write-read and SEQ; IDLE and BUSY zero-wait; hsel low; hready low from another slave; random and duplicate-select permutations with traffic; CLEAR; ENABLE low; DRAIN_HWM; ``hrdata`` through every wait state of a read keeps the word of the read before
    * - ``workload``
      - 4000 cycles with all four lanes valid every cycle; random permutations, radius 2; clusters from 1x1 to 200-long lines and blocks up to 51x51; 3% of runs 100-400 cycles on one cluster; lane 0 crowds 64 sets and fills blocks at random so its store evicts up to one a cycle, lanes 1-3 give each cluster its own set (674 evictions reported inside the window); conservation, containment, FAILS = 4 x window; prints `FIGURE fails_per_cycle` (4.000), `FIGURE cycles`, `FIGURE workload_start_ns` and `workload_end_ns`
    * - ``store``
@@ -127,7 +134,7 @@
    * - ``overrun``
      - the trials of ``burst`` one beyond each bound (12, 13, 14 reports, 12 against the full drain, a stall of 255 cycles); the site served last drops (each site against the full drain), records plus DROPPED equal FAILS, and the fails in no record are exactly DROPPED
    * - ``resets``
-     - bus run as a single-slave system (hready = hreadyout); R7: rst_n alone in mid-traffic with reads going on, accesses during it end in the two-cycle ERROR, the access in the first hclk cycle after rst_n rises ends in ERROR with no effect, every register at its reset value afterwards, no stale record, traffic works after; rst_n in the middle of a flush with the stream stalled and fails arriving: STATUS 0x0F before it, a STATUS read in the first hclk cycle after rst_n rises ends in ERROR, the first read served gives 0x10, FAILS and the partition counters 0, no record once the stream runs again, the next flush exact; hresetn alone in mid-traffic at six phases of a write in flight (old or new value, nothing else); review case 4: a write in the first hclk cycle after hresetn rises takes effect, and in the next cycles; hresetn alone in a flush with the stream stalled, a STATUS read in the first hclk cycle after it served with 0x0F, and the flush ends with every record taken once the stream runs; records exact across the hresetn pulses; review case 2: rst_n falls while an access waits, 8 phases, ERROR (OKAY only within 4 hclk cycles), then ERROR during the reset; B1: rst_n pulses of exactly four hclk periods falling 0.7 to 66 ns into a write (ERROR or OKAY, RADIUS 0 after), and the model's sequence (rst_n rises, hresetn two hclk periods later, a write in the first hclk cycle after hresetn meets a four-period rst_n pulse, 4 phases); a write whose address phase is the third hclk edge after the clk domain leaves reset ends with ERROR; synchronizer release at three phases of hclk against clk: a write at the third hclk edge after the clk domain leaves reset ends with ERROR and one at the fourth with OKAY, and writes at the first to fourth hclk edge after hresetn rises all end at the edge that the synchronizers give for a write on a quiet bus four edges after the release edge, where a reference write made without a reset ends too; ``rst_n`` while the flush walks the stores, then 13 new records on one lane soon after the release, none dropped; ``hrdata`` 0 after ``hresetn`` alone, in idle cycles and in the wait states of the first read; register reads and writes with ``test_mode`` high, which the reset synchronizers' bypass must let through
+     - bus run as a single-slave system (hready = hreadyout); ``INIT`` set before each of the next three cases; R7: rst_n alone in mid-traffic with reads going on, accesses during it end in the two-cycle ERROR, the access in the first hclk cycle after rst_n rises ends in ERROR with no effect, every register at its reset value afterwards, no stale record, traffic works after; rst_n in the middle of a flush with the stream stalled and fails arriving: STATUS 0x2F before it, a STATUS read in the first hclk cycle after rst_n rises ends in ERROR, the first read served gives 0x10, FAILS and the partition counters 0, no record once the stream runs again, the next flush exact; hresetn alone in mid-traffic at six phases of a write in flight (old or new value, nothing else, ``INIT`` still set after each); review case 4: a write in the first hclk cycle after hresetn rises takes effect, and in the next cycles; hresetn alone in a flush with the stream stalled, a STATUS read in the first hclk cycle after it served with 0x2F, and the flush ends with every record taken once the stream runs; records exact across the hresetn pulses; ``INIT`` in the first hclk cycle after each reset: after rst_n alone a STATUS write ends with ERROR and the first read served gives 0x10, after hresetn alone a STATUS write of 0x20 and a read back to back give 0x10 and 0x30, and a read after a second hresetn pulse gives 0x30; review case 2: rst_n falls while an access waits, 8 phases, ERROR (OKAY only within 4 hclk cycles), then ERROR during the reset; B1: rst_n pulses of exactly four hclk periods falling 0.7 to 66 ns into a write (ERROR or OKAY, RADIUS 0 after), and the model's sequence (rst_n rises, hresetn two hclk periods later, a write in the first hclk cycle after hresetn meets a four-period rst_n pulse, 4 phases); a write whose address phase is the third hclk edge after the clk domain leaves reset ends with ERROR; synchronizer release at three phases of hclk against clk: a write of RADIUS and one of STATUS at the third hclk edge after the clk domain leaves reset end with ERROR and those at the fourth with OKAY (the STATUS write returning 0x10 and setting ``INIT``, which is 0 after the ERROR), and writes at the first to fourth hclk edge after hresetn rises all end at the edge that the synchronizers give for a write on a quiet bus four edges after the release edge, where a reference write made without a reset ends too; ``rst_n`` while the flush walks the stores, then 13 new records on one lane soon after the release, none dropped; ``hrdata`` 0 after ``hresetn`` alone, in idle cycles and in the wait states of the first read; register reads and writes with ``test_mode`` high, which the reset synchronizers' bypass must let through
 
 Clocks and the register crossing
 --------------------------------
@@ -657,9 +664,50 @@
 synchronizer stuck at 1) is caught by the release trials of ``resets``, where writes
 at the first three edges after ``hresetn`` end one edge early. Top mutant 15
 (``u_regs.drained`` stuck at 0) is caught by every run at its first flush, because
-STATUS never reads 0x10 again. For the partition the sign-off mutates the modules of
+STATUS bits 4:0 never read 0x10 again. The draw is the same as that of release 2.0
+and places no mutant in ``init_q``, so only the hand-made copies of the next section
+test the ``INIT`` cases. For the partition the sign-off mutates the modules of
 ``fce_cluster`` in all four instances. The survivors at both levels are argued below.
 
+``INIT`` cases against wrong RTL
+--------------------------------
+
+Each of these copies of ``rtl/fce_regs.sv`` was made outside the repository from the
+patched tree and run on this bench in Verilator, built as the sign-off builds it. It
+fails the runs named, and the last column gives the first error that they printed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 18 52
+
+   * - change to ``init_q``
+     - runs that fail
+     - first error
+   * - set by a write to word 0x000 (CTRL) or 0x002 (RADIUS)
+     - ``regs``, ``resets``
+     - ``regs``: bit 5 written next to STATUS: STATUS 00000030, 00000010 expected
+   * - no hold term, so it follows each write
+     - ``regs``, ``resets``
+     - ``regs``: INIT written with 1: STATUS 00000010, 00000030 expected
+   * - loaded with bit 5 on every STATUS write
+     - ``regs``
+     - ``regs``: STATUS written with 0 after INIT: STATUS 00000010, 00000030 expected
+   * - reset to 1
+     - all twelve
+     - STATUS 00000030 in the first read after a clk domain reset, 00000010 expected
+   * - never reset
+     - ``resets``
+     - ``resets``: STATUS 00000030 in the first read after a clk domain reset, 00000010 expected
+
+With reset value 1, the ten runs that never write ``INIT`` also fail at the end of
+their first flush, which shows the check that a driver of release 1.1 relies on::
+
+    BENCH FAIL workload: STATUS 00000030 at the end of a flush, 00000010 expected (clk cycle 5116, 38367300)
+
+The flop that is never reset starts at 0 in a two-state simulator, so only the
+``rst_n`` pulses of ``resets`` show it. From all ones and from the random start of
+seed 2, ``regs`` fails on it as well at its first read.
+
 ``DRAINED`` trials against wrong RTL
 ------------------------------------
 
@@ -1159,6 +1207,10 @@
 * The reference was written from the specification by reading it, and where the text
   was open, the wording added to the specification follows what the RTL did. A
   behaviour that the specification and the RTL share is not questioned by it.
+* ``INIT`` is written only in ``regs`` and ``resets``. The other ten runs never write
+  it, which is what keeps the 0x10 end of a flush checked, so only the flushes of
+  ``regs`` and the one across ``hresetn`` in ``resets`` end with ``INIT`` set. A copy
+  that loads bit 5 on every STATUS write fails ``regs`` alone.
 
 Latency check
 -------------
