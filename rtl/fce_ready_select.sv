// Select between the next states that a late input chooses, one kit mux a bit at the registers.
// The input reaches only the muxes' select pins, in one polarity, so its fan-out is a plain
// buffer tree.

module fce_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] chosen
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_mux2_2 u_cell (
      .A0 (when_low[i]),
      .A1 (when_high[i]),
      .S  (select),
      .X  (chosen[i])
    );
  end

endmodule
