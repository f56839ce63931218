// Latency bench: cycles from a fail on the pins to the update of its record in partition 0
`timescale 1ns/1ps

module fce_latency_tb;

  localparam real DRIVE_DELAY = 1.0;
  localparam int WAIT_LIMIT = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [3:0] fail_valid = '0;
  logic [127:0] fail_data = '0;
  wire rpt_valid;
  wire [63:0] rpt_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [21:0] scan_out;

  fce dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail_valid(fail_valid),
    .fail_data(fail_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(22'b0),
    .scan_out(scan_out)
  );

  always #3.75 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 hclk = ~hclk;
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Partition 0 hot array and its open events
  wire [8*61-1:0] hot_boxes = dut.u_cluster0.u_hot.entry_box;
  wire [7:0] hot_valid = dut.u_cluster0.u_hot.entry_valid;
  int opens = 0;

  always @(negedge clk)
    if (dut.u_cluster0.evt_open === 1'b1)
      opens++;

  // Records leaving the block
  logic [63:0] records[$];

  always @(negedge clk)
    if (rpt_valid === 1'b1)
      records.push_back(rpt_data);

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int waits = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    @(posedge hclk);
    if (waits >= WAIT_LIMIT || hresp !== 1'b0) begin
      $display("LATENCY error: register write %h failed", addr);
      errors++;
    end
  endtask

  // Drive a fail on lane 0 for one cycle, starting just after the next rising edge
  task automatic fail_on_pins(logic [31:0] word);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b1;
    fail_data[31:0] = word;
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b0;
  endtask

  function automatic logic [31:0] word(int bank, int row, int col);
    return {bank[3:0], row[15:0], col[11:0]};
  endfunction

  // Rising edges from the one that takes the fail into L1 to the one that writes its record
  task automatic measure(logic [31:0] fail, output int edges);
    logic [8*61-1:0] boxes_before;
    logic [7:0] valid_before;
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b1;
    fail_data[31:0] = fail;
    @(negedge clk);
    boxes_before = hot_boxes;
    valid_before = hot_valid;
    edges = -1;
    for (int k = 1; k <= 12; k++) begin
      @(posedge clk);
      if (k == 1) begin
        #(DRIVE_DELAY);
        fail_valid[0] = 1'b0;
      end
      @(negedge clk);
      if (edges < 0 && (hot_boxes !== boxes_before || hot_valid !== valid_before))
        edges = k;
    end
  endtask

  function automatic logic [63:0] record(int bank, int row, int row_extent, int col, int col_extent, int count);
    logic [63:0] value;
    value[62:61] = 2'd0;
    value[60:57] = bank[3:0];
    value[56:41] = row[15:0];
    value[40:33] = row_extent[7:0];
    value[32:21] = col[11:0];
    value[20:13] = col_extent[7:0];
    value[12:0] = count[12:0];
    value[63] = ^value[62:0];
    return value;
  endfunction

  initial begin
    int edges;
    int opens_before;

    #31.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);
    reg_write(12'h008, 32'd2);
    reg_write(12'h000, 32'd1);
    repeat (10) @(posedge clk);

    // a new record, then an extend of a hot record
    measure(word(1, 1000, 100), edges);
    $display("LATENCY open %0d", edges);
    repeat (10) @(posedge clk);
    measure(word(1, 1002, 101), edges);
    $display("LATENCY update_cycles %0d", edges);
    repeat (10) @(posedge clk);

    // two fails of one new cluster on consecutive cycles: one open, one record of count 2
    opens_before = opens;
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b1;
    fail_data[31:0] = word(2, 3000, 500);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_data[31:0] = word(2, 3000, 500);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b0;
    repeat (12) @(posedge clk);
    $display("LATENCY back_to_back_opens %0d", opens - opens_before);

    // an extend that the next fail depends on: the second lies within the radius only of the
    // box that the first one grows
    opens_before = opens;
    fail_on_pins(word(3, 6000, 700));
    repeat (10) @(posedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b1;
    fail_data[31:0] = word(3, 6000, 702);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_data[31:0] = word(3, 6000, 704);
    @(posedge clk);
    #(DRIVE_DELAY);
    fail_valid[0] = 1'b0;
    repeat (12) @(posedge clk);
    $display("LATENCY dependent_opens %0d", opens - opens_before);

    // flush and read the records back
    reg_write(12'h000, 32'd3);
    repeat (400) @(posedge clk);
    begin
      logic [63:0] expected[$];
      expected.push_back(record(1, 1000, 2, 100, 1, 2));
      expected.push_back(record(2, 3000, 0, 500, 0, 2));
      expected.push_back(record(3, 6000, 0, 700, 4, 3));
      foreach (expected[i]) begin
        int found;
        found = 0;
        foreach (records[j])
          if (records[j] === expected[i])
            found++;
        if (found != 1) begin
          $display("LATENCY error: record %h seen %0d times", expected[i], found);
          errors++;
        end
      end
      if (records.size() != expected.size()) begin
        $display("LATENCY error: %0d records, %0d expected", records.size(), expected.size());
        foreach (records[j])
          $display("LATENCY record %h", records[j]);
        errors++;
      end
    end
    $display("LATENCY errors %0d", errors);
    $finish;
  end

endmodule
