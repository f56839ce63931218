// Partition input register (C1), configuration registers and the store read address

module fce_cluster_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fail_valid,
  input  logic [31:0] fail_data,
  input  logic [3:0]  cfg_radius,
  input  logic        cfg_enable,
  input  logic        cfg_flush,
  input  logic [1:0]  cfg_site,
  input  logic        flush_busy,

  output logic        a_en,
  output logic [7:0]  a_addr,
  output logic        c1_valid,
  output logic        c1_drop,
  output logic [31:0] c1_fail,
  output logic [3:0]  radius,
  output logic [1:0]  site,
  output logic        flush_request
);

  // Configuration, clocked only when a value changes

  logic config_clk;
  logic config_change;
  logic enable;

  assign config_change = (cfg_radius != radius) || (cfg_enable != enable) || (cfg_site != site);

  fce_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_change),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      radius <= '0;
      enable <= 1'b0;
      site <= '0;
    end else begin
      radius <= cfg_radius;
      enable <= cfg_enable;
      site <= cfg_site;
    end
  end

  // Set index of the fail on the pins goes straight to port A, captured by the macros with C1
  assign a_addr = fail_data[27:20] ^ {fail_data[11:8], fail_data[31:28]};
  assign a_en = enable;

  // C1: fails arriving during a flush travel on as drop tokens. A FLUSH pulse that reaches the
  // partition while flush_busy is high is ignored, the last busy cycle included, so that it never
  // starts a new flush in the cycle after the old one ends.

  logic accept;
  logic flushing;

  assign accept = fail_valid && enable;
  assign flushing = flush_request || flush_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_drop <= 1'b0;
      c1_fail <= '0;
      flush_request <= 1'b0;
    end else begin
      c1_valid <= accept && !flushing;
      c1_drop <= accept && flushing;
      c1_fail <= fail_data;
      flush_request <= cfg_flush && !flush_busy;
    end
  end

endmodule
