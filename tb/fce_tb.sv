// Self-checking top-level testbench, checked at the ports against fce_model_pkg
`timescale 1ns/1ps

module fce_tb;

  import fce_model_pkg::*;
  import fce_ref_pkg::*;

  localparam int AHB_WAIT_LIMIT = 200;

  // The bench moves its inputs this long after a clock edge. Driving at the edge itself races
  // with flops behind clock gates, which some simulators clock a step later than the rest.
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // clocks and resets
  real clk_period_ns = 7.5;
  real hclk_period_ns = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // fail lanes and report stream
  logic [3:0] fail_valid = '0;
  logic [127:0] fail_data = '0;
  logic rpt_ready = 1'b1;
  wire rpt_valid;
  wire [63:0] rpt_data;

  // register port
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready_hold = 1'b0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  // Test code runs in a class, and one simulator neither re-evaluates continuous assignments nor
  // wakes a plain @(signal) process after a class writes a module variable. Tests therefore write
  // these requests, and edge-triggered processes move them onto the pins.
  logic rst_n_request = 1'b1;
  logic hresetn_request = 1'b1;
  logic rpt_ready_request = 1'b1;
  logic [10:0] sideband_request = {3'b010, 3'b000, 4'b0011, 1'b0};
  logic sideband_strobe = 1'b0;

  // A reset pin never moves at the instant of a clock edge, where a flop's release or the bench's
  // own sampling would race it; it moves 1 ps later instead.
  always @(posedge rst_n_request or negedge rst_n_request) begin
    while (on_clk_edge(now_ps()) || on_hclk_edge(now_ps()))
      #0.001;
    rst_n = rst_n_request;
  end

  always @(posedge hresetn_request or negedge hresetn_request) begin
    while (on_clk_edge(now_ps()) || on_hclk_edge(now_ps()))
      #0.001;
    hresetn = hresetn_request;
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    rpt_ready = rpt_ready_request;
  end

  always @(posedge sideband_strobe or negedge sideband_strobe)
    {hsize, hburst, hprot, hmastlock} = sideband_request;

  // pins as the next rising edge of hclk takes them
  logic sample_hready = 1'b1;
  logic sample_hresp;
  logic [31:0] sample_hrdata;

  // Bus ready as an AHB-Lite decoder makes it: our hreadyout while our slave owns the data phase,
  // else the default slave's, which is always ready. The resets test runs the bus as a system with
  // this one slave and no decoder, where hready is our own hreadyout all the time.
  logic single_slave = 1'b0;
  logic data_phase_ours = 1'b0;

  always @(posedge hclk or negedge hresetn)
    if (hresetn !== 1'b1)
      data_phase_ours <= 1'b0;
    else if (sample_hready === 1'b1)
      data_phase_ours <= hsel;

  assign hready = hready_hold ? 1'b0 : (single_slave || data_phase_ours) ? hreadyout : 1'b1;

  fce dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail_valid(fail_valid),
    .fail_data(fail_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // bookkeeping

  fce_model model;
  string test_name = "";
  int errors = 0;
  longint unsigned clk_cycles = 0;
  longint unsigned hclk_cycles = 0;
  int watchdog_cycles = 200000;
  bit [31:0] random_state = 32'h1234_5678;

  initial model = new();

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, text, clk_cycles, $realtime);
  endfunction

  function automatic void note(string text);
    $display("%s: %s", test_name, text);
  endfunction

  // xorshift, so that every simulator draws the same sequence
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // clocks, in whole picoseconds
  typedef longint unsigned edge_t;
  longint clk_half_ps = 3750;
  longint hclk_period_ps = 10000;
  localparam longint HCLK_START_PS = 1300;

  // $realtime goes into a variable first, since one simulator scales it wrongly inside an expression
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // rising clk edge number index, 0 the first
  function automatic longint clk_edge_ps(longint unsigned index);
    return (2 * longint'(index) + 1) * clk_half_ps;
  endfunction

  function automatic bit on_clk_edge(longint at);
    return at > 0 && at % clk_half_ps == 0;
  endfunction

  function automatic bit on_clk_rise(longint at);
    return at >= clk_half_ps && (at - clk_half_ps) % (2 * clk_half_ps) == 0;
  endfunction

  // An hclk edge that would fall at the very instant of a clk edge comes 1 ps later. Zero-delay
  // simulation has no order between a flop that launches at such an instant and one that samples,
  // and a netlist's clock buffers would decide it by delta cycles.
  function automatic longint hclk_edge_ps(longint unsigned index);
    longint at = HCLK_START_PS + hclk_period_ps / 2 + longint'(index) * hclk_period_ps;
    return on_clk_edge(at) ? at + 1 : at;
  endfunction

  function automatic longint hclk_fall_ps(longint unsigned index);
    longint at = HCLK_START_PS + hclk_period_ps / 2 + longint'(index) * hclk_period_ps + hclk_period_ps / 2;
    return on_clk_edge(at) ? at + 1 : at;
  endfunction

  // first rising edge of each clock after a time
  function automatic longint unsigned clk_rise_after(longint at);
    if (at < clk_half_ps)
      return 0;
    return edge_t'((at - clk_half_ps) / (2 * clk_half_ps) + 1);
  endfunction

  function automatic longint unsigned hclk_rise_after(longint at);
    longint first = HCLK_START_PS + hclk_period_ps / 2;
    longint unsigned index = at < first ? 0 : edge_t'((at - first) / hclk_period_ps);
    while (hclk_edge_ps(index) <= at)
      index++;
    return index;
  endfunction

  function automatic bit on_hclk_edge(longint at);
    longint unsigned first = hclk_rise_after(at - 2 * hclk_period_ps);
    for (edge_t index = first; index < first + 3; index++)
      if (hclk_edge_ps(index) == at || hclk_fall_ps(index) == at)
        return 1;
    return 0;
  endfunction

  task automatic wait_until_ps(longint at);
    #(real'(at - now_ps()) / 1000.0);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    clk_half_ps = longint'(clk_period_ns * 500.0);
    hclk_period_ps = longint'(hclk_period_ns * 1000.0);
    fork
      forever begin
        #(real'(clk_half_ps) / 1000.0);
        clk = ~clk;
      end
      for (edge_t index = 0; ; index++) begin
        wait_until_ps(hclk_edge_ps(index));
        hclk = 1'b1;
        wait_until_ps(hclk_fall_ps(index));
        hclk = 1'b0;
      end
    join
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (clk_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk cycles", clk_cycles));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  always @(posedge hclk) begin
    if (now_ps() != hclk_edge_ps(hclk_cycles))
      fail($sformatf("hclk edge %0d at %0d ps, planned at %0d ps", hclk_cycles, now_ps(), hclk_edge_ps(hclk_cycles)));
    hclk_cycles <= hclk_cycles + 1;
  end

  always @(posedge clk) begin
    if (now_ps() != clk_edge_ps(clk_cycles))
      fail($sformatf("clk edge %0d at %0d ps, planned at %0d ps", clk_cycles, now_ps(), clk_edge_ps(clk_cycles)));
  end

  // ---------------------------------------------------------------------------------------------
  // fail lanes: one queue of pin values per lane, one entry a clk cycle

  typedef struct {
    bit valid;
    logic [31:0] raw;
  } lane_slot_t;

  lane_slot_t lane_queue[LANES][$];

  // The model takes the values that the pins hold at this edge, before the bench moves them
  always @(posedge clk) begin
    lane_slot_t slots[LANES];
    if (model != null)
      model.step(rst_n !== 1'b1, fail_valid, fail_data);
    for (int lane = 0; lane < LANES; lane++) begin
      slots[lane].valid = 1'b0;
      slots[lane].raw = random32();
      if (lane_queue[lane].size() > 0) begin
        slots[lane] = lane_queue[lane].pop_front();
        if (!slots[lane].valid)
          slots[lane].raw = random32();
      end
    end
    #(DRIVE_DELAY);
    for (int lane = 0; lane < LANES; lane++) begin
      fail_valid[lane] = slots[lane].valid;
      fail_data[32*lane +: 32] = slots[lane].raw;
    end
  end

  function automatic void push_fail(int lane, logic [31:0] word);
    lane_slot_t slot;
    slot.valid = 1'b1;
    slot.raw = model.scramble(lane, word);
    lane_queue[lane].push_back(slot);
  endfunction

  function automatic void push_raw(int lane, logic [31:0] raw);
    lane_slot_t slot;
    slot.valid = 1'b1;
    slot.raw = raw;
    lane_queue[lane].push_back(slot);
  endfunction

  function automatic void push_idle(int lane, int cycles);
    lane_slot_t slot;
    slot.valid = 1'b0;
    slot.raw = '0;
    repeat (cycles)
      lane_queue[lane].push_back(slot);
  endfunction

  // The same fail or gap on every lane, so that all four partitions run the same sequence
  function automatic void push_all(logic [31:0] word);
    for (int lane = 0; lane < LANES; lane++)
      push_fail(lane, word);
  endfunction

  function automatic void idle_all(int cycles);
    for (int lane = 0; lane < LANES; lane++)
      push_idle(lane, cycles);
  endfunction

  task automatic lanes_drain();
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0)
      @(posedge clk);
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic set_ready(bit ready);
    @(posedge clk);
    rpt_ready_request = ready;
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // report stream monitor
  //
  // Every monitor samples at the falling edge, where the pins hold what the next rising edge takes.
  // A process that resumes on a rising edge may run before or after the design's flops update, and
  // simulators differ in that order.

  bit stream_judged = 0;
  bit stream_held = 0;
  logic [63:0] stream_held_data;
  int records_taken = 0;
  longint unsigned last_taken_cycle = 0;
  longint unsigned site_taken_cycle[LANES];

  // Sites in the order the port gave them, for the round-robin checks
  int port_sites[$];
  int last_port_site = -1;

  // Store bit flips for the parity case, served at a falling clk edge by a module that
  // scripts/check_parity binds in, which notes the cycle of the flip. The monitor then takes the
  // one record with bad parity that the case expects, once.
  int parity_site;
  int parity_way;
  int parity_set;
  int parity_bit;
  int parity_requests = 0;
  int parity_served = 0;
  longint unsigned parity_cycle = 0;
  bit parity_expected = 0;
  logic [63:0] parity_record;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      stream_held = 0;
      last_port_site = -1;
      if (stream_judged && rpt_valid !== 1'b0)
        fail("rpt_valid not low while rst_n is low");
    end else if (stream_judged) begin
      if ($isunknown(rpt_valid))
        fail("rpt_valid unknown");
      else if (stream_held && (rpt_valid !== 1'b1 || rpt_data !== stream_held_data))
        fail($sformatf("record withdrawn or changed before it was taken (held %h, now valid %b data %h)",
                       stream_held_data, rpt_valid, rpt_data));
      stream_held = 0;
      if (rpt_valid === 1'b1) begin
        if (rpt_ready === 1'b1) begin
          string fault;
          fault = record_fault(rpt_data);
          if (parity_expected && rpt_data === parity_record) begin
            parity_expected = 0;
            fault = "";
          end
          if (fault != "")
            fail($sformatf("record %h: %s", rpt_data, fault));
          else
            model.take_record(rpt_data);
          records_taken++;
          last_taken_cycle = clk_cycles;
          site_taken_cycle[rpt_data[62:61]] = clk_cycles;
          port_sites.push_back(int'(rpt_data[62:61]));
          last_port_site = int'(rpt_data[62:61]);
        end else begin
          stream_held = 1;
          stream_held_data = rpt_data;
        end
      end
    end
  end

  // clk cycles in which lane 0 carries a fail, while a test logs them
  bit fail_log_on = 0;
  longint unsigned fail_log[$];

  always @(negedge clk)
    if (fail_log_on && fail_valid[0] === 1'b1)
      fail_log.push_back(clk_cycles);

  // ---------------------------------------------------------------------------------------------
  // AHB protocol monitor: response shapes and a bound on wait states

  bit ahb_judged = 0;
  int ahb_phase = 0;          // 0 none, 1 transfer in its data phase, 2 idle or busy data phase
  int ahb_waits = 0;
  int ahb_waits_most = 0;
  bit ahb_error_first = 0;
  int ahb_reset_edges = 0;

  // Wait states of a transfer at most, from the clock periods and the synchronizers. A transfer
  // right behind another waits for the old handshake to return (three clk edges, two hclk edges
  // and one to start), then for its own request (four clk edges) and acknowledge (four hclk
  // edges). One that waits out the bridge's own reset starts five hclk edges after hresetn.
  function automatic int ahb_wait_bound();
    longint clk_ps = 2 * clk_half_ps;
    int behind = int'((7 * clk_ps + hclk_period_ps - 1) / hclk_period_ps) + 5;
    int after_reset = int'((4 * clk_ps + hclk_period_ps - 1) / hclk_period_ps) + 9;
    return behind > after_reset ? behind : after_reset;
  endfunction


  // Outputs are judged at the falling edge. The address phase is taken at the rising edge, where
  // the bench's own signals are steady, with hready as the falling edge saw it.
  bit ahb_phase_ends = 0;

  always @(negedge hclk) begin
    sample_hready = hready;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
    if (hresetn !== 1'b1) begin
      ahb_phase = 0;
      ahb_waits = 0;
      ahb_error_first = 0;
      ahb_phase_ends = 0;
      ahb_reset_edges++;
      if (ahb_judged && ahb_reset_edges > 1 && !(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === '0))
        fail($sformatf("AHB outputs hreadyout %b hresp %b hrdata %h while hresetn is low", hreadyout, hresp,
                       hrdata));
    end else if (ahb_judged) begin
      ahb_reset_edges = 0;
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
      if (ahb_phase != 0) begin
        if (ahb_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response not completed in its second cycle");
        if (hresp === 1'b1 && hreadyout === 1'b1 && !ahb_error_first)
          fail("ERROR response without its first cycle");
        if (ahb_phase == 2 && !(hreadyout === 1'b1 && hresp === 1'b0))
          fail("IDLE or BUSY transfer not given a zero-wait OKAY");
        if (hreadyout === 1'b1) begin
          ahb_phase_ends = 1;
        end else begin
          ahb_error_first = hresp === 1'b1;
          ahb_waits++;
          if (ahb_waits > ahb_waits_most)
            ahb_waits_most = ahb_waits;
          if (ahb_waits == ahb_wait_bound() + 1)
            fail($sformatf("AHB transfer not completed after %0d wait states, %0d at most at these clocks",
                           ahb_waits, ahb_wait_bound()));
        end
      end else if (hresp === 1'b1) begin
        fail("hresp high outside a data phase");
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && ahb_judged) begin
      if (ahb_phase_ends) begin
        ahb_phase = 0;
        ahb_waits = 0;
        ahb_error_first = 0;
        ahb_phase_ends = 0;
      end
      if (sample_hready === 1'b1 && hsel === 1'b1) begin
        if (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ)
          ahb_phase = 1;
        else
          ahb_phase = 2;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // the register crossing, replayed over the whole run

  // Bus pins at every rising hclk edge, the slave's answer at every falling edge and each move of
  // a reset pin or test_mode, so that the crossing can be replayed at the end of the run
  typedef struct {
    longint unsigned index;
    bit take;
    bit ready;
  } bus_rise_t;

  typedef struct {
    longint unsigned index;
    bit ready;
    bit error;
    bit judged;
  } bus_fall_t;

  typedef struct {
    longint at;
    int pin;
    bit value;
  } pin_move_t;

  localparam int PIN_RST_N = 0;
  localparam int PIN_HRESETN = 1;
  localparam int PIN_TEST_MODE = 2;

  bus_rise_t bus_rises[$];
  bus_fall_t bus_falls[$];
  pin_move_t pin_moves[$];

  always @(posedge hclk) begin
    bus_rise_t rise;
    rise.index = hclk_cycles;
    rise.take = hsel === 1'b1 && htrans[1] === 1'b1;
    rise.ready = hready === 1'b1;
    bus_rises.push_back(rise);
  end

  always @(negedge hclk) begin
    bus_fall_t fall;
    fall.index = hclk_cycles - 1;
    fall.ready = hreadyout === 1'b1;
    fall.error = hresp === 1'b1;
    fall.judged = ahb_judged && hclk_cycles > 0;
    bus_falls.push_back(fall);
  end

  function automatic void pin_moved(int pin, logic value);
    pin_move_t move;
    move.at = now_ps();
    move.pin = pin;
    move.value = value === 1'b1;
    pin_moves.push_back(move);
  endfunction

  always @(rst_n)
    pin_moved(PIN_RST_N, rst_n);

  always @(hresetn)
    pin_moved(PIN_HRESETN, hresetn);

  always @(test_mode)
    pin_moved(PIN_TEST_MODE, test_mode);

  // The bridge and the clk side of the handshake as the specification describes them, stepped over
  // the recorded edges in time order. It gives the access cycle of every transfer and the
  // slave's answer in every hclk cycle.
  class bridge_crossing;
    typedef enum {IDLE, REQUEST, DONE, ERROR_FIRST, ERROR_SECOND} state_t;

    bit rst_n;
    bit hresetn;
    bit test_mode;

    // clk side: reset synchronizer, request synchronizer, access and acknowledge
    bit clk_reset1;
    bit clk_reset2;
    bit request1;
    bit request2;
    bit access;
    bit ack;

    // hclk side: reset synchronizer, the clk domain's reset flag and its synchronizer, the
    // acknowledge synchronizer, reset entry, address phase and transfer state
    bit bus_reset1;
    bit bus_reset2;
    bit flag1;
    bit flag2;
    bit live1;
    bit live2;
    bit ack1;
    bit ack2;
    bit entered;
    bit entered_last;
    bit phase_valid;
    longint unsigned phase_edge;
    state_t state;
    bit request;
    longint unsigned request_edge;

    longint unsigned access_of[longint unsigned];
    string faults[$];
    int compared;

    // Phase of each request against clk and of each acknowledge against hclk, in sixteenths of
    // a period
    int request_phases[16];
    int ack_phases[16];
    longint ack_rise_ps;

    function new();
      rst_n = 0;
      hresetn = 0;
      test_mode = 0;
      entered_last = 0;
      phase_edge = 0;
      request_edge = 0;
      hold_resets();
    endfunction

    function bit clk_released();
      return test_mode ? rst_n : clk_reset2;
    endfunction

    function bit bus_released();
      return test_mode ? hresetn : bus_reset2;
    endfunction

    // asynchronous reset of every flop whose reset is low
    function void hold_resets();
      if (!rst_n) begin
        clk_reset1 = 0;
        clk_reset2 = 0;
      end
      if (!clk_released()) begin
        request1 = 0;
        request2 = 0;
        access = 0;
        ack = 0;
        flag1 = 0;
        flag2 = 0;
      end
      if (!hresetn) begin
        bus_reset1 = 0;
        bus_reset2 = 0;
        phase_valid = 0;
      end
      if (!bus_released()) begin
        live1 = 0;
        live2 = 0;
        ack1 = 1;
        ack2 = 1;
        entered = 0;
        state = IDLE;
        request = 0;
      end
    endfunction

    function void pin_move(int pin, bit value);
      case (pin)
        PIN_RST_N: rst_n = value;
        PIN_HRESETN: hresetn = value;
        default: test_mode = value;
      endcase
      hold_resets();
    endfunction

    // A flop whose reset is low just before an edge keeps its reset value at that edge
    function void clk_rise(longint unsigned index);
      bit released = clk_released();
      bit capture = request2 && !access && !ack;
      bit next_ack = access || (ack && request2);
      if (rst_n) begin
        clk_reset2 = clk_reset1;
        clk_reset1 = 1;
      end
      if (released) begin
        if (next_ack && !ack)
          ack_rise_ps = clk_edge_ps(index);
        ack = next_ack;
        access = capture;
        request2 = request1;
        request1 = request;
        if (capture)
          access_of[request_edge] = index + 1;
      end
    endfunction

    function void hclk_rise(longint unsigned index, bit take, bit ready);
      bit released = bus_released();
      bit flag_released = clk_released();
      bit reset_entry = entered_last && !entered;
      bit clk_live = live2;
      bit ack_sync = ack2;
      bit start = state == IDLE && phase_valid && !ack_sync && clk_live;
      bit was_valid = phase_valid;
      longint unsigned was_edge = phase_edge;
      bit old_flag2 = flag2;
      bit old_ack1 = ack1;
      bit old_live1 = live1;

      entered_last = entered;
      if (hresetn) begin
        if (ready || reset_entry) begin
          phase_valid = take && ready;
          phase_edge = index;
        end
        bus_reset2 = bus_reset1;
        bus_reset1 = 1;
      end
      if (flag_released) begin
        flag2 = flag1;
        flag1 = 1;
      end
      if (released) begin
        live2 = old_live1;
        live1 = old_flag2;
        ack2 = old_ack1;
        ack1 = ack;
        entered = 1;
        if (ack && !old_ack1)
          ack_phases[int'((hclk_edge_ps(index) - ack_rise_ps) * 16 / hclk_period_ps) % 16]++;
        case (state)
          IDLE:
            if (start) begin
              longint at = hclk_edge_ps(index);
              request_phases[int'((at - clk_edge_ps(clk_rise_after(at) - 1)) * 8 / clk_half_ps) % 16]++;
              request = 1;
              request_edge = was_edge;
              state = REQUEST;
            end else if (was_valid && !ack_sync && !clk_live) begin
              state = ERROR_FIRST;
            end
          REQUEST:
            if (ack_sync) begin
              request = 0;
              state = DONE;
            end else if (!clk_live) begin
              request = 0;
              state = ERROR_FIRST;
            end
          ERROR_FIRST:
            state = ERROR_SECOND;
          default:
            state = IDLE;
        endcase
      end
    endfunction

    function bit ready_out();
      bit finish = state == DONE || state == ERROR_SECOND;
      return !(phase_valid && !(entered_last && !entered) && !finish);
    endfunction

    function bit error_out();
      return state == ERROR_FIRST || state == ERROR_SECOND;
    endfunction
  endclass

  bridge_crossing crossing;

  // Replays the crossing up to now and compares the slave's answer in every judged hclk cycle
  function automatic void replay_crossing();
    longint last = now_ps();
    longint unsigned clk_index = 0;
    int rise_index = 0;
    int fall_index = 0;
    int move_index = 0;
    crossing = new();
    forever begin
      longint clk_at = clk_edge_ps(clk_index);
      longint rise_at = rise_index < bus_rises.size() ? hclk_edge_ps(bus_rises[rise_index].index) : last + 1;
      longint fall_at = fall_index < bus_falls.size() ? hclk_fall_ps(bus_falls[fall_index].index) : last + 1;
      longint move_at = move_index < pin_moves.size() ? pin_moves[move_index].at : last + 1;
      longint first = clk_at;
      if (rise_at < first)
        first = rise_at;
      if (fall_at < first)
        first = fall_at;
      if (move_at < first)
        first = move_at;
      if (first > last)
        break;
      if (move_at == first) begin
        if (pin_moves[move_index].pin != PIN_TEST_MODE && (move_at == clk_at || move_at == rise_at || move_at == fall_at))
          crossing.faults.push_back($sformatf("a reset pin moved at a clock edge, %0d ps", move_at));
        crossing.pin_move(pin_moves[move_index].pin, pin_moves[move_index].value);
        move_index++;
      end else if (clk_at == first) begin
        if (clk_at == rise_at)
          crossing.faults.push_back($sformatf("hclk and clk rise together at %0d ps", clk_at));
        crossing.clk_rise(clk_index);
        clk_index++;
      end else if (rise_at == first) begin
        crossing.hclk_rise(bus_rises[rise_index].index, bus_rises[rise_index].take, bus_rises[rise_index].ready);
        rise_index++;
      end else begin
        bus_fall_t fall = bus_falls[fall_index];
        if (fall.judged) begin
          crossing.compared++;
          if (fall.ready != crossing.ready_out() || fall.error != crossing.error_out())
            crossing.faults.push_back($sformatf("hclk cycle %0d: hreadyout %b hresp %b, the crossing gives %b %b",
                                                fall.index, fall.ready, fall.error, crossing.ready_out(),
                                                crossing.error_out()));
        end
        fall_index++;
      end
    end
  endfunction

  // clk cycle of the access that a transfer on a quiet bus makes when its address phase is taken at
  // hclk edge address_edge. The request rises at the next edge, two clk flops synchronize it, the
  // word index is copied in the following cycle, and the access comes in the cycle after that.
  function automatic longint unsigned quiet_access_cycle(longint unsigned address_edge);
    return clk_rise_after(hclk_edge_ps(address_edge + 1)) + 3;
  endfunction

  // hclk edge that ends that transfer. The acknowledge rises at the end of the access cycle, two
  // hclk flops synchronize it, and the bridge answers OKAY in the cycle after.
  function automatic longint unsigned quiet_end_edge(longint unsigned address_edge);
    return hclk_rise_after(clk_edge_ps(quiet_access_cycle(address_edge))) + 3;
  endfunction

  // report stream trace for debugging, +rpt_trace
  bit rpt_trace = 0;
  initial rpt_trace = $test$plusargs("rpt_trace");

  always @(negedge clk)
    if (rpt_trace && (rpt_valid !== 1'b0 || rpt_ready !== 1'b1))
      $display("%0t clk %0d rpt valid %b ready %b data %h", $realtime, clk_cycles, rpt_valid, rpt_ready, rpt_data);

  // bus trace for debugging, +ahb_trace
  bit ahb_trace = 0;
  initial ahb_trace = $test$plusargs("ahb_trace");

  always @(negedge hclk)
    if (ahb_trace)
      $display("%0t hclk sel %b addr %h trans %b write %b wdata %h | ready %b readyout %b resp %b rdata %h",
               $realtime, hsel, haddr, htrans, hwrite, hwdata, hready, hreadyout, hresp, hrdata);

  // ---------------------------------------------------------------------------------------------
  // AHB master

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [1:0] trans;
    bit select;
    bit hold_ready;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    int waits;
    longint unsigned end_cycle;
    longint unsigned address_cycle;
    longint unsigned address_edge;
    bit makes_access;
    bit quiet;
    longint unsigned end_clk_cycle;
  } ahb_response_t;

  typedef ahb_request_t ahb_request_list_t[$];
  typedef ahb_response_t ahb_response_list_t[$];

  function automatic ahb_request_t ahb_request(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.trans = HTRANS_NONSEQ;
    request.select = 1'b1;
    return request;
  endfunction

  // Transfers back to back, each address phase in the data phase of the one before. With now set,
  // the first address phase goes on the bus at once instead of after the next edge. One master
  // process serves every test, which keeps the code that each call site inlines small.
  typedef struct {
    ahb_request_list_t requests;
    bit now;
  } ahb_job_t;

  ahb_job_t ahb_jobs[$];
  ahb_response_list_t ahb_result;
  longint unsigned ahb_last_end = 0;
  longint unsigned reset_hclk = 0;   // hclk cycle of the last edge of either reset
  int ahb_jobs_posted = 0;
  int ahb_jobs_done = 0;

  initial begin
    forever begin
      ahb_job_t job;
      ahb_response_list_t responses;
      wait (ahb_jobs.size() > 0);
      job = ahb_jobs.pop_front();
      ahb_master(job.requests, responses, job.now);
      ahb_result = responses;
      ahb_jobs_done++;
    end
  end

  task automatic ahb_master(input ahb_request_list_t requests, output ahb_response_list_t responses,
                         input bit now = 0);
    int count = requests.size();
    int issued = 0;
    int address_index = -1;
    int data_index = -1;
    int waits = 0;
    responses = {};
    for (int i = 0; i < count; i++) begin
      ahb_response_t empty;
      empty.done = 0;
      empty.error = 0;
      empty.rdata = '0;
      empty.waits = 0;
      empty.end_cycle = 0;
      empty.address_cycle = 0;
      empty.address_edge = 0;
      empty.makes_access = 0;
      empty.quiet = 0;
      empty.end_clk_cycle = 0;
      responses.push_back(empty);
    end
    if (count == 0)
      return;
    if (requests[0].hold_ready) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      hready_hold = 1'b1;
      hsel = 1'b1;
      haddr = requests[0].addr;
      htrans = requests[0].trans;
      hwrite = requests[0].write;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hready_hold = 1'b0;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      return;
    end
    if (now) begin
      hsel = requests[0].select;
      haddr = requests[0].addr;
      htrans = requests[0].trans;
      hwrite = requests[0].write;
    end else begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      hsel = requests[0].select;
      haddr = requests[0].addr;
      htrans = requests[0].trans;
      hwrite = requests[0].write;
    end
    address_index = 0;
    issued = 1;
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        return;
      end
      if (sample_hready === 1'b1) begin
        if (address_index >= 0)
          responses[address_index].quiet = data_index < 0 && hclk_cycles >= ahb_last_end + 8 &&
                                            hclk_cycles >= reset_hclk + 20;
        if (data_index >= 0) begin
          responses[data_index].done = 1;
          responses[data_index].error = sample_hresp === 1'b1;
          responses[data_index].rdata = sample_hrdata;
          responses[data_index].waits = waits;
          responses[data_index].end_cycle = hclk_cycles;
          responses[data_index].end_clk_cycle = clk_cycles;
          ahb_last_end = hclk_cycles;
          log_transfer(requests[data_index].write, requests[data_index].addr, requests[data_index].wdata,
                       responses[data_index]);
        end
        waits = 0;
        if (address_index >= 0) begin
          responses[address_index].address_cycle = clk_cycles;
          responses[address_index].address_edge = hclk_cycles;
          responses[address_index].makes_access = requests[address_index].select && requests[address_index].trans[1];
        end
        data_index = address_index;
        #(DRIVE_DELAY);
        if (data_index >= 0)
          hwdata = requests[data_index].wdata;
        if (issued < count) begin
          hsel = requests[issued].select;
          haddr = requests[issued].addr;
          htrans = requests[issued].trans;
          hwrite = requests[issued].write;
          address_index = issued;
          issued++;
        end else begin
          hsel = 1'b0;
          htrans = HTRANS_IDLE;
          hwrite = 1'b0;
          address_index = -1;
        end
      end else begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail("AHB master gave up waiting for hready");
          hsel = 1'b0;
          htrans = HTRANS_IDLE;
          return;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // cycle-level reference of the partitions, the spine and the drain

  // The pins of the whole run are kept and the reference replays them at the end, once the access
  // cycle of every register write is known. The run itself is not touched, so every random stimulus
  // stays as it was.
  fce_block_ref block_reference;
  bit reference_wanted = 0;
  bit reset_low_seen = 0;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    ahb_response_t response;
  } transfer_t;

  transfer_t transfers[$];

  // a partition's state for debugging, +reference_trace=CYCLE (200 cycles) and +reference_site=N
  initial begin
    block_reference = new();
    block_reference.trace = $value$plusargs("reference_trace=%d", block_reference.trace_from);
    block_reference.trace_to = block_reference.trace_from + 200;
    void'($value$plusargs("reference_trace_to=%d", block_reference.trace_to));
    void'($value$plusargs("reference_site=%d", block_reference.trace_site));
  end

  always @(negedge rst_n)
    reset_low_seen = 1;

  always @(rst_n or hresetn)
    reset_hclk = hclk_cycles;

  always @(posedge clk) begin
    if (reference_wanted)
      block_reference.sample(clk_cycles, reset_low_seen || rst_n !== 1'b1, fail_valid, fail_data, rpt_ready);
    reset_low_seen = rst_n !== 1'b1;
  end

  always @(negedge clk)
    if (reference_wanted)
      block_reference.port_taken(clk_cycles, rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready === 1'b1, rpt_data);

  function automatic void log_transfer(bit write, logic [11:0] addr, logic [31:0] data, ahb_response_t response);
    transfer_t transfer;
    transfer.write = write;
    transfer.addr = addr;
    transfer.data = data;
    transfer.response = response;
    transfers.push_back(transfer);
  endfunction

  // Test sequences live in a class, whose methods each simulator keeps out of line
  class fce_tests;

    task automatic ahb_run(input ahb_request_list_t requests, output ahb_response_list_t responses,
                           input bit now = 0);
      ahb_job_t job;
      int ticket;
      job.requests = requests;
      job.now = now;
      ahb_jobs_posted++;
      ticket = ahb_jobs_posted;
      ahb_jobs.push_back(job);
      wait (ahb_jobs_done == ticket);
      responses = ahb_result;
    endtask

    task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output ahb_response_t response, input bit now = 0);
      ahb_request_list_t requests;
      ahb_response_list_t responses;
      requests.push_back(ahb_request(write, addr, wdata));
      ahb_run(requests, responses, now);
      response = responses[0];
    endtask

    // A write returns the register's old value on hrdata
    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      ahb_response_t response;
      bit known;
      logic [31:0] previous = model.reg_expected(addr, known);
      ahb_access(1, addr, data, response);
      if (!response.done)
        fail($sformatf("write %h not completed", addr));
      else if (response.error)
        fail($sformatf("write %h ended with ERROR", addr));
      else begin
        if (known && response.rdata !== previous)
          fail($sformatf("write %h returned %h, its old value is %h", addr, response.rdata, previous));
        model.reg_write(addr, data);
      end
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit check = 1);
      ahb_response_t response;
      bit known;
      logic [31:0] expected;
      ahb_access(0, addr, '0, response);
      data = response.rdata;
      if (!response.done)
        fail($sformatf("read %h not completed", addr));
      else if (response.error)
        fail($sformatf("read %h ended with ERROR", addr));
      else if (check) begin
        expected = model.reg_expected(addr, known);
        if ($isunknown(data))
          fail($sformatf("read %h returned unknown bits %h", addr, data));
        else if (known && data !== expected)
          fail($sformatf("read %h returned %h, expected %h", addr, data, expected));
      end
    endtask

    function automatic logic [11:0] part_addr(int site, int offset);
      return 12'(int'(ADDR_PART) + 'h20 * site + offset);
    endfunction

    function automatic logic [11:0] perm_addr(int lane, int group);
      return 12'(int'(ADDR_PERM) + 'h20 * lane + 4 * group);
    endfunction

    function automatic logic [11:0] fails_addr(int lane);
      return 12'(int'(ADDR_FAILS) + 4 * lane);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // configuration

    function automatic bit fixed_after_reset(logic [11:0] addr);
      reg_slot_t slot = model.decode(addr);
      return slot.kind inside {REG_STATUS, REG_OPENED, REG_MERGED, REG_PROMOTED, REG_REPORTED, REG_DROPPED,
                               REG_PARITY, REG_DRAIN_HWM};
    endfunction

    // STATUS at rest carries INIT as the model holds it, which is 0 after every clk domain reset
    function automatic logic [31:0] rest_value(logic [11:0] addr);
      reg_slot_t slot = model.decode(addr);
      return slot.kind == REG_STATUS ? model.status_rest() : 32'd0;
    endfunction

    function automatic bit is_mapped(logic [11:0] addr);
      reg_slot_t slot = model.decode(addr);
      return slot.kind != REG_NONE;
    endfunction

    task automatic set_enable(bit on);
      reg_write(ADDR_CTRL, {31'b0, on});
    endtask

    task automatic clear_counters();
      reg_write(ADDR_CTRL, {29'b0, 1'b1, 1'b0, model.enable});
    endtask

    task automatic set_radius(int radius);
      reg_write(ADDR_RADIUS, 32'(radius));
    endtask

    task automatic set_permutation(int lane, bit [4:0] select[32]);
      for (int group = 0; group < 6; group++) begin
        logic [31:0] value = '0;
        for (int j = 0; j < 6; j++)
          if (6 * group + j < 32)
            value[5*j +: 5] = select[6 * group + j];
        reg_write(perm_addr(lane, group), value);
      end
    endtask

    task automatic random_permutation(int lane);
      bit [4:0] select[32];
      for (int i = 0; i < 32; i++)
        select[i] = 5'(i);
      for (int i = 31; i > 0; i--) begin
        int j = random_below(i + 1);
        bit [4:0] swap = select[i];
        select[i] = select[j];
        select[j] = swap;
      end
      set_permutation(lane, select);
    endtask

    task automatic identity_permutation(int lane);
      bit [4:0] select[32];
      for (int i = 0; i < 32; i++)
        select[i] = 5'(i);
      set_permutation(lane, select);
    endtask

    // ---------------------------------------------------------------------------------------------
    // resets

    task automatic reset_clk_domain(real low_ns);
      rst_n_request = 1'b0;
      model.reset_clk_domain();
      #(low_ns);
      rst_n_request = 1'b1;
    endtask

    // Power-on reset in two pulses. The first falls before the first clock edge, so that no
    // assertion meets a clock edge before it. The second follows once the synchronized resets have
    // released, so that they fall again: flops behind clock gates get no clock during a reset and
    // take their reset values only from that falling edge, which a two-state start at 0 never gives.
    task automatic reset_both();
      #(0.5);
      rst_n_request = 1'b0;
      hresetn_request = 1'b0;
      model.reset_clk_domain();
      #(1.0);
      stream_judged = 1;
      ahb_judged = 1;
      #(48.0);
      rst_n_request = 1'b1;
      hresetn_request = 1'b1;
      #(41.3);
      rst_n_request = 1'b0;
      hresetn_request = 1'b0;
      #(97.0);
      rst_n_request = 1'b1;
      #(3.1);
      hresetn_request = 1'b1;
      clk_wait(8);
    endtask

    // Tests program the identity permutation themselves, so that each starts from a known one
    task automatic start();
      reset_both();
      wait_registers_ready(1);
      for (int lane = 0; lane < LANES; lane++)
        identity_permutation(lane);
    endtask

    // While the hclk side still sees the clk domain in reset, accesses end in ERROR; wait that out. The
    // first read served after a clk domain reset must find STATUS at its reset value.
    task automatic wait_registers_ready(bit after_clk_reset = 0);
      ahb_response_t response;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ahb_access(0, ADDR_STATUS, '0, response);
        if (response.done && !response.error) begin
          if (after_clk_reset && response.rdata !== model.status_rest())
            fail($sformatf("STATUS %h in the first read after a clk domain reset, %h expected", response.rdata,
                           model.status_rest()));
          return;
        end
      end
      fail("registers still answer ERROR long after reset");
    endtask

    // ---------------------------------------------------------------------------------------------
    // epochs: counters cleared at the start, a flush and checks at the end

    task automatic epoch_begin();
      lanes_drain();
      clear_counters();
      model.forget_traffic();
    endtask

    // Poll STATUS until no partition is busy and DRAINED is set. Every record of the flush has been
    // taken by then, and taken_when_drained lets the caller check that none comes later.
    // The poll tests bits 4:0, as a driver that sets INIT must, and the whole word must then be the
    // model's, so a run that never writes INIT ends every flush at 0x10.
    int taken_when_drained = 0;

    task automatic wait_flush_done(int limit_cycles);
      logic [31:0] status;
      longint unsigned start = clk_cycles;
      do begin
        reg_read(ADDR_STATUS, status, 0);
      end while (status[4:0] !== STATUS_IDLE[4:0] && clk_cycles - start < limit_cycles);
      taken_when_drained = records_taken;
      if (status[4:0] !== STATUS_IDLE[4:0])
        fail($sformatf("STATUS still %h after %0d cycles of flush", status, limit_cycles));
      else if (status !== model.status_rest())
        fail($sformatf("STATUS %h at the end of a flush, %h expected", status, model.status_rest()));
    endtask

    function automatic void check_none_after_drained(string what);
      if (reference_wanted)
        block_reference.add_checkpoint(clk_cycles, {"at the end of a ", what});
      if (records_taken != taken_when_drained)
        fail($sformatf("%s: %0d records taken after STATUS showed the block drained", what,
                       records_taken - taken_when_drained));
    endfunction

    // Flush all four partitions and wait until every record they sent has left the drain. The bench
    // idles 16 cycles after STATUS reads 0x10, so that a record that leaves late is seen.
    task automatic flush_all(int limit_cycles = 20000);
      logic [31:0] status;
      logic [31:0] sent;
      lanes_drain();
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      reg_read(ADDR_STATUS, status, 0);
      if (status[3:0] !== 4'hF)
        fail($sformatf("STATUS %h right after FLUSH, all four partitions busy expected", status));
      wait_flush_done(limit_cycles);
      clk_wait(16);
      for (int site = 0; site < LANES; site++) begin
        reg_read(part_addr(site, OFS_REPORTED), sent, 0);
        if (model.reported[site] != sent)
          fail($sformatf("site %0d: REPORTED %0d but %0d records left the stream", site, sent,
                         model.reported[site]));
      end
      check_none_after_drained("flush");
    endtask

    // STATUS with no flush running and no record held, INIT included
    task automatic check_status_rest(string what);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value, 0);
      if (value !== model.status_rest())
        fail($sformatf("%s: STATUS %h, %h expected", what, value, model.status_rest()));
    endtask

    // INIT alone, for reads that may meet a record in flight
    task automatic check_init(string what);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value, 0);
      if (value[STATUS_INIT] !== model.init)
        fail($sformatf("%s: STATUS %h, INIT %0d expected", what, value, model.init));
    endtask

    // STATUS write at rest, which returns the old value as every write does
    task automatic status_write(logic [31:0] data, string what);
      ahb_response_t response;
      logic [31:0] previous = model.status_rest();
      ahb_access(1, ADDR_STATUS, data, response);
      if (!response.done || response.error) begin
        fail($sformatf("%s: STATUS write of %h ended badly", what, data));
      end else begin
        if (response.rdata !== previous)
          fail($sformatf("%s: STATUS write of %h returned %h, its old value is %h", what, data, response.rdata,
                         previous));
        model.reg_write(ADDR_STATUS, data);
      end
      check_status_rest(what);
    endtask

    typedef struct {
      logic [31:0] fails;
      logic [31:0] opened;
      logic [31:0] merged;
      logic [31:0] promoted;
      logic [31:0] reported;
      logic [31:0] dropped;
      logic [31:0] parity;
    } counters_t;

    counters_t counters[LANES];

    task automatic read_counters();
      logic [31:0] value[7];
      int offsets[6] = '{OFS_OPENED, OFS_MERGED, OFS_PROMOTED, OFS_REPORTED, OFS_DROPPED, OFS_PARITY};
      for (int site = 0; site < LANES; site++) begin
        for (int k = 0; k < 7; k++)
          reg_read(k == 0 ? fails_addr(site) : part_addr(site, offsets[k - 1]), value[k]);
        counters[site].fails = value[0];
        counters[site].opened = value[1];
        counters[site].merged = value[2];
        counters[site].promoted = value[3];
        counters[site].reported = value[4];
        counters[site].dropped = value[5];
        counters[site].parity = value[6];
      end
    endtask

    // After a flush: every fail is either in a record or counted as dropped, and the record counters agree
    task automatic check_conservation(bit no_drops);
      read_counters();
      for (int site = 0; site < LANES; site++) begin
        longint sum = 0;
        bit saturated = 0;
        foreach (model.records[site][i]) begin
          sum += model.records[site][i].count;
          if (model.records[site][i].count == COUNT_MAX)
            saturated = 1;
        end
        if (counters[site].fails != model.fails[site])
          fail($sformatf("site %0d: FAILS %0d, fails applied %0d", site, counters[site].fails, model.fails[site]));
        if (counters[site].reported != model.reported[site])
          fail($sformatf("site %0d: REPORTED %0d, records seen %0d", site, counters[site].reported,
                         model.reported[site]));
        if (counters[site].opened - counters[site].merged != counters[site].reported)
          fail($sformatf("site %0d: OPENED %0d - MERGED %0d differs from REPORTED %0d", site,
                         counters[site].opened, counters[site].merged, counters[site].reported));
        if (counters[site].parity != 0)
          fail($sformatf("site %0d: PARITY %0d", site, counters[site].parity));
        if (!saturated && sum + counters[site].dropped != counters[site].fails)
          fail($sformatf("site %0d: counts %0d + DROPPED %0d differ from FAILS %0d", site, sum,
                         counters[site].dropped, counters[site].fails));
        if (saturated && sum + counters[site].dropped > counters[site].fails)
          fail($sformatf("site %0d: counts %0d + DROPPED %0d exceed FAILS %0d", site, sum,
                         counters[site].dropped, counters[site].fails));
        if (no_drops && counters[site].dropped != 0)
          fail($sformatf("site %0d: %0d fails dropped where none may be", site, counters[site].dropped));
      end
    endtask

    // Every fail lies in a record of its site, and no record counts more fails than its box holds
    task automatic check_cover(int site, int allowed_missing = 0);
      int by_tile[int][$];
      int held_count[];
      int missing = 0;
      held_count = new[model.records[site].size()];
      foreach (model.records[site][i])
        by_tile[box_tile(model.records[site][i])].push_back(i);
      foreach (model.accepted[site][f]) begin
        logic [31:0] word = model.accepted[site][f];
        int key = tile_key(word_bank(word), word_row(word), word_col(word));
        bit found = 0;
        if (by_tile.exists(key))
          foreach (by_tile[key][k])
            if (box_contains(model.records[site][by_tile[key][k]], word)) begin
              held_count[by_tile[key][k]]++;
              found = 1;
            end
        if (!found) begin
          missing++;
          if (missing <= 5 && missing > allowed_missing)
            fail($sformatf("site %0d: fail %h (bank %0d row %0d col %0d) lies in no record", site, word,
                           word_bank(word), word_row(word), word_col(word)));
        end
      end
      if (missing > allowed_missing)
        fail($sformatf("site %0d: %0d fails lie in no record, %0d dropped", site, missing, allowed_missing));
      foreach (model.records[site][i])
        if (model.records[site][i].count > held_count[i])
          fail($sformatf("site %0d: record %s counts more fails than its box holds (%0d)", site,
                         box_text(model.records[site][i]), held_count[i]));
    endtask

    task automatic check_events(int site, int opened, int merged, int promoted, string what);
      if (counters[site].opened != opened || counters[site].merged != merged || counters[site].promoted != promoted)
        fail($sformatf("site %0d %s: OPENED %0d MERGED %0d PROMOTED %0d, expected %0d, %0d and %0d", site, what,
                       counters[site].opened, counters[site].merged, counters[site].promoted, opened, merged,
                       promoted));
    endtask

    task automatic check_exact(int site, box_list_t expected, string what);
      string text = compare_boxes(expected, model.records[site]);
      if (text != "")
        fail($sformatf("site %0d %s: records differ from the expected set:%s", site, what, text));
    endtask

    task automatic check_exact_bank(int site, int bank, box_list_t expected, string what);
      string text = compare_boxes(expected, records_in_bank(site, bank));
      if (text != "")
        fail($sformatf("site %0d bank %0d %s: records differ from the expected set:%s", site, bank, what, text));
    endtask

    function automatic box_list_t records_in_bank(int site, int bank);
      box_list_t result;
      foreach (model.records[site][i])
        if (model.records[site][i].bank == bank)
          result.push_back(model.records[site][i]);
      return result;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // fail placement helpers

    // Fail at an offset inside the tile that maps to the given set
    function automatic logic [31:0] set_fail(int set, int bank, int col_tile, int row_offset, int col_offset);
      int row_tile = (set ^ ((col_tile << 4) | bank)) & 255;
      return fail_word(bank, row_tile * 256 + row_offset, col_tile * 256 + col_offset);
    endfunction

    // Serpentine walk that stays inside the box grown by one around the fails before it
    function automatic logic [31:0] walk_fail(int bank, int row_base, int col_base, int step, int width);
      int row = step / width;
      int col = (row % 2 == 0) ? step % width : width - 1 - step % width;
      return fail_word(bank, row_base + row, col_base + col);
    endfunction

    function automatic logic [31:0] set_walk(int set, int bank, int col_tile, int step, int width);
      logic [31:0] base = set_fail(set, bank, col_tile, 40, 60);
      return walk_fail(bank, word_row(base), word_col(base), step, width);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // test: every register

    task automatic test_regs();
      logic [31:0] value;
      ahb_request_list_t requests;
      ahb_response_list_t responses;
      bit [4:0] select[32];

      reset_both();
      wait_registers_ready(1);

      // reset values over the whole map; counters are zero and STATUS shows DRAINED alone
      for (int addr = 0; addr < 'h300; addr += 4) begin
        reg_read(12'(addr), value);
        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
          fail($sformatf("register %h is %h after reset", addr, value));
      end
      for (int i = 0; i < 24; i++)
        reg_read(12'('h300 + 4 * random_below('h340)), value);

      // INIT: bit 5 written to RADIUS and to the words one index bit away from STATUS, CTRL among them,
      // leaves it clear; STATUS takes no other bit, a 1 sets INIT and a 0 leaves it set
      for (int bit_index = 0; bit_index < 10; bit_index++)
        reg_write(12'(4 * (1 ^ (1 << bit_index))), 32'h0000_0020);
      reg_write(ADDR_RADIUS, 32'h0000_0020);
      check_status_rest("bit 5 written next to STATUS");
      status_write(32'hFFFF_FFDF, "STATUS written with every bit but INIT");
      status_write(32'h0000_0020, "INIT written with 1");
      status_write(32'h0000_0000, "STATUS written with 0 after INIT");
      status_write(32'hFFFF_FFDF, "STATUS written with every bit but INIT after INIT");

      // all ones everywhere but CTRL: RW fields keep their bits, read-only and unmapped words ignore it
      for (int addr = 4; addr < 'h300; addr += 4)
        reg_write(12'(addr), 32'hFFFF_FFFF);
      for (int i = 0; i < 8; i++)
        reg_write(12'('h300 + 4 * random_below('h340)), 32'hFFFF_FFFF);
      for (int addr = 0; addr < 'h300; addr += 4) begin
        reg_read(12'(addr), value);
        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
          fail($sformatf("read-only register %h took a write (%h)", addr, value));
      end

      // random values into every RW word, then read back
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < 6; group++)
          reg_write(perm_addr(lane, group), random32());
      reg_write(ADDR_RADIUS, random32());
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < 6; group++)
          reg_read(perm_addr(lane, group), value);
      reg_read(ADDR_RADIUS, value);

      // CTRL: ENABLE reads back, FLUSH and CLEAR read 0
      reg_write(ADDR_CTRL, 32'hFFFF_FFF9);
      reg_read(ADDR_CTRL, value);
      reg_write(ADDR_CTRL, 32'h0);
      reg_read(ADDR_CTRL, value);

      // haddr[1:0], hsize, hburst, hprot and hmastlock play no part
      sideband_request = {3'b000, 3'b001, 4'b1111, 1'b1};
      sideband_strobe = !sideband_strobe;
      reg_write(12'(ADDR_RADIUS + 1), 32'h0000_0005);
      reg_read(12'(ADDR_RADIUS + 3), value);
      sideband_request = {3'b010, 3'b000, 4'b0011, 1'b0};
      sideband_strobe = !sideband_strobe;

      // back to back: write then read of the same word, and a SEQ transfer
      requests = {};
      requests.push_back(ahb_request(1, ADDR_RADIUS, 32'h0000_0009));
      requests.push_back(ahb_request(0, ADDR_RADIUS));
      requests.push_back(ahb_request(1, perm_addr(2, 1), 32'h1234_5678));
      requests[2].trans = HTRANS_SEQ;
      requests.push_back(ahb_request(0, perm_addr(2, 1)));
      requests[3].trans = HTRANS_SEQ;
      ahb_run(requests, responses);
      foreach (responses[i])
        if (!responses[i].done || responses[i].error)
          fail($sformatf("back-to-back transfer %0d ended badly", i));
      model.reg_write(ADDR_RADIUS, 32'h9);
      model.reg_write(perm_addr(2, 1), 32'h1234_5678);
      if (responses[1].rdata !== 32'h9)
        fail($sformatf("read right after a write of RADIUS returned %h", responses[1].rdata));
      if (responses[3].rdata !== model.perm_value(2, 1))
        fail($sformatf("read right after a write of PERM2_1 returned %h", responses[3].rdata));

      // IDLE and BUSY get zero-wait OKAY, a transfer without hsel does nothing
      requests = {};
      requests.push_back(ahb_request(1, ADDR_RADIUS, 32'h3));
      requests[0].trans = HTRANS_IDLE;
      requests.push_back(ahb_request(1, ADDR_RADIUS, 32'h4));
      requests[1].trans = HTRANS_BUSY;
      requests.push_back(ahb_request(1, ADDR_RADIUS, 32'h6));
      requests[2].select = 1'b0;
      ahb_run(requests, responses);
      foreach (responses[i])
        if (responses[i].waits != 0 && requests[i].select)
          fail($sformatf("IDLE or BUSY transfer %0d took %0d wait states", i, responses[i].waits));
      reg_read(ADDR_RADIUS, value);

      // hready low from another slave holds the address phase off
      requests = {};
      requests.push_back(ahb_request(1, ADDR_RADIUS, 32'h2));
      requests[0].hold_ready = 1'b1;
      ahb_run(requests, responses);
      reg_read(ADDR_RADIUS, value);

      // permutations read back, then fails through a random and a duplicate-select permutation
      for (int lane = 0; lane < LANES; lane++)
        identity_permutation(lane);
      set_radius(1);
      set_enable(1);
      epoch_begin();
      random_permutation(1);
      for (int i = 0; i < 32; i++)
        select[i] = 5'((i * 7) % 32);
      select[3] = 5'd0;
      select[30] = 5'd0;
      set_permutation(2, select);
      random_permutation(3);
      for (int lane = 0; lane < LANES; lane++)
        for (int group = 0; group < 6; group++)
          reg_read(perm_addr(lane, group), value);
      for (int i = 0; i < 40; i++) begin
        push_fail(0, fail_word(i % 16, 1000 + 37 * i, 50 + 11 * i));
        push_fail(1, fail_word(15 - i % 16, 40000 + 53 * i, 3000 + 7 * i));
        push_raw(2, random32());
        push_fail(3, walk_fail(4, 6000, 700, i, 5));
        push_idle(0, 2);
        push_idle(1, 1);
      end
      lanes_drain();

      // counters count, CLEAR zeroes them, and a flush accounts for every fail
      for (int lane = 0; lane < LANES; lane++)
        reg_read(fails_addr(lane), value);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_cover(site);
        check_exact(site, settle(site, model.accepted[site], model.radius), "permutation");
      end
      reg_read(ADDR_DRAIN_HWM, value, 0);
      if (value == 0 || value > 256)
        fail($sformatf("DRAIN_HWM %0d after a flush of %0d records", value, records_taken));
      clear_counters();
      model.forget_traffic();
      for (int addr = 'h200; addr < 'h2A4; addr += 4) begin
        reg_read(12'(addr), value);
        if (is_mapped(12'(addr)) && value !== 0)
          fail($sformatf("counter %h is %h after CLEAR", addr, value));
      end

      // ENABLE low: fails are ignored
      set_enable(0);
      for (int i = 0; i < 20; i++)
        for (int lane = 0; lane < LANES; lane++)
          push_fail(lane, fail_word(1, 500 + i, 500));
      lanes_drain();
      clk_wait(10);
      for (int lane = 0; lane < LANES; lane++)
        reg_read(fails_addr(lane), value);
      set_enable(1);
      flush_all();
      for (int site = 0; site < LANES; site++)
        if (model.records[site].size() != 0)
          fail($sformatf("site %0d reported %0d records with ENABLE low", site, model.records[site].size()));

      // hrdata through the wait states of a read, both ways round between complementary words
      read_hold_trial(32'h2A5A_C3F0);
      read_hold_trial(32'h15A5_3C0F);
      identity_permutation(1);
    endtask

    // PERM1_2 holds first and PERM1_3 its complement. After a read of one, every wait state of a read
    // of the other must still show the first word on hrdata.
    task automatic read_hold_trial(logic [31:0] first);
      logic [31:0] second = ~first & 32'h3FFF_FFFF;
      logic [31:0] value;
      ahb_response_t response;
      bit reading = 1;
      int waits = 0;
      reg_write(perm_addr(1, 2), first);
      reg_write(perm_addr(1, 3), second);
      reg_read(perm_addr(1, 2), value);
      fork
        begin
          ahb_access(0, perm_addr(1, 3), '0, response);
          reading = 0;
        end
        while (reading) begin
          @(negedge hclk);
          if (reading && ahb_phase == 1 && hreadyout === 1'b0) begin
            waits++;
            if (hrdata !== first)
              fail($sformatf("hrdata %h in wait state %0d of a read of %h, %h of the read before expected",
                             hrdata, waits, second, first));
          end
        end
      join
      if (response.rdata !== second)
        fail($sformatf("read of PERM1_3 gave %h, %h expected", response.rdata, second));
      if (waits == 0)
        fail("read of PERM1_3 had no wait state");
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: sustained workload on all four lanes

    typedef struct {
      int bank;
      int row_base;
      int col_base;
      int height;
      int width;
      int shape;
      int step;
    } cluster_t;

    // Lane 0 crowds its clusters into a few sets and fills blocks at random, so that its store
    // evicts at up to one record a cycle. Lanes 1 to 3 give every cluster a set of its own and walk
    // it, so that their stores never evict and the reports of all four stay within one a cycle.
    int set_count = 64;
    int next_set[LANES];

    function automatic cluster_t new_cluster(int lane);
      cluster_t cluster;
      int set;
      int col_tile = random_below(16);
      int row_tile;
      if (lane == 0) begin
        set = random_below(set_count);
        cluster.shape = random_below(8);
      end else begin
        set = next_set[lane] % 256;
        next_set[lane]++;
        cluster.shape = random_below(6);
      end
      cluster.bank = random_below(16);
      row_tile = (set ^ ((col_tile << 4) | cluster.bank)) & 255;
      case (cluster.shape)
        0, 1: begin cluster.height = 1; cluster.width = 1; end
        2: begin cluster.height = 1; cluster.width = 2 + random_below(200); end
        3: begin cluster.height = 2 + random_below(200); cluster.width = 1; end
        4, 5: begin cluster.height = 2 + random_below(16); cluster.width = 2 + random_below(16); end
        default: begin cluster.height = 4 + random_below(48); cluster.width = 4 + random_below(48); end
      endcase
      cluster.row_base = row_tile * 256 + random_below(256 - cluster.height + 1);
      cluster.col_base = col_tile * 256 + random_below(256 - cluster.width + 1);
      cluster.step = 0;
      return cluster;
    endfunction

    // Fails of walking shapes follow a path, so most of them extend; blocks are filled at random
    function automatic logic [31:0] cluster_fail(inout cluster_t cluster);
      int row;
      int col;
      if (cluster.shape >= 6) begin
        row = random_below(cluster.height);
        col = random_below(cluster.width);
      end else begin
        int area = cluster.height * cluster.width;
        int step = cluster.step % area;
        row = step / cluster.width;
        col = (row % 2 == 0) ? step % cluster.width : cluster.width - 1 - step % cluster.width;
        cluster.step++;
      end
      return fail_word(cluster.bank, cluster.row_base + row, cluster.col_base + col);
    endfunction

    task automatic test_workload();
      int window = 4000;
      int new_percent = 12;
      cluster_t clusters[LANES][16];
      int current[LANES];
      int run_left[LANES];
      real start_ns;
      real end_ns;
      longint absorbed = 0;
      longint applied = 0;
      logic [31:0] hwm;
      real per_cycle;
      int stream_cycles = 3000;
      longint stream_absorbed;

      void'($value$plusargs("window=%d", window));
      void'($value$plusargs("new_percent=%d", new_percent));
      void'($value$plusargs("set_count=%d", set_count));
      start();
      for (int lane = 0; lane < LANES; lane++)
        random_permutation(lane);
      set_radius(2);
      set_enable(1);
      epoch_begin();

      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 16; k++)
          clusters[lane][k] = new_cluster(lane);
        current[lane] = 0;
        run_left[lane] = 0;
      end
      for (int cycle = 0; cycle < window; cycle++)
        for (int lane = 0; lane < LANES; lane++) begin
          if (run_left[lane] == 0) begin
            int pick = random_below(100);
            current[lane] = random_below(16);
            if (pick < new_percent)
              clusters[lane][current[lane]] = new_cluster(lane);
            if (pick >= 97)
              run_left[lane] = 100 + random_below(300);
            else
              run_left[lane] = 1 + random_below(6);
          end
          begin
            cluster_t cluster = clusters[lane][current[lane]];
            push_fail(lane, cluster_fail(cluster));
            clusters[lane][current[lane]] = cluster;
          end
          run_left[lane]--;
        end

      @(posedge clk);
      start_ns = $realtime;
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      lanes_drain();
      end_ns = $realtime;
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      note($sformatf("%0d evictions reported during the window", model.records[0].size()));
      if (model.records[0].size() == 0)
        fail("no eviction reached the report stream during the window");

      flush_all(40000);
      check_conservation(1);
      reg_read(ADDR_DRAIN_HWM, hwm, 0);
      note($sformatf("DRAIN_HWM %0d", hwm));
      if (hwm > 256)
        fail($sformatf("DRAIN_HWM %0d beyond the drain's 256 entries", hwm));
      for (int site = 0; site < LANES; site++) begin
        check_cover(site, counters[site].dropped);
        applied += counters[site].fails;
        absorbed += counters[site].fails - counters[site].dropped;
        note($sformatf("site %0d: %0d fails, %0d opened, %0d merged, %0d promoted, %0d records, %0d dropped",
                       site, counters[site].fails, counters[site].opened, counters[site].merged,
                       counters[site].promoted, counters[site].reported, counters[site].dropped));
      end
      if (applied != 4 * window)
        fail($sformatf("FAILS sum %0d, but %0d fails were applied", applied, 4 * window));
      if (absorbed != 4 * window)
        fail($sformatf("fails per cycle %0.3f in the random window, 4.0 required", real'(absorbed) / real'(window)));

      // lane 0 alone in two sets, then the same stream beside hot hits on lanes 1 to 3
      for (int lane = 0; lane < LANES; lane++)
        identity_permutation(lane);
      set_radius(0);
      two_set_stream_trial(stream_cycles);
      hot_lanes_window(stream_cycles, stream_absorbed);

      per_cycle = real'(absorbed + stream_absorbed) / real'(window + stream_cycles);
      $display("FIGURE fails_per_cycle %0.3f", per_cycle);
      if (absorbed + stream_absorbed != 4 * (window + stream_cycles))
        fail($sformatf("fails per cycle %0.3f, 4.0 required", per_cycle));
    endtask

    // One fail a cycle on lane 0 in sets 0x40 and 0x41, with a period of 9. Positions 0 to 4 and 8
    // open a record in set 0x40 and position 5 one in 0x41. Positions 6 and 7 repeat the fail of the
    // record opened 10 and 21 new records earlier, counted over both sets, and until that many exist
    // they open one in 0x40 and 0x41. Record k of a set is a single point in tile k mod 256, two rows
    // lower for every 256 records, so that no two touch at radius 0.
    function automatic word_list_t two_set_stream(int cycles);
      word_list_t words;
      word_list_t opened;
      int count[2] = '{0, 0};
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int position = cycle % 9;
        int back = position == 6 ? 10 : position == 7 ? 21 : 0;
        if (back > 0 && opened.size() >= back) begin
          words.push_back(opened[opened.size() - back]);
        end else begin
          int set = (position == 5 || position == 7) ? 1 : 0;
          int k = count[set];
          count[set]++;
          opened.push_back(set_fail('h40 + set, k % 16, (k / 16) % 16, 2 * (k / 256), 'h10));
          words.push_back(opened[opened.size() - 1]);
        end
      end
      return words;
    endfunction

    task automatic two_set_stream_trial(int cycles);
      word_list_t stream = two_set_stream(cycles);
      logic [31:0] fails;
      logic [31:0] dropped;
      logic [31:0] reported;

      epoch_begin();
      foreach (stream[i])
        push_fail(0, stream[i]);
      lanes_drain();
      clk_wait(40);
      reg_read(fails_addr(0), fails);
      reg_read(part_addr(0, OFS_DROPPED), dropped, 0);
      reg_read(part_addr(0, OFS_REPORTED), reported, 0);
      note($sformatf("two-set stream on lane 0: FAILS0 %0d, DROPPED0 %0d, %0d records reported", fails, dropped,
                     reported));

      flush_all(40000);
      check_conservation(1);
      check_cover(0);
      note($sformatf("two-set stream, site 0 after the flush: %0d opened, %0d promoted, %0d records, %0d dropped",
                     counters[0].opened, counters[0].promoted, counters[0].reported, counters[0].dropped));
    endtask

    // Lanes 1 to 3 hit four records each that they opened just before, so they stay in the hot arrays
    // and only partition 0 reports. The fails that open them are left out of the figure.
    task automatic hot_lanes_window(int cycles, output longint absorbed);
      word_list_t stream = two_set_stream(cycles);
      logic [31:0] hot[LANES][4];
      int openers = 0;
      longint applied = 0;

      epoch_begin();
      for (int lane = 1; lane < LANES; lane++)
        for (int k = 0; k < 4; k++) begin
          hot[lane][k] = set_fail(16 * k + lane, 4 * k + lane, k, 40 + 3 * k, 60 + 5 * lane);
          push_fail(lane, hot[lane][k]);
          openers++;
        end
      lanes_drain();

      foreach (stream[i]) begin
        push_fail(0, stream[i]);
        for (int lane = 1; lane < LANES; lane++)
          push_fail(lane, hot[lane][random_below(4)]);
      end
      lanes_drain();
      clk_wait(40);
      for (int site = 1; site < LANES; site++)
        if (model.records[site].size() != 0)
          fail($sformatf("site %0d sent %0d records while its lane hit only hot records", site,
                         model.records[site].size()));

      flush_all(40000);
      check_conservation(1);
      absorbed = 0;
      for (int site = 0; site < LANES; site++) begin
        check_cover(site);
        applied += counters[site].fails;
        absorbed += counters[site].fails - counters[site].dropped;
        note($sformatf("hot lanes window, site %0d: %0d fails, %0d opened, %0d promoted, %0d records, %0d dropped",
                       site, counters[site].fails, counters[site].opened, counters[site].promoted,
                       counters[site].reported, counters[site].dropped));
      end
      applied -= openers;
      absorbed -= openers;
      if (applied != 4 * cycles)
        fail($sformatf("FAILS sum %0d in the hot lanes window, but %0d fails were applied", applied, 4 * cycles));
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: full store, one new record a cycle, and all four partitions reporting at once

    // Distinct single fails, two to a set first, far enough apart that no two touch at radius 0
    function automatic logic [31:0] single_fail(int index, int bank_base);
      int set = index % 256;
      int round = index / 256;
      return set_fail(set, (bank_base + round / 16) % 16, round % 16, 3 * (round % 7) + 1, 2 * (round % 11) + 1);
    endfunction

    // Straight after reset, 25 single fails on lane 0 in sets 0x68 and 0x69, one a cycle, each in a
    // tile of its own. Fails 11, 15, 16 and 20 repeat fails 1, 4, 2 and 9 and are promoted from the
    // store or a victim slot. Fail 23 repeats fail 5, whose record is already evicted, and opens a
    // new one.
    task automatic two_set_burst_trial();
      logic [31:0] words[25] = '{
        32'h0798_0180, 32'hE678_0080, 32'h56D8_0080, 32'hA728_0180, 32'h77F8_0180, 32'h45D8_0380, 32'hD648_0080,
        32'hD458_0280, 32'h1798_0180, 32'h26A8_0080, 32'h0798_0180, 32'h57D8_0180, 32'h75F8_0380, 32'h0488_0280,
        32'hA728_0180, 32'hE678_0080, 32'hE768_0180, 32'h1688_0080, 32'h1598_0380, 32'h1798_0180, 32'hA528_0380,
        32'h9608_0080, 32'h77F8_0180, 32'h24A8_0280, 32'hD758_0180};
      logic [31:0] fails;
      logic [31:0] dropped;

      epoch_begin();
      foreach (words[i])
        push_fail(0, words[i]);
      lanes_drain();
      clk_wait(40);
      reg_read(fails_addr(0), fails);
      reg_read(part_addr(0, OFS_DROPPED), dropped, 0);
      note($sformatf("two-set burst on lane 0: FAILS0 %0d, DROPPED0 %0d", fails, dropped));

      flush_all();
      check_conservation(1);
      check_cover(0);
      note($sformatf("two-set burst, site 0 after the flush: %0d opened, %0d promoted, %0d records, %0d dropped",
                     counters[0].opened, counters[0].promoted, counters[0].reported, counters[0].dropped));
    endtask

    task automatic test_store();
      int fill = 524;
      int stream = 1200;
      int seen_before;
      int seen_during;
      box_list_t expected;

      start();
      set_radius(0);
      set_enable(1);
      two_set_burst_trial();
      epoch_begin();

      // fill the store of partition 0, then one new record a cycle against the full store
      for (int i = 0; i < fill; i++)
        push_fail(0, single_fail(i, 0));
      lanes_drain();
      clk_wait(20);
      seen_before = model.records[0].size();
      for (int i = 0; i < stream; i++)
        push_fail(0, single_fail(fill + i, 0));
      lanes_drain();
      clk_wait(20);
      seen_during = model.records[0].size() - seen_before;
      note($sformatf("%0d records left during %0d new records against a full store", seen_during, stream));
      if (seen_during < stream - 40)
        fail($sformatf("only %0d evictions reported during %0d cycles of new records", seen_during, stream));
      flush_all();
      check_conservation(1);
      expected = {};
      foreach (model.accepted[0][i])
        expected.push_back(fail_box(0, model.accepted[0][i]));
      check_exact(0, expected, "full store");
      if (counters[0].opened != fill + stream || counters[0].merged != 0)
        fail($sformatf("OPENED %0d MERGED %0d after %0d distinct fails", counters[0].opened, counters[0].merged,
                       fill + stream));

      // one new record a cycle, alternating between full sets, which evict, and empty sets, which
      // take a plain write
      epoch_begin();
      for (int i = 0; i < 512; i++)
        push_fail(0, single_fail(i, 0));
      lanes_drain();
      clk_wait(20);
      for (int i = 0; i < 600; i++)
        push_fail(0, i % 2 == 0 ? single_fail(512 + i, 0) : set_fail(i % 256, 8 + i / 256, 15, 5, 5));
      lanes_drain();
      flush_all();
      check_conservation(1);
      expected = {};
      foreach (model.accepted[0][i])
        expected.push_back(fail_box(0, model.accepted[0][i]));
      check_exact(0, expected, "evictions between plain writes");

      // four partitions with many records each, then one flush
      epoch_begin();
      for (int i = 0; i < 300; i++)
        for (int lane = 0; lane < LANES; lane++)
          push_fail(lane, single_fail(7 * i + lane, 4 * lane));
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        expected = {};
        foreach (model.accepted[site][i])
          expected.push_back(fail_box(site, model.accepted[site][i]));
        check_exact(site, expected, "flush of all four");
      end

      // round robin between partitions that all keep records waiting
      round_robin_trial(4'b0011);
      round_robin_trial(4'b1101);
      round_robin_trial(4'b1111);

      // valid bits next to a victim write, and victims that wait for their port
      for (int round = 0; round < 2; round++)
        valid_group_trial(round);
      waiting_victims();

      // eviction ways, promotion of every slot, and records with every extent bit set
      alternate_trial();
      promote_every_slot();
      promote_by_way_trial();
      wide_record_trial();

      // victim slots and covering victims while evictions are held, and evictions to two sets in turn
      measure_hot_entries();
      held_victims_trial(0);
      held_victims_trial(1);
      interleaved_evictions_trial();
      blocked_way_trial();
      other_way_trial();
      victim_slots_trial();
      blocked_way_trial();
      other_way_trial();

      // a victim beside the head victim's way 0 write, on either eviction way
      for (int round = 0; round < 2; round++)
        second_way1_trial(round);
    endtask

    // The chosen partitions fill both ways of the same 48 sets, so their flushes run in step and each
    // keeps its spine queue filled. The port must then give their records in turn, in ascending order
    // with wrap-around, each turn starting after the site of the record before it.
    task automatic round_robin_trial(bit [3:0] sites);
      int previous;
      int misses = 0;
      string order = "";
      set_radius(0);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++)
        if (sites[lane])
          for (int set = 0; set < 48; set++) begin
            push_fail(lane, set_fail(set, 5, 0, 10, 10));
            push_fail(lane, set_fail(set, 6, 0, 20, 20));
          end
      lanes_drain();
      clk_wait(20);
      previous = last_port_site;
      port_sites.delete();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], 0), $sformatf("round robin over sites %b", sites));
      if (port_sites.size() != 96 * $countones(sites))
        fail($sformatf("round robin over sites %b: %0d records, %0d expected", sites, port_sites.size(),
                       96 * $countones(sites)));
      foreach (port_sites[i]) begin
        if (i < 24)
          order = {order, $sformatf("%0d", port_sites[i])};
        if (previous >= 0) begin
          int expected = previous;
          do
            expected = (expected + 1) % LANES;
          while (!sites[expected]);
          if (port_sites[i] != expected) begin
            misses++;
            if (misses <= 3)
              fail($sformatf("round robin over sites %b: record %0d from site %0d follows site %0d, site %0d expected",
                             sites, i, port_sites[i], previous, expected));
          end
        end
        previous = port_sites[i];
      end
      note($sformatf("round robin over sites %b: %0d records out of turn, order %s...", sites, misses, order));
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: interleaved clusters and merges

    // Clusters that each walk inside their own box, taken in turn, one fail a cycle or with gaps
    task automatic interleaved_clusters(int clusters, int rounds, int gap, int radius, output int fails);
      fails = 0;
      set_radius(radius);
      epoch_begin();
      for (int round = 0; round < rounds; round++)
        for (int k = 0; k < clusters; k++) begin
          push_all(set_walk(10 + 7 * k, k % 16, k % 16, round, 6));
          idle_all(gap);
          fails++;
        end
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], model.radius),
                    $sformatf("%0d interleaved clusters", clusters));
        if (model.records[site].size() != clusters)
          fail($sformatf("site %0d: %0d interleaved clusters gave %0d records", site, clusters,
                         model.records[site].size()));
        if (counters[site].opened != clusters || counters[site].merged != 0)
          fail($sformatf("site %0d: %0d interleaved clusters: OPENED %0d MERGED %0d", site, clusters,
                         counters[site].opened, counters[site].merged));
      end
    endtask

    task automatic chain_merge(int gap);
      word_list_t words;
      int opened;
      int merged;
      set_radius(2);
      epoch_begin();
      words.push_back(fail_word(3, 100, 100));
      for (int row = 100; row <= 130; row += 2)
        words.push_back(fail_word(3, row, 110));
      words.push_back(fail_word(3, 120, 100));
      words.push_back(fail_word(3, 100, 102));
      words.push_back(fail_word(3, 100, 104));
      words.push_back(fail_word(3, 100, 106));
      words.push_back(fail_word(3, 100, 108));
      foreach (words[i]) begin
        push_all(words[i]);
        if (i < 17 || gap > 0)
          idle_all(gap > 0 ? gap : 8);
      end
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], model.radius), $sformatf("chain merge, gap %0d", gap));
        settle_counts(site, model.accepted[site], model.radius, opened, merged);
        if (gap > 0 && (counters[site].opened != opened || counters[site].merged != merged))
          fail($sformatf("site %0d chain merge: OPENED %0d MERGED %0d, expected %0d and %0d", site,
                         counters[site].opened, counters[site].merged, opened, merged));
      end
    endtask

    // P and Q lie apart at radius 0 and touch at radius 2. With the radius raised, F extends Q and the
    // merge unit pairs Q with P (entry 0, least recently written), while N, offset cycles behind F,
    // opens a record. At offset 1 N displaces P in the check cycle and at offset 2 the loop writes entry
    // 0 in the merge cycle, so both merges must be abandoned; at offset 3 the merge comes first.
    task automatic merge_abort_trial(int offset);
      int bank = 9;
      logic [31:0] p = fail_word(bank, 1000, 1000);
      logic [31:0] q = fail_word(bank, 1000, 1002);
      logic [31:0] f = fail_word(bank, 1000, 1003);
      logic [31:0] n = fail_word(bank, 2000 + 256 * offset, 500);
      box_list_t expected[LANES];
      set_radius(0);
      epoch_begin();
      push_all(p);
      for (int k = 1; k < HOT_ENTRIES_DEFAULT - 1; k++)
        push_all(fail_word(bank, 4096 + 256 * k, 40 + 2 * k));
      push_all(q);
      lanes_drain();
      clk_wait(10);
      set_radius(2);
      clk_wait(10);
      push_all(f);
      idle_all(offset - 1);
      push_all(n);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_t joined = fail_box(site, q);
        joined.col_hi = 1003;
        joined.count = 2;
        if (offset >= 3) begin
          joined.col_lo = 1000;
          joined.count = 3;
        end else begin
          expected[site].push_back(fail_box(site, p));
        end
        expected[site].push_back(joined);
        expected[site].push_back(fail_box(site, n));
        for (int k = 1; k < HOT_ENTRIES_DEFAULT - 1; k++)
          expected[site].push_back(fail_box(site, fail_word(bank, 4096 + 256 * k, 40 + 2 * k)));
        check_exact(site, expected[site], $sformatf("merge with N %0d cycles behind F", offset));
        check_events(site, HOT_ENTRIES_DEFAULT + 1, offset >= 3, 0, $sformatf("merge with N %0d cycles behind F",
                                                                              offset));
      end
    endtask

    // The last fail before the flush joins A to B and D. Each lane sends it at its own offset from
    // the FLUSH write, so the flush meets it at every stage, merges included.
    task automatic flush_while_merging(int first_offset);
      logic [31:0] a = fail_word(5, 1000, 1000);
      logic [31:0] b = fail_word(5, 998, 1004);
      logic [31:0] d = fail_word(5, 1004, 998);
      logic [31:0] last = fail_word(5, 1002, 1002);
      set_radius(2);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        push_fail(lane, a);
        push_idle(lane, 6);
        push_fail(lane, b);
        push_idle(lane, 6);
        push_fail(lane, d);
        push_idle(lane, 12);
      end
      lanes_drain();
      fork
        reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
        for (int lane = 0; lane < LANES; lane++) begin
          push_idle(lane, first_offset + 2 * lane);
          push_fail(lane, last);
        end
      join
      lanes_drain();
      wait_flush_done(5000);
      clk_wait(40);
      read_counters();
      for (int site = 0; site < LANES; site++) begin
        word_list_t kept;
        box_list_t expected;
        if (counters[site].dropped > 1)
          fail($sformatf("site %0d dropped %0d fails, at most the last one may go", site, counters[site].dropped));
        foreach (model.accepted[site][i])
          if (i < 3 || counters[site].dropped == 0)
            kept.push_back(model.accepted[site][i]);
        expected = settle(site, kept, model.radius);
        if (counters[site].dropped == 0)
          note($sformatf("last fail %0d cycles into the FLUSH write: merged", first_offset + 2 * site));
        else
          note($sformatf("last fail %0d cycles into the FLUSH write: dropped", first_offset + 2 * site));
        check_exact(site, expected, $sformatf("last fail %0d cycles into the FLUSH write",
                                              first_offset + 2 * site));
        if (counters[site].reported != model.records[site].size())
          fail($sformatf("site %0d: REPORTED %0d, %0d records seen", site, counters[site].reported,
                         model.records[site].size()));
      end
    endtask

    task automatic test_hot();
      int fails;
      start();
      set_enable(1);

      // one more cluster than hot entries, then more clusters than any allowed size
      interleaved_clusters(HOT_ENTRIES_DEFAULT + 1, 24, 0, 1, fails);
      interleaved_clusters(HOT_ENTRIES_DEFAULT + 1, 16, 1, 1, fails);
      interleaved_clusters(HOT_ENTRIES_DEFAULT + 1, 16, 2, 1, fails);
      interleaved_clusters(13, 20, 0, 1, fails);
      for (int site = 0; site < LANES; site++)
        if (counters[site].promoted != fails - 13)
          fail($sformatf("site %0d: 13 interleaved clusters: PROMOTED %0d, expected %0d", site,
                         counters[site].promoted, fails - 13));

      // chain merge at radius 2, back to back and spread out
      chain_merge(0);
      chain_merge(10);

      // a merge whose partner is displaced or rewritten before it is made
      for (int offset = 1; offset <= 3; offset++)
        merge_abort_trial(offset);

      // flush right behind a merging fail
      for (int offset = 0; offset < 16; offset += 8)
        flush_while_merging(offset);
      flush_while_merging(1);

      // a merged entry that waits for its check behind a stream of writes
      merge_stream_trial();

      // the entry a new record displaces, then the merge unit's partner, checked entry and aborts
      measure_hot_entries();
      for (int entry = 0; entry < hot_entries; entry++)
        displace_trial(entry);
      merge_age_trial(1);
      merge_age_trial(0);
      partner_order_trial();
      pending_order_trial();
      for (int kind = 0; kind < 5; kind++)
        merge_abort_case(kind);
      late_check_trial(0);
      late_check_trial(1);

      // the merged entry's check in every slot, after every other slot's writes
      for (int gap = 1; gap <= 3; gap += 2)
        for (int first = 0; first < hot_entries; first++)
          merge_wait_trial(first, gap);
      for (int first = 0; first < hot_entries; first++)
        abort_again_trial(first);
      for (int pass = 0; pass < hot_entries - 1; pass++)
        partner_pair_trial(pass);
    endtask

    // At radius 1, P (0,0), Q (2,2) and K (0,3) lie apart, and F (1,1) extends P so that it touches Q.
    // The union of P and Q also touches K. F is followed by a stream of hits on the other entries, one
    // a cycle, so the merge of P and Q lands in a cycle with a newer loop write and the merged entry
    // stays pending until the stream ends. It must then be checked and merged with K. Entries are opened in
    // slot order, and lane n puts P into slot 2n, so the merged entry sits in a different slot on each.
    task automatic merge_stream_trial();
      int bank = 14;
      word_list_t others[LANES];
      set_radius(1);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        int slot_p = 2 * lane;
        for (int slot = 0; slot < HOT_ENTRIES_DEFAULT; slot++) begin
          if (slot == slot_p)
            push_fail(lane, fail_word(bank, 5000, 500));
          else if (slot == slot_p + 1)
            push_fail(lane, fail_word(bank, 5002, 502));
          else if (slot == (slot_p + 2) % HOT_ENTRIES_DEFAULT)
            push_fail(lane, fail_word(bank, 5000, 503));
          else begin
            logic [31:0] other = fail_word(slot, 20000, 300 * slot + 100);
            others[lane].push_back(other);
            push_fail(lane, other);
          end
        end
        push_idle(lane, 8);
        push_fail(lane, fail_word(bank, 5001, 501));
        for (int round = 0; round < 3; round++)
          foreach (others[lane][k])
            push_fail(lane, others[lane][k]);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        string what = $sformatf("merged entry in slot %0d checked after a stream of writes", 2 * site);
        check_exact(site, settle(site, model.accepted[site], 1), what);
        check_events(site, HOT_ENTRIES_DEFAULT, 2, 0, what);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: tiles, radius and permutation changes

    // A pair r apart in columns joins, and a pair r + 1 apart in rows does not, after each radius
    task automatic radius_sweep(int radii[$], string what);
      box_list_t expected[LANES];
      epoch_begin();
      foreach (radii[step]) begin
        int radius = radii[step];
        set_radius(radius);
        for (int lane = 0; lane < LANES; lane++) begin
          box_t box;
          int row = 256 * step + 100;
          int col = 256 * lane + 50;
          push_fail(lane, fail_word(5, row, col));
          push_idle(lane, 8);
          push_fail(lane, fail_word(5, row, col + radius));
          push_idle(lane, 8);
          push_fail(lane, fail_word(5, row + 50, col));
          push_idle(lane, 8);
          push_fail(lane, fail_word(5, row + 51 + radius, col));
          push_idle(lane, 8);
          box = fail_box(lane, fail_word(5, row, col));
          box.col_hi = col + radius;
          box.count = 2;
          expected[lane].push_back(box);
          expected[lane].push_back(fail_box(lane, fail_word(5, row + 50, col)));
          expected[lane].push_back(fail_box(lane, fail_word(5, row + 51 + radius, col)));
        end
        lanes_drain();
      end
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, expected[site], what);
    endtask

    // After each of the 32 rotations (bit i takes raw bit i + k modulo 32) on every lane, a fail of all
    // ones and one of all zeros. Each must land on its own cell, so two records of 32 fails result.
    task automatic rotation_trial();
      logic [31:0] words[2] = '{32'hFFFF_FFFF, 32'h0000_0000};
      box_list_t expected[LANES];
      set_radius(0);
      epoch_begin();
      for (int rotation = 0; rotation < 32; rotation++) begin
        bit [4:0] select[32];
        for (int i = 0; i < 32; i++)
          select[i] = 5'((i + rotation) % 32);
        for (int lane = 0; lane < LANES; lane++)
          set_permutation(lane, select);
        foreach (words[k])
          push_all(words[k]);
        lanes_drain();
      end
      for (int lane = 0; lane < LANES; lane++)
        identity_permutation(lane);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        foreach (words[k])
          expected[site].push_back(cell_box(site, words[k], 32));
        check_exact(site, expected[site], "permutation rotations");
        check_counts(site, 2, 0, 0, 0, "permutation rotations");
      end
    endtask

    task automatic test_tiles();
      int order[$];
      start();
      set_enable(1);

      // a column across 200 rows, displaced and promoted back inside its tile while eight others run
      set_radius(1);
      epoch_begin();
      for (int step = 0; step < 200; step++) begin
        push_fail(0, fail_word(0, step, 100));
        for (int k = 1; k <= 8; k++)
          if (step % 3 == 0)
            push_fail(0, walk_fail(k, 4096 + 512 * k, 256 * k, step / 3, 4));
      end
      // across a row edge and a column edge of the tile, and a corner
      for (int step = 0; step < 100; step++) begin
        push_fail(1, fail_word(14, 200 + step, 300));
        push_fail(1, fail_word(14, 1000, 250 + step % 12));
        for (int k = 1; k <= 8; k++)
          if (step % 4 == 0)
            push_fail(1, walk_fail(k, 8192 + 512 * k, 256 * k, step / 4, 3));
      end
      push_fail(2, fail_word(6, 255, 255));
      push_fail(2, fail_word(6, 256, 256));
      push_fail(2, fail_word(6, 256, 255));
      push_fail(2, fail_word(7, 255, 256));
      push_fail(2, fail_word(6, 511, 4095));
      push_fail(2, fail_word(6, 512, 4095));
      push_fail(3, fail_word(9, 65535, 4095));
      push_fail(3, fail_word(9, 65534, 4094));
      push_fail(3, fail_word(10, 65535, 4095));
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], model.radius), "tiles");
      if (records_in_bank(0, 0).size() != 1)
        fail($sformatf("the column inside one tile gave %0d records", records_in_bank(0, 0).size()));
      if (records_in_bank(1, 14).size() != 4) begin
        box_list_t seen = records_in_bank(1, 14);
        fail($sformatf("the two lines across tile edges gave %0d records, 4 expected",
                       records_in_bank(1, 14).size()));
        foreach (seen[i])
          note(box_text(seen[i]));
      end

      // radius sweep, then changes of one bit each
      begin
        int every[$];
        for (int radius = 0; radius < 16; radius++)
          every.push_back(radius);
        radius_sweep(every, "radius sweep");
        radius_sweep('{2, 6, 2, 10, 2, 3, 1, 5, 13, 15}, "radius changed in one bit");
      end

      // every rotation of the permutation, so that each descrambled bit selects every raw bit once
      rotation_trial();

      // entries just beyond the radius of a checked entry in every slot
      measure_hot_entries();
      for (int first = 0; first < hot_entries; first++) begin
        near_miss_trial(first, 'h7F);
        near_miss_trial(first, 'hFC);
      end

      // radius and permutation change between tests; fails spaced so that every merge finishes first
      for (int pass = 0; pass < 3; pass++) begin
        int radius = pass == 0 ? 15 : 3 + 5 * pass;
        set_radius(radius);
        for (int lane = 0; lane < LANES; lane++)
          random_permutation(lane);
        epoch_begin();
        // groups of five in their own tiles, so that a group never holds more records than the
        // smallest hot array and every record stays hot until its merges are done
        for (int group = 0; group < 10; group++)
          for (int i = 0; i < 5; i++)
            for (int lane = 0; lane < LANES; lane++) begin
              int bank = random_below(2);
              int row = 256 * (16 * lane + group + 1) + 80 + random_below(40);
              int col = 256 * pass + 80 + random_below(40);
              push_fail(lane, fail_word(bank, row, col));
              push_idle(lane, 9);
            end
        lanes_drain();
        flush_all();
        check_conservation(1);
        for (int site = 0; site < LANES; site++) begin
          int opened;
          int merged;
          check_exact(site, settle(site, model.accepted[site], model.radius), $sformatf("radius %0d", radius));
          settle_counts(site, model.accepted[site], model.radius, opened, merged);
          if (counters[site].opened != opened || counters[site].merged != merged)
            fail($sformatf("site %0d radius %0d: OPENED %0d MERGED %0d, expected %0d and %0d", site, radius,
                           counters[site].opened, counters[site].merged, opened, merged));
        end
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: flush with the drain stalled and victims pending

    task automatic test_flush();
      logic [31:0] status;
      box_list_t expected;
      int stalled_fails = 0;

      start();
      set_radius(0);
      set_enable(1);
      epoch_begin();

      for (int i = 0; i < 524; i++)
        push_fail(0, single_fail(i, 0));
      lanes_drain();
      clk_wait(10);
      set_ready(1'b0);
      for (int i = 0; i < 400; i++)
        push_fail(0, single_fail(524 + i, 0));
      lanes_drain();
      clk_wait(10);

      // Once the drops have started nothing can leave, so the last twelve records taken are the four
      // stuck victims and the eight hot entries. Every one of them is hit again, victims first, and
      // none of these hits may drop.
      begin
        logic [31:0] dropped_before;
        logic [31:0] dropped_after;
        int taken;
        reg_read(part_addr(0, OFS_DROPPED), dropped_before, 0);
        taken = 400 - int'(dropped_before);
        if (dropped_before == 0 || taken < 12)
          fail($sformatf("stalled store: %0d of 400 new records dropped, some drops and 12 taken expected",
                         dropped_before));
        for (int i = taken - 12; i < taken; i++)
          push_fail(0, single_fail(524 + i, 0));
        lanes_drain();
        clk_wait(10);
        reg_read(part_addr(0, OFS_DROPPED), dropped_after, 0);
        if (dropped_after != dropped_before)
          fail($sformatf("%0d hits on stuck victims and hot entries dropped", dropped_after - dropped_before));
      end

      // flush while stalled; a second FLUSH during the first and fails on lane 1 are ignored
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      clk_wait(100);
      reg_read(ADDR_STATUS, status, 0);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS %h: partition 0 not busy with its flush while the drain is stalled", status));
      for (int i = 0; i < 20; i++) begin
        push_fail(1, fail_word(1, 300 + 2 * i, 40));
        stalled_fails++;
      end
      lanes_drain();
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      clk_wait(300);
      reg_read(ADDR_STATUS, status, 0);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS %h: flush finished while records could not leave", status));
      set_ready(1'b1);
      wait_flush_done(20000);
      clk_wait(16);
      check_none_after_drained("stalled flush");

      // The stalled flush left every partition empty, so a second flush sends nothing
      begin
        int taken_before = records_taken;
        flush_all();
        if (records_taken != taken_before)
          fail($sformatf("second flush after the stalled flush sent %0d records, none expected",
                         records_taken - taken_before));
      end
      check_conservation(0);

      // every record is one cell of the fails with the count of its hits, none twice, and the missing
      // fails are exactly the drops
      begin
        int hits[logic [31:0]];
        bit seen[logic [31:0]];
        int counted = 0;
        foreach (model.accepted[0][i])
          hits[model.accepted[0][i]]++;
        foreach (model.records[0][i]) begin
          box_t box = model.records[0][i];
          logic [31:0] word = fail_word(box.bank, box.row_lo, box.col_lo);
          if (box.row_lo != box.row_hi || box.col_lo != box.col_hi || !hits.exists(word) ||
              box.count > hits[word] || (hits[word] > 1 && box.count != hits[word]))
            fail($sformatf("record %s is none of the fails, or a hit again that lost a fail", box_text(box)));
          else if (seen.exists(word))
            fail($sformatf("record %s reported twice", box_text(box)));
          else
            seen[word] = 1;
          counted += box.count;
        end
        if (model.accepted[0].size() - counted != counters[0].dropped)
          fail($sformatf("%0d fails missing from the records, DROPPED %0d",
                         model.accepted[0].size() - counted, counters[0].dropped));
        note($sformatf("%0d records after the stalled flush, %0d dropped", model.records[0].size(),
                       counters[0].dropped));
      end
      if (counters[1].dropped != stalled_fails || model.records[1].size() != 0)
        fail($sformatf("fails during the flush: DROPPED %0d of %0d, %0d records", counters[1].dropped,
                       stalled_fails, model.records[1].size()));

      // a lone fail still in C1 to C3 as the drain step starts
      for (int offset = 0; offset <= 12; offset += 4)
        flush_behind_fail_trial(offset);

      drained_sweep();

      // port B busy as the drain step ends, in each partition
      for (int site = 0; site < LANES; site++) begin
        int next_way;
        flush_into_evictions(site, next_way);
        held_eviction_sweep(site, next_way);
      end
    endtask

    // One fail per lane, lane l offset + l cycles into the FLUSH write, into idle partitions. A fail
    // taken before the pulse is still in C1 to C3 when the drain step starts, and its record must
    // leave with this flush. A later fail is dropped.
    task automatic flush_behind_fail_trial(int offset);
      logic [31:0] word = fail_word(3, 2000 + 4 * offset, 700);
      int taken_before;
      set_radius(0);
      epoch_begin();
      fork
        reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
        for (int lane = 0; lane < LANES; lane++) begin
          push_idle(lane, offset + lane);
          push_fail(lane, word);
        end
      join
      lanes_drain();
      wait_flush_done(5000);
      clk_wait(16);
      check_none_after_drained("flush behind a fail");
      read_counters();
      for (int site = 0; site < LANES; site++) begin
        string what = $sformatf("site %0d: fail %0d cycles into the FLUSH write", site, offset + site);
        if (counters[site].dropped == 1) begin
          if (model.records[site].size() != 0)
            fail($sformatf("%s: dropped, yet %0d records", what, model.records[site].size()));
        end else if (counters[site].dropped != 0 || model.records[site].size() != 1 ||
                     !box_equal(model.records[site][0], cell_box(site, word)))
          fail($sformatf("%s: DROPPED %0d and %0d records, the fail's record or its drop expected", what,
                         counters[site].dropped, model.records[site].size()));
      end

      taken_before = records_taken;
      flush_all();
      if (records_taken != taken_before)
        fail($sformatf("flush after a fail %0d cycles into the FLUSH write sent %0d records, none expected",
                       offset, records_taken - taken_before));
    endtask

    // ---------------------------------------------------------------------------------------------
    // port B at the end of the drain step

    // One lane alone at radius 0 with the stream free. Eight records fill the hot array, two more fill
    // both ways of set S, and from then on every new record displaces one of S, which evicts at once, one
    // a cycle on alternating ways. The FLUSH lands in the middle of the stream. The last fail taken
    // before the pulse opens an entry in its C4 cycle c and evicts, so the check of that entry ends the
    // drain step in c+2, while the record read in c+1 is still on its way to the report queue in the
    // first cycle of the quiesce step. The partition offers that record 8 cycles after its fail was on
    // the pins, and the free stream takes it 6 cycles later. The quiesce step waits for it, so the
    // first hot entry follows it at the port two cycles later. next_way is the way that the partition
    // evicts on next.
    task automatic flush_into_evictions(int site, output int next_way);
      int bank = 11;
      int set_s = 77;
      int count = 64;
      word_list_t words;
      longint unsigned first_pin;
      int taken;
      int first;
      int evictions;
      int last;
      box_t way_box[2];
      box_list_t expected;
      box_t hot[];
      bit used[];
      bit watching = 1;
      longint unsigned watched_cycle[$];
      box_t watched_box[$];
      string what = $sformatf("FLUSH into a stream of evictions on lane %0d", site);

      next_way = -1;
      set_radius(0);
      epoch_begin();
      for (int k = 0; k < count; k++)
        words.push_back(set_fail(set_s, bank, 5, 2 + 3 * (k / 16), 2 + 3 * (k % 16)));
      fork
        while (watching) begin
          @(negedge clk);
          if (rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[62:61] == 2'(site)) begin
            watched_cycle.push_back(clk_cycles);
            watched_box.push_back(record_unpack(rpt_data));
          end
        end
        begin
          @(negedge clk);
          first_pin = clk_cycles + 1;
          foreach (words[k])
            push_fail(site, words[k]);
          clk_wait(30);
          reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
          lanes_drain();
          wait_flush_done(5000);
          clk_wait(16);
          watching = 0;
        end
      join
      check_none_after_drained(what);
      read_counters();

      // Every fail after the last one taken is dropped
      taken = count - int'(counters[site].dropped);
      evictions = taken - 2 - hot_entries;
      if (counters[site].dropped == 0 || evictions < 2) begin
        fail($sformatf("%s: %0d of %0d fails taken, a FLUSH inside the evictions expected", what, taken, count));
        return;
      end
      first = way_of(site, 0, words[0], words[1]);
      if (first < 0) begin
        fail($sformatf("%s: first eviction reported neither record of set S", what));
        first = 0;
      end
      way_box[0] = cell_box(site, words[0]);
      way_box[1] = cell_box(site, words[1]);
      for (int j = 0; j < evictions; j++) begin
        int way = first ^ (j % 2);
        expected.push_back(way_box[way]);
        way_box[way] = cell_box(site, words[2 + j]);
      end
      next_way = first ^ (evictions % 2);
      hot = new[hot_entries];
      used = new[hot_entries];
      for (int k = taken - hot_entries; k < taken; k++) begin
        hot[k % hot_entries] = cell_box(site, words[k]);
        used[k % hot_entries] = 1;
      end
      hot_walk(hot, used, expected);
      expected.push_back(way_box[0]);
      expected.push_back(way_box[1]);
      check_order(site, expected, what);
      check_counts(site, taken, 0, 0, count - taken, what);

      last = evictions - 1;
      if (watched_box.size() != expected.size() || !box_equal(watched_box[last], expected[last]))
        fail($sformatf("%s: %0d records watched at the port, %0d expected", what, watched_box.size(),
                       expected.size()));
      else if (watched_cycle[last] != first_pin + taken - 1 + 14)
        fail($sformatf("%s: last eviction taken %0d cycles after the fail that made it, 14 expected", what,
                       watched_cycle[last] - (first_pin + taken - 1)));
      else if (watched_cycle[last + 1] != watched_cycle[last] + 2)
        fail($sformatf("%s: first hot entry taken %0d cycles after the last eviction, 2 expected", what,
                       watched_cycle[last + 1] - watched_cycle[last]));
      else
        note($sformatf("%s: %0d of %0d fails taken, the last eviction read in the drain step's last cycle but one",
                       what, taken, count));
    endtask

    // One partition alone at radius 1, behind a full drain, so that its evictions wait for credits. R0
    // and R1 fill set S and the later R are displaced into S: the first 7 + extra evict and take the
    // credits (extra being one record let out of the drain beforehand), and the last four, V0 to V3, wait
    // in victim slots 0 to 3. E, a row of cells, and P1 to P7, single cells two rows below it and two
    // columns apart, fill the hot array without touching. A last fail between E and P1 makes a record
    // that touches all the others, and the merge unit joins one every two cycles, so the drain step
    // ends 16 cycles after that fail's C4 cycle, 20 after it was on the pins, whatever cycle the FLUSH
    // reaches the partition in. rpt_ready then rises, and a credit reaches the partition five cycles
    // later and in every cycle after that. So when V0 alone is evicted before the hot entries leave,
    // its eviction was decided in the drain step's last cycle, with port B idle for many cycles before,
    // and the credit of the next cycle is free for the hot entry step.
    task automatic held_eviction_trial(int site, int extra, int lead, output int evicted, output int way,
                                       output int way_after);
      int bank = 12;
      int set_s = 90;
      int credits = 7 + extra;
      int stored = 2 + credits + 4;
      int partners = hot_entries - 1;
      word_list_t rs;
      word_list_t row;
      word_list_t partner_words;
      logic [31:0] base = set_fail(33, bank, 9, 100, 100);
      logic [31:0] trigger = fail_word(bank, word_row(base) + 1, word_col(base));
      box_list_t sent[LANES];
      box_list_t expected;
      box_t merged;
      box_t way_box[2];
      int first;
      int start;
      string what = $sformatf("victim of partition %0d held to the drain step's end, %0d credits, lead %0d", site,
                              credits, lead);

      set_radius(1);
      epoch_begin();
      fill_drain(sent);
      if (extra > 0) begin
        set_ready(1'b1);
        set_ready(1'b0);
      end

      for (int k = 0; k < stored; k++)
        rs.push_back(set_fail(set_s, bank, 3, 10 + 2 * k, 10));
      for (int j = 0; j < 2 * partners - 1; j++)
        row.push_back(fail_word(bank, word_row(base), word_col(base) + j));
      for (int j = 0; j < partners; j++)
        partner_words.push_back(fail_word(bank, word_row(base) + 2, word_col(base) + 2 * j));

      // Each displacement waits for the write of the one before, so victims take the lowest slot
      foreach (rs[k]) begin
        if (k >= hot_entries)
          push_idle(site, 3);
        push_fail(site, rs[k]);
      end
      push_idle(site, 3);
      foreach (row[j])
        push_fail(site, row[j]);
      foreach (partner_words[j]) begin
        push_idle(site, 3);
        push_fail(site, partner_words[j]);
      end
      lanes_drain();
      clk_wait(10);

      fork
        reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
        begin
          @(negedge clk);
          push_fail(site, trigger);
          clk_wait(lead);
          set_ready(1'b1);
        end
      join
      wait_flush_done(5000);
      clk_wait(16);
      check_none_after_drained(what);
      check_conservation(1);

      merged = span(site, bank, word_row(base), word_row(base) + 2, word_col(base), word_col(base) + 2 * partners - 2,
                    row.size() + partners + 1);
      start = sent[site].size();
      evicted = -1;
      for (int i = start + credits; i < model.records[site].size() && evicted < 0; i++)
        if (box_equal(model.records[site][i], merged))
          evicted = i - start - credits;
      first = way_of(site, start, rs[0], rs[1]);
      if (evicted < 0 || evicted > 4 || first < 0) begin
        fail($sformatf("%s: merged record or first eviction not found", what));
        evicted = 0;
        way = -1;
        way_after = -1;
        return;
      end
      way = first ^ (credits % 2);
      way_after = first ^ ((credits + evicted) % 2);

      expected = sent[site];
      way_box[0] = cell_box(site, rs[0]);
      way_box[1] = cell_box(site, rs[1]);
      for (int j = 0; j < credits + evicted; j++) begin
        int turn = first ^ (j % 2);
        expected.push_back(way_box[turn]);
        way_box[turn] = cell_box(site, rs[2 + j]);
      end
      expected.push_back(merged);
      for (int k = 2 + credits + evicted; k < stored; k++)
        expected.push_back(cell_box(site, rs[k]));
      expected.push_back(way_box[0]);
      expected.push_back(way_box[1]);
      check_order(site, expected, what);
      check_counts(site, sent[site].size() + stored + 1 + partners, partners, 0, 0, what);
      for (int other = 0; other < LANES; other++)
        if (other != site)
          check_order(other, sent[other], what);
      if (evicted > 0)
        note($sformatf("%s: %0d held victims evicted before the quiesce step, V0 on way %0d", what, evicted, way));
      else
        note($sformatf("%s: no held victim evicted before the quiesce step", what));
    endtask

    // The held victim's eviction must fall in the drain step's last cycle and on way 0. The drain step
    // ends 2 * hot_entries + 4 cycles after the last fail was on the pins and a credit comes 5 cycles
    // after rpt_ready rises, which gives lead. The way follows from the evictions before, so a trial
    // that meets the cycle but not the way is repeated with one eviction more, and one that misses the
    // cycle moves rpt_ready by what it missed.
    task automatic held_eviction_sweep(int site, int next_way);
      int lead = 2 * hot_entries - 1;
      bit reached = 0;
      for (int trial = 0; trial < 4 && !reached; trial++) begin
        int extra = next_way < 0 ? 0 : 1 - next_way;
        int evicted;
        int way;
        held_eviction_trial(site, extra, lead, evicted, way, next_way);
        reached = evicted == 1 && way == 0;
        if (evicted == 0)
          lead--;
        else if (evicted > 1)
          lead += evicted - 1;
      end
      if (!reached)
        fail($sformatf("partition %0d: no held victim evicted on way 0 in the drain step's last cycle", site));
    endtask

    // ---------------------------------------------------------------------------------------------
    // DRAINED at the end of a flush

    // Access cycle of a transfer made on a quiet bus, from the clock edges and the synchronizers.
    // The replay of the crossing at the end of the run finds the same cycle or fails.
    function automatic longint unsigned access_cycle(ahb_response_t response);
      if (!response.quiet)
        fail($sformatf("access cycle of a transfer made on a busy bus (address phase at hclk edge %0d) asked for",
                       response.address_edge));
      return quiet_access_cycle(response.address_edge);
    endfunction

    // Whether a transfer on a quiet bus can be made in cycle target, with its address phase at least
    // two hclk edges after this one; call at an hclk edge
    function automatic bit access_reachable(longint unsigned target);
      for (edge_t address_edge = hclk_cycles + 2; address_edge < hclk_cycles + 2000; address_edge++) begin
        longint unsigned cycle = quiet_access_cycle(address_edge);
        if (cycle == target)
          return 1;
        if (cycle > target)
          return 0;
      end
      return 0;
    endfunction

    // STATUS read from the first edge, on a quiet bus, whose access cycle is target or later
    task automatic status_read_at(longint unsigned target, output ahb_response_t response);
      forever begin
        @(posedge hclk);
        if (hclk_cycles >= ahb_last_end + 8 && quiet_access_cycle(hclk_cycles + 1) >= target)
          break;
      end
      #(DRIVE_DELAY);
      ahb_access(0, ADDR_STATUS, '0, response, 1);
    endtask

    task automatic wait_quiet_bus();
      while (hclk_cycles < ahb_last_end + 8)
        @(posedge hclk);
    endtask

    // The hclk edge, of the next eight, after which a transfer on a quiet bus raises its request
    // closest to a set fraction of a clk period after a clk edge. What fractions occur depends on
    // the two periods.
    function automatic edge_t near_phase_edge(real fraction);
      longint clk_ps = 2 * clk_half_ps;
      longint target = longint'(fraction * real'(clk_ps));
      longint best = clk_ps;
      edge_t chosen = hclk_cycles + 1;
      for (edge_t ahead = hclk_cycles + 1; ahead < hclk_cycles + 9; ahead++) begin
        longint distance = request_offset_ps(ahead + 1) - target;
        if (distance < 0)
          distance = -distance;
        if (distance < best) begin
          best = distance;
          chosen = ahead;
        end
      end
      return chosen;
    endfunction

    task automatic wait_hclk_edge(edge_t edge_index);
      do
        @(posedge hclk);
      while (hclk_cycles < edge_index);
    endtask

    task automatic near_phase(real fraction, output edge_t edge_index);
      edge_index = near_phase_edge(fraction);
      wait_hclk_edge(edge_index);
    endtask

    // time from the last clk edge to the request of a transfer whose address phase is at this edge
    function automatic longint request_offset_ps(longint unsigned address_edge);
      longint at = hclk_edge_ps(address_edge + 1);
      return at - clk_edge_ps(clk_rise_after(at) - 1);
    endfunction

    // ENABLE applies to fails on the pins from the cycle after the access cycle, so a write that clears
    // it while lane 0 fails every cycle ends FAILS0 at the fail of the access cycle. Run inside a flush,
    // which drops the fails, so that they make no record. Three writes, with their address phases at
    // different offsets of hclk against clk as far as the periods allow, must each be made in the cycle
    // that the synchronizers give.
    task automatic measure_access_latency();
      logic [31:0] counted_before;
      logic [31:0] counted_after;
      string seen = "";
      reg_read(fails_addr(0), counted_before, 0);
      for (int trial = 0; trial < 3; trial++) begin
        ahb_response_t response;
        longint unsigned aligned;
        int taken;
        longint unsigned planned;
        wait_quiet_bus();
        @(posedge hclk);
        aligned = near_phase_edge(real'(trial) / 3.0 + 0.05);
        planned = quiet_access_cycle(aligned + 1);
        fail_log.delete();
        fail_log_on = 1;
        if (planned > clk_cycles + 9)
          push_idle(0, int'(planned - clk_cycles - 9));
        for (int i = 0; i < 16; i++)
          push_fail(0, fail_word(9, 4000, 700));
        wait_hclk_edge(aligned);
        #(DRIVE_DELAY);
        ahb_access(1, ADDR_CTRL, 32'h0, response, 1);
        model.reg_write(ADDR_CTRL, 32'h0);
        lanes_drain();
        fail_log_on = 0;
        reg_read(fails_addr(0), counted_after, 0);
        taken = int'(counted_after - counted_before);
        counted_before = counted_after;
        if (!response.done || response.error || taken < 1 || taken >= fail_log.size()) begin
          fail($sformatf("access cycle not found, %0d of %0d fails taken around the ENABLE write", taken,
                         fail_log.size()));
        end else if (fail_log[taken - 1] != access_cycle(response)) begin
          fail($sformatf("ENABLE write with its request %0.3f ns after a clk edge made in cycle %0d, the synchronizers give %0d",
                         real'(request_offset_ps(response.address_edge)) / 1000.0, fail_log[taken - 1],
                         access_cycle(response)));
        end else begin
          seen = {seen, $sformatf(" %0.3f ns (%0d cycles after the address phase)",
                                  real'(request_offset_ps(response.address_edge)) / 1000.0,
                                  access_cycle(response) - response.address_cycle)};
        end
        set_enable(1);
      end
      note($sformatf("access cycles as the synchronizers give them, requests at%s", seen));
    endtask

    // Store sets of the one stored record of each partition, by its turn. A flush walks set 255 last, so
    // the partition in turn 0 sends the last record of the flush, and the others send theirs while the
    // walk goes on. The turns rotate so that every partition takes turn 0.
    int turn_set[LANES] = '{255, 60, 120, 180};
    int flush_to_send[LANES];
    int last_site = 0;
    int release_to_take = 8;
    bit free_offset_seen[LANES][8];
    bit queue_seen[LANES];
    bit late_held_seen[LANES];
    bit late_drained_seen[LANES];

    function automatic int turn_of(int site);
      return (site - last_site + LANES) % LANES;
    endfunction

    // Nine cells on each of the lanes given. The ninth displaces the first into the store, and the other
    // eight stay in the hot array, which a flush sends first.
    task automatic load_trial_records(int trial, bit [LANES-1:0] sites);
      for (int i = 0; i < 9; i++)
        for (int site = 0; site < LANES; site++)
          if (sites[site] && i == 0)
            push_fail(site, set_fail(turn_set[turn_of(site)], 5, 2, 2 * trial, 2 * trial));
          else if (sites[site])
            push_fail(site, set_fail(16 * i + 8, 6, 2, 2 * trial, 2 * trial));
      lanes_drain();
    endtask

    // The read must return busy as given and DRAINED exactly when the record taken last was taken
    // before its access cycle
    task automatic judge_drained(ahb_response_t response, logic [3:0] busy, longint unsigned send_cycle,
                                 longint unsigned taken_cycle, string what);
      longint unsigned access = access_cycle(response);
      logic [31:0] expected = model.status_value(busy, access > taken_cycle);
      if (!response.done || response.error)
        fail($sformatf("%s: STATUS read ended badly", what));
      else if (response.rdata[3:0] === 4'd0 && response.rdata[STATUS_DRAINED] === 1'b1 && access <= taken_cycle)
        fail($sformatf("%s: STATUS %h in cycle t+%0d, before the last record was taken in t+%0d", what,
                       response.rdata, access - send_cycle, taken_cycle - send_cycle));
      else if (response.rdata !== expected)
        fail($sformatf("%s: STATUS %h in cycle t+%0d, %h expected with the last record taken in t+%0d", what,
                       response.rdata, access - send_cycle, expected, taken_cycle - send_cycle));
    endtask

    // One flush with a STATUS read at t+offset, t being the cycle in which partition last_site sends the
    // last record of the flush. With the stream free, an earlier read falls in the cycle after partition
    // q sends its stored record, when that record is the only one held. With the stream stalled, a
    // second read after the release falls next to the transfer of the last record.
    task automatic drained_trial(int offset, bit stalled, int trial);
      ahb_response_t flush_response;
      ahb_response_t middle;
      ahb_response_t early;
      ahb_response_t late;
      longint unsigned flush_access;
      longint unsigned send_cycle;
      longint unsigned release_cycle;
      longint unsigned late_target;
      longint unsigned limit;
      logic [3:0] last_busy = 4'(1 << last_site);
      int q = (last_site + 1 + trial % 3) % LANES;
      int taken_before;
      int records = stalled ? 9 : 9 * LANES;
      string what;

      if (stalled)
        what = $sformatf("partition %0d last, stalled stream, t+%0d", last_site, offset);
      else
        what = $sformatf("partition %0d last, free stream, t+%0d", last_site, offset);

      // A stalled trial needs only the partition that sends last, whose sends do not depend on the others
      load_trial_records(trial, stalled ? last_busy : 4'hF);
      if (stalled)
        set_ready(1'b0);

      // FLUSH from an edge at which the reads can be made in their cycles. Where the two periods have a
      // small common multiple, few cycles can be reached from a quiet bus, and the early read and the
      // middle one may never both fit. The middle read then goes to another partition, or after 64
      // edges to whatever cycle it reaches.
      for (int searched = 0; ; searched++) begin
        bit found = 0;
        @(posedge hclk);
        flush_access = quiet_access_cycle(hclk_cycles + 1);
        if (hclk_cycles >= ahb_last_end + 8 && access_reachable(flush_access + flush_to_send[0] + offset)) begin
          if (stalled || searched >= 64)
            break;
          for (int other = 0; other < 3 && !found; other++) begin
            int candidate = (last_site + 1 + (trial + other) % 3) % LANES;
            if (access_reachable(flush_access + flush_to_send[turn_of(candidate)] + 1)) begin
              q = candidate;
              found = 1;
            end
          end
          if (found)
            break;
        end
      end
      #(DRIVE_DELAY);
      taken_before = records_taken;
      ahb_access(1, ADDR_CTRL, {30'b0, 1'b1, model.enable}, flush_response, 1);
      if (!flush_response.done || flush_response.error || access_cycle(flush_response) != flush_access)
        fail($sformatf("%s: FLUSH not made in the planned cycle", what));
      if (!stalled)
        status_read_at(flush_access + flush_to_send[turn_of(q)] + 1, middle);
      send_cycle = flush_access + flush_to_send[0];
      release_cycle = send_cycle + 20;
      late_target = release_cycle + release_to_take + offset - 4;
      // the stream is released up to four cycles later, so that the late read can be made in its cycle
      for (int later = 0; later < 4 && stalled && !access_reachable(late_target); later++) begin
        release_cycle++;
        late_target++;
      end
      fork
        begin
          status_read_at(send_cycle + offset, early);
          if (stalled)
            status_read_at(late_target, late);
        end
        if (stalled) begin
          while (clk_cycles + 1 < release_cycle)
            @(negedge clk);
          set_ready(1'b1);
          @(negedge clk);
          release_cycle = clk_cycles;
        end
      join
      if (access_cycle(early) != send_cycle + offset)
        fail($sformatf("%s: STATUS read made in cycle t+%0d", what, access_cycle(early) - send_cycle));

      limit = clk_cycles + 1000;
      while (records_taken - taken_before < records && clk_cycles < limit)
        @(negedge clk);
      if (records_taken - taken_before != records || port_sites[$] != last_site)
        fail($sformatf("%s: %0d records taken, the last from site %0d; %0d expected, the last from site %0d",
                       what, records_taken - taken_before, port_sites[$], records, last_site));

      if (stalled) begin
        release_to_take = int'(last_taken_cycle - release_cycle);
        judge_drained(early, offset <= 2 ? last_busy : 4'b0000, send_cycle, last_taken_cycle, what);
        judge_drained(late, 4'b0000, send_cycle, last_taken_cycle, {what, ", after the release"});
        if (access_cycle(late) <= last_taken_cycle)
          late_held_seen[last_site] = 1;
        else if (access_cycle(late) == last_taken_cycle + 1)
          late_drained_seen[last_site] = 1;
      end else begin
        // With the stream free, a record is taken six cycles after its partition sends it
        longint unsigned queue_send = site_taken_cycle[q] - 6;
        send_cycle = last_taken_cycle - 6;
        judge_drained(early, access_cycle(early) <= send_cycle + 2 ? last_busy : 4'b0000, send_cycle,
                      last_taken_cycle, what);
        judge_drained(middle, 4'b1111, queue_send, site_taken_cycle[q],
                      $sformatf("partition %0d last, free stream, record of partition %0d in the middle of the walk",
                                last_site, q));
        if (access_cycle(early) > send_cycle && access_cycle(early) <= send_cycle + 7)
          free_offset_seen[last_site][access_cycle(early) - send_cycle] = 1;
        if (access_cycle(middle) == queue_send + 1)
          queue_seen[q] = 1;
      end
    endtask

    // The STATUS access cycle swept over t+1 to t+7 after the last report of a flush, with the stream
    // free and with it stalled and then released, for each partition in turn sending the last record.
    // The first flush, made together with CLEAR, gives t.
    task automatic drained_sweep();
      ahb_response_t response;
      ahb_response_t reading;
      logic [31:0] value;
      longint unsigned flush_access;
      longint unsigned send_cycle;
      longint unsigned limit;
      int estimate;
      int trial = 0;
      int taken_before;
      int seen_before[LANES];

      // FLUSH and CLEAR in one write: both act, and the counters clear at the edge at which the flush is
      // requested, so REPORTEDp counts every record of that flush. Partition p takes turn p.
      last_site = 0;
      load_trial_records(trial++, 4'hF);
      for (int site = 0; site < LANES; site++)
        seen_before[site] = model.records[site].size();
      taken_before = records_taken;
      wait_quiet_bus();
      ahb_access(1, ADDR_CTRL, {29'b0, 1'b1, 1'b1, model.enable}, response);
      model.reg_write(ADDR_CTRL, {29'b0, 1'b1, 1'b1, model.enable});
      measure_access_latency();
      flush_access = access_cycle(response);

      // The walk takes one set a cycle, so the stored records of partitions 1 to 3 give partition 0's
      // last send, and a read goes to t+7 in this flush already
      limit = clk_cycles + 1000;
      while (records_taken - taken_before < 9 * LANES - 1 && clk_cycles < limit)
        @(negedge clk);
      for (int site = 1; site < LANES; site++)
        flush_to_send[site] = int'(site_taken_cycle[site] - 6 - flush_access);
      estimate = flush_to_send[3] + (flush_to_send[3] - flush_to_send[2]) * (turn_set[0] - turn_set[3]) /
                 (turn_set[3] - turn_set[2]);
      status_read_at(flush_access + estimate + 7, reading);
      while (records_taken - taken_before < 9 * LANES && clk_cycles < limit)
        @(negedge clk);
      if (records_taken - taken_before != 9 * LANES || port_sites[$] != 0)
        fail($sformatf("FLUSH with CLEAR: %0d records taken, the last from site %0d; %0d expected, the last from site 0",
                       records_taken - taken_before, port_sites[$], 9 * LANES));
      send_cycle = last_taken_cycle - 6;
      flush_to_send[0] = int'(send_cycle - flush_access);
      note($sformatf("partitions 0 to 3 send their last records %0d, %0d, %0d and %0d cycles after the FLUSH",
                     flush_to_send[0], flush_to_send[1], flush_to_send[2], flush_to_send[3]));
      judge_drained(reading, access_cycle(reading) <= send_cycle + 2 ? 4'b0001 : 4'b0000, send_cycle,
                    last_taken_cycle, "FLUSH with CLEAR");
      if (access_cycle(reading) > send_cycle && access_cycle(reading) <= send_cycle + 7)
        free_offset_seen[0][access_cycle(reading) - send_cycle] = 1;
      reg_read(fails_addr(3), value, 0);
      if (value != 0)
        fail($sformatf("FAILS3 %0d after FLUSH with CLEAR", value));
      reg_read(part_addr(0, OFS_OPENED), value, 0);
      if (value != 0)
        fail($sformatf("OPENED0 %0d after FLUSH with CLEAR", value));
      for (int site = 0; site < LANES; site += 3) begin
        reg_read(part_addr(site, OFS_REPORTED), value, 0);
        if (value != model.records[site].size() - seen_before[site])
          fail($sformatf("REPORTED%0d %0d after FLUSH with CLEAR, %0d records of the flush", site, value,
                         model.records[site].size() - seen_before[site]));
      end

      // The fails of the measurement were dropped, and the model forgets them. The turns measured above
      // hold for any partition, which every trial checks, since a read that misses its cycle fails.
      model.forget_traffic();
      for (int site = 0; site < LANES; site++) begin
        last_site = site;
        for (int offset = 1; offset <= 7; offset++)
          if (!free_offset_seen[site][offset])
            drained_trial(offset, 0, trial++);
        for (int offset = 1; offset <= 7; offset++)
          drained_trial(offset, 1, trial++);
      end
      note($sformatf("DRAINED checked in %0d flushes", trial));

      for (int site = 0; site < LANES; site++) begin
        for (int offset = 1; offset <= 7; offset++)
          if (!free_offset_seen[site][offset])
            fail($sformatf("partition %0d last: no STATUS read at t+%0d with the stream free", site, offset));
        if (!queue_seen[site])
          fail($sformatf("no STATUS read while the spine queue of partition %0d alone held a record", site));
        if (!late_held_seen[site] || !late_drained_seen[site])
          fail($sformatf("partition %0d last: no STATUS read just before and just after the last transfer of a released stream",
                         site));
      end
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], model.radius), "DRAINED trials");
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: long stall of the report stream with drops

    task automatic test_stall();
      logic [31:0] hwm;
      logic [31:0] dropped[LANES];
      int hits = 0;
      logic [31:0] hot = fail_word(12, 3000, 3000);

      start();
      set_radius(0);
      set_enable(1);
      epoch_begin();
      set_ready(1'b0);

      // new records on all lanes; lane 2 hits one hot record between every two of them
      for (int i = 0; i < 1400; i++)
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == 2 && i % 2 == 1) begin
            push_fail(lane, hot);
            hits++;
          end else begin
            push_fail(lane, single_fail(i, 4 * lane));
          end
        end
      lanes_drain();
      clk_wait(200);
      set_ready(1'b1);

      // Once the drain has emptied, the victims held up by the stall have left, so new records at half
      // a report a cycle in total must not drop
      clk_wait(700);
      for (int site = 0; site < LANES; site++)
        reg_read(part_addr(site, OFS_DROPPED), dropped[site], 0);
      for (int i = 0; i < 40; i++)
        for (int lane = 0; lane < LANES; lane++) begin
          push_fail(lane, single_fail(1400 + i, 4 * lane));
          push_idle(lane, 7);
        end
      lanes_drain();
      clk_wait(20);
      for (int site = 0; site < LANES; site++) begin
        logic [31:0] value;
        reg_read(part_addr(site, OFS_DROPPED), value, 0);
        if (value != dropped[site])
          fail($sformatf("site %0d dropped %0d fails after the stall had cleared", site, value - dropped[site]));
      end

      flush_all();
      check_conservation(0);
      reg_read(ADDR_DRAIN_HWM, hwm, 0);
      note($sformatf("DRAIN_HWM %0d", hwm));
      if (hwm != 256)
        fail($sformatf("DRAIN_HWM %0d after a stall that filled the drain, 256 expected", hwm));

      for (int site = 0; site < LANES; site++) begin
        int seen[logic [31:0]];
        int singles = 0;
        foreach (model.accepted[site][i])
          if (model.accepted[site][i] != hot)
            seen[model.accepted[site][i]] = 0;
        foreach (model.records[site][i]) begin
          box_t box = model.records[site][i];
          logic [31:0] word = fail_word(box.bank, box.row_lo, box.col_lo);
          if (site == 2 && word == hot) begin
            if (box.count != hits)
              fail($sformatf("hot record counts %0d of %0d hits, hot hits may never drop", box.count, hits));
          end else if (box.count != 1 || !seen.exists(word) || seen[word] != 0)
            fail($sformatf("record %s is none of the fails, or a repeat", box_text(box)));
          else begin
            seen[word] = 1;
            singles++;
          end
        end
        if (counters[site].dropped == 0)
          fail($sformatf("site %0d: no drops in a long stall", site));
        note($sformatf("site %0d: %0d fails, %0d records, %0d dropped", site, counters[site].fails,
                       model.records[site].size(), counters[site].dropped));
      end

      // DRAIN_HWM at small levels
      drain_level_trial();
    endtask

    // With rpt_ready low, a flush of n records of partition 0 leaves all of them in the drain. The
    // output FIFO fills first, and every further record stays in the macros, so from eight records on
    // each extra record must raise DRAIN_HWM by exactly one.
    task automatic drain_level_trial();
      logic [31:0] last = 0;
      string levels = "";
      for (int count = 8; count <= 20; count++) begin
        logic [31:0] status;
        logic [31:0] hwm;
        int polls = 0;
        box_list_t expected;
        epoch_begin();
        for (int k = 0; k < count; k++) begin
          logic [31:0] word = set_fail(30 + k, 9, 3, 40, 40);
          push_fail(0, word);
          expected.push_back(cell_box(0, word));
        end
        lanes_drain();
        clk_wait(10);
        set_ready(1'b0);
        reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
        do begin
          reg_read(ADDR_STATUS, status, 0);
          polls++;
        end while (status[3:0] !== 4'h0 && polls < 100);
        if (status[3:0] !== 4'h0)
          fail($sformatf("STATUS %h: flush of %0d records into a stalled drain did not end", status, count));
        clk_wait(10);
        reg_read(ADDR_DRAIN_HWM, hwm, 0);
        set_ready(1'b1);
        wait_flush_done(5000);
        clk_wait(16);
        check_none_after_drained("flush into a stalled drain");
        check_exact(0, expected, $sformatf("flush of %0d records into a stalled drain", count));
        levels = {levels, $sformatf(" %0d", hwm)};
        if (count == 8 && hwm == 0)
          fail("DRAIN_HWM 0 with eight records held in the drain");
        if (count > 8 && hwm != last + 1)
          fail($sformatf("DRAIN_HWM %0d with %0d records held, %0d with one fewer", hwm, count, last));
        last = hwm;
      end
      note($sformatf("DRAIN_HWM for 8 to 20 records held:%s", levels));
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: report bursts at the bound that the block absorbs, and one report beyond it

    // Reports a partition absorbs back to back, by the number of partitions that burst in step, and
    // the stall that one partition at one report a cycle rides out
    int burst_limit[LANES + 1] = '{0, 0, 13, 12, 11};
    int stall_limit = 254;
    int burst_next[LANES];

    // Full store and full hot array on the chosen lanes with an empty report path, so that every new
    // single fail from here on displaces a hot record into a full set and evicts one stored record
    task automatic burst_preload(bit [3:0] sites);
      set_radius(0);
      epoch_begin();
      for (int i = 0; i < 512 + HOT_ENTRIES_DEFAULT; i++)
        for (int lane = 0; lane < LANES; lane++)
          if (sites[lane])
            push_fail(lane, single_fail(i, 4 * lane));
      for (int lane = 0; lane < LANES; lane++)
        burst_next[lane] = 512 + HOT_ENTRIES_DEFAULT;
      lanes_drain();
      clk_wait(20);
    endtask

    // Lanes in step, one new record each, then gap idle cycles
    task automatic burst_push(bit [3:0] sites, int length, int gap);
      for (int i = 0; i < length; i++)
        for (int lane = 0; lane < LANES; lane++)
          if (sites[lane]) begin
            push_fail(lane, single_fail(burst_next[lane], 4 * lane));
            burst_next[lane]++;
            push_idle(lane, gap);
          end
    endtask

    // After the flush every fail of a burst lane is in exactly one single-cell record or counted in
    // DROPPED. A fail that is in neither is a silent drop.
    task automatic check_burst(bit overrun, bit [3:0] must_drop, string what);
      string dropped = "";
      check_conservation(!overrun);
      for (int site = 0; site < LANES; site++) begin
        int left[logic [31:0]];
        int missing = 0;
        foreach (model.accepted[site][i])
          left[model.accepted[site][i]]++;
        foreach (model.records[site][i]) begin
          box_t box = model.records[site][i];
          logic [31:0] word = fail_word(box.bank, box.row_lo, box.col_lo);
          if (box.count != 1 || box.row_lo != box.row_hi || box.col_lo != box.col_hi || !left.exists(word) ||
              left[word] == 0)
            fail($sformatf("%s: site %0d record %s is none of the fails, or a repeat", what, site, box_text(box)));
          else
            left[word]--;
        end
        foreach (left[word])
          missing += left[word];
        if (missing != int'(counters[site].dropped))
          fail($sformatf("%s: site %0d has %0d fails in no record but DROPPED %0d", what, site, missing,
                         counters[site].dropped));
        if (must_drop[site] && counters[site].dropped == 0)
          fail($sformatf("%s: site %0d dropped nothing beyond the bound", what, site));
        dropped = {dropped, $sformatf(" %0d", counters[site].dropped)};
      end
      note($sformatf("%s: DROPPED per site%s", what, dropped));
    endtask

    // The sites burst in step with rpt_ready high. The last site reports once beforehand, so the
    // arbiter serves it last in every round of the burst.
    task automatic in_step_trial(bit [3:0] sites, int last, int extra);
      int length = burst_limit[$countones(sites)] + extra;
      burst_preload(sites);
      push_fail(last, single_fail(burst_next[last], 4 * last));
      burst_next[last]++;
      lanes_drain();
      clk_wait(40);
      burst_push(sites, length, 0);
      lanes_drain();
      clk_wait(40);
      flush_all();
      check_burst(extra > 0, extra > 0 ? 4'(1 << last) : 4'b0000,
                  $sformatf("%0d reports on sites %b, site %0d served last", length, sites, last));
    endtask

    // rpt_ready low and 260 reports at half the arbiter's rate fill the drain, then every partition
    // bursts against an arbiter that grants nothing
    task automatic drain_full_trial(int extra);
      int length = burst_limit[LANES] + extra;
      logic [31:0] hwm;
      burst_preload(4'b1111);
      set_ready(1'b0);
      burst_push(4'b1111, 65, 7);
      lanes_drain();
      clk_wait(40);
      reg_read(ADDR_DRAIN_HWM, hwm, 0);
      if (hwm != 256)
        fail($sformatf("DRAIN_HWM %0d after 260 reports with rpt_ready low, 256 expected", hwm));
      burst_push(4'b1111, length, 0);
      lanes_drain();
      clk_wait(40);
      set_ready(1'b1);
      flush_all();
      check_burst(extra > 0, extra > 0 ? 4'b1111 : 4'b0000,
                  $sformatf("%0d reports on every site, drain full", length));
    endtask

    // Partition 0 at one report a cycle while rpt_ready is low for a while. The lanes and rpt_ready
    // are set between edges, so the stall starts a fixed number of cycles into the stream.
    task automatic stall_trial(int extra);
      int stall = stall_limit + extra;
      burst_preload(4'b0001);
      @(negedge clk);
      burst_push(4'b0001, 360, 0);
      repeat (50) @(negedge clk);
      rpt_ready_request = 1'b0;
      repeat (stall) @(negedge clk);
      rpt_ready_request = 1'b1;
      lanes_drain();
      clk_wait(40);
      flush_all();
      check_burst(extra > 0, extra > 0 ? 4'b0001 : 4'b0000,
                  $sformatf("one report a cycle on site 0, rpt_ready low for %0d cycles", stall));
    endtask

    task automatic test_burst();
      start();
      set_enable(1);
      in_step_trial(4'b1111, 2, 0);
      in_step_trial(4'b1011, 0, 0);
      in_step_trial(4'b0110, 2, 0);
      drain_full_trial(0);
      stall_trial(0);
    endtask

    task automatic test_overrun();
      start();
      set_enable(1);
      in_step_trial(4'b1111, 2, 1);
      in_step_trial(4'b1011, 0, 1);
      in_step_trial(4'b0110, 2, 1);
      drain_full_trial(1);
      stall_trial(1);
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: count saturation

    task automatic test_saturate();
      start();
      set_radius(2);
      set_enable(1);
      epoch_begin();

      // one record past 8191, two of 4100 that a bridge merges, exactly 8191, and 8192
      for (int i = 0; i < 8200; i++) begin
        push_fail(0, fail_word(1, 5000 + i % 3, 77));
        push_fail(1, fail_word(2, 7000, i % 2 == 0 ? 10 + i % 4 / 2 : 20 + i % 4 / 2));
        if (i < 8192)
          push_fail(3, fail_word(4, 100, 4000));
      end
      saturate_from_victim(2);
      for (int col = 13; col <= 19; col += 2)
        push_fail(1, fail_word(2, 7000, col));
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], model.radius), "saturation");

      // victims with count bit 12 set, promoted from every slot
      measure_hot_entries();
      heavy_victim_slots_trial(4096);
    endtask

    // X reaches 8190 and takes its last fail as a promotion from victim slot 1. Set S holds S0 and S1,
    // and A, the least recently written entry, is displaced into S one cycle before X, so A's eviction
    // keeps slot 0 and X goes into slot 1. The last fail on X meets it there one cycle later.
    task automatic saturate_from_victim(int lane);
      int set = 20;
      logic [31:0] x = set_fail(50, 3, 0, 40, 40);
      push_fail(lane, set_fail(set, 3, 1, 10, 10));
      push_fail(lane, set_fail(set, 3, 2, 10, 10));
      for (int k = 0; k < HOT_ENTRIES_DEFAULT; k++)
        push_fail(lane, set_fail(30 + k, 6, 7, 40, 40));
      push_fail(lane, set_fail(set, 3, 3, 10, 10));
      for (int i = 0; i < COUNT_MAX - 1; i++)
        push_fail(lane, x);
      for (int k = 0; k < HOT_ENTRIES_DEFAULT - 2; k++)
        push_fail(lane, set_fail(40 + k, 6, 7, 40, 40));
      push_idle(lane, 4);
      push_fail(lane, set_fail(60, 6, 7, 40, 40));
      push_fail(lane, set_fail(61, 6, 7, 40, 40));
      push_fail(lane, x);
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: promotion against eviction on one store slot, and a stale store hit

    int hot_entries = HOT_ENTRIES_DEFAULT;
    int set_use[256];

    task automatic measure_hot_entries();
      int count = 14;
      logic [31:0] promoted;
      epoch_begin();
      for (int k = 0; k < count; k++) begin
        push_fail(0, set_fail(200 + k, 15, 0, 10, 10));
        push_idle(0, 6);
      end
      for (int k = count - 1; k >= 0; k--) begin
        push_fail(0, set_fail(200 + k, 15, 0, 10, 10));
        push_idle(0, 6);
      end
      lanes_drain();
      clk_wait(10);
      reg_read(part_addr(0, OFS_PROMOTED), promoted, 0);
      hot_entries = count - int'(promoted);
      note($sformatf("hot array holds %0d entries, measured", hot_entries));
      if (hot_entries < 6 || hot_entries > 12)
        fail($sformatf("hot array measured at %0d entries", hot_entries));
      flush_all();
    endtask

    // A set other than the ones that the test fills, so that fillers never cause evictions
    function automatic int free_set(int avoid);
      for (int tries = 0; tries < 1000; tries++) begin
        int set = random_below(200);
        if (set != avoid && set_use[set] == 0) begin
          set_use[set] = 1;
          return set;
        end
      end
      return 199;
    endfunction

    // Set S holds R0 and R1, V becomes the least recently used hot entry and G displaces it into S,
    // while F, which only R covers, arrives offset cycles after G. With offset 0 F itself displaces V,
    // so the promotion of R and the eviction for V are decided in the same cycle, and the outcome is
    // fixed: whichever slot the eviction takes, R joins F and nothing is reported twice.
    task automatic race_trial(int trial, int target, int offset, output int joined[LANES]);
      int set = 2 * trial + 1;
      logic [31:0] r[2];
      logic [31:0] v;
      logic [31:0] g;
      logic [31:0] f;
      int bank = 8 + trial % 8;
      foreach (set_use[i])
        set_use[i] = 0;
      set_use[set] = 1;
      r[0] = set_fail(set, bank, trial / 8, 10, 10);
      r[1] = set_fail(set, bank, trial / 8, 200, 200);
      v = set_fail(set, bank, trial / 8, 100, 100);
      f = r[target];
      epoch_begin();
      for (int i = 0; i < 3; i++) begin
        push_all(r[0]);
        push_all(r[1]);
      end
      idle_all(4);
      for (int k = 0; k < hot_entries + 1; k++) begin
        push_all(set_fail(free_set(set), bank, 15, 30 + trial, 30));
        idle_all(4);
      end
      push_all(v);
      idle_all(4);
      for (int k = 0; k < hot_entries - 1; k++) begin
        push_all(set_fail(free_set(set), bank, 15, 30 + trial, 30));
        idle_all(4);
      end
      g = set_fail(free_set(set), bank, 15, 30 + trial, 30);
      if (offset < 0) begin
        push_all(f);
        idle_all(-offset - 1);
        push_all(g);
      end else if (offset == 0) begin
        push_all(f);
      end else begin
        push_all(g);
        idle_all(offset - 1);
        push_all(f);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      // F either joins R once or opens its own record while R leaves once without it
      for (int site = 0; site < LANES; site++) begin
        box_list_t seen;
        box_list_t together;
        box_list_t apart;
        seen = records_in_bank(site, bank);
        foreach (seen[i])
          if (box_tile(seen[i]) == tile_key(bank, word_row(r[0]), word_col(r[0])))
            together.push_back(seen[i]);
        seen = together;
        together = {};
        for (int i = 0; i < 2; i++) begin
          box_t box = fail_box(site, r[i]);
          box.count = 3;
          apart.push_back(box);
          if (i == target)
            box.count = 4;
          together.push_back(box);
        end
        together.push_back(fail_box(site, v));
        apart.push_back(fail_box(site, v));
        apart.push_back(fail_box(site, f));
        if (compare_boxes(together, seen) == "")
          joined[site] = 1;
        else if (offset != 0 && compare_boxes(apart, seen) == "")
          joined[site] = 0;
        else begin
          joined[site] = -1;
          fail($sformatf("site %0d, R%0d with F %0d cycles after G: records of set %0d wrong:%s", site, target,
                         offset, set, compare_boxes(together, seen)));
        end
        check_cover(site);
        if (offset == 0)
          check_events(site, 2 * hot_entries + 3, 0, 1, $sformatf("R%0d promoted by the fail that displaces V",
                                                                  target));
        else if (joined[site] >= 0)
          check_events(site, 2 * hot_entries + 4 + (joined[site] == 0), 0, joined[site],
                       $sformatf("R%0d with F %0d cycles after G", target, offset));
      end
    endtask

    task automatic test_race();
      int joined[LANES];
      string outcome;
      start();
      set_radius(0);
      set_enable(1);
      measure_hot_entries();

      // a victim promoted from its slot beside another victim's eviction read
      for (int delay = 2; delay <= 5; delay++)
        promoted_beside_eviction_trial(delay);

      for (int target = 0; target < 2; target++) begin
        outcome = "";
        for (int offset = -1; offset <= 6; offset++) begin
          if (offset == 0)
            continue;
          race_trial(8 * target + offset + 1, target, offset, joined);
          outcome = {outcome, $sformatf(" %0d:", offset)};
          for (int site = 0; site < LANES; site++)
            outcome = {outcome, joined[site] == 1 ? "p" : joined[site] == 0 ? "n" : "x"};
        end
        note($sformatf("F on R%0d, offset from G and outcome per site (p promoted, n new):%s", target, outcome));
      end

      // promotion and eviction of one slot decided together, four times so that each way's record meets
      // an eviction of its own slot (evictions alternate between the ways)
      for (int trial = 0; trial < 4; trial++)
        race_trial(17 + trial, trial / 2, 0, joined);
      cover_choice(0);
      cover_choice(1);

      // a victim written into a free way while the next fail of its cluster reads the set
      set_radius(0);
      for (int offset = 1; offset <= 5; offset++)
        free_way_trial(offset);
      for (int offset = 1; offset <= 5; offset++)
        for (int flip = 0; flip < 2; flip++)
          way1_write_trial(offset, flip);

      // store slots where a promotion, a victim write and an eviction read meet
      for (int promoted = 0; promoted < 2; promoted++)
        promote_and_evict_trial(promoted);
      for (int round = 0; round < 2; round++)
        written_way_evicted_trial();
      head_beside_promotion_trial();
      for (int round = 0; round < 2; round++)
        head_behind_write_trial();
      promoted_while_written_trial();
      for (int round = 0; round < 2; round++)
        promoted_while_written_full_trial();
      promoted_while_read_trial();

      // head eviction decided beside a store promotion of its set, on each way
      for (int delay = 2; delay <= 6; delay++) begin
        head_evicts_beside_promotion_trial(delay);
        shift_eviction_way();
        head_evicts_beside_promotion_trial(delay);
      end
    endtask

    // A fail covered by two records of one set: with both in the store, way 0 (written first) is
    // promoted and the other stays; with one hot and one stored, the hot one is extended.
    task automatic cover_choice(bit one_hot);
      int bank = 6 + one_hot;
      logic [31:0] first = fail_word(bank, 5000, 100);
      logic [31:0] second = fail_word(bank, 5000, 104);
      logic [31:0] both = fail_word(bank, 5000, 102);
      int set = int'(set_index(first));
      set_radius(2);
      epoch_begin();
      foreach (set_use[i])
        set_use[i] = 0;
      set_use[set] = 1;
      push_all(first);
      idle_all(4);
      if (!one_hot) begin
        push_all(second);
        idle_all(4);
      end
      for (int k = 0; k < hot_entries + 1; k++) begin
        push_all(set_fail(free_set(set), 13, 14, 40, 40));
        idle_all(4);
      end
      if (one_hot) begin
        push_all(second);
        idle_all(6);
      end
      push_all(both);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t box = fail_box(site, one_hot ? second : first);
        if (one_hot)
          box.col_lo = 102;
        else
          box.col_hi = 102;
        box.count = 2;
        expected.push_back(box);
        expected.push_back(fail_box(site, one_hot ? first : second));
        check_exact_bank(site, bank, expected, one_hot ? "fail covered by a hot and a stored record" :
                                                        "fail covered by both store ways");
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // victim writes that meet a lookup or a promotion, used by the race and store tests

    // Cluster a and seven others fill the hot array, all single cells in one set. Cluster y then
    // displaces a, whose record goes into a free way of the set, and a fails again offset cycles after
    // y. At offset 2 that write issues in the second fail's C3 cycle, at offset 4 in its C1 cycle, where
    // port A reads the word that port B writes. The second fail must extend a in every case.
    task automatic free_way_trial(int offset);
      int set = 60 + 3 * offset;
      int bank = offset;
      logic [31:0] a = set_fail(set, bank, 3, 10, 10);
      epoch_begin();
      push_all(a);
      for (int k = 1; k < hot_entries; k++)
        push_all(set_fail(set, bank, 3, 10 + 20 * k, 10 + 20 * k));
      push_all(set_fail(set, bank, 3, 200, 30));
      idle_all(offset - 1);
      push_all(a);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        string what = $sformatf("a again %0d cycles after y", offset);
        check_exact(site, settle(site, model.accepted[site], 0), what);
        check_events(site, hot_entries + 1, 0, 1, what);
      end
    endtask

    // As free_way_trial, but K is displaced first into way 0 of a's set, so a's record goes into way 1.
    // With flip set, a and K lie in the complement tile at complement offsets, which share the set, so
    // every bit of a's edges and tile is seen at both values.
    task automatic way1_write_trial(int offset, bit flip);
      int set = 40 + offset;
      logic [31:0] a = set_fail(set, 6, 3, 10, 77);
      logic [31:0] k = set_fail(set, 6, 3, 200, 200);
      word_list_t others = fillers(160, 2, hot_entries - 2);
      string what = $sformatf("a again %0d cycles after its write into way 1", offset);
      if (flip) begin
        what = {what, ", complement"};
        a = fail_word(15 - word_bank(a), 65535 - word_row(a), 4095 - word_col(a));
        k = fail_word(15 - word_bank(k), 65535 - word_row(k), 4095 - word_col(k));
      end
      epoch_begin();
      push_all(k);
      push_all(a);
      push_words(others);
      push_all(set_fail(150, 1, 12, 50, 50));
      push_all(set_fail(151, 1, 12, 50, 50));
      idle_all(offset - 1);
      push_all(a);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], 0), what);
        check_counts(site, hot_entries + 2, 0, 1, 0, what);
      end
    endtask

    // Records R(s) in sets 0 to 15 are promoted from the store, each in the cycle in which a victim
    // write to one of sets 16 to 31 issues. W(s) lies in the same way of set 16 + s, which differs from
    // R's set in one index bit, and must stay valid. Each round covers half of the sets, and the other
    // half takes the victims.
    task automatic valid_group_trial(int round);
      int bank = 4;
      int trap_base = 16 + 8 * round;
      int victim_base = 24 - 8 * round;
      epoch_begin();
      for (int s = 8 * round; s < 8 * round + 8; s++) begin
        push_all(set_fail(s, bank, 2, 10, 10));
        push_all(set_fail(16 + s, bank, 2, 10, 10));
      end
      for (int k = 0; k < 8; k++)
        push_all(set_fail(victim_base + k, bank, 2, 10, 10));
      idle_all(12);
      for (int k = 0; k < 8; k++) begin
        push_all(set_fail(victim_base + k, bank, 2, 50, 50));
        push_all(set_fail(8 * round + k, bank, 2, 10, 10));
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        string what = $sformatf("promotions next to victim writes, sets %0d to %0d", trap_base - 16, trap_base - 9);
        check_exact(site, settle(site, model.accepted[site], 0), what);
        check_events(site, 32, 0, 8, what);
      end
    endtask

    // Sets T(i) are full and sets S(i) hold one record in way 0. X(i) and V(i) are displaced back to
    // back into T(i) and S(i). X(i) evicts, and when its eviction takes way 1, V(i) finds the port of
    // its free way busy and waits a cycle in the victim buffer. Evictions alternate between the ways,
    // so half of the V(i) wait, which over three rounds is more than the buffer holds.
    task automatic waiting_victims();
      int bank = 11;
      foreach (set_use[i])
        set_use[i] = 0;
      for (int set = 0; set < 100; set++)
        set_use[set] = 1;
      epoch_begin();
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 4; i++) begin
          int set_t = 64 + 8 * round + 2 * i;
          push_all(set_fail(set_t, bank, 5, 10, 10));
          push_all(set_fail(set_t, bank, 5, 200, 200));
          push_all(set_fail(set_t + 1, bank, 5, 10, 10));
        end
        for (int i = 0; i < 4; i++) begin
          int set_t = 64 + 8 * round + 2 * i;
          push_all(set_fail(set_t, bank, 5, 100, 100));
          push_all(set_fail(set_t + 1, bank, 5, 100, 100));
        end
        idle_all(8);
        for (int k = 0; k < hot_entries; k++)
          push_all(set_fail(free_set(-1), bank, 13, 20, 20));
        idle_all(8);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], 0), "victims waiting for their port");
        check_events(site, 3 * (20 + hot_entries), 0, 0, "victims waiting for their port");
      end
    endtask

    // Set S holds R0 and R1. V0 and V1 are displaced into S five cycles apart with no other eviction
    // in between, so the second eviction must take the other way and both old records leave. Only R0
    // and R1 may be reported before the flush.
    task automatic alternate_trial();
      int set = 222;
      int bank = 3;
      logic [31:0] r[2];
      logic [31:0] v[2];
      r[0] = set_fail(set, bank, 1, 10, 10);
      r[1] = set_fail(set, bank, 1, 200, 200);
      v[0] = set_fail(set, bank, 1, 100, 100);
      v[1] = set_fail(set, bank, 1, 150, 150);
      set_radius(0);
      foreach (set_use[i])
        set_use[i] = 0;
      epoch_begin();
      push_all(r[0]);
      push_all(r[1]);
      for (int k = 0; k < hot_entries; k++)
        push_all(set_fail(free_set(set), 13, 14, 40, 40));
      push_all(v[0]);
      push_all(v[1]);
      idle_all(4);
      for (int k = 0; k < hot_entries; k++) begin
        push_all(set_fail(free_set(set), 13, 14, 40, 40));
        idle_all(4);
      end
      lanes_drain();
      clk_wait(20);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        for (int i = 0; i < 2; i++)
          expected.push_back(fail_box(site, r[i]));
        check_exact(site, expected, "two evictions into one full set");
      end
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], 0), "two evictions into one full set, flushed");
    endtask

    // Each lane fills both ways of its own 64 sets, and every stored record is then promoted once.
    // A promoted slot must leave the store: a stale copy would come out at the flush.
    task automatic promote_every_slot();
      word_list_t words[LANES];
      set_radius(0);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set = 64 * lane; set < 64 * lane + 64; set++) begin
          words[lane].push_back(set_fail(set, 5, 0, 10, 10));
          words[lane].push_back(set_fail(set, 6, 0, 20, 20));
        end
        foreach (words[lane][i])
          push_fail(lane, words[lane][i]);
        for (int k = 0; k < hot_entries; k++)
          push_fail(lane, set_fail((64 * lane + 64 + k) % 256, 7, 0, 30, 30));
        push_idle(lane, 8);
        foreach (words[lane][i])
          push_fail(lane, words[lane][i]);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], 0), "every store slot promoted");
        check_events(site, 128 + hot_entries, 0, 128, "every store slot promoted");
      end
    endtask

    // Both ways of every set are filled with R0 in way 0 and R1 in way 1. Every R0 is promoted, then
    // every R1, each followed at once by the R0 of its set. Their writes back swap the ways, and
    // every R0 is promoted again, then every R1. A clear that strays to the other way of its set
    // loses a record, which the next pass shows, and a way 0 hit taken away by the way 1 promotion
    // of the cycle before opens a second record.
    task automatic promote_by_way_trial();
      word_list_t words[2];
      string what = "records promoted by way";
      set_radius(0);
      epoch_begin();
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++)
          words[way].push_back(set_fail(set, 5 + way, 0, 10 + 10 * way, 10 + 10 * way));
      for (int set = 0; set < 256; set++) begin
        push_all(words[0][set]);
        push_all(words[1][set]);
      end
      idle_all(8);
      push_words(words[0]);
      idle_all(8);
      for (int set = 0; set < 256; set++) begin
        push_all(words[1][set]);
        push_all(words[0][set]);
      end
      idle_all(8);
      push_words(words[0]);
      idle_all(8);
      push_words(words[1]);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        for (int set = 0; set < 256; set++) begin
          expected.push_back(cell_box(site, words[0][set], 4));
          expected.push_back(cell_box(site, words[1][set], 3));
        end
        check_exact(site, expected, what);
        check_counts(site, 512, 0, 1280, 0, what);
      end
    endtask

    // Two records of one set whose row and column extents are 255, one in each way, promoted from the
    // store by a fail in their middle. At radius 15 a diagonal of 18 fails spans the tile.
    task automatic wide_record_trial();
      int set = 77;
      logic [31:0] base[2];
      base[0] = set_fail(set, 9, 4, 0, 0);
      base[1] = set_fail(set, 10, 5, 0, 0);
      set_radius(15);
      foreach (set_use[i])
        set_use[i] = 0;
      epoch_begin();
      for (int i = 0; i < 2; i++)
        for (int step = 0; step < 18; step++) begin
          int offset = step < 17 ? 15 * step : 255;
          push_all(fail_word(word_bank(base[i]), word_row(base[i]) + offset, word_col(base[i]) + offset));
        end
      for (int k = 0; k < hot_entries; k++)
        push_all(set_fail(free_set(set), 12, 6, 100, 100));
      idle_all(8);
      for (int i = 0; i < 2; i++)
        push_all(fail_word(word_bank(base[i]), word_row(base[i]) + 128, word_col(base[i]) + 60));
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        check_exact(site, settle(site, model.accepted[site], 15), "records with full extents promoted");
        check_events(site, 2 + hot_entries, 0, 2, "records with full extents promoted");
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // choices that only the order of a site's records shows

    function automatic box_t cell_box(int site, logic [31:0] word, int count = 1);
      box_t box = fail_box(site, word);
      box.count = count;
      return box;
    endfunction

    function automatic box_t span(int site, int bank, int row_lo, int row_hi, int col_lo, int col_hi, int count);
      box_t box;
      box.site = site;
      box.bank = bank;
      box.row_lo = row_lo;
      box.row_hi = row_hi;
      box.col_lo = col_lo;
      box.col_hi = col_hi;
      box.count = count;
      return box;
    endfunction

    // A site's records in the order the port gave them, against the expected list
    task automatic check_order(int site, box_list_t expected, string what);
      int shown = 0;
      if (model.records[site].size() != expected.size())
        fail($sformatf("site %0d %s: %0d records, %0d expected", site, what, model.records[site].size(),
                       expected.size()));
      foreach (expected[i])
        if (i < model.records[site].size() && !box_equal(model.records[site][i], expected[i])) begin
          shown++;
          if (shown <= 3)
            fail($sformatf("site %0d %s: record %0d is %s, expected %s", site, what, i,
                           box_text(model.records[site][i]), box_text(expected[i])));
        end
    endtask

    task automatic check_counts(int site, int opened, int merged, int promoted, int dropped, string what);
      check_events(site, opened, merged, promoted, what);
      if (counters[site].dropped != dropped)
        fail($sformatf("site %0d %s: DROPPED %0d, expected %0d", site, what, counters[site].dropped, dropped));
    endtask

    // Way of the store that held the first of two records of one set, found from the record at index;
    // -1 when it is neither
    function automatic int way_of(int site, int index, logic [31:0] way0, logic [31:0] way1);
      if (index >= model.records[site].size())
        return -1;
      if (box_equal(model.records[site][index], cell_box(site, way0)))
        return 0;
      if (box_equal(model.records[site][index], cell_box(site, way1)))
        return 1;
      return -1;
    endfunction

    // Store image for the flush walk: set 0 to 255, way 0 before way 1
    box_t image_box[256][2];
    bit image_valid[256][2];

    function automatic void image_clear();
      foreach (image_valid[set, way])
        image_valid[set][way] = 0;
    endfunction

    function automatic void image_put(int set, int way, box_t box);
      image_box[set][way] = box;
      image_valid[set][way] = 1;
    endfunction

    function automatic void image_walk(inout box_list_t list);
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 2; way++)
          if (image_valid[set][way])
            list.push_back(image_box[set][way]);
    endfunction

    // Hot image: a stream of fails that each need an entry puts the fail of position p into entry
    // p mod the size once the array is full
    function automatic void hot_walk(box_t hot[], bit used[], inout box_list_t list);
      foreach (hot[entry])
        if (used[entry])
          list.push_back(hot[entry]);
    endfunction

    function automatic word_list_t fillers(int first_set, int bank, int count);
      word_list_t words;
      for (int k = 0; k < count; k++)
        words.push_back(set_fail(first_set + k, bank, 12, 50, 50));
      return words;
    endfunction

    function automatic void push_words(word_list_t words);
      foreach (words[i])
        push_all(words[i]);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // hot entry that a new record displaces

    // Every entry but one is hit again after the array fills, so the new record must displace that
    // one into its empty set, which the flush walks after the hot entries
    task automatic displace_trial(int entry);
      word_list_t words = fillers(70, 2, hot_entries);
      logic [31:0] newcomer = set_fail(99, 2, 12, 50, 50);
      string what = $sformatf("entry %0d least recently written", entry);
      set_radius(0);
      epoch_begin();
      push_words(words);
      idle_all(4);
      for (int k = 1; k < hot_entries; k++)
        push_all(words[(entry + k) % hot_entries]);
      push_all(newcomer);
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        for (int k = 0; k < hot_entries; k++)
          expected.push_back(k == entry ? cell_box(site, newcomer) : cell_box(site, words[k], 2));
        expected.push_back(cell_box(site, words[entry]));
        check_order(site, expected, what);
        check_counts(site, hot_entries + 1, 0, 0, 0, what);
      end
    endtask

    // At radius 1, F extends C (entry 1) until it touches Q (entry 4). The merge writes C in the cycle
    // in which the loop hits Y (entry 5), so Y is the newer of the two. O then opens into Q's freed
    // entry and every other entry is hit. With a hit on X (entry 2) one cycle after F, X is the least
    // recently written entry, because the merge counts as a write of C; without it C is.
    task automatic merge_age_trial(bit with_x);
      int bank = 4;
      int c = 1;
      int q = 4;
      int x = 2;
      int y = 5;
      word_list_t words = fillers(100, bank, hot_entries);
      logic [31:0] f = fail_word(bank, 2048 + 11, 1024 + 11);
      logic [31:0] o = set_fail(120, bank, 12, 50, 50);
      logic [31:0] n = set_fail(121, bank, 12, 50, 50);
      string what = with_x ? "entry hit after F displaced, merge counts as a write" :
                             "merged entry displaced, loop write newer than merge write";
      words[c] = fail_word(bank, 2048 + 10, 1024 + 10);
      words[q] = fail_word(bank, 2048 + 12, 1024 + 12);
      set_radius(1);
      epoch_begin();
      push_words(words);
      idle_all(6);
      push_all(f);
      if (with_x)
        push_all(words[x]);
      else
        idle_all(1);
      push_all(words[y]);
      push_all(o);
      for (int k = 0; k < hot_entries; k++)
        if (k != c && k != q && k != y && !(with_x && k == x))
          push_all(words[k]);
      push_all(n);
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t joined = span(site, bank, 2058, 2060, 1034, 1036, 3);
        for (int k = 0; k < hot_entries; k++)
          if (k == q)
            expected.push_back(cell_box(site, o));
          else if (k == (with_x ? x : c))
            expected.push_back(cell_box(site, n));
          else if (k == c)
            expected.push_back(joined);
          else
            expected.push_back(cell_box(site, words[k], 2));
        expected.push_back(with_x ? cell_box(site, words[x], 2) : joined);
        check_order(site, expected, what);
        check_counts(site, hot_entries + 2, 1, 0, 0, what);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // merge unit: partner, checked entry and aborts

    // Cell at an offset inside one of two tiles of bank 7
    function automatic logic [31:0] spot(int tile, int row, int col);
      return fail_word(7, 2304 + row, 1280 + 256 * tile + col);
    endfunction

    function automatic box_t spot_box(int site, int tile, int row_lo, int row_hi, int col_lo, int col_hi, int count);
      return span(site, 7, 2304 + row_lo, 2304 + row_hi, 1280 + 256 * tile + col_lo, 1280 + 256 * tile + col_hi,
                  count);
    endfunction

    // Opens one record per entry at radius 1, then the fails of the trial one a cycle (0 for an idle
    // cycle), then flushes
    task automatic merge_case(word_list_t words, word_list_t steps);
      set_radius(1);
      epoch_begin();
      push_words(words);
      idle_all(6);
      foreach (steps[i])
        if (steps[i] == 0)
          idle_all(1);
        else
          push_all(steps[i]);
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
    endtask

    // Entries as opened, one record each, for the trial to change and to mark freed
    function automatic void entries_from(int site, word_list_t words, inout box_t hot[], inout bit used[]);
      hot = new[hot_entries];
      used = new[hot_entries];
      foreach (hot[k]) begin
        hot[k] = cell_box(site, words[k]);
        used[k] = 1;
      end
    endfunction

    // F extends C (entry 2) so that it touches Qa (entry 1) and Qb (entry 4). Qa joins first, and N,
    // opened in the cycle after that merge, takes Qa's freed entry.
    task automatic partner_order_trial();
      word_list_t words = fillers(140, 11, hot_entries);
      word_list_t steps;
      string what = "two partners, lowest-numbered first";
      logic [31:0] n = set_fail(160, 11, 12, 50, 50);
      words[1] = spot(0, 9, 12);
      words[2] = spot(0, 10, 10);
      words[4] = spot(0, 12, 9);
      steps = '{spot(0, 11, 11), 0, 0, n};
      merge_case(words, steps);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words, hot, used);
        hot[1] = cell_box(site, n);
        hot[2] = spot_box(site, 0, 9, 12, 9, 12, 4);
        used[4] = 0;
        hot_walk(hot, used, expected);
        check_order(site, expected, what);
        check_counts(site, hot_entries + 1, 2, 0, 0, what);
      end
    endtask

    // At radius 1, F (v + 1, v + 1) extends C (v, v), and four entries lie two apart from C's new box,
    // one on each side. The check must find no partner. v is 0x7F or 0xFC, so every bit of C's edges
    // is set in one of the two runs. Lane n puts C into entry first + n.
    task automatic near_miss_trial(int first, int value);
      word_list_t words[LANES];
      int slot_c[LANES];
      logic [31:0] sides[4];
      string what = $sformatf("entries just beyond the radius, edges at %0h", value);
      sides[0] = spot(0, value - 2, value);
      sides[1] = spot(0, value, value - 2);
      sides[2] = spot(0, value + 3, value);
      sides[3] = spot(0, value, value + 3);
      set_radius(1);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        slot_c[lane] = (first + lane) % hot_entries;
        words[lane] = fillers(20 + 16 * lane, 11, hot_entries);
        words[lane][slot_c[lane]] = spot(0, value, value);
        foreach (sides[k])
          words[lane][(slot_c[lane] + 1 + k) % hot_entries] = sides[k];
        foreach (words[lane][k])
          push_fail(lane, words[lane][k]);
        push_idle(lane, 6);
        push_fail(lane, spot(0, value + 1, value + 1));
      end
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words[site], hot, used);
        hot[slot_c[site]] = spot_box(site, 0, value, value + 1, value, value + 1, 2);
        hot_walk(hot, used, expected);
        check_order(site, expected, $sformatf("%s, C in entry %0d", what, slot_c[site]));
        check_counts(site, hot_entries, 0, 0, 0, what);
      end
    endtask

    // As partner_order_trial, with Qa in entry 0 and Qb in entry u, so every entry meets a lower partner
    // in the same check. Lane n takes u = (pass + n) mod (size - 1) + 1, and C sits in the entry after
    // Qb, or in entry 1 when Qb is the last.
    task automatic partner_pair_trial(int pass);
      word_list_t words[LANES];
      int slot_c[LANES];
      string what = "two partners, lowest-numbered first";
      set_radius(1);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        int upper = (pass + lane) % (hot_entries - 1) + 1;
        slot_c[lane] = upper == hot_entries - 1 ? 1 : upper + 1;
        words[lane] = fillers(20 + 16 * lane, 11, hot_entries);
        words[lane][0] = spot(0, 9, 12);
        words[lane][upper] = spot(0, 12, 9);
        words[lane][slot_c[lane]] = spot(0, 10, 10);
        foreach (words[lane][k])
          push_fail(lane, words[lane][k]);
        push_idle(lane, 6);
        push_fail(lane, spot(0, 11, 11));
      end
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words[site], hot, used);
        hot[slot_c[site]] = spot_box(site, 0, 9, 12, 9, 12, 4);
        foreach (words[site][k])
          if (words[site][k] == spot(0, 9, 12) || words[site][k] == spot(0, 12, 9))
            used[k] = 0;
        hot_walk(hot, used, expected);
        check_order(site, expected, $sformatf("%s, C in entry %0d", what, slot_c[site]));
        check_counts(site, hot_entries, 2, 0, 0, what);
      end
    endtask

    // F1 extends M (entry 1) to touch P (entry 5), and their merge lands in the cycle in which F2
    // extends L (entry 3) to touch Y (entry 0). L, the newer write, is checked first, so Y is freed
    // before X (entry 2), which the union of M and P touches, and N takes entry 0.
    task automatic pending_order_trial();
      word_list_t words = fillers(140, 11, hot_entries);
      word_list_t steps;
      string what = "newest pending entry checked first";
      logic [31:0] n = set_fail(160, 11, 12, 50, 50);
      words[0] = spot(1, 12, 9);
      words[1] = spot(0, 10, 10);
      words[2] = spot(0, 13, 12);
      words[3] = spot(1, 10, 10);
      words[5] = spot(0, 12, 9);
      steps = '{spot(0, 11, 11), 0, spot(1, 11, 11), 0, 0, n};
      merge_case(words, steps);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words, hot, used);
        hot[0] = cell_box(site, n);
        hot[1] = spot_box(site, 0, 10, 13, 9, 12, 4);
        used[2] = 0;
        hot[3] = spot_box(site, 1, 10, 12, 9, 11, 3);
        used[5] = 0;
        hot_walk(hot, used, expected);
        check_order(site, expected, what);
        check_counts(site, hot_entries + 1, 3, 0, 0, what);
      end
    endtask

    // F extends C so that it touches Q, and the merge unit pairs them in cycle m, one cycle after F.
    // Each kind spoils the pair in its own way, so the merge must wait or be dropped:
    //   0  G hits C in m+1; C is checked again and merges one cycle later (C entry 2, Q entry 4)
    //   1  G hits Q in m+1; Q, the newest pending, takes C (Q entry 1, C entry 3)
    //   2  S, stored, is promoted into Q's entry in m; C stays apart (Q entry 1, C entry 3)
    //   3  Q is freed in m by the merge of C1 (entry 3) and Q, while C2 (entry 1), extended by F2
    //      one cycle after F1, is paired with Q; C1 then takes C2
    //   4  G extends Q in the cycle after F, Q is checked in m+1 with C as partner, and freed by
    //      the merge of C and Q at the end of that cycle; C then takes X (entry 4)
    task automatic merge_abort_case(int kind);
      word_list_t words = fillers(140, 11, hot_entries);
      word_list_t steps;
      logic [31:0] stored = set_fail(170, 11, 12, 50, 50);
      string what = $sformatf("merge spoiled, kind %0d", kind);
      int promoted = 0;
      int merged = 1;
      int opened = hot_entries;
      case (kind)
        0: begin
          words[2] = spot(0, 10, 10);
          words[4] = spot(0, 12, 9);
          steps = '{spot(0, 11, 11), 0, spot(0, 10, 11)};
        end
        1: begin
          words[1] = spot(0, 12, 9);
          words[3] = spot(0, 10, 10);
          steps = '{spot(0, 11, 11), 0, spot(0, 12, 9)};
        end
        2: begin
          // S opens first and the array's last filler displaces it, so Q, opened next, is least recent
          words.push_front(stored);
          words[1] = spot(0, 12, 9);
          words[3] = spot(0, 10, 10);
          steps = '{spot(0, 11, 11), stored};
          promoted = 1;
          merged = 0;
          opened = hot_entries + 1;
        end
        3: begin
          words[1] = spot(0, 14, 7);
          words[3] = spot(0, 10, 10);
          words[4] = spot(0, 12, 9);
          steps = '{spot(0, 11, 11), spot(0, 13, 8)};
          merged = 2;
        end
        default: begin
          words[1] = spot(0, 10, 10);
          words[3] = spot(0, 12, 9);
          words[4] = spot(0, 14, 7);
          steps = '{spot(0, 11, 11), spot(0, 13, 8)};
          merged = 2;
        end
      endcase
      merge_case(words, steps);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words, hot, used);
        case (kind)
          0: begin
            hot[2] = spot_box(site, 0, 10, 12, 9, 11, 4);
            used[4] = 0;
          end
          1: begin
            hot[1] = spot_box(site, 0, 10, 12, 9, 11, 4);
            used[3] = 0;
          end
          2: begin
            hot[0] = cell_box(site, words[hot_entries]);
            hot[1] = cell_box(site, stored, 2);
            hot[3] = spot_box(site, 0, 10, 11, 10, 11, 2);
          end
          3: begin
            used[1] = 0;
            hot[3] = spot_box(site, 0, 10, 14, 7, 11, 5);
            used[4] = 0;
          end
          default: begin
            hot[1] = spot_box(site, 0, 10, 14, 7, 11, 5);
            used[3] = 0;
            used[4] = 0;
          end
        endcase
        hot_walk(hot, used, expected);
        if (kind == 2)
          expected.push_back(cell_box(site, spot(0, 12, 9)));
        check_order(site, expected, what);
        check_counts(site, opened, merged, promoted, 0, what);
      end
    endtask

    // The merge of C (entry 1) and P (entry 4) lands in the cycle in which the loop hits L (entry 5),
    // so the merged C stays pending behind a stream of hits on every other entry and is the least
    // recently written entry when the merge unit finally checks it. The radius is raised from 1 to 3
    // during the stream, after Q (entry 3) was checked, so C's late check pairs it with Q. A new
    // record N, or with promote set a store hit on S, arrives in that cycle and replaces C, so the
    // pair must be dropped.
    task automatic late_check_trial(bit promote);
      word_list_t entry_word = fillers(140, 11, hot_entries);
      word_list_t words;
      logic [31:0] stored = set_fail(170, 11, 12, 50, 50);
      logic [31:0] o = set_fail(161, 11, 12, 50, 50);
      logic [31:0] n = set_fail(162, 11, 12, 50, 50);
      int rounds = 40 / (hot_entries - 4) + 1;
      int remaining;
      string what = promote ? "checked entry promoted into in its check cycle" :
                              "checked entry opened into in its check cycle";
      entry_word[1] = spot(0, 10, 10);
      entry_word[3] = spot(0, 15, 10);
      entry_word[4] = spot(0, 12, 9);

      // S is opened first and displaced into the store by the opening of entry 0's record
      if (promote)
        words.push_back(stored);
      for (int k = 1; k < hot_entries; k++)
        words.push_back(entry_word[k]);
      if (promote)
        words.push_back(entry_word[0]);
      else
        words.push_front(entry_word[0]);

      set_radius(1);
      epoch_begin();
      push_words(words);
      idle_all(6);
      push_all(spot(0, 11, 11));
      idle_all(1);
      push_all(entry_word[5]);
      push_all(o);
      push_all(entry_word[3]);
      for (int round = 0; round < rounds; round++)
        for (int k = 0; k < hot_entries; k++)
          if (k != 1 && k != 3 && k != 4 && k != 5)
            push_all(entry_word[k]);
      idle_all(1);
      push_all(promote ? stored : n);

      // Raise the radius once Q has been checked, well before the stream of hits ends
      remaining = rounds * (hot_entries - 4) + 2;
      while (lane_queue[0].size() > remaining)
        @(posedge clk);
      clk_wait(6);
      set_radius(3);
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        for (int k = 0; k < hot_entries; k++)
          if (k == 1)
            expected.push_back(promote ? cell_box(site, stored, 2) : cell_box(site, n));
          else if (k == 4)
            expected.push_back(cell_box(site, o));
          else if (k == 3 || k == 5)
            expected.push_back(cell_box(site, entry_word[k], 2));
          else
            expected.push_back(cell_box(site, entry_word[k], 1 + rounds));
        expected.push_back(spot_box(site, 0, 10, 12, 9, 11, 3));
        check_order(site, expected, what);
        check_counts(site, hot_entries + 2, 1, promote, 0, what);
      end
    endtask

    // At radius 1, P (0, 1), Q (2, 0) and K (3, 3) lie apart. F (1, 2) extends P alone, so that P
    // touches Q, and their union touches K. Two rounds of hits on every other entry follow F, so the
    // merged P waits first behind newer pending entries and then behind newer checked ones. P must
    // be checked as soon as the stream ends and take K. Lane n puts P into slot first + n, and Q and
    // K gap and gap + 1 slots after it, so over all passes every other slot meets P in the stream.
    task automatic merge_wait_trial(int first, int gap);
      int bank = 12;
      int rounds = 2;
      word_list_t words[LANES];
      int slot_p[LANES];
      string what = $sformatf("merged entry waits behind the stream, Q %0d slots after P", gap);
      set_radius(1);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        word_list_t stream;
        slot_p[lane] = (first + lane) % hot_entries;
        words[lane] = fillers(20 + 16 * lane, bank, hot_entries);
        words[lane][slot_p[lane]] = spot(0, 0, 1);
        words[lane][(slot_p[lane] + gap) % hot_entries] = spot(0, 2, 0);
        words[lane][(slot_p[lane] + gap + 1) % hot_entries] = spot(0, 3, 3);
        foreach (words[lane][k])
          push_fail(lane, words[lane][k]);
        push_idle(lane, 6);
        push_fail(lane, spot(0, 1, 2));
        for (int k = 1; k < hot_entries; k++)
          if (k != gap && k != gap + 1)
            stream.push_back(words[lane][(slot_p[lane] + k) % hot_entries]);
        repeat (rounds)
          foreach (stream[k])
            push_fail(lane, stream[k]);
      end
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words[site], hot, used);
        foreach (hot[k])
          hot[k].count = 1 + rounds;
        hot[slot_p[site]] = spot_box(site, 0, 0, 3, 0, 3, 4);
        used[(slot_p[site] + gap) % hot_entries] = 0;
        used[(slot_p[site] + gap + 1) % hot_entries] = 0;
        hot_walk(hot, used, expected);
        check_order(site, expected, $sformatf("%s, P in slot %0d", what, slot_p[site]));
        check_counts(site, hot_entries, 2, 0, 0, what);
      end
    endtask

    // At radius 1, F (6, 6) extends E (5, 5) so that it touches P (4, 7) and X (7, 4), with P in a
    // lower slot than X. P is the least recently written entry, so N, one cycle behind F, displaces
    // it while the merge unit pairs E with P. The merge aborts, and E must be checked again and take X.
    // Lane n puts E into slot first + n, and P and X into the two lowest slots left.
    task automatic abort_again_trial(int first);
      int bank = 13;
      word_list_t words[LANES];
      int slot_e[LANES];
      int slot_p[LANES];
      int slot_x[LANES];
      logic [31:0] n = set_fail(150, bank, 12, 50, 50);
      string what = "aborted check repeated";
      set_radius(1);
      epoch_begin();
      for (int lane = 0; lane < LANES; lane++) begin
        slot_e[lane] = (first + lane) % hot_entries;
        slot_p[lane] = slot_e[lane] == 0 ? 1 : 0;
        slot_x[lane] = slot_e[lane] == slot_p[lane] + 1 ? slot_p[lane] + 2 : slot_p[lane] + 1;
        words[lane] = fillers(20 + 16 * lane, bank, hot_entries);
        words[lane][slot_e[lane]] = spot(0, 5, 5);
        words[lane][slot_p[lane]] = spot(0, 4, 7);
        words[lane][slot_x[lane]] = spot(0, 7, 4);
        foreach (words[lane][k])
          push_fail(lane, words[lane][k]);
        push_idle(lane, 6);
        foreach (words[lane][k])
          if (k != slot_p[lane])
            push_fail(lane, words[lane][k]);
        push_fail(lane, spot(0, 6, 6));
        push_fail(lane, n);
      end
      lanes_drain();
      clk_wait(10);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        entries_from(site, words[site], hot, used);
        foreach (hot[k])
          hot[k].count = 2;
        hot[slot_e[site]] = spot_box(site, 0, 5, 7, 4, 6, 5);
        hot[slot_p[site]] = cell_box(site, n);
        used[slot_x[site]] = 0;
        hot_walk(hot, used, expected);
        expected.push_back(cell_box(site, spot(0, 4, 7)));
        check_order(site, expected, $sformatf("%s, E in slot %0d", what, slot_e[site]));
        check_counts(site, hot_entries + 1, 1, 0, 0, what);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // victim slots, seen through a flush of a stalled partition

    // A flush of 65 records from every partition with rpt_ready low fills the drain to its 260
    // records and leaves every report path empty. From then on each partition decides seven
    // evictions (four report credits and three places in its spine queue) and holds every later
    // evicting victim in its slot. Returns the records each site sent, in order.
    task automatic fill_drain(output box_list_t sent[LANES]);
      int count = 65;
      word_list_t words = fillers(180, 14, count);
      logic [31:0] status;
      int polls = 0;
      push_words(words);
      lanes_drain();
      clk_wait(10);
      set_ready(1'b0);
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      do begin
        reg_read(ADDR_STATUS, status, 0);
        polls++;
      end while (status[3:0] !== 4'h0 && polls < 200);
      if (status[3:0] !== 4'h0)
        fail($sformatf("STATUS %h: flush into a stalled drain did not end", status));
      for (int site = 0; site < LANES; site++) begin
        sent[site] = {};
        for (int entry = 0; entry < hot_entries; entry++)
          for (int i = count - hot_entries; i < count; i++)
            if (i % hot_entries == entry)
              sent[site].push_back(cell_box(site, words[i]));
        for (int i = 0; i < count - hot_entries; i++)
          sent[site].push_back(cell_box(site, words[i]));
      end
    endtask

    // Flush with rpt_ready still low, so that held victims stay in their slots, then let the stream run
    task automatic stalled_flush();
      logic [31:0] status;
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      clk_wait(40);
      reg_read(ADDR_STATUS, status, 0);
      if (status[3:0] !== 4'hF)
        fail($sformatf("STATUS %h while the stalled flush waits, all four partitions busy expected", status));
      set_ready(1'b1);
      wait_flush_done(20000);
      clk_wait(16);
      check_none_after_drained("stalled flush");
    endtask

    // After the drain is full, sets 20 to 26 and 30 to 33 are filled (B0 to B6 and H0 to H3), and
    // X0 to X6 and Y0 to Y3 are displaced into them in that order. The X evict and take the seven
    // credits, and Y0 to Y3 stay in slots 0 to 3. T0, T1, ... are opened last and are displaced
    // in that order from then on. Then, one a cycle unless a gap is given:
    //   slot order (covering 0): Y3 hit, T0 leaves slot 3 for its empty set; gap; Y1 hit, T1 takes
    //     slot 1 (promoted) before slot 3 (empty); gap; Y0 hit, T2 takes slot 0 and its write to its
    //     empty set issues in the next cycle, in which Z displaces T3 into slot 0
    //   covering victims (covering 1, radius 1): Y0 hit, T0 (beside Y2) takes slot 0; gap; G, which
    //     both T0 and Y2 cover, promotes T0 from slot 0, and T1 takes its slot
    task automatic held_victims_trial(bit covering);
      int bank = 13;
      int held_sets[4] = '{30, 31, 32, 33};
      box_list_t sent[LANES];
      word_list_t stream;
      word_list_t base[2];
      word_list_t xs;
      word_list_t ys;
      word_list_t tail;
      logic [31:0] z = set_fail(44, bank, 6, 60, 60);
      logic [31:0] g = set_fail(32, bank, 6, 60, 61);
      int gap_before;
      string what = covering ? "two held victims cover a fail" : "slot taken by a displaced record";
      int opened;
      set_radius(covering ? 1 : 0);
      epoch_begin();
      fill_drain(sent);

      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 7; k++)
          base[round].push_back(set_fail(20 + k, bank, 6, 10 + 100 * round, 10));
        foreach (held_sets[j])
          base[round].push_back(set_fail(held_sets[j], bank, 6, 10 + 100 * round, 10));
      end
      for (int k = 0; k < 7; k++)
        xs.push_back(set_fail(20 + k, bank, 6, 60, 60));
      foreach (held_sets[j])
        ys.push_back(set_fail(held_sets[j], bank, 6, 60, 60));
      for (int k = 0; k < hot_entries; k++)
        tail.push_back(set_fail(46 + k, bank, 6, 60, 60));
      if (covering) begin
        tail[0] = set_fail(32, bank, 6, 60, 62);
        tail[1] = set_fail(20, bank, 6, 160, 160);
      end else begin
        tail[0] = set_fail(40, bank, 6, 60, 60);
        tail[1] = set_fail(20, bank, 6, 160, 160);
        tail[2] = set_fail(41, bank, 6, 60, 60);
        tail[3] = set_fail(21, bank, 6, 160, 160);
      end
      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (xs[i])
        stream.push_back(xs[i]);
      foreach (ys[i])
        stream.push_back(ys[i]);
      foreach (tail[i])
        stream.push_back(tail[i]);

      // The gap lets the last X leave its slot before Y0 is displaced
      gap_before = stream.size() - tail.size() - ys.size() + hot_entries;
      foreach (stream[i]) begin
        if (i == gap_before)
          idle_all(4);
        push_all(stream[i]);
      end
      idle_all(6);
      if (covering) begin
        push_all(ys[0]);
        idle_all(3);
        push_all(g);
      end else begin
        push_all(ys[3]);
        idle_all(3);
        push_all(ys[1]);
        idle_all(3);
        push_all(ys[0]);
        push_all(z);
      end
      lanes_drain();
      clk_wait(10);
      stalled_flush();
      check_conservation(1);

      opened = 65 + stream.size() + (covering ? 0 : 1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected = sent[site];
        box_t hot[];
        bit used[];
        int first;
        first = way_of(site, expected.size(), base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set 20", site, what));
          first = 0;
        end
        image_clear();
        for (int k = 0; k < 7; k++) begin
          int way = first ^ (k % 2);
          expected.push_back(cell_box(site, base[way][k]));
          image_put(20 + k, way, cell_box(site, xs[k]));
          image_put(20 + k, 1 - way, cell_box(site, base[1 - way][k]));
        end
        foreach (held_sets[j])
          for (int round = 0; round < 2; round++)
            image_put(held_sets[j], round, cell_box(site, base[round][7 + j]));

        hot = new[hot_entries];
        used = new[hot_entries];
        foreach (tail[i]) begin
          hot[(stream.size() - tail.size() + i) % hot_entries] = cell_box(site, tail[i]);
          used[i] = 1;
        end
        if (covering) begin
          box_t joined = cell_box(site, tail[0], 2);
          joined.col_lo = joined.col_lo - 1;
          hot[(stream.size() - tail.size()) % hot_entries] = cell_box(site, ys[0], 2);
          hot[(stream.size() - tail.size() + 1) % hot_entries] = joined;
          hot_walk(hot, used, expected);
          expected.push_back(cell_box(site, tail[1]));
          for (int j = 1; j < 4; j++)
            expected.push_back(cell_box(site, ys[j]));
        end else begin
          hot[(stream.size() - tail.size()) % hot_entries] = cell_box(site, ys[3], 2);
          hot[(stream.size() - tail.size() + 1) % hot_entries] = cell_box(site, ys[1], 2);
          hot[(stream.size() - tail.size() + 2) % hot_entries] = cell_box(site, ys[0], 2);
          hot[(stream.size() - tail.size() + 3) % hot_entries] = cell_box(site, z);
          hot_walk(hot, used, expected);
          expected.push_back(cell_box(site, tail[3]));
          expected.push_back(cell_box(site, tail[1]));
          expected.push_back(cell_box(site, ys[2]));
          image_put(40, 0, cell_box(site, tail[0]));
          image_put(41, 0, cell_box(site, tail[2]));
        end
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, opened, 0, covering ? 2 : 3, 0, what);
      end
    endtask

    // Hot image with the cycle of each entry's last write, for trials that mix hits and fills
    int hot_written[];
    int hot_clock;

    function automatic void hot_clear(inout box_t hot[], inout bit used[]);
      hot = new[hot_entries];
      used = new[hot_entries];
      hot_written = new[hot_entries];
      hot_clock = 0;
    endfunction

    // Lowest free entry, else the least recently written one
    function automatic int hot_oldest(bit used[]);
      int entry = -1;
      foreach (used[k])
        if (!used[k] && entry < 0)
          entry = k;
      if (entry < 0) begin
        entry = 0;
        foreach (hot_written[k])
          if (hot_written[k] < hot_written[entry])
            entry = k;
      end
      return entry;
    endfunction

    function automatic int hot_fill(inout box_t hot[], inout bit used[], input box_t box);
      int entry = hot_oldest(used);
      hot[entry] = box;
      used[entry] = 1;
      hot_written[entry] = ++hot_clock;
      return entry;
    endfunction

    function automatic void hot_hit(inout box_t hot[], input int entry);
      hot[entry].count++;
      hot_written[entry] = ++hot_clock;
    endfunction

    // With the drain full, Y0 to Y3 wait in victim slots 0 to 3 as in held_victims_trial. At radius 1
    // a fail one row below and one column right of each promotes it and grows its box. Y0 goes first,
    // so the records that the later promotions displace take slot 0 and leave slots 3, 2 and 1 empty.
    // Then A0 and A1 wait in slots 0 and 1, B is displaced into slot 2 towards an empty set, and a
    // fail on B promotes it in the cycle in which its write issues, while A2 takes slot 2. After hits
    // on every older entry, C is promoted from slot 3 in the same way. Both writes are made, but
    // neither slot stays valid. Last, G, F1 and F2 come back to back. G displaces D towards an empty
    // set, F1 promotes A0, and F2, a fail on D, reads D's set as D's write issues and must promote D
    // from the store. With eight entries this is repeated with A1 and the fourth open, whose set holds
    // an early record in way 0, so that its write takes way 1.
    task automatic victim_slots_trial();
      int bank = 12;
      int held_sets[4] = '{30, 31, 32, 33};
      box_list_t sent[LANES];
      word_list_t stream;
      word_list_t base[2];
      word_list_t xs;
      word_list_t ys;
      word_list_t pads;
      word_list_t spares;
      word_list_t early;
      word_list_t opens;
      logic [31:0] a[3];
      logic [31:0] b = set_fail(52, bank, 6, 60, 60);
      int order[4] = '{0, 3, 2, 1};
      int gap_before;
      string what = "victims promoted from every slot";
      int opened;

      if (hot_entries < 8) begin
        note($sformatf("victim slot trial needs 8 hot entries, %0d measured", hot_entries));
        return;
      end
      set_radius(1);
      epoch_begin();
      fill_drain(sent);

      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 7; k++)
          base[round].push_back(set_fail(20 + k, bank, 6, 10 + 100 * round, 10));
        foreach (held_sets[j])
          base[round].push_back(set_fail(held_sets[j], bank, 6, 10 + 100 * round, 10));
      end
      for (int k = 0; k < 7; k++)
        xs.push_back(set_fail(20 + k, bank, 6, 60, 60));
      foreach (held_sets[j])
        ys.push_back(set_fail(held_sets[j], bank, 6, 60, 60));
      for (int k = 0; k < hot_entries - 8; k++) begin
        pads.push_back(set_fail(70 + k, bank, 6, 60, 60));
        spares.push_back(set_fail(90 + k, bank, 6, 60, 60));
      end
      for (int k = 0; k < 4; k++)
        early.push_back(set_fail(46 + k, bank, 6, 60, 60));
      for (int k = 0; k < 6; k++)
        opens.push_back(set_fail(60 + k, bank, 6, 60, 60));
      opens[3] = set_fail(46, bank, 6, 160, 160);
      for (int k = 0; k < 3; k++)
        a[k] = set_fail(20 + k, bank, 6, 160, 160);

      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (xs[i])
        stream.push_back(xs[i]);
      foreach (ys[i])
        stream.push_back(ys[i]);
      foreach (pads[i])
        stream.push_back(pads[i]);
      foreach (early[i])
        stream.push_back(early[i]);
      stream.push_back(a[0]);
      stream.push_back(a[1]);
      stream.push_back(b);
      stream.push_back(a[2]);
      gap_before = stream.size() - ys.size();
      foreach (stream[i]) begin
        if (i == gap_before)
          idle_all(4);
        push_all(stream[i]);
      end
      push_words(spares);
      idle_all(6);

      // Y0, Y3, Y2, Y1 promoted, each displacing a record towards an empty set
      foreach (order[k]) begin
        push_all(fail_word(bank, word_row(ys[order[k]]) + 1, word_col(ys[order[k]]) + 1));
        idle_all(3);
      end

      // A0 and A1 wait, and B is promoted in the cycle of its write from slot 2
      push_all(opens[0]);
      push_all(opens[1]);
      push_all(opens[2]);
      push_all(b);
      idle_all(3);

      // C (the first open) is promoted in the cycle of its write from slot 3
      foreach (spares[i])
        push_all(spares[i]);
      foreach (ys[j])
        push_all(ys[j]);
      push_all(opens[3]);
      push_all(opens[0]);
      idle_all(3);

      // D (the third open) written as another victim is promoted
      push_all(opens[4]);
      push_all(a[0]);
      push_all(opens[2]);
      if (hot_entries == 8) begin
        idle_all(3);
        for (int j = 1; j < 4; j++)
          push_all(ys[j]);
        push_all(opens[5]);
        push_all(a[1]);
        push_all(opens[3]);
      end
      lanes_drain();
      clk_wait(10);
      stalled_flush();
      check_conservation(1);

      opened = 65 + stream.size() + spares.size() + opens.size();
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected = sent[site];
        box_t hot[];
        bit used[];
        int entry_of_y[4];
        box_t held;
        int entry_of_spare[$];
        int first;
        first = way_of(site, expected.size(), base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set 20", site, what));
          first = 0;
        end
        image_clear();
        for (int k = 0; k < 7; k++) begin
          int way = first ^ (k % 2);
          expected.push_back(cell_box(site, base[way][k]));
          image_put(20 + k, way, cell_box(site, xs[k]));
          image_put(20 + k, 1 - way, cell_box(site, base[1 - way][k]));
        end
        foreach (held_sets[j])
          for (int round = 0; round < 2; round++)
            image_put(held_sets[j], round, cell_box(site, base[round][7 + j]));
        foreach (pads[i])
          image_put(70 + i, 0, cell_box(site, pads[i]));
        foreach (early[i])
          image_put(46 + i, 0, cell_box(site, early[i]));
        image_put(61, 0, cell_box(site, opens[1]));

        hot_clear(hot, used);
        foreach (stream[i])
          void'(hot_fill(hot, used, cell_box(site, stream[i])));
        foreach (spares[i])
          entry_of_spare.push_back(hot_fill(hot, used, cell_box(site, spares[i])));
        foreach (order[k]) begin
          box_t grown = cell_box(site, ys[order[k]], 2);
          grown.row_hi++;
          grown.col_hi++;
          entry_of_y[order[k]] = hot_fill(hot, used, grown);
        end
        for (int k = 0; k < 3; k++)
          void'(hot_fill(hot, used, cell_box(site, opens[k])));
        void'(hot_fill(hot, used, cell_box(site, b, 2)));
        foreach (entry_of_spare[i])
          hot_hit(hot, entry_of_spare[i]);
        foreach (ys[j])
          hot_hit(hot, entry_of_y[j]);
        void'(hot_fill(hot, used, cell_box(site, opens[3])));
        void'(hot_fill(hot, used, cell_box(site, opens[0], 2)));
        void'(hot_fill(hot, used, cell_box(site, opens[4])));
        image_put(52, 0, hot[hot_oldest(used)]);
        void'(hot_fill(hot, used, cell_box(site, a[0], 2)));
        held = hot[hot_oldest(used)];
        void'(hot_fill(hot, used, cell_box(site, opens[2], 2)));
        if (hot_entries == 8) begin
          for (int j = 1; j < 4; j++)
            hot_hit(hot, entry_of_y[j]);
          void'(hot_fill(hot, used, cell_box(site, opens[5])));
          image_put(60, 0, hot[hot_oldest(used)]);
          void'(hot_fill(hot, used, cell_box(site, a[1], 2)));
          image_put(64, 0, hot[hot_oldest(used)]);
          void'(hot_fill(hot, used, cell_box(site, opens[3], 2)));
        end
        hot_walk(hot, used, expected);
        if (hot_entries == 8) begin
          expected.push_back(held);
          expected.push_back(cell_box(site, a[2]));
        end else begin
          image_put(90, 0, held);
          for (int k = 1; k < 3; k++)
            expected.push_back(cell_box(site, a[k]));
        end
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, opened - (hot_entries == 8 ? 0 : 1), 0, hot_entries == 8 ? 10 : 8, 0, what);
      end
    endtask

    // The victim slot trial again, with Y0 to Y3 each taking weight fails in a row before they are
    // displaced. A count of 4096 or more sets count bit 12 in every slot from which a Y is promoted.
    task automatic heavy_victim_slots_trial(int weight);
      int bank = 12;
      int held_sets[4] = '{30, 31, 32, 33};
      box_list_t sent[LANES];
      word_list_t stream;
      word_list_t base[2];
      word_list_t xs;
      word_list_t ys;
      word_list_t pads;
      word_list_t spares;
      word_list_t early;
      word_list_t opens;
      logic [31:0] a[3];
      logic [31:0] b = set_fail(52, bank, 6, 60, 60);
      int order[4] = '{0, 3, 2, 1};
      int gap_before;
      string what = $sformatf("victims of count %0d promoted from every slot", weight);
      int first_y;
      int opened;

      if (hot_entries < 8) begin
        note($sformatf("heavy victim slot trial needs 8 hot entries, %0d measured", hot_entries));
        return;
      end
      set_radius(1);
      epoch_begin();
      fill_drain(sent);

      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 7; k++)
          base[round].push_back(set_fail(20 + k, bank, 6, 10 + 100 * round, 10));
        foreach (held_sets[j])
          base[round].push_back(set_fail(held_sets[j], bank, 6, 10 + 100 * round, 10));
      end
      for (int k = 0; k < 7; k++)
        xs.push_back(set_fail(20 + k, bank, 6, 60, 60));
      foreach (held_sets[j])
        ys.push_back(set_fail(held_sets[j], bank, 6, 60, 60));
      for (int k = 0; k < hot_entries - 8; k++) begin
        pads.push_back(set_fail(70 + k, bank, 6, 60, 60));
        spares.push_back(set_fail(90 + k, bank, 6, 60, 60));
      end
      for (int k = 0; k < 4; k++)
        early.push_back(set_fail(46 + k, bank, 6, 60, 60));
      for (int k = 0; k < 6; k++)
        opens.push_back(set_fail(60 + k, bank, 6, 60, 60));
      opens[3] = set_fail(46, bank, 6, 160, 160);
      for (int k = 0; k < 3; k++)
        a[k] = set_fail(20 + k, bank, 6, 160, 160);

      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (xs[i])
        stream.push_back(xs[i]);
      first_y = stream.size();
      foreach (ys[i])
        stream.push_back(ys[i]);
      foreach (pads[i])
        stream.push_back(pads[i]);
      foreach (early[i])
        stream.push_back(early[i]);
      stream.push_back(a[0]);
      stream.push_back(a[1]);
      stream.push_back(b);
      stream.push_back(a[2]);
      gap_before = stream.size() - ys.size();
      foreach (stream[i]) begin
        if (i == gap_before)
          idle_all(4);
        push_all(stream[i]);
        if (i >= first_y && i < first_y + ys.size())
          for (int n = 1; n < weight; n++)
            push_all(stream[i]);
      end
      push_words(spares);
      idle_all(6);

      // Y0, Y3, Y2, Y1 promoted, each displacing a record towards an empty set
      foreach (order[k]) begin
        push_all(fail_word(bank, word_row(ys[order[k]]) + 1, word_col(ys[order[k]]) + 1));
        idle_all(3);
      end

      // A0 and A1 wait, and B is promoted in the cycle of its write from slot 2
      push_all(opens[0]);
      push_all(opens[1]);
      push_all(opens[2]);
      push_all(b);
      idle_all(3);

      // C (the first open) is promoted in the cycle of its write from slot 3
      foreach (spares[i])
        push_all(spares[i]);
      foreach (ys[j])
        push_all(ys[j]);
      push_all(opens[3]);
      push_all(opens[0]);
      idle_all(3);

      // D (the third open) written as another victim is promoted
      push_all(opens[4]);
      push_all(a[0]);
      push_all(opens[2]);
      if (hot_entries == 8) begin
        idle_all(3);
        for (int j = 1; j < 4; j++)
          push_all(ys[j]);
        push_all(opens[5]);
        push_all(a[1]);
        push_all(opens[3]);
      end
      lanes_drain();
      clk_wait(10);
      stalled_flush();
      check_conservation(1);

      opened = 65 + stream.size() + spares.size() + opens.size();
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected = sent[site];
        box_t hot[];
        bit used[];
        int entry_of_y[4];
        box_t held;
        int entry_of_spare[$];
        int first;
        first = way_of(site, expected.size(), base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set 20", site, what));
          first = 0;
        end
        image_clear();
        for (int k = 0; k < 7; k++) begin
          int way = first ^ (k % 2);
          expected.push_back(cell_box(site, base[way][k]));
          image_put(20 + k, way, cell_box(site, xs[k]));
          image_put(20 + k, 1 - way, cell_box(site, base[1 - way][k]));
        end
        foreach (held_sets[j])
          for (int round = 0; round < 2; round++)
            image_put(held_sets[j], round, cell_box(site, base[round][7 + j]));
        foreach (pads[i])
          image_put(70 + i, 0, cell_box(site, pads[i]));
        foreach (early[i])
          image_put(46 + i, 0, cell_box(site, early[i]));
        image_put(61, 0, cell_box(site, opens[1]));

        hot_clear(hot, used);
        foreach (stream[i])
          void'(hot_fill(hot, used, cell_box(site, stream[i])));
        foreach (spares[i])
          entry_of_spare.push_back(hot_fill(hot, used, cell_box(site, spares[i])));
        foreach (order[k]) begin
          box_t grown = cell_box(site, ys[order[k]], weight + 1);
          grown.row_hi++;
          grown.col_hi++;
          entry_of_y[order[k]] = hot_fill(hot, used, grown);
        end
        for (int k = 0; k < 3; k++)
          void'(hot_fill(hot, used, cell_box(site, opens[k])));
        void'(hot_fill(hot, used, cell_box(site, b, 2)));
        foreach (entry_of_spare[i])
          hot_hit(hot, entry_of_spare[i]);
        foreach (ys[j])
          hot_hit(hot, entry_of_y[j]);
        void'(hot_fill(hot, used, cell_box(site, opens[3])));
        void'(hot_fill(hot, used, cell_box(site, opens[0], 2)));
        void'(hot_fill(hot, used, cell_box(site, opens[4])));
        image_put(52, 0, hot[hot_oldest(used)]);
        void'(hot_fill(hot, used, cell_box(site, a[0], 2)));
        held = hot[hot_oldest(used)];
        void'(hot_fill(hot, used, cell_box(site, opens[2], 2)));
        if (hot_entries == 8) begin
          for (int j = 1; j < 4; j++)
            hot_hit(hot, entry_of_y[j]);
          void'(hot_fill(hot, used, cell_box(site, opens[5])));
          image_put(60, 0, hot[hot_oldest(used)]);
          void'(hot_fill(hot, used, cell_box(site, a[1], 2)));
          image_put(64, 0, hot[hot_oldest(used)]);
          void'(hot_fill(hot, used, cell_box(site, opens[3], 2)));
        end
        hot_walk(hot, used, expected);
        if (hot_entries == 8) begin
          expected.push_back(held);
          expected.push_back(cell_box(site, a[2]));
        end else begin
          image_put(90, 0, held);
          for (int k = 1; k < 3; k++)
            expected.push_back(cell_box(site, a[k]));
        end
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, opened - (hot_entries == 8 ? 0 : 1), 0, hot_entries == 8 ? 10 : 8, 0, what);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // eviction ways and store slots

    // Sets S, T and U (50 to 52) are full, and V1 to V6 are displaced into S, T, S, T, U, S five
    // cycles apart. Evictions alternate over the partition, so V3 evicts V1 and V4 evicts V2. The
    // first eviction's way is whatever the partition's last eviction left, and is read from its
    // record.
    task automatic interleaved_evictions_trial();
      int bank = 10;
      int sets[3] = '{50, 51, 52};
      int order[6] = '{0, 1, 0, 1, 2, 0};
      word_list_t base[2];
      word_list_t victims;
      word_list_t stream;
      word_list_t filler_words = fillers(60, bank, hot_entries);
      word_list_t pushers = fillers(100, bank, hot_entries);
      string what = "evictions to two sets interleaved";
      set_radius(0);
      epoch_begin();
      for (int round = 0; round < 2; round++)
        foreach (sets[i])
          base[round].push_back(set_fail(sets[i], bank, 7, 10 + 100 * round, 10));
      foreach (order[i])
        victims.push_back(set_fail(sets[order[i]], bank, 7, 40 + 20 * i, 60));
      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      foreach (victims[i])
        stream.push_back(victims[i]);
      foreach (stream[i])
        push_all(stream[i]);
      foreach (pushers[i]) begin
        if (i >= hot_entries - 6)
          idle_all(5);
        push_all(pushers[i]);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        int way;
        int first = way_of(site, 0, base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set S", site, what));
          first = 0;
        end
        image_clear();
        for (int round = 0; round < 2; round++)
          foreach (sets[i])
            image_put(sets[i], round, cell_box(site, base[round][i]));
        foreach (filler_words[i])
          image_put(60 + i, 0, cell_box(site, filler_words[i]));
        foreach (victims[i]) begin
          way = first ^ (i % 2);
          expected.push_back(image_box[sets[order[i]]][way]);
          image_put(sets[order[i]], way, cell_box(site, victims[i]));
        end
        hot = new[hot_entries];
        used = new[hot_entries];
        foreach (pushers[i]) begin
          hot[(stream.size() + i) % hot_entries] = cell_box(site, pushers[i]);
          used[i] = 1;
        end
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, stream.size() + pushers.size(), 0, 0, 0, what);
      end
    endtask

    // S and S2 are full and P holds two records. A pilot victim evicts in P, and its record tells the
    // way. F then promotes S's record in the given way and displaces D, whose set is S, in the same
    // cycle. S still counts as full then, so D evicts on the other way than the pilot: on the promoted
    // way the read finds the slot already cleared and reports nothing, on the other it reports that
    // way's record. F2 and D2 repeat this on S2, which the alternation sends to the other way.
    task automatic promote_and_evict_trial(int promoted);
      int bank = 9;
      int sets[3] = '{91, 92, 93};
      word_list_t base[2];
      word_list_t filler_words = fillers(100, bank, hot_entries);
      word_list_t pushers = fillers(140, bank, hot_entries - 2);
      word_list_t stream;
      logic [31:0] pilot = set_fail(92, bank, 8, 60, 60);
      logic [31:0] d[2];
      string what = $sformatf("store promotion from way %0d and a victim of the same set", promoted);
      set_radius(0);
      epoch_begin();
      for (int round = 0; round < 2; round++)
        foreach (sets[i])
          base[round].push_back(set_fail(sets[i], bank, 8, 10 + 100 * round, 10));
      d[0] = set_fail(91, bank, 8, 60, 60);
      d[1] = set_fail(93, bank, 8, 60, 60);
      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      stream.push_back(pilot);
      stream.push_back(d[0]);
      stream.push_back(d[1]);
      for (int i = 0; i < pushers.size() - 1; i++)
        stream.push_back(pushers[i]);
      push_words(stream);
      idle_all(5);
      push_all(pushers[pushers.size() - 1]);
      idle_all(5);
      push_all(base[promoted][0]);
      idle_all(5);
      push_all(base[promoted][2]);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        int position;
        int first = way_of(site, 0, base[0][1], base[1][1]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: pilot eviction reported neither record of P", site, what));
          first = 0;
        end
        expected.push_back(cell_box(site, base[first][1]));
        image_clear();
        for (int round = 0; round < 2; round++)
          foreach (sets[i])
            image_put(sets[i], round, cell_box(site, base[round][i]));
        image_put(92, first, cell_box(site, pilot));
        for (int k = 0; k < 2; k++) begin
          int set = k == 0 ? 91 : 93;
          int way = 1 - (first ^ k);
          image_valid[set][promoted] = 0;
          if (way != promoted)
            expected.push_back(image_box[set][way]);
          image_put(set, way, cell_box(site, d[k]));
        end
        hot = new[hot_entries];
        used = new[hot_entries];
        position = stream.size() + 3 - hot_entries;
        for (int i = 0; i < hot_entries; i++) begin
          int index = position + i;
          logic [31:0] word = index < stream.size() ? stream[index] : pushers[pushers.size() - 1];
          if (index == stream.size() + 1)
            hot[index % hot_entries] = cell_box(site, base[promoted][0], 2);
          else if (index == stream.size() + 2)
            hot[index % hot_entries] = cell_box(site, base[promoted][2], 2);
          else
            hot[index % hot_entries] = cell_box(site, word);
          used[index % hot_entries] = 1;
        end
        hot_walk(hot, used, expected);
        for (int i = 0; i < filler_words.size(); i++)
          image_put(100 + i, 0, cell_box(site, filler_words[i]));
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, stream.size() + 1, 0, 2, 0, what);
      end
    endtask

    // P and SB are full and SA holds A0 in way 0. B0, the way 0 record of SB, is promoted, so each of SA
    // and SB has one free way. A pilot victim evicts in P, and its record tells the way. Then V1a and
    // V2a are displaced into SA in consecutive cycles: V1a is written into way 1, and V2a evicts on the
    // other way than the pilot. V1b and V2b do the same in SB, where V1b takes way 0. The eviction that
    // lands on the way just written must report the victim written there a cycle before.
    task automatic written_way_evicted_trial();
      int bank = 10;
      logic [31:0] p[2];
      logic [31:0] a0 = set_fail(111, bank, 8, 10, 10);
      logic [31:0] b[2];
      logic [31:0] pilot = set_fail(110, bank, 8, 60, 60);
      logic [31:0] va[2];
      logic [31:0] vb[2];
      word_list_t filler_words = fillers(120, bank, hot_entries);
      word_list_t pushers = fillers(140, bank, hot_entries - 1);
      word_list_t stream;
      int first_pusher;
      string what = "eviction of the way written a cycle before";
      for (int k = 0; k < 2; k++) begin
        p[k] = set_fail(110, bank, 8, 10 + 100 * k, 10);
        b[k] = set_fail(112, bank, 8, 10 + 100 * k, 10);
        va[k] = set_fail(111, bank, 8, 60 + 100 * k, 60);
        vb[k] = set_fail(112, bank, 8, 60 + 100 * k, 60);
      end
      stream = '{p[0], p[1], a0, b[0], b[1]};
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      stream.push_back(pilot);
      stream.push_back(va[0]);
      stream.push_back(va[1]);
      stream.push_back(vb[0]);
      stream.push_back(vb[1]);
      stream.push_back(b[0]);
      first_pusher = stream.size();
      foreach (pushers[i])
        stream.push_back(pushers[i]);

      // Gaps let each eviction's port finish before the next victim of the trial is decided
      set_radius(0);
      epoch_begin();
      foreach (stream[i]) begin
        if (i == first_pusher + hot_entries - 5 || i == first_pusher + hot_entries - 3)
          idle_all(3);
        push_all(stream[i]);
      end
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        int way = way_of(site, 0, p[0], p[1]);
        if (way < 0) begin
          fail($sformatf("site %0d %s: pilot eviction reported neither record of P", site, what));
          way = 0;
        end
        image_clear();
        expected.push_back(cell_box(site, p[way]));
        image_put(110, way, cell_box(site, pilot));
        image_put(110, 1 - way, cell_box(site, p[1 - way]));
        way = 1 - way;
        expected.push_back(cell_box(site, way == 1 ? va[0] : a0));
        image_put(111, 1 - way, cell_box(site, way == 1 ? a0 : va[0]));
        image_put(111, way, cell_box(site, va[1]));
        way = 1 - way;
        expected.push_back(cell_box(site, way == 0 ? vb[0] : b[1]));
        image_put(112, 1 - way, cell_box(site, way == 0 ? b[1] : vb[0]));
        image_put(112, way, cell_box(site, vb[1]));
        foreach (filler_words[i])
          image_put(120 + i, 0, cell_box(site, filler_words[i]));
        hot_clear(hot, used);
        foreach (stream[i])
          void'(hot_fill(hot, used, cell_box(site, stream[i], i == first_pusher - 1 ? 2 : 1)));
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, stream.size() - 1, 0, 1, 0, what);
      end
    endtask

    // Set S1 is full, SH holds R0 and R1, and a pilot eviction in P tells the way e of the next
    // eviction. The record of SH in way e is then promoted, so that SH's free way is e. F1 displaces V
    // into S1, which evicts on way e, F2 displaces H into SH, which must wait because the eviction holds
    // port B of way e, and F3, a fail on V, promotes V in the cycle of its write and displaces E into
    // SH. H, now the oldest, takes way e, so E waits and evicts SH's other record on the other way.
    task automatic head_beside_promotion_trial();
      int bank = 14;
      logic [31:0] p[2];
      logic [31:0] a[2];
      logic [31:0] r[2];
      logic [31:0] pilot = set_fail(172, bank, 8, 60, 60);
      logic [31:0] v = set_fail(170, bank, 8, 60, 60);
      logic [31:0] h = set_fail(171, bank, 8, 60, 60);
      logic [31:0] e = set_fail(171, bank, 8, 160, 160);
      word_list_t filler_words = fillers(180, bank, hot_entries);
      word_list_t pushers = fillers(200, bank, hot_entries);
      word_list_t spacers = fillers(220, bank, hot_entries - 4);
      logic [31:0] f1 = set_fail(240, bank, 12, 50, 50);
      logic [31:0] f2 = set_fail(241, bank, 12, 50, 50);
      word_list_t stream;
      int way[LANES];
      string what = "oldest victim goes beside a victim promotion";
      for (int k = 0; k < 2; k++) begin
        p[k] = set_fail(172, bank, 8, 10 + 100 * k, 10);
        a[k] = set_fail(170, bank, 8, 10 + 100 * k, 10);
        r[k] = set_fail(171, bank, 8, 10 + 100 * k, 10);
      end
      stream = '{p[0], p[1], a[0], a[1], r[0], r[1]};
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      stream.push_back(pilot);
      foreach (pushers[i])
        stream.push_back(pushers[i]);
      stream.push_back(v);
      stream.push_back(h);
      stream.push_back(e);

      set_radius(0);
      epoch_begin();
      push_words(stream);
      lanes_drain();
      clk_wait(20);

      // The pilot's record gives each partition's way, and the record of SH in the next way is promoted
      for (int lane = 0; lane < LANES; lane++) begin
        way[lane] = way_of(lane, 0, p[0], p[1]);
        if (way[lane] < 0) begin
          fail($sformatf("site %0d %s: pilot eviction reported neither record of P", lane, what));
          way[lane] = 0;
        end
        push_fail(lane, r[1 - way[lane]]);
      end
      push_words(spacers);
      idle_all(6);
      push_all(f1);
      push_all(f2);
      push_all(v);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        int next = 1 - way[site];
        expected.push_back(cell_box(site, p[way[site]]));
        expected.push_back(cell_box(site, a[next]));
        expected.push_back(cell_box(site, r[way[site]]));
        image_clear();
        image_put(172, way[site], cell_box(site, pilot));
        image_put(172, next, cell_box(site, p[next]));
        image_put(170, way[site], cell_box(site, a[way[site]]));
        image_put(171, next, cell_box(site, h));
        image_put(171, way[site], cell_box(site, e));
        foreach (filler_words[i])
          image_put(180 + i, 0, cell_box(site, filler_words[i]));
        foreach (pushers[i])
          image_put(200 + i, 0, cell_box(site, pushers[i]));
        hot_clear(hot, used);
        foreach (stream[i])
          void'(hot_fill(hot, used, cell_box(site, stream[i])));
        void'(hot_fill(hot, used, cell_box(site, r[next], 2)));
        foreach (spacers[i])
          void'(hot_fill(hot, used, cell_box(site, spacers[i])));
        void'(hot_fill(hot, used, cell_box(site, f1)));
        void'(hot_fill(hot, used, cell_box(site, f2)));
        void'(hot_fill(hot, used, cell_box(site, v, 2)));
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, stream.size() + spacers.size() + 2, 0, 2, 0, what);
      end
    endtask

    // As head_beside_promotion_trial up to H, which here is G: G waits for way e of SH, whose port
    // finishes V's eviction. F3 opens a record and displaces H into SH in the cycle in which G, now the
    // oldest, takes way e. H waits, and in the next cycle SH counts as full because G's write issues,
    // so H evicts SH's other record on the other way. A run makes three evictions, so two runs put G
    // on each way.
    task automatic head_behind_write_trial();
      int bank = 14;
      logic [31:0] p[2];
      logic [31:0] a[2];
      logic [31:0] r[2];
      logic [31:0] pilot = set_fail(172, bank, 8, 60, 60);
      logic [31:0] v = set_fail(170, bank, 8, 60, 60);
      logic [31:0] g = set_fail(171, bank, 8, 60, 60);
      logic [31:0] h = set_fail(171, bank, 8, 160, 160);
      word_list_t filler_words = fillers(180, bank, hot_entries);
      word_list_t pushers = fillers(200, bank, hot_entries);
      word_list_t spacers = fillers(220, bank, hot_entries - 4);
      logic [31:0] f1 = set_fail(240, bank, 12, 50, 50);
      logic [31:0] f2 = set_fail(241, bank, 12, 50, 50);
      logic [31:0] f3 = set_fail(242, bank, 12, 50, 50);
      word_list_t stream;
      int way[LANES];
      string what = "victim behind a write into its set";
      for (int k = 0; k < 2; k++) begin
        p[k] = set_fail(172, bank, 8, 10 + 100 * k, 10);
        a[k] = set_fail(170, bank, 8, 10 + 100 * k, 10);
        r[k] = set_fail(171, bank, 8, 10 + 100 * k, 10);
      end
      stream = '{p[0], p[1], a[0], a[1], r[0], r[1]};
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      stream.push_back(pilot);
      foreach (pushers[i])
        stream.push_back(pushers[i]);
      stream.push_back(v);
      stream.push_back(g);
      stream.push_back(h);

      set_radius(0);
      epoch_begin();
      push_words(stream);
      lanes_drain();
      clk_wait(20);

      // The pilot's record gives each partition's way, and the record of SH in the next way is promoted
      for (int lane = 0; lane < LANES; lane++) begin
        way[lane] = way_of(lane, 0, p[0], p[1]);
        if (way[lane] < 0) begin
          fail($sformatf("site %0d %s: pilot eviction reported neither record of P", lane, what));
          way[lane] = 0;
        end
        push_fail(lane, r[1 - way[lane]]);
      end
      push_words(spacers);
      idle_all(6);
      push_all(f1);
      push_all(f2);
      push_all(f3);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        int next = 1 - way[site];
        expected.push_back(cell_box(site, p[way[site]]));
        expected.push_back(cell_box(site, a[next]));
        expected.push_back(cell_box(site, r[way[site]]));
        image_clear();
        image_put(172, way[site], cell_box(site, pilot));
        image_put(172, next, cell_box(site, p[next]));
        image_put(170, next, cell_box(site, v));
        image_put(170, way[site], cell_box(site, a[way[site]]));
        image_put(171, next, cell_box(site, g));
        image_put(171, way[site], cell_box(site, h));
        foreach (filler_words[i])
          image_put(180 + i, 0, cell_box(site, filler_words[i]));
        foreach (pushers[i])
          image_put(200 + i, 0, cell_box(site, pushers[i]));
        hot_clear(hot, used);
        foreach (stream[i])
          void'(hot_fill(hot, used, cell_box(site, stream[i])));
        void'(hot_fill(hot, used, cell_box(site, r[next], 2)));
        foreach (spacers[i])
          void'(hot_fill(hot, used, cell_box(site, spacers[i])));
        void'(hot_fill(hot, used, cell_box(site, f1)));
        void'(hot_fill(hot, used, cell_box(site, f2)));
        void'(hot_fill(hot, used, cell_box(site, f3)));
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, stream.size() + spacers.size() + 3, 0, 1, 0, what);
      end
    endtask

    // V's write into the empty set S issues in the cycle in which G promotes V back. The write is made
    // but the slot stays empty, so X, displaced by G in that cycle, takes way 1 (way 0 has V's
    // command), and W, displaced next, takes way 0.
    task automatic promoted_while_written_trial();
      int bank = 9;
      int set = 94;
      logic [31:0] v = set_fail(set, bank, 9, 10, 10);
      logic [31:0] x = set_fail(set, bank, 9, 60, 60);
      logic [31:0] w = set_fail(set, bank, 9, 110, 110);
      word_list_t words = fillers(100, bank, hot_entries);
      word_list_t opens = fillers(150, bank, 2);
      string what = "victim promoted while its write issues";
      words[0] = v;
      words[1] = x;
      words[2] = w;
      set_radius(0);
      epoch_begin();
      push_words(words);
      idle_all(6);
      push_all(opens[0]);
      push_all(v);
      push_all(opens[1]);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        expected.push_back(cell_box(site, opens[0]));
        expected.push_back(cell_box(site, v, 2));
        expected.push_back(cell_box(site, opens[1]));
        for (int k = 3; k < hot_entries; k++)
          expected.push_back(cell_box(site, words[k]));
        expected.push_back(cell_box(site, w));
        expected.push_back(cell_box(site, x));
        check_order(site, expected, what);
        check_counts(site, hot_entries + 2, 0, 1, 0, what);
      end
    endtask

    // S holds R in way 0, and V's write into way 1 issues in the cycle in which G promotes V back, while
    // X, displaced by G in that cycle, finds both ways of S taken and evicts one. Each round makes one
    // eviction, and evictions alternate between the ways, so of two rounds one evicts way 1, where V's
    // write leaves the slot empty: that read is not live and reports nothing, and X takes way 1. The
    // other evicts R from way 0. The reference checks every record and its cycle.
    task automatic promoted_while_written_full_trial();
      int bank = 9;
      int set = 93;
      logic [31:0] r = set_fail(set, bank, 11, 10, 10);
      logic [31:0] v = set_fail(set, bank, 11, 60, 60);
      logic [31:0] x = set_fail(set, bank, 11, 110, 110);
      word_list_t words = fillers(100, bank, hot_entries);
      word_list_t opens = fillers(150, bank, 2);
      string what = "victim promoted while its write issues into a full set";
      words[0] = r;
      words[1] = v;
      words[2] = x;
      set_radius(0);
      epoch_begin();
      push_words(words);
      idle_all(6);
      push_all(opens[0]);
      idle_all(6);
      push_all(opens[1]);
      push_all(v);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        expected.push_back(cell_box(site, r));
        expected.push_back(cell_box(site, v, 2));
        expected.push_back(cell_box(site, x));
        for (int k = 3; k < hot_entries; k++)
          expected.push_back(cell_box(site, words[k]));
        expected.push_back(cell_box(site, opens[0]));
        expected.push_back(cell_box(site, opens[1]));
        check_exact(site, expected, what);
        check_counts(site, hot_entries + 2, 0, 1, 0, what);
      end
    endtask

    // S (95) is full. After a pilot eviction in P (96) fixes the way, V is displaced into S and
    // evicts on the other way, and G promotes V in the cycle of the eviction read. The read still
    // reports its record, no write follows, and W, displaced later, takes the freed way.
    task automatic promoted_while_read_trial();
      int bank = 9;
      int sets[2] = '{95, 96};
      word_list_t base[2];
      word_list_t filler_words = fillers(100, bank, hot_entries);
      word_list_t pushers = fillers(140, bank, hot_entries - 1);
      word_list_t stream;
      logic [31:0] pilot = set_fail(96, bank, 10, 60, 60);
      logic [31:0] v = set_fail(95, bank, 10, 60, 60);
      logic [31:0] y = set_fail(130, bank, 10, 60, 60);
      logic [31:0] w = set_fail(95, bank, 10, 160, 160);
      int pilot_index;
      string what = "victim promoted in its eviction read cycle";
      set_radius(0);
      epoch_begin();
      for (int round = 0; round < 2; round++)
        foreach (sets[i])
          base[round].push_back(set_fail(sets[i], bank, 10, 10 + 100 * round, 10));
      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (filler_words[i])
        stream.push_back(filler_words[i]);
      stream.push_back(pilot);
      stream.push_back(v);
      stream.push_back(y);
      stream.push_back(w);
      for (int i = 0; i < hot_entries - 4; i++)
        stream.push_back(pushers[i]);
      push_words(stream);
      pilot_index = stream.size();
      idle_all(5);
      push_all(pushers[hot_entries - 4]);
      idle_all(5);
      push_all(pushers[hot_entries - 3]);
      push_all(v);
      idle_all(5);
      push_all(pushers[hot_entries - 2]);
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++) begin
        box_list_t expected;
        box_t hot[];
        bit used[];
        word_list_t late;
        int first = way_of(site, 0, base[0][1], base[1][1]);
        int way;
        if (first < 0) begin
          fail($sformatf("site %0d %s: pilot eviction reported neither record of P", site, what));
          first = 0;
        end
        way = 1 - first;
        expected.push_back(cell_box(site, base[first][1]));
        expected.push_back(cell_box(site, base[way][0]));
        image_clear();
        image_put(95, way, cell_box(site, w));
        image_put(95, 1 - way, cell_box(site, base[1 - way][0]));
        image_put(96, first, cell_box(site, pilot));
        image_put(96, 1 - first, cell_box(site, base[1 - first][1]));
        image_put(130, 0, cell_box(site, y));
        for (int i = 0; i < filler_words.size(); i++)
          image_put(100 + i, 0, cell_box(site, filler_words[i]));
        hot = new[hot_entries];
        used = new[hot_entries];
        late = stream;
        late.push_back(pushers[hot_entries - 4]);
        late.push_back(pushers[hot_entries - 3]);
        late.push_back(v);
        late.push_back(pushers[hot_entries - 2]);
        for (int index = late.size() - hot_entries; index < late.size(); index++) begin
          hot[index % hot_entries] = cell_box(site, late[index], index == late.size() - 2 ? 2 : 1);
          used[index % hot_entries] = 1;
        end
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, late.size() - 1, 0, 1, 0, what);
      end
    endtask

    // After the drain is full, X0 to X6 take the seven credits, and E and W, victims of the full sets
    // 27 and 28, wait for one. rpt_ready then rises, and a fail on W follows delay idle cycles later.
    // One delay puts W's promotion from its slot in the cycle of E's eviction read, and E's write
    // must still reach the store.
    task automatic promoted_beside_eviction_trial(int delay);
      int bank = 12;
      box_list_t sent[LANES];
      word_list_t stream;
      word_list_t pushers = fillers(100, bank, hot_entries + 1);
      logic [31:0] e = set_fail(27, bank, 4, 60, 60);
      logic [31:0] w = set_fail(28, bank, 4, 60, 60);
      string what = $sformatf("victim promoted beside another eviction, delay %0d", delay);
      set_radius(0);
      epoch_begin();
      fill_drain(sent);

      for (int round = 0; round < 2; round++)
        for (int set = 20; set <= 28; set++)
          stream.push_back(set_fail(set, bank, 4, 10 + 100 * round, 10));
      for (int set = 20; set < 27; set++)
        stream.push_back(set_fail(set, bank, 4, 60, 60));
      stream.push_back(e);
      stream.push_back(w);
      push_words(stream);
      push_words(pushers);
      lanes_drain();
      clk_wait(12);

      @(negedge clk);
      idle_all(delay);
      push_all(w);
      rpt_ready_request = 1'b1;
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        int seen = 0;
        check_cover(site);
        foreach (model.records[site][i])
          if (box_equal(model.records[site][i], cell_box(site, e)))
            seen++;
        if (seen != 1)
          fail($sformatf("site %0d %s: E reported %0d times, once expected", site, what, seen));
        check_counts(site, 65 + stream.size() + pushers.size(), 0, 1, 0, what);
      end
    endtask

    // After the drain is full, X0 to X6 take the seven credits and E, a victim of the full set S,
    // waits as the head. rpt_ready then rises, and a fail on S1, the way 1 record of S, follows delay
    // idle cycles later. One delay in the sweep puts S1's promotion from the store in the cycle in which
    // E's eviction is decided, so E must still report the way 0 record S0 when it evicts on way 0.
    task automatic head_evicts_beside_promotion_trial(int delay);
      int bank = 13;
      int set_s = 27;
      box_list_t sent[LANES];
      word_list_t base[2];
      word_list_t stream;
      logic [31:0] e = set_fail(set_s, bank, 4, 60, 60);
      string what = $sformatf("head eviction beside a store promotion, delay %0d", delay);
      set_radius(0);
      epoch_begin();
      fill_drain(sent);

      for (int round = 0; round < 2; round++)
        for (int set = 20; set <= set_s; set++)
          base[round].push_back(set_fail(set, bank, 4, 10 + 100 * round, 10));
      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      for (int set = 20; set < set_s; set++)
        stream.push_back(set_fail(set, bank, 4, 60, 60));
      stream.push_back(e);
      foreach (stream[i])
        push_all(stream[i]);
      push_words(fillers(100, bank, hot_entries));
      lanes_drain();
      clk_wait(12);

      @(negedge clk);
      idle_all(delay);
      push_all(base[1][base[1].size() - 1]);
      rpt_ready_request = 1'b1;
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      // S1 is either promoted or, once E has evicted it, opened again
      for (int site = 0; site < LANES; site++)
        if (counters[site].opened + counters[site].promoted != 65 + stream.size() + hot_entries + 1 ||
            counters[site].merged != 0)
          fail($sformatf("site %0d %s: OPENED %0d MERGED %0d PROMOTED %0d, %0d opens and promotions expected",
                         site, what, counters[site].opened, counters[site].merged, counters[site].promoted,
                         65 + stream.size() + hot_entries + 1));
    endtask

    // One eviction with the drain running, so that the next trial starts on the other way. A trial
    // whose promotion comes before E's decision writes E into the free way and evicts once less, so
    // the shift goes between two trials of the same delay.
    task automatic shift_eviction_way();
      int bank = 13;
      set_radius(0);
      epoch_begin();
      push_all(set_fail(250, bank, 4, 10, 10));
      push_all(set_fail(250, bank, 4, 110, 10));
      push_all(set_fail(250, bank, 4, 60, 60));
      push_words(fillers(230, bank, hot_entries));
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);
    endtask

    // Partition 0 alone, radius 1. After the drain is full, X0 to X6 take the seven credits, X6's
    // eviction in set SW leaving one of RW0 and RW1 there, E (set SE) waits for a credit, and G, which
    // covers both RW0 and RW1, promotes the one left, so SW's free way is the one E will evict on.
    // rpt_ready then rises in cycle r with the lane's next fails lined up behind it. The only grants
    // go to partition 0 from r+2, so E's eviction is decided in r+5 and a credit comes each cycle
    // after. W (set SW), displaced in r+5, waits two cycles for its way's port and is the head victim
    // in r+7, when V (set SV) would evict on the same way; V's other way reads I's eviction (r+6)
    // then, so V waits and evicts in r+8. U, in r+9, takes the other way again.
    task automatic blocked_way_trial();
      int bank = 15;
      int burn_sets[6] = '{20, 21, 22, 23, 24, 25};
      int set_w = 26;
      int tail_sets[4] = '{27, 28, 29, 30};
      box_list_t sent[LANES];
      word_list_t base[2];
      word_list_t xs;
      word_list_t late;
      word_list_t stream;
      word_list_t pushers;
      word_list_t restart;
      logic [31:0] g = set_fail(set_w, bank, 4, 10, 11);
      logic [31:0] e = set_fail(tail_sets[0], bank, 4, 60, 60);
      logic [31:0] l = set_fail(40, bank, 4, 60, 60);
      logic [31:0] w = set_fail(set_w, bank, 4, 110, 110);
      int g_position;
      string what = "eviction whose ways are both busy";
      set_radius(1);
      epoch_begin();
      fill_drain(sent);

      foreach (burn_sets[k])
        for (int round = 0; round < 2; round++)
          base[round].push_back(set_fail(burn_sets[k], bank, 4, 10 + 100 * round, 10));
      base[0].push_back(set_fail(set_w, bank, 4, 10, 10));
      base[1].push_back(set_fail(set_w, bank, 4, 10, 12));
      foreach (tail_sets[j])
        for (int round = 0; round < 2; round++)
          base[round].push_back(set_fail(tail_sets[j], bank, 4, 10 + 100 * round, 10));
      foreach (burn_sets[k])
        xs.push_back(set_fail(burn_sets[k], bank, 4, 60, 60));
      xs.push_back(set_fail(set_w, bank, 4, 60, 60));
      late.push_back(w);
      for (int j = 1; j < 4; j++)
        late.push_back(set_fail(tail_sets[j], bank, 4, 60, 60));

      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (xs[i])
        stream.push_back(xs[i]);
      stream.push_back(e);
      stream.push_back(l);
      foreach (late[i])
        stream.push_back(late[i]);
      g_position = stream.size() - late.size() - 1 + hot_entries;
      pushers = fillers(100, bank, g_position - stream.size());
      foreach (pushers[i])
        stream.push_back(pushers[i]);
      foreach (stream[i])
        push_fail(0, stream[i]);
      push_idle(0, 4);
      push_fail(0, g);
      lanes_drain();
      clk_wait(12);

      restart = fillers(120, bank, 4);
      @(negedge clk);
      push_idle(0, 1);
      for (int i = 0; i < 3; i++)
        push_fail(0, restart[i]);
      push_idle(0, 1);
      push_fail(0, restart[3]);
      rpt_ready_request = 1'b1;
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        box_list_t expected = sent[site];
        box_t hot[];
        bit used[];
        word_list_t taken;
        int first;
        int way;
        if (site != 0) begin
          check_order(site, expected, what);
          check_counts(site, 65, 0, 0, 0, what);
          continue;
        end
        first = way_of(site, expected.size(), base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set %0d", site, what,
                         burn_sets[0]));
          first = 0;
        end
        image_clear();
        for (int round = 0; round < 2; round++)
          foreach (base[round][i])
            image_put(int'(set_index(base[round][i])), round, cell_box(site, base[round][i]));
        foreach (xs[k]) begin
          way = first ^ (k % 2);
          expected.push_back(image_box[int'(set_index(xs[k]))][way]);
          image_put(int'(set_index(xs[k])), way, cell_box(site, xs[k]));
        end
        way = 1 - way;
        image_valid[set_w][way] = 0;
        image_put(40, 0, cell_box(site, l));
        expected.push_back(image_box[tail_sets[0]][way]);
        image_put(tail_sets[0], way, cell_box(site, e));
        image_put(set_w, way, cell_box(site, w));
        for (int j = 1; j < 4; j++) begin
          int turn = way ^ (j % 2);
          expected.push_back(image_box[tail_sets[j]][turn]);
          image_put(tail_sets[j], turn, cell_box(site, late[j]));
        end
        taken = stream;
        taken.push_back(g);
        for (int i = 0; i < 4; i++)
          taken.push_back(restart[i]);
        hot = new[hot_entries];
        used = new[hot_entries];
        for (int index = taken.size() - hot_entries; index < taken.size(); index++) begin
          hot[index % hot_entries] = index == g_position ? span(site, bank, word_row(g), word_row(g),
                                                                word_col(g) - (way == 0 ? 1 : 0),
                                                                word_col(g) + (way == 1 ? 1 : 0), 2) :
                                                           cell_box(site, taken[index]);
          used[index % hot_entries] = 1;
        end
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, taken.size() - 1 + 65, 0, 1, 0, what);
      end
    endtask

    // Partition 0 alone. After the drain is full, X0 to X6 take the seven credits (X6 in set SH),
    // then EX, EO and H wait for credits in that order. A hit on X6 then empties X6's slot in SH,
    // so H can be written there, on the way that EX will not evict on. rpt_ready rises in cycle r:
    // EX evicts in r+5, EO is promoted back in r+6, and in r+7 H, now the head, is written into SH
    // while V would evict on that same way. V takes the other way, whose port only finishes EX's
    // eviction in r+7, and U (r+10) alternates with the way V took.
    task automatic other_way_trial();
      int bank = 15;
      int burn_sets[6] = '{20, 21, 22, 23, 24, 25};
      int set_h = 26;
      int held_sets[4] = '{27, 28, 29, 30};
      box_list_t sent[LANES];
      word_list_t base[2];
      word_list_t xs;
      word_list_t held;
      word_list_t stream;
      word_list_t pushers;
      word_list_t restart;
      logic [31:0] h = set_fail(set_h, bank, 5, 160, 160);
      logic [31:0] l = set_fail(40, bank, 5, 60, 60);
      logic [31:0] d = set_fail(41, bank, 5, 60, 60);
      int hit_position;
      string what = "eviction whose alternating way is taken";
      set_radius(0);
      epoch_begin();
      fill_drain(sent);

      foreach (burn_sets[k])
        for (int round = 0; round < 2; round++)
          base[round].push_back(set_fail(burn_sets[k], bank, 5, 10 + 100 * round, 10));
      for (int round = 0; round < 2; round++)
        base[round].push_back(set_fail(set_h, bank, 5, 10 + 100 * round, 10));
      foreach (held_sets[j])
        for (int round = 0; round < 2; round++)
          base[round].push_back(set_fail(held_sets[j], bank, 5, 10 + 100 * round, 10));
      foreach (burn_sets[k])
        xs.push_back(set_fail(burn_sets[k], bank, 5, 60, 60));
      xs.push_back(set_fail(set_h, bank, 5, 60, 60));
      foreach (held_sets[j])
        held.push_back(set_fail(held_sets[j], bank, 5, 60, 60));

      for (int round = 0; round < 2; round++)
        foreach (base[round][i])
          stream.push_back(base[round][i]);
      foreach (xs[i])
        stream.push_back(xs[i]);
      stream.push_back(held[0]);
      stream.push_back(held[1]);
      stream.push_back(h);
      stream.push_back(l);
      stream.push_back(d);
      stream.push_back(held[2]);
      stream.push_back(held[3]);
      hit_position = stream.size() - 4 + hot_entries;
      pushers = fillers(100, bank, hit_position - stream.size());
      foreach (pushers[i])
        stream.push_back(pushers[i]);
      foreach (stream[i])
        push_fail(0, stream[i]);
      push_idle(0, 4);
      push_fail(0, xs[6]);
      lanes_drain();
      clk_wait(12);

      restart = fillers(120, bank, 2);
      @(negedge clk);
      push_idle(0, 2);
      push_fail(0, held[1]);
      push_fail(0, restart[0]);
      push_idle(0, 2);
      push_fail(0, restart[1]);
      rpt_ready_request = 1'b1;
      lanes_drain();
      clk_wait(20);
      flush_all();
      check_conservation(1);

      for (int site = 0; site < LANES; site++) begin
        box_list_t expected = sent[site];
        box_t hot[];
        bit used[];
        word_list_t taken;
        int first;
        int way;
        if (site != 0) begin
          check_order(site, expected, what);
          check_counts(site, 65, 0, 0, 0, what);
          continue;
        end
        first = way_of(site, expected.size(), base[0][0], base[1][0]);
        if (first < 0) begin
          fail($sformatf("site %0d %s: first eviction reported neither record of set %0d", site, what,
                         burn_sets[0]));
          first = 0;
        end
        image_clear();
        for (int round = 0; round < 2; round++)
          foreach (base[round][i])
            image_put(int'(set_index(base[round][i])), round, cell_box(site, base[round][i]));
        foreach (xs[k]) begin
          way = first ^ (k % 2);
          expected.push_back(image_box[int'(set_index(xs[k]))][way]);
          image_put(int'(set_index(xs[k])), way, cell_box(site, xs[k]));
        end
        image_put(40, 0, cell_box(site, l));
        image_put(set_h, way, cell_box(site, h));
        image_put(41, way, cell_box(site, d));
        expected.push_back(image_box[held_sets[0]][1 - way]);
        image_put(held_sets[0], 1 - way, cell_box(site, held[0]));
        expected.push_back(image_box[held_sets[2]][1 - way]);
        image_put(held_sets[2], 1 - way, cell_box(site, held[2]));
        expected.push_back(image_box[held_sets[3]][way]);
        image_put(held_sets[3], way, cell_box(site, held[3]));
        taken = stream;
        taken.push_back(xs[6]);
        taken.push_back(held[1]);
        taken.push_back(restart[0]);
        taken.push_back(restart[1]);
        hot = new[hot_entries];
        used = new[hot_entries];
        for (int index = taken.size() - hot_entries; index < taken.size(); index++) begin
          hot[index % hot_entries] = cell_box(site, taken[index], index == hit_position || index == hit_position + 1 ? 2 : 1);
          used[index % hot_entries] = 1;
        end
        hot_walk(hot, used, expected);
        image_walk(expected);
        check_order(site, expected, what);
        check_counts(site, taken.size() - 2 + 65, 0, 2, 0, what);
      end
    endtask

    // Lane 0 alone. SA holds A0 and A1, SC holds C1 in way 1 after C0 is promoted, and SB is empty.
    // A2, C2 and B0 are then displaced back to back. When A2 evicts on way 0, C2 finds that port busy
    // and waits, and in the next cycle, as the head victim, it takes way 0 of SC while B0 must take the
    // free way 1 of SB beside it. B1 is later written into the way that B0 left, so the walk gives B1
    // first. C0 is hit again so that it stays hot and SC evicts nothing. Evictions alternate, so two
    // rounds meet way 0 once.
    task automatic second_way1_trial(int round);
      int bank = 9;
      int set_a = 200;
      int set_c = 201;
      int set_b = 202;
      logic [31:0] a[3];
      logic [31:0] c[3];
      logic [31:0] b[2];
      word_list_t early = fillers(100, bank, hot_entries);
      word_list_t middle = fillers(120, bank, hot_entries - 4);
      word_list_t displacers = fillers(140, bank, 3);
      word_list_t late = fillers(150, bank, hot_entries - 1);
      int way;
      int place[2];
      string what = $sformatf("victim written into a free way 1 beside the head's way 0 write, round %0d", round);

      for (int k = 0; k < 3; k++) begin
        a[k] = set_fail(set_a, bank, 1, 10 + 90 * k, 10);
        c[k] = set_fail(set_c, bank, 1, 10 + 90 * k, 10);
      end
      for (int k = 0; k < 2; k++)
        b[k] = set_fail(set_b, bank, 1, 10 + 90 * k, 10);
      set_radius(0);
      epoch_begin();

      // SA and SC full
      push_fail(0, a[0]);
      push_fail(0, a[1]);
      push_fail(0, c[0]);
      push_fail(0, c[1]);
      foreach (early[i])
        push_fail(0, early[i]);
      push_idle(0, 8);

      // A2, C2 and B0 hot, then C0 promoted
      push_fail(0, a[2]);
      push_fail(0, c[2]);
      push_fail(0, b[0]);
      foreach (middle[i])
        push_fail(0, middle[i]);
      push_idle(0, 8);
      push_fail(0, c[0]);
      push_idle(0, 8);

      // displacements of A2, C2 and B0 in three cycles
      foreach (displacers[i])
        push_fail(0, displacers[i]);
      push_idle(0, 8);

      // B1 into SB
      push_fail(0, b[1]);
      for (int i = 0; i < hot_entries - 5; i++)
        push_fail(0, late[i]);
      push_fail(0, c[0]);
      for (int i = hot_entries - 5; i < hot_entries - 1; i++)
        push_fail(0, late[i]);
      lanes_drain();
      clk_wait(20);

      if (model.records[0].size() != 1)
        fail($sformatf("site 0 %s: %0d records before the flush, one eviction of set %0d expected", what,
                       model.records[0].size(), set_a));
      way = way_of(0, 0, a[0], a[1]);
      if (way < 0)
        fail($sformatf("site 0 %s: the eviction reported neither record of set %0d", what, set_a));
      flush_all();
      check_conservation(1);
      check_cover(0);
      check_exact(0, settle(0, model.accepted[0], 0), what);

      // B1 leads at the walk only when B0 went into way 1
      place = '{-1, -1};
      foreach (model.records[0][i])
        for (int k = 0; k < 2; k++)
          if (box_equal(model.records[0][i], cell_box(0, b[k])))
            place[k] = i;
      if (place[0] < 0 || place[1] < 0)
        fail($sformatf("site 0 %s: records of set %0d missing at the flush", what, set_b));
      else if (way >= 0 && (place[1] < place[0]) != (way == 0))
        fail($sformatf("site 0 %s: eviction on way %0d, but B%0d came out of set %0d first", what, way,
                       place[1] < place[0] ? 1 : 0, set_b));
      note($sformatf("%s: eviction on way %0d", what, way));
    endtask

    // ---------------------------------------------------------------------------------------------
    // test: one-sided resets

    // An access that may meet the clk domain in reset: an OKAY write must have landed, an ERROR one must not
    task automatic write_and_check(logic [11:0] addr, logic [31:0] data, bit now, string what,
                                   output bit accepted);
      ahb_response_t response;
      logic [31:0] value;
      ahb_access(1, addr, data, response, now);
      accepted = 0;
      if (!response.done) begin
        fail($sformatf("%s: write not completed", what));
        return;
      end
      if (!response.error) begin
        model.reg_write(addr, data);
        accepted = 1;
      end
      wait_registers_ready(1);
      reg_read(addr, value);
    endtask

    int traffic_step = 0;

    // Four walks a lane, taken in turn; each walk stays inside its own record wherever that is
    task automatic traffic_burst(int cycles, int bank, int lanes = LANES);
      for (int i = 0; i < cycles; i++)
        for (int lane = 0; lane < lanes; lane++)
          push_fail(lane, walk_fail(bank, 256 * (8 + lane) + 20, 64 * (i % 4) + 10, traffic_step + i / 4, 8));
      traffic_step += cycles / 4;
    endtask

    task automatic test_resets();
      logic [31:0] value;
      ahb_response_t response;
      bit accepted;
      box_list_t expected[LANES];
      real phases[6] = '{0.4, 1.9, 3.3, 5.0, 6.8, 9.2};
      longint unsigned start_cycle;

      start();
      set_radius(1);
      set_enable(1);
      epoch_begin();
      status_write(32'h0000_0020, "INIT set before rst_n in mid-traffic");
      start_cycle = clk_cycles;

      // rst_n alone in mid-traffic, with reads going on; it clears INIT
      traffic_burst(600, 1);
      while (clk_cycles < 300 + start_cycle)
        reg_read(fails_addr(clk_cycles % 4), value, 0);
      #(2.7);
      rst_n_request = 1'b0;
      model.reset_clk_domain();
      for (int lane = 0; lane < LANES; lane++)
        lane_queue[lane].delete();
      #(23.0);

      // accesses during the reset end in a two-cycle ERROR and change nothing
      ahb_access(1, ADDR_RADIUS, 32'h7, response);
      if (!response.done || !response.error)
        fail("write during rst_n did not end with ERROR");
      ahb_access(0, ADDR_CTRL, '0, response);
      if (!response.done || !response.error)
        fail("read during rst_n did not end with ERROR");
      #(7.1);
      rst_n_request = 1'b1;
      write_and_check(ADDR_RADIUS, 32'h5, 1, "write at the end of rst_n", accepted);
      if (accepted)
        fail("write in the first cycle after rst_n rose ended OKAY while the clk domain was in reset");
      lanes_drain();
      for (int addr = 0; addr < 'h2A4; addr += 4) begin
        reg_read(12'(addr), value);
        if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
          fail($sformatf("register %h is %h after rst_n", addr, value));
      end
      if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
        fail("records appeared after rst_n without fails behind them");

      // rst_n in the middle of a flush, with the stream stalled while fails arrive and are dropped. The
      // reset ends every flush and discards the records held, so every partition comes out idle, STATUS
      // shows DRAINED alone, and nothing is reported once the stream runs again.
      set_radius(1);
      set_enable(1);
      epoch_begin();
      status_write(32'h0000_0020, "INIT set before rst_n in a flush");
      traffic_burst(200, 4);
      lanes_drain();
      set_ready(1'b0);
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      traffic_burst(100, 5);
      clk_wait(40);
      reg_read(ADDR_STATUS, value, 0);
      if (value !== model.status_value(4'hF, 1'b0))
        fail($sformatf("STATUS %h during the stalled flush, %h expected with all four partitions busy and records held",
                       value, model.status_value(4'hF, 1'b0)));
      #(2.7);
      rst_n_request = 1'b0;
      model.reset_clk_domain();
      for (int lane = 0; lane < LANES; lane++)
        lane_queue[lane].delete();
      traffic_burst(20, 5);
      #(4.5 * hclk_period_ns);
      rst_n_request = 1'b1;
      ahb_access(0, ADDR_STATUS, '0, response, 1);
      if (!response.done || !response.error)
        fail("STATUS read in the first hclk cycle after rst_n rose did not end with ERROR");
      wait_registers_ready(1);
      set_ready(1'b1);
      lanes_drain();
      clk_wait(20);
      for (int addr = 0; addr < 'h2A4; addr += 4)
        if (addr < 'h100 || addr >= 'h200) begin
          reg_read(12'(addr), value);
          if (fixed_after_reset(12'(addr)) && value !== rest_value(12'(addr)))
            fail($sformatf("register %h is %h after rst_n during a flush", addr, value));
        end
      if (model.records[0].size() + model.records[1].size() + model.records[2].size() + model.records[3].size() != 0)
        fail("records appeared after rst_n during a flush");

      // the clk domain works after its reset
      for (int lane = 0; lane < LANES; lane++)
        identity_permutation(lane);
      set_radius(1);
      set_enable(1);
      epoch_begin();
      traffic_burst(200, 2);
      lanes_drain();
      flush_all();
      check_conservation(1);
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], model.radius), "after rst_n");

      // rst_n while the flush walks the empty stores. The reset must end the walk, which would block
      // every victim for up to 256 cycles: 13 new records on lane 0 soon after the release fill the hot
      // array and send five victims to empty sets, and none may drop.
      begin
        longint unsigned release_cycle;
        box_list_t fresh;
        epoch_begin();
        reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
        clk_wait(120);
        reg_read(ADDR_STATUS, value, 0);
        if (value[3:0] !== 4'hF)
          fail($sformatf("STATUS %h while the flush walks, all four partitions busy expected", value));
        #(2.7);
        rst_n_request = 1'b0;
        model.reset_clk_domain();
        #(4.5 * hclk_period_ns);
        rst_n_request = 1'b1;
        release_cycle = clk_cycles;
        wait_registers_ready(1);
        set_enable(1);
        epoch_begin();
        for (int k = 0; k < 13; k++) begin
          logic [31:0] word = set_fail(150 + k, 3, 2, 40, 40);
          push_fail(0, word);
          fresh.push_back(cell_box(0, word));
        end
        lanes_drain();
        if (clk_cycles - release_cycle > 220)
          fail($sformatf("fails after the reset in the walk ended %0d cycles after the release, 220 at most planned",
                         clk_cycles - release_cycle));
        flush_all();
        check_conservation(1);
        check_exact(0, fresh, "records after rst_n in the walk");
        check_counts(0, 13, 0, 0, 0, "records after rst_n in the walk");
        set_radius(1);
      end

      // hresetn alone in mid-traffic and in the middle of a write, several phases; INIT stays set
      epoch_begin();
      status_write(32'h0000_0020, "INIT set before hresetn in mid-traffic");
      traffic_burst(900, 3, 3);
      foreach (phases[p]) begin
        logic [31:0] old_value = model.perm_value(3, 2);
        logic [31:0] new_value = random32() & 32'h3FFF_FFFF;
        fork
          ahb_access(1, perm_addr(3, 2), new_value, response);
          begin
            @(posedge hclk);
            @(posedge hclk);
            #(phases[p]);
            hresetn_request = 1'b0;
          end
        join
        #(42.0);
        hresetn_request = 1'b1;
        // first hclk cycle after the reset: the write lands or waits, never vanishes
        ahb_access(1, perm_addr(3, 4), 32'(p + 1), response, 1);
        if (!response.done || response.error)
          fail($sformatf("write in the first hclk cycle after hresetn (phase %0.1f) ended badly", phases[p]));
        else
          model.reg_write(perm_addr(3, 4), 32'(p + 1));
        reg_read(perm_addr(3, 4), value);
        reg_read(perm_addr(3, 2), value, 0);
        if (value === new_value)
          model.reg_write(perm_addr(3, 2), new_value);
        else if (value !== old_value)
          fail($sformatf("write cut by hresetn left %h, neither %h nor %h", value, old_value, new_value));
        check_init($sformatf("hresetn in mid-traffic (phase %0.1f)", phases[p]));
        // and again in the second and third cycle
        #(hclk_period_ns * 0.3);
        hresetn_request = 1'b0;
        #(45.0);
        hresetn_request = 1'b1;
        @(posedge hclk);
        for (int k = 0; k < 2; k++) begin
          ahb_access(1, perm_addr(3, 3), 32'(16 * p + k), response, 1);
          if (!response.done || response.error)
            fail("write just after hresetn ended badly");
          else
            model.reg_write(perm_addr(3, 3), 32'(16 * p + k));
          reg_read(perm_addr(3, 3), value);
        end
      end
      lanes_drain();

      // hresetn alone in the middle of a flush with the stream stalled. The clk domain carries on, so a
      // read in the first hclk cycle after the reset is served and finds the flush with records held.
      set_ready(1'b0);
      reg_write(ADDR_CTRL, {30'b0, 1'b1, model.enable});
      clk_wait(20);
      hresetn_request = 1'b0;
      #(42.0);
      hresetn_request = 1'b1;
      ahb_access(0, ADDR_STATUS, '0, response, 1);
      if (!response.done || response.error)
        fail("STATUS read in the first hclk cycle after hresetn rose ended badly");
      else if (response.rdata !== model.status_value(4'hF, 1'b0))
        fail($sformatf("STATUS %h after hresetn in a stalled flush, %h expected with all four partitions busy and records held",
                       response.rdata, model.status_value(4'hF, 1'b0)));
      set_ready(1'b1);
      wait_flush_done(2000);
      check_conservation(1);
      check_none_after_drained("flush across hresetn");
      for (int site = 0; site < LANES; site++)
        check_exact(site, settle(site, model.accepted[site], model.radius), "across hresetn");

      // INIT in the first hclk cycle after each reset: a write after rst_n ends with ERROR and leaves INIT
      // clear, a write and a read back to back after hresetn set it, and a read after a second hresetn
      // pulse still finds it set
      begin
        ahb_request_list_t requests;
        ahb_response_list_t responses;
        check_status_rest("INIT set before rst_n alone");
        rst_n_request = 1'b0;
        model.reset_clk_domain();
        #(4.5 * hclk_period_ns);
        rst_n_request = 1'b1;
        ahb_access(1, ADDR_STATUS, 32'h0000_0020, response, 1);
        if (!response.done || !response.error)
          fail("STATUS write in the first hclk cycle after rst_n rose did not end with ERROR");
        wait_registers_ready(1);
        check_status_rest("INIT after rst_n alone");
        hresetn_request = 1'b0;
        #(42.0);
        hresetn_request = 1'b1;
        requests.push_back(ahb_request(1, ADDR_STATUS, 32'h0000_0020));
        requests.push_back(ahb_request(0, ADDR_STATUS));
        ahb_run(requests, responses, 1);
        if (!responses[0].done || responses[0].error || !responses[1].done || responses[1].error) begin
          fail("STATUS write and read in the first hclk cycles after hresetn rose ended badly");
        end else begin
          if (responses[0].rdata !== STATUS_IDLE || responses[1].rdata !== 32'h0000_0030)
            fail($sformatf("STATUS write of INIT after hresetn returned %h and the read after it %h, %h and %h expected",
                           responses[0].rdata, responses[1].rdata, STATUS_IDLE, 32'h0000_0030));
          model.reg_write(ADDR_STATUS, 32'h0000_0020);
        end
        hresetn_request = 1'b0;
        #(42.0);
        hresetn_request = 1'b1;
        ahb_access(0, ADDR_STATUS, '0, response, 1);
        if (!response.done || response.error)
          fail("STATUS read in the first hclk cycle after a second hresetn pulse ended badly");
        else if (response.rdata !== model.status_rest())
          fail($sformatf("STATUS %h in the first hclk cycle after a second hresetn pulse, %h expected", response.rdata,
                         model.status_rest()));
      end

      // rst_n falls while an access waits for its acknowledge
      for (int p = 0; p < 8; p++) begin
        longint unsigned fall_cycle;
        bit write = p % 2 == 0;
        fork
          ahb_access(write, ADDR_RADIUS, 32'(p), response);
          begin
            @(posedge hclk);
            @(posedge hclk);
            #(0.9 + 1.7 * p);
            rst_n_request = 1'b0;
            model.reset_clk_domain();
            fall_cycle = hclk_cycles;
          end
        join
        if (!response.done)
          fail($sformatf("access cut by rst_n (phase %0d) never completed", p));
        else if (!response.error && response.end_cycle > fall_cycle + 4)
          fail($sformatf("access cut by rst_n (phase %0d) ended OKAY %0d hclk cycles after the reset", p,
                         response.end_cycle - fall_cycle));
        note($sformatf("access cut by rst_n, phase %0d: %s after %0d wait states", p,
                       response.error ? "ERROR" : "OKAY", response.waits));
        ahb_access(0, ADDR_RADIUS, '0, response);
        if (!response.done || !response.error)
          fail("access during rst_n did not end with ERROR");
        #(37.0);
        rst_n_request = 1'b1;
        wait_registers_ready(1);
        reg_read(ADDR_RADIUS, value);
      end

      // rst_n held for exactly four hclk periods, falling before or during a write. The write may end
      // OKAY or with ERROR, but the reset clears RADIUS after it either way, so RADIUS must read 0.
      for (int p = 0; p < 10; p++) begin
        fork
          ahb_access(1, ADDR_RADIUS, 32'(p + 1), response);
          begin
            @(posedge hclk);
            #(0.7 + 7.3 * p);
            rst_n_request = 1'b0;
            model.reset_clk_domain();
            #(4.0 * hclk_period_ns);
            rst_n_request = 1'b1;
          end
        join
        if (!response.done)
          fail($sformatf("write with a four-period rst_n (phase %0d) never completed", p));
        note($sformatf("write with a four-period rst_n, phase %0d: %s", p, response.error ? "ERROR" : "OKAY"));
        wait_registers_ready(1);
        reg_read(ADDR_RADIUS, value);
      end

      // rst_n rises, hresetn follows two hclk periods later, and a write in the first hclk cycle after
      // hresetn meets a second four-period rst_n pulse
      for (int p = 0; p < 4; p++) begin
        rst_n_request = 1'b0;
        hresetn_request = 1'b0;
        model.reset_clk_domain();
        #(4.5 * hclk_period_ns);
        @(posedge hclk);
        #(DRIVE_DELAY);
        rst_n_request = 1'b1;
        repeat (2) @(posedge hclk);
        #(DRIVE_DELAY + 1.0);
        hresetn_request = 1'b1;
        fork
          ahb_access(1, ADDR_RADIUS, 32'(p + 11), response, 1);
          begin
            #(0.5 + 2.9 * p);
            rst_n_request = 1'b0;
            model.reset_clk_domain();
            #(4.0 * hclk_period_ns);
            rst_n_request = 1'b1;
          end
        join
        if (!response.done)
          fail($sformatf("write after hresetn with a four-period rst_n (phase %0d) never completed", p));
        note($sformatf("write after hresetn with a four-period rst_n, phase %0d: %s", p,
                       response.error ? "ERROR" : "OKAY"));
        wait_registers_ready(1);
        reg_read(ADDR_RADIUS, value);
      end

      // rst_n rises just after a clk edge and shortly before an hclk edge. The clk domain leaves reset
      // at the second clk edge and the bridge learns of it four hclk edges later, so a write whose
      // address phase comes at the third hclk edge after that must still end with ERROR.
      for (int p = 0; p < 2; p++) begin
        rst_n_request = 1'b0;
        model.reset_clk_domain();
        #(4.5 * hclk_period_ns);
        do
          @(posedge clk);
        while (!(hclk_edge_ps(hclk_cycles) - now_ps() > 1500 && hclk_edge_ps(hclk_cycles) - now_ps() < 4500));
        #(0.2 + 1.0 * p);
        rst_n_request = 1'b1;
        repeat (2) @(posedge clk);
        repeat (2) @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_access(1, ADDR_RADIUS, 32'h9, response, 1);
        if (!response.done || !response.error)
          fail($sformatf("write at the third hclk edge after the clk domain left reset ended without ERROR (phase %0d)",
                         p));
        wait_registers_ready(1);
        reg_read(ADDR_RADIUS, value);
      end

      // release edges of both reset synchronizers, at each phase of hclk against clk
      for (int phase = 0; phase < 3; phase++) begin
        for (int edge_index = 3; edge_index <= 4; edge_index++) begin
          clk_release_trial(phase, edge_index, ADDR_RADIUS);
          clk_release_trial(phase, edge_index, ADDR_STATUS);
        end
        hclk_release_trial(phase);
      end

      // hrdata after hresetn alone, with the clk side still holding the word of the last read
      bus_reset_read_trial();

      // bus access with the reset synchronizers bypassed
      test_mode_bus_trial();
    endtask

    // After hresetn alone, hrdata is 0 in every idle cycle and in every wait state of the first read,
    // although the clk side still holds the word that the read before the reset returned
    // With test_mode high the bus domain takes hresetn straight from its pin, so the bridge keeps
    // answering while the pin is high. RADIUS sits in the clk domain and keeps its value throughout.
    task automatic test_mode_bus_trial();
      logic [31:0] value;
      set_radius(3);
      @(negedge hclk);
      test_mode = 1'b1;
      clk_wait(4);
      reg_read(ADDR_RADIUS, value);
      set_radius(5);
      reg_read(ADDR_RADIUS, value);

      @(negedge hclk);
      test_mode = 1'b0;
      clk_wait(4);
      reg_read(ADDR_RADIUS, value);
      set_radius(0);
    endtask

    task automatic bus_reset_read_trial();
      logic [31:0] word = 32'h2A5A_C3F0;
      logic [31:0] value;
      ahb_response_t response;
      bit reading = 1;
      int samples = 0;
      reg_write(perm_addr(2, 1), word);
      reg_read(perm_addr(2, 1), value);
      @(posedge hclk);
      #(1.0);
      hresetn_request = 1'b0;
      #(42.0);
      hresetn_request = 1'b1;
      repeat (8) begin
        @(negedge hclk);
        samples++;
        if (hrdata !== '0)
          fail($sformatf("hrdata %h in idle cycle %0d after hresetn, 0 expected", hrdata, samples));
      end
      samples = 0;
      fork
        begin
          ahb_access(0, ADDR_RADIUS, '0, response);
          reading = 0;
        end
        while (reading) begin
          @(negedge hclk);
          if (reading && ahb_phase == 1 && hreadyout === 1'b0) begin
            samples++;
            if (hrdata !== '0)
              fail($sformatf("hrdata %h in wait state %0d of the first read after hresetn, 0 expected", hrdata,
                             samples));
          end
        end
      join
      if (!response.done || response.error || response.rdata !== model.radius)
        fail($sformatf("first read after hresetn gave %h, RADIUS is %0d", response.rdata, model.radius));
      identity_permutation(2);
    endtask

    // An hclk edge at about phase thirds of a clk period, as far as the periods allow
    task automatic align_hclk(int phase, output longint unsigned edge_cycle);
      near_phase(real'(phase) / 3.0 + 0.05, edge_cycle);
    endtask

    // rst_n rises just after an aligned hclk edge. A write whose address phase is at hclk edge
    // edge_index after the clk domain leaves reset must end with ERROR before the fourth and OKAY from it.
    // A STATUS write sets INIT, so STATUS then shows whether it landed.
    task automatic clk_release_trial(int phase, int edge_index, logic [11:0] addr);
      ahb_response_t response;
      logic [31:0] value;
      longint unsigned aligned;
      logic [31:0] data = addr == ADDR_STATUS ? 32'h0000_0020 : 32'(4 * phase + edge_index);
      rst_n_request = 1'b0;
      model.reset_clk_domain();
      #(4.5 * hclk_period_ns);
      align_hclk(phase, aligned);
      #(DRIVE_DELAY);
      rst_n_request = 1'b1;
      repeat (2) @(posedge clk);
      repeat (edge_index - 1) @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_access(1, addr, data, response, 1);
      if (!response.done)
        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset never completed (phase %0d)",
                       addr, edge_index, phase));
      else if (response.error && edge_index >= 4)
        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset ended with ERROR (phase %0d)",
                       addr, edge_index, phase));
      else if (!response.error && edge_index < 4)
        fail($sformatf("write of %h at hclk edge %0d after the clk domain left reset ended OKAY (phase %0d)",
                       addr, edge_index, phase));
      else if (!response.error && addr == ADDR_STATUS && response.rdata !== STATUS_IDLE)
        fail($sformatf("STATUS write at hclk edge %0d after the clk domain left reset returned %h, %h expected (phase %0d)",
                       edge_index, response.rdata, STATUS_IDLE, phase));
      if (response.done && !response.error)
        model.reg_write(addr, data);
      wait_registers_ready(1);
      if (addr == ADDR_STATUS)
        check_status_rest($sformatf("STATUS write at hclk edge %0d after the clk domain left reset (phase %0d)",
                                    edge_index, phase));
      else
        reg_read(addr, value);
    endtask

    // hresetn rises just after an aligned hclk edge, and a write has its address phase at one of the
    // first four hclk edges after that. The bridge starts it five edges after the aligned edge, once
    // its own reset and the acknowledge's synchronizer have released, so each must end where a write
    // whose address phase is four edges after that edge on a quiet bus ends. A write made so long
    // after the reset must end there too.
    task automatic hclk_release_trial(int phase);
      ahb_response_t response;
      logic [31:0] value;
      longint unsigned aligned;
      longint unsigned reference;
      longint unsigned expected;
      longint unsigned finish[4];

      clk_wait(4);
      align_hclk(phase, aligned);
      repeat (3) @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_access(1, ADDR_RADIUS, 32'(phase), response, 1);
      if (!response.done || response.error)
        fail($sformatf("reference write at phase %0d ended badly", phase));
      else
        model.reg_write(ADDR_RADIUS, 32'(phase));
      reference = response.end_cycle - aligned;
      if (response.done && response.end_cycle != quiet_end_edge(aligned + 4))
        fail($sformatf("write four hclk edges after an aligned edge ended %0d edges after it, %0d expected (phase %0d)",
                       reference, quiet_end_edge(aligned + 4) - aligned, phase));
      reg_read(ADDR_RADIUS, value);

      for (int edge_index = 1; edge_index <= 4; edge_index++) begin
        logic [31:0] data = 32'(4 * phase + edge_index);
        hresetn_request = 1'b0;
        #(4.5 * hclk_period_ns);
        align_hclk(phase, aligned);
        #(DRIVE_DELAY);
        hresetn_request = 1'b1;
        repeat (edge_index - 1) @(posedge hclk);
        if (edge_index > 1)
          #(DRIVE_DELAY);
        ahb_access(1, ADDR_RADIUS, data, response, 1);
        finish[edge_index - 1] = response.end_cycle - aligned;
        expected = quiet_end_edge(aligned + 4) - aligned;
        if (!response.done || response.error)
          fail($sformatf("write at hclk edge %0d after hresetn rose ended badly (phase %0d)", edge_index, phase));
        else if (finish[edge_index - 1] != expected)
          fail($sformatf("write at hclk edge %0d after hresetn rose ended %0d edges after the aligned edge, %0d expected (phase %0d)",
                         edge_index, finish[edge_index - 1], expected, phase));
        if (response.done && !response.error)
          model.reg_write(ADDR_RADIUS, data);
        reg_read(ADDR_RADIUS, value);
      end
      note($sformatf("writes after hresetn at phase %0d end %0d, %0d, %0d and %0d edges after it, reference %0d",
                     phase, finish[0], finish[1], finish[2], finish[3], reference));
    endtask

    // ---------------------------------------------------------------------------------------------
    // FLUSH in the last cycle of a flush

    // A FLUSH pulse that reaches the partitions in the last cycle of a flush, while flush_busy is still
    // high, must be ignored. A second FLUSH is swept over the end of a flush of idle partitions, and a
    // fail on lane 0 follows each. The design starts a new flush from the last cycle and drops that
    // fail, so the case runs only with +late_flush_pulse.
    task automatic late_flush_pulse();
      set_enable(1);
      epoch_begin();
      measure_access_latency();
      flush_all();
      epoch_begin();
      for (int offset = 258; offset <= 268; offset++) begin
        ahb_response_t response;
        longint unsigned first;
        wait_quiet_bus();
        do begin
          @(posedge hclk);
          first = quiet_access_cycle(hclk_cycles + 1);
        end while (!access_reachable(first + offset));
        #(DRIVE_DELAY);
        ahb_access(1, ADDR_CTRL, {30'b0, 1'b1, model.enable}, response, 1);
        if (access_cycle(response) != first)
          fail("first FLUSH not made in its planned cycle");
        forever begin
          @(posedge hclk);
          if (hclk_cycles >= ahb_last_end + 8 && quiet_access_cycle(hclk_cycles + 1) >= first + offset)
            break;
        end
        #(DRIVE_DELAY);
        ahb_access(1, ADDR_CTRL, {30'b0, 1'b1, model.enable}, response, 1);
        if (access_cycle(response) != first + offset)
          fail($sformatf("second FLUSH made %0d cycles after the first, %0d planned", access_cycle(response) - first,
                         offset));
        push_fail(0, fail_word(2, 100 + 4 * offset, 100));
        lanes_drain();
        wait_flush_done(5000);
        note($sformatf("second FLUSH %0d cycles after the first", access_cycle(response) - first));
      end
      flush_all();
      check_conservation(0);
    endtask

    // ---------------------------------------------------------------------------------------------
    // a stored record with bad parity

    // Set T holds R0 in way 0 and R1 in way 1 on every site, and one bit of one of them is flipped
    // in one partition's store macro. No port reaches the macros, so the flip comes from a module
    // bound in by scripts/check_parity, and the case runs only with +parity_fault. Four rounds, one
    // in each partition (2, 1, 0 and 3), so that every PARITY counter counts once. In rounds 1 and 3
    // bit 3 (the count, in the low macro) of R0: a fail on R0 must open a new record in the flipped
    // partition and promote R0 everywhere else, and the flush walk then reports the flipped word. In
    // rounds 2 and 4 bit 37 (the row extent, in the high macro) of R1, which two victims evict
    // together with R0 before the flush. The flipped record is reported as read, with its parity bit
    // unchanged, and PARITY counts it once on its own site and nowhere else.
    task automatic parity_fault();
      int set = 141;
      int bank = 12;
      logic [31:0] r[2];
      logic [31:0] v[2];
      r[0] = set_fail(set, bank, 1, 10, 10);
      r[1] = set_fail(set, bank, 1, 200, 200);
      v[0] = set_fail(set, bank, 1, 100, 100);
      v[1] = set_fail(set, bank, 1, 150, 150);
      set_radius(0);
      set_enable(1);

      for (int round = 0; round < 4; round++) begin
        int round_site[4] = '{2, 1, 0, 3};
        int site = round_site[round];
        int way = round % 2;
        int bit_index = way == 0 ? 3 : 37;
        string what = way == 0 ? "bad parity word walked by the flush" : "bad parity word evicted";
        word_list_t first_fillers;
        logic [63:0] bad;
        box_t bad_box;

        // R0 and R1 displaced into both ways of T
        foreach (set_use[i])
          set_use[i] = 0;
        set_use[set] = 1;
        epoch_begin();
        push_all(r[0]);
        push_all(r[1]);
        for (int k = 0; k < hot_entries; k++)
          first_fillers.push_back(set_fail(free_set(set), 13, 14, 40, 40));
        push_words(first_fillers);
        lanes_drain();
        clk_wait(20);

        // the flip, and the record as the walk or an eviction will read it
        parity_site = site;
        parity_way = way;
        parity_set = set;
        parity_bit = bit_index;
        parity_requests++;
        for (int k = 0; k < 4 && parity_served != parity_requests; k++)
          clk_wait(1);
        if (parity_served != parity_requests) begin
          fail("no module answered the request to flip a stored bit (scripts/check_parity builds the bench with one)");
          return;
        end
        note($sformatf("bit %0d of set %0d way %0d flipped in partition %0d in cycle %0d", bit_index, set, way,
                       site, parity_cycle));
        if (reference_wanted)
          block_reference.add_flip(site, way, set, bit_index, parity_cycle);
        bad = record_pack(cell_box(site, r[way])) ^ (64'd1 << bit_index);
        bad_box = record_unpack(bad);
        parity_record = bad;
        parity_expected = 1;

        if (way == 0) begin
          // A fail on R0 takes the entry of the least recently written filler, whose record goes
          // into a free way of its own set. Only the flipped partition keeps R0 in the store.
          box_list_t hot_order;
          push_all(r[0]);
          lanes_drain();
          clk_wait(20);
          for (int s = 0; s < LANES; s++)
            if (model.records[s].size() != 0)
              fail($sformatf("site %0d %s: %0d records reported before the flush", s, what,
                             model.records[s].size()));
          flush_all();
          read_counters();
          for (int s = 0; s < LANES; s++) begin
            box_list_t expected;
            expected.push_back(cell_box(s, first_fillers[hot_entries - 2]));
            expected.push_back(cell_box(s, first_fillers[hot_entries - 1]));
            expected.push_back(cell_box(s, r[0], s == site ? 1 : 2));
            for (int k = 1; k < hot_entries - 2; k++)
              expected.push_back(cell_box(s, first_fillers[k]));
            image_clear();
            if (s == site)
              image_put(set, 0, bad_box);
            image_put(set, 1, cell_box(s, r[1]));
            image_put(int'(set_index(first_fillers[0])), 0, cell_box(s, first_fillers[0]));
            image_walk(expected);
            check_order(s, expected, what);
            check_counts(s, hot_entries + (s == site ? 3 : 2), 0, s == site ? 0 : 1, 0, what);
          end
        end else begin
          // V0 and V1 evict both ways of T five cycles apart, so R0 and R1 leave before the flush
          box_list_t expected;
          push_all(v[0]);
          push_all(v[1]);
          idle_all(4);
          for (int k = 0; k < hot_entries; k++) begin
            push_all(set_fail(free_set(set), 13, 14, 40, 40));
            idle_all(4);
          end
          lanes_drain();
          clk_wait(20);
          for (int s = 0; s < LANES; s++) begin
            expected = {};
            expected.push_back(cell_box(s, r[0]));
            expected.push_back(s == site ? bad_box : cell_box(s, r[1]));
            check_exact(s, expected, {what, ", before the flush"});
          end
          flush_all();
          read_counters();
          for (int s = 0; s < LANES; s++) begin
            expected = settle(s, model.accepted[s], 0);
            if (s == site)
              foreach (expected[i])
                if (box_equal(expected[i], cell_box(s, r[1])))
                  expected[i] = bad_box;
            check_exact(s, expected, what);
            check_counts(s, 2 * hot_entries + 4, 0, 0, 0, what);
          end
        end

        if (parity_expected) begin
          fail($sformatf("%s: record %h with the flipped bit never taken at the port", what, bad));
          parity_expected = 0;
        end
        for (int s = 0; s < LANES; s++) begin
          if (counters[s].parity != (s == site ? 1 : 0))
            fail($sformatf("site %0d %s: PARITY %0d, expected %0d", s, what, counters[s].parity, s == site ? 1 : 0));
          if (counters[s].opened - counters[s].merged != counters[s].reported)
            fail($sformatf("site %0d %s: OPENED %0d - MERGED %0d differs from REPORTED %0d", s, what,
                           counters[s].opened, counters[s].merged, counters[s].reported));
        end
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // the partition reference, replayed over the whole run

    // The crossing is replayed over the whole run and must give the slave's answer in every judged
    // hclk cycle, so no transfer waits a cycle more or less than the clocks and the synchronizers
    // allow. Every transfer that ends OKAY must have made its access, and one on a quiet bus must
    // have made it in the cycle that the trials planned with.
    function automatic void crossing_check();
      int okay = 0;
      int quiet = 0;
      replay_crossing();
      foreach (crossing.faults[i])
        if (i < 20)
          fail(crossing.faults[i]);
      foreach (transfers[i]) begin
        ahb_response_t response = transfers[i].response;
        if (response.done && !response.error && !response.makes_access) begin
          if (crossing.access_of.exists(response.address_edge))
            fail($sformatf("IDLE or BUSY transfer with its address phase at hclk edge %0d made an access",
                           response.address_edge));
        end else if (response.done && !response.error) begin
          okay++;
          if (!crossing.access_of.exists(response.address_edge)) begin
            fail($sformatf("transfer to %h with its address phase at hclk edge %0d ended OKAY without an access",
                           transfers[i].addr, response.address_edge));
          end else if (response.quiet) begin
            quiet++;
            if (crossing.access_of[response.address_edge] != quiet_access_cycle(response.address_edge))
              fail($sformatf("transfer to %h on a quiet bus made in cycle %0d, planned in %0d", transfers[i].addr,
                             crossing.access_of[response.address_edge], quiet_access_cycle(response.address_edge)));
          end
        end
      end
      note($sformatf("crossing: %0d hclk cycles compared, %0d faults, %0d transfers OKAY (%0d on a quiet bus), at most %0d wait states of %0d allowed",
                     crossing.compared, crossing.faults.size(), okay, quiet, ahb_waits_most, ahb_wait_bound()));
      begin
        int request_bins = 0;
        int ack_bins = 0;
        foreach (crossing.request_phases[i]) begin
          request_bins += crossing.request_phases[i] > 0;
          ack_bins += crossing.ack_phases[i] > 0;
        end
        note($sformatf("crossing: requests at %0d and acknowledges at %0d of 16 phases", request_bins, ack_bins));
      end
    endfunction

    // The counters are read once more first, so every run ends on a check of all of them, and the
    // access cycles are measured once more. Every transfer takes its access cycle from the replay of
    // the crossing.
    task automatic reference_check();
      longint unsigned last;
      logic [31:0] value;
      int offsets[6] = '{OFS_OPENED, OFS_MERGED, OFS_PROMOTED, OFS_REPORTED, OFS_DROPPED, OFS_PARITY};
      for (int site = 0; site < LANES; site++) begin
        reg_read(fails_addr(site), value, 0);
        foreach (offsets[k])
          reg_read(part_addr(site, offsets[k]), value, 0);
      end
      last = clk_cycles;
      if (!model.enable)
        set_enable(1);
      measure_access_latency();
      crossing_check();
      foreach (transfers[i]) begin
        ahb_response_t response = transfers[i].response;
        if (response.done && !response.error && response.makes_access &&
            crossing.access_of.exists(response.address_edge) &&
            crossing.access_of[response.address_edge] <= last) begin
          longint access = longint'(crossing.access_of[response.address_edge]);
          if (transfers[i].write)
            block_reference.add_write(transfers[i].addr, transfers[i].data, access);
          else
            block_reference.add_read(transfers[i].addr, response.rdata, access);
        end
      end
      block_reference.replay(last);
      foreach (block_reference.faults[i])
        fail(block_reference.faults[i]);
      note($sformatf("reference: %0d records compared with their cycles, %0d counter reads",
                     block_reference.records_matched, block_reference.counters_compared));
      if (block_reference.faults.size() > 0)
        note($sformatf("reference: %0d records differ, %0d late or early, %0d counter reads differ, %0d end-of-flush checks found records unmatched",
                       block_reference.record_faults, block_reference.cycle_faults, block_reference.counter_faults,
                       block_reference.unseen_faults));
    endtask

  endclass

  // ---------------------------------------------------------------------------------------------
  // run

  fce_tests tests;

  initial begin
    string name;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (!$value$plusargs("test=%s", name))
      name = "regs";
    test_name = name;
    single_slave = name == "resets";
    reference_wanted = !$test$plusargs("no_reference");
    tests = new();

    // record format against the worked example of the specification
    begin
      box_t example;
      example.site = 2;
      example.bank = 3;
      example.row_lo = 'h1230;
      example.row_hi = 'h1234;
      example.col_lo = 'h5A0;
      example.col_hi = 'h5A6;
      example.count = 10;
      if (record_pack(example) !== 64'h4624_6008_B400_C00A)
        fail($sformatf("model packs the worked example as %h", record_pack(example)));
    end

    case (name)
      "regs": begin watchdog_cycles = 60000; tests.test_regs(); end
      "workload": begin watchdog_cycles = 60000; tests.test_workload(); end
      "store": begin watchdog_cycles = 60000; tests.test_store(); end
      "hot": begin watchdog_cycles = 60000; tests.test_hot(); end
      "tiles": begin watchdog_cycles = 60000; tests.test_tiles(); end
      "flush": begin watchdog_cycles = 60000; tests.test_flush(); end
      "stall": begin watchdog_cycles = 60000; tests.test_stall(); end
      "saturate": begin watchdog_cycles = 60000; tests.test_saturate(); end
      "race": begin watchdog_cycles = 80000; tests.test_race(); end
      "resets": begin watchdog_cycles = 60000; tests.test_resets(); end
      "burst": begin watchdog_cycles = 60000; tests.test_burst(); end
      "overrun": begin watchdog_cycles = 60000; tests.test_overrun(); end
      default: fail($sformatf("no test named %s", name));
    endcase
    if ($test$plusargs("late_flush_pulse"))
      tests.late_flush_pulse();
    if ($test$plusargs("parity_fault"))
      tests.parity_fault();
    clk_wait(4);
    $display("FIGURE cycles %0d", clk_cycles);
    if (reference_wanted)
      tests.reference_check();
    else
      tests.crossing_check();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
