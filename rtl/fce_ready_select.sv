// Select between the next states that a late input chooses, kept as a mux at the registers

module fce_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] chosen
);

  assign chosen = select ? when_high : when_low;

endmodule
