# Placed partition netlist with one more scan flop, extra_capture_flop, whose output nothing reads
/^endmodule/i\
 wire extra_capture_q;\
 sg13g2_sdfrbpq_1 extra_capture_flop (.CLK(clk), .D(fail_valid), .RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en), .Q(extra_capture_q));
