--- a/rtl/fce_regs.sv
+++ b/rtl/fce_regs.sv
@@ -83,6 +83,7 @@
     logic       enable_q;
     logic       flush_q;
     logic       clear_q;
+    logic       init_q;
     logic [3:0] radius_q;
     logic [3:0] busy_q;
 
@@ -91,11 +92,13 @@
             enable_q <= 1'b0;
             flush_q  <= 1'b0;
             clear_q  <= 1'b0;
+            init_q   <= 1'b0;
             radius_q <= 4'd0;
             busy_q   <= 4'd0;
         end else begin
             flush_q <= write_access && index_q == 10'h000 && host_wdata[1];
             clear_q <= write_access && index_q == 10'h000 && host_wdata[2];
+            init_q  <= init_q | (write_access && index_q == 10'h001 && host_wdata[5]);
             busy_q  <= flush_busy;
             if (write_access && index_q == 10'h000) begin
                 enable_q <= host_wdata[0];
@@ -155,7 +158,7 @@
         read_value = stats_data;
         case (index_q)
             10'h000: read_value = {31'd0, enable_q};
-            10'h001: read_value = {27'd0, drained, busy_q};
+            10'h001: read_value = {26'd0, init_q, drained, busy_q};
             10'h002: read_value = {28'd0, radius_q};
             default: begin
                 for (int n = 0; n < 4; n++) begin
