// Flips one bit of a stored record in a store macro when the bench asks, for the case +parity_fault
`timescale 1ns/1ps

module fce_parity_fault;

  int set;
  int column;

  // The macro model reads at the rising edge, so a flip at the falling edge is seen by the port A and
  // port B reads that the next rising edge takes.
  always @(negedge fce_tb.clk)
    if (fce_tb.parity_served != fce_tb.parity_requests) begin
      set = fce_tb.parity_set;
      column = fce_tb.parity_bit % 32;
      case ({fce_tb.parity_site[1:0], fce_tb.parity_way[0], fce_tb.parity_bit >= 32})
        4'b0000: fce_tb.dut.u_cluster0.u_store.u_way0_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0001: fce_tb.dut.u_cluster0.u_store.u_way0_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0010: fce_tb.dut.u_cluster0.u_store.u_way1_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0011: fce_tb.dut.u_cluster0.u_store.u_way1_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0100: fce_tb.dut.u_cluster1.u_store.u_way0_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0101: fce_tb.dut.u_cluster1.u_store.u_way0_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0110: fce_tb.dut.u_cluster1.u_store.u_way1_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b0111: fce_tb.dut.u_cluster1.u_store.u_way1_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1000: fce_tb.dut.u_cluster2.u_store.u_way0_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1001: fce_tb.dut.u_cluster2.u_store.u_way0_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1010: fce_tb.dut.u_cluster2.u_store.u_way1_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1011: fce_tb.dut.u_cluster2.u_store.u_way1_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1100: fce_tb.dut.u_cluster3.u_store.u_way0_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1101: fce_tb.dut.u_cluster3.u_store.u_way0_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1110: fce_tb.dut.u_cluster3.u_store.u_way1_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        4'b1111: fce_tb.dut.u_cluster3.u_store.u_way1_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[set][column] ^= 1'b1;
        default: ;
      endcase
      fce_tb.parity_cycle = fce_tb.clk_cycles;
      fce_tb.parity_served = fce_tb.parity_requests;
    end

endmodule

bind fce_tb fce_parity_fault u_parity_fault ();
