STATUS[4] DRAINED: spine queue, arbiter and drain report that no record is held, and the register file reads the bit at word 0x001.

diff --git a/rtl/fce.sv b/rtl/fce.sv
index 74a6b45..e216510 100644
--- a/rtl/fce.sv
+++ b/rtl/fce.sv
@@ -102,6 +102,7 @@ module fce (
     logic [9:0]        stats_index;
     logic [31:0]       stats_data;
     logic [3:0]        flush_busy;
+    logic              drained;
     logic [8:0]        fill_level;
 
     logic [3:0] evt_open;
@@ -127,6 +128,7 @@ module fce (
         .lane_select  (lane_select),
         .stats_clear  (stats_clear),
         .flush_busy   (flush_busy),
+        .drained      (drained),
         .stats_index  (stats_index),
         .stats_data   (stats_data)
     );
@@ -306,6 +308,8 @@ module fce (
     logic        drain_reserve;
     logic        write_valid;
     logic [63:0] write_data;
+    logic        queues_empty;
+    logic        drain_empty;
 
     fce_report_arbiter u_arbiter (
         .clk           (clk),
@@ -317,7 +321,8 @@ module fce (
         .drain_room    (drain_room),
         .drain_reserve (drain_reserve),
         .write_valid   (write_valid),
-        .write_data    (write_data)
+        .write_data    (write_data),
+        .queues_empty  (queues_empty)
     );
 
     fce_drain u_drain (
@@ -330,7 +335,12 @@ module fce (
         .rpt_valid     (rpt_valid),
         .rpt_data      (rpt_data),
         .rpt_ready     (rpt_ready),
-        .fill_level    (fill_level)
+        .fill_level    (fill_level),
+        .drain_empty   (drain_empty)
     );
 
+    // No record held from the spine queues to the report port. The term is combinational from flops,
+    // so a STATUS read never shows it older than the registered flush_busy beside it.
+    assign drained = queues_empty && drain_empty;
+
 endmodule
diff --git a/rtl/fce_drain.sv b/rtl/fce_drain.sv
index 8e95b33..81f95c0 100644
--- a/rtl/fce_drain.sv
+++ b/rtl/fce_drain.sv
@@ -2,7 +2,8 @@
 // Records are written through port B of two macros acting as a 256-entry FIFO and read back through
 // port A into a register at the macro pins. A four-entry FIFO of flops at the east edge feeds the
 // port; reads are issued from its registered count of held and in-flight records, which keeps one
-// report a cycle flowing over the two-cycle macro read.
+// report a cycle flowing over the two-cycle macro read. drain_empty is high when no record is held
+// from the write register to the port, taken from the two counts and the head's valid flop.
 module fce_drain (
     input  logic        clk,
     input  logic        rst_n,
@@ -18,7 +19,8 @@ module fce_drain (
     output logic [63:0] rpt_data,
     input  logic        rpt_ready,
 
-    output logic [8:0]  fill_level
+    output logic [8:0]  fill_level,
+    output logic        drain_empty
 );
 
     // Macro FIFO pointers and counts
@@ -178,4 +180,7 @@ module fce_drain (
     assign rpt_valid = head_valid_q;
     assign rpt_data  = head_q;
 
+    // Status
+    assign drain_empty = (reserved_q == 9'd0) && (out_count_q == 3'd0) && !head_valid_q;
+
 endmodule
diff --git a/rtl/fce_regs.sv b/rtl/fce_regs.sv
index 2f72fb5..66c90a0 100644
--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -28,6 +28,7 @@ module fce_regs (
 
     // Status and counters
     input  logic [3:0]       flush_busy,
+    input  logic             drained,
     output logic [9:0]       stats_index,
     input  logic [31:0]      stats_data
 );
@@ -154,7 +155,7 @@ module fce_regs (
         read_value = stats_data;
         case (index_q)
             10'h000: read_value = {31'd0, enable_q};
-            10'h001: read_value = {28'd0, busy_q};
+            10'h001: read_value = {27'd0, drained, busy_q};
             10'h002: read_value = {28'd0, radius_q};
             default: begin
                 for (int n = 0; n < 4; n++) begin
diff --git a/rtl/fce_report_arbiter.sv b/rtl/fce_report_arbiter.sv
index 49565ae..31d0aae 100644
--- a/rtl/fce_report_arbiter.sv
+++ b/rtl/fce_report_arbiter.sv
@@ -2,6 +2,8 @@
 // Each partition's reports enter its own three-entry queue. A round-robin grant for the next cycle is
 // chosen from the queues that will hold a record then, and only while the drain has room, so every
 // granted pop is certain. The granted head enters the write register that drives the drain macros.
+// queues_empty is high when no queue holds a record, and a popped record stays counted in its queue
+// until the edge that loads it into the write register.
 module fce_report_arbiter (
     input  logic            clk,
     input  logic            rst_n,
@@ -16,7 +18,10 @@ module fce_report_arbiter (
     input  logic            drain_room,
     output logic            drain_reserve,
     output logic            write_valid,
-    output logic [63:0]     write_data
+    output logic [63:0]     write_data,
+
+    // Status
+    output logic            queues_empty
 );
 
     logic [3:0]       pending;
@@ -24,6 +29,7 @@ module fce_report_arbiter (
     logic [3:0]       grant_q;
     logic [1:0]       last_q;
     logic [3:0][63:0] head_data;
+    logic [3:0]       queue_empty;
     logic             write_valid_next;
 
     // Spine queues
@@ -38,10 +44,13 @@ module fce_report_arbiter (
             .pending   (pending[p]),
             .pop_next  (grant_next[p]),
             .pop       (grant_q[p]),
-            .head_data (head_data[p])
+            .head_data (head_data[p]),
+            .empty     (queue_empty[p])
         );
     end
 
+    assign queues_empty = &queue_empty;
+
     // Round robin, starting after the last grant
     always_comb begin
         grant_next = 4'b0000;
diff --git a/rtl/fce_spine_queue.sv b/rtl/fce_spine_queue.sv
index 880bfb3..9be6295 100644
--- a/rtl/fce_spine_queue.sv
+++ b/rtl/fce_spine_queue.sv
@@ -3,7 +3,7 @@
 // every record launched under an earlier ready to fit. The partition registers ready and launches one
 // cycle later, so the ready values of the last two cycles each count as a record in flight. The pop
 // that the arbiter has already granted for the next cycle counts as space, which is what lets one
-// partition send a record every cycle.
+// partition send a record every cycle. empty covers the stored records only, not one on the input.
 module fce_spine_queue (
     input  logic        clk,
     input  logic        rst_n,
@@ -18,7 +18,10 @@ module fce_spine_queue (
     output logic        pending,
     input  logic        pop_next,
     input  logic        pop,
-    output logic [63:0] head_data
+    output logic [63:0] head_data,
+
+    // To the status register
+    output logic        empty
 );
 
     logic [1:0]  count_q;
@@ -61,6 +64,7 @@ module fce_spine_queue (
     end
 
     assign ready = ready_q;
+    assign empty = count_q == 2'd0;
 
     // Record storage, one clock gate per entry
     for (genvar i = 0; i < 3; i++) begin : g_entry
