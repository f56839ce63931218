// Clock gate around the kit's latch-based gating cell, held open by scan_en during shift

module fce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
