// ============================================================================
// masirah_bpd_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module masirah_bpd_tb;

  import bpd_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID                 = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL            = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS             = 16'h0008;
  localparam logic [15:0] ADDRESS_PATCH              = 16'h000C;
  localparam logic [15:0] ADDRESS_DAMPING            = 16'h0010;
  localparam logic [15:0] ADDRESS_STATE_FACTOR       = 16'h0014;
  localparam logic [15:0] ADDRESS_ERRORS             = 16'h0018;
  localparam logic [15:0] ADDRESS_WINDOWS            = 16'h001C;
  localparam logic [15:0] ADDRESS_LAST_CORRECTION    = 16'h0020;
  localparam logic [15:0] ADDRESS_LAST_CORRECTION_HI = 16'h0024;
  localparam logic [15:0] ADDRESS_FAILURES           = 16'h0028;
  localparam logic [15:0] ADDRESS_GRAPH              = 16'h1000;
  localparam logic [15:0] ADDRESS_POSTERIOR          = 16'h2000;
  localparam logic [15:0] ADDRESS_WEIGHT             = 16'h4000;

  localparam logic [31:0] ID_VALUE = REGISTER_ID;

  localparam logic [1:0]  OKAY   = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // Register fields
  localparam logic [31:0] CONTROL_ENABLE      = 32'h1;
  localparam logic [31:0] CONTROL_EARLY_STOP  = 32'h2;
  localparam logic [31:0] STATUS_BUSY         = 32'h1;
  localparam logic [31:0] STATUS_INITIALIZED  = 32'h2;
  localparam logic [31:0] STATUS_QUEUE        = 32'h4;
  localparam logic [31:0] ERROR_INCOMPLETE    = 32'h1;
  localparam logic [31:0] ERROR_DUPLICATE     = 32'h2;
  localparam logic [31:0] ERROR_OVERRUN       = 32'h4;
  localparam logic [31:0] ERROR_QUEUE_FULL    = 32'h8;

  // Limits
  localparam int LATENCY_LIMIT    = 1600;
  localparam int WINDOW_PERIOD    = 2000;
  localparam int AXI_TIMEOUT      = 4000;
  localparam int MOST_ERRORS      = 20;

  // Tables outside the graph table rules have no latency limit, so this bound only tells a hung window
  localparam int UNDEFINED_LATENCY_LIMIT = 2 * WINDOW_PERIOD;

  // Shortest legal axi_rst_n pulse, in axi_clk periods
  localparam int AXI_RESET_PERIODS = 4;

  // Windows of 40 to 79 errors rarely converge in six iterations
  localparam int FAILING_ERRORS   = 40;

  // Two rst_n pulses in a base-table window: the first in its first post pass, this many cycles after the last
  // beat, and the gap between them
  localparam int RESET_OFFSET     = 150;
  localparam int RESET_GAP        = 7;

  // Window latencies without early stop, design plan sections 4.5 and 6.3
  localparam int PLAN_LATENCY_DEGREE16   = 1152;
  localparam int PLAN_LATENCY_SATURATION = 1088;
  localparam int PLAN_LATENCY_STALL      = 1082;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;

  logic        west_syn_valid;
  logic [7:0]  west_syn_tag;
  logic [71:0] west_syn_data;
  logic        east_syn_valid;
  logic [7:0]  east_syn_tag;
  logic [71:0] east_syn_data;
  logic        west_cor_valid;
  logic [39:0] west_cor_data;
  logic        east_cor_valid;
  logic [39:0] east_cor_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic        test_mode;
  logic        test_mode_sampled;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  masirah_bpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .west_syn_valid (west_syn_valid),
    .west_syn_tag   (west_syn_tag),
    .west_syn_data  (west_syn_data),
    .east_syn_valid (east_syn_valid),
    .east_syn_tag   (east_syn_tag),
    .east_syn_data  (east_syn_data),
    .west_cor_valid (west_cor_valid),
    .west_cor_data  (west_cor_data),
    .east_cor_valid (east_cor_valid),
    .east_cor_data  (east_cor_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int          seed;
  real         period_ns;
  int          watchdog_cycles;

  // Every axi_clk rising edge falls on a clk rising edge
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs at time zero
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_mode_sampled = 1'b0;
    scan_in = 8'h00;
    west_syn_valid = 1'b0;
    west_syn_tag = 8'h00;
    west_syn_data = '0;
    west_cor_valid = 1'b0;
    west_cor_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================

  typedef struct {
    logic [7:0]  tag;
    logic [71:0] data;
    int          window;
    bit          last;
  } syndrome_entry_t;

  typedef struct {
    logic [39:0] data;
    int          due;
  } correction_entry_t;

  typedef struct {
    logic [39:0] beat;
    int          window;
    bit          check_latency;
  } expected_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          now;
    int          delay;
    bit          check_response;
    logic [1:0]  expected_response;
    bit          check_data;
    logic [31:0] expected_data;
    string       what;
  } request_t;

  // Static members and functions compile once, however often they are called
  class plan;

    static syndrome_entry_t   syndrome_fifo [$];
    static correction_entry_t correction_fifo [$];
    static expected_t         expected_fifo [$];
    static logic [2:0]        local_patch = 3'd0;
    static int                next_window = 0;
    static logic [1:0]        next_sequence = 2'd0;

    // FAILURES as the model counts it since the last rst_n, or from release 1.2
    // on since the last read of it, and the run's windows
    static logic [15:0]       failures_expected = 16'd0;
    static bit                failures_unknown = 1'b0;
    static int                expected_windows = 0;
    static int                failing_windows = 0;

    // Own generators, so both simulators draw the same sequence
    static logic [31:0]       test_random_state = 32'h1;
    static logic [31:0]       stream_random_state = 32'h1;

    static function logic [31:0] next_random(inout logic [31:0] generator);
      generator = generator ^ (generator << 13);
      generator = generator ^ (generator >> 17);
      generator = generator ^ (generator << 5);
      return generator;
    endfunction

    static function void seed_randoms(int run_seed, string name);
      test_random_state = 32'h9E37_79B9 ^ 32'(run_seed * 7919);
      stream_random_state = 32'h85EB_CA6B ^ 32'(run_seed * 104729);
      for (int index = 0; index < name.len(); index++) begin
        test_random_state = next_random(test_random_state) ^ 32'(name[index]);
      end
    endfunction

    static function logic [31:0] random_word();
      return next_random(test_random_state);
    endfunction

    static function int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    static function logic [31:0] stream_random();
      return next_random(stream_random_state);
    endfunction

    static function logic [71:0] stream_random_data();
      logic [31:0] high;
      logic [31:0] middle;
      logic [31:0] low;
      high = stream_random();
      middle = stream_random();
      low = stream_random();
      return {high[7:0], middle, low};
    endfunction

    static function logic [1535:0] random_errors(int count);
      logic [1535:0] errors;
      int            position;
      errors = '0;
      for (int index = 0; index < count; index++) begin
        do begin
          position = random_below(1536);
        end while (errors[position]);
        errors[position] = 1'b1;
      end
      return errors;
    endfunction

    // Puts one beat of a window into the west stream
    static function void send_beat(logic [2:0] patch, logic [1:0] sequence_number, int beat_number, logic [71:0] data,
                                   int window, bit last);
      syndrome_entry_t entry;
      entry.tag = {patch, sequence_number, 3'(beat_number)};
      entry.data = data;
      entry.window = window;
      entry.last = last;
      syndrome_fifo.push_back(entry);
    endfunction

    // Puts all eight beats of a window into the west stream, in random order
    static function void send_window(logic [2:0] patch, logic [1:0] sequence_number, logic [575:0] syndrome,
                                     int window);
      int order [8];
      int pick;
      int swap;
      for (int index = 0; index < 8; index++) begin
        order[index] = index;
      end
      for (int index = 7; index > 0; index--) begin
        pick = random_below(index + 1);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
      for (int index = 0; index < 8; index++) begin
        send_beat(patch, sequence_number, order[index], syndrome[72 * order[index] +: 72], window, index == 7);
      end
    endfunction

    static function void expect_beat(logic [39:0] beat, int window, bit check_latency);
      expected_t expected;
      expected.beat = beat;
      expected.window = window;
      expected.check_latency = check_latency;
      expected_fifo.push_back(expected);
      failures_expected = failures_after(failures_expected, beat);
      expected_windows = expected_windows + 1;
      failing_windows = failing_windows + int'(!beat[5]);
    endfunction

    // A window of the given syndrome for this instance, sent and expected
    static function logic [39:0] syndrome_window(logic [575:0] syndrome, bit early_stop, bit check_latency,
                                                 output int window);
      logic [39:0] beat;
      window = next_window;
      next_window = next_window + 1;
      beat = decode(syndrome, early_stop, local_patch, next_sequence);
      expect_beat(beat, window, check_latency);
      send_window(local_patch, next_sequence, syndrome, window);
      next_sequence = next_sequence + 2'd1;
      return beat;
    endfunction

    // A window of random errors, sent and expected
    static function logic [39:0] error_window(int error_count, bit early_stop, bit check_latency, output int window);
      return syndrome_window(syndrome_of(random_errors(error_count)), early_stop, check_latency, window);
    endfunction

    // A window of this instance that is not expected to return a beat
    static function void lost_window(logic [575:0] syndrome);
      send_window(local_patch, next_sequence, syndrome, -1);
      next_sequence = next_sequence + 2'd1;
    endfunction

    static function request_t make_request(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, bit now,
                                           bit check_response, logic [1:0] expected_response, bit check_data,
                                           logic [31:0] expected_data, string what);
      request_t request;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.now = now;
      request.delay = 0;
      request.check_response = check_response;
      request.expected_response = expected_response;
      request.check_data = check_data;
      request.expected_data = expected_data;
      request.what = what;
      return request;
    endfunction

    static function logic [15:0] weight_address(int ram, int word, int part);
      return ADDRESS_WEIGHT + 16'(4096 * ram + 16 * word + 4 * part);
    endfunction

    static function logic [15:0] posterior_address(int word, int part);
      return ADDRESS_POSTERIOR + 16'(32 * word + 4 * part);
    endfunction

    static function string correction_text(logic [39:0] beat);
      return {$sformatf("%010h (patch %0d sequence %0d converged %0d iterations %0d", beat, beat[2:0], beat[4:3],
                        beat[5], beat[8:6]),
              $sformatf(" unsatisfied %0d weight %0d flips %h reserved %h)", beat[18:9], beat[29:19], beat[33:30],
                        beat[39:34])};
    endfunction

  endclass

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int          error_count;
  int          cycle;

  task automatic finish_run();
    if (error_count > 0) begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    else begin
      $display("%s: all checks passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    error_count = error_count + 1;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Too many errors end the run early
  always @(negedge clk) begin
    if (error_count >= MOST_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // ==========================================================================
  // Stream driver and monitor
  // ==========================================================================

  int          syndrome_gap_percent;
  int          syndrome_pace;
  int          background_percent;
  int          correction_background_percent;
  bit          correction_block;
  int          correction_gap_cycle;
  bit          correction_check_on;

  int          last_beat_cycle [int];
  int          local_cycle [int];
  int          max_latency;
  logic [39:0] last_local_beat;
  int          core_reset_low_cycles;
  int          axi_reset_low_cycles;
  int          last_sent_cycle;
  int          exact_latency [int];
  int          undefined_window;

  logic        history_syn_valid [4];
  logic [7:0]  history_syn_tag [4];
  logic [71:0] history_syn_data [4];
  logic        history_cor_valid [4];
  logic [39:0] history_cor_data [4];

  initial begin
    syndrome_gap_percent = 50;
    syndrome_pace = 0;
    background_percent = 0;
    correction_background_percent = 0;
    correction_block = 1'b0;
    correction_gap_cycle = -1;
    correction_check_on = 1'b0;
    max_latency = 0;
    last_local_beat = '0;
    core_reset_low_cycles = 0;
    axi_reset_low_cycles = 0;
    last_sent_cycle = 0;
    undefined_window = -1;
    error_count = 0;
    cycle = 0;
    for (int h = 0; h < 4; h++) begin
      history_syn_valid[h] = 1'b0;
      history_syn_tag[h] = '0;
      history_syn_data[h] = '0;
      history_cor_valid[h] = 1'b0;
      history_cor_data[h] = '0;
    end
  end

  // A local correction beat at the east pins
  function automatic void local_beat(logic [39:0] beat);
    expected_t expected;
    int        latency;

    last_local_beat = beat;

    // Window of a table outside the rules, content not compared
    if (plan::expected_fifo.size() == 0 && undefined_window >= 0) begin
      if (!last_beat_cycle.exists(undefined_window)) begin
        fail($sformatf("window %0d correction before its last syndrome beat", undefined_window));
      end
      else begin
        local_cycle[undefined_window] = cycle;
        $display("cycle %0d: window %0d correction %010h after %0d cycles, content undefined", cycle, undefined_window,
                 beat, cycle - last_beat_cycle[undefined_window]);
      end
      plan::failures_expected = failures_after(plan::failures_expected, beat);
      plan::failures_unknown = plan::failures_unknown || $isunknown(beat[5]);
      plan::expected_windows = plan::expected_windows + 1;
      plan::failing_windows = plan::failing_windows + int'(beat[5] !== 1'b1);
      undefined_window = -1;
      return;
    end

    if (plan::expected_fifo.size() == 0) begin
      fail($sformatf("unexpected local correction beat %s", plan::correction_text(beat)));
      return;
    end
    expected = plan::expected_fifo.pop_front();
    local_cycle[expected.window] = cycle;
    if (beat !== expected.beat) begin
      fail($sformatf("window %0d correction mismatch: expected %s, seen %s",
                     expected.window, plan::correction_text(expected.beat), plan::correction_text(beat)));
    end
    if (!last_beat_cycle.exists(expected.window)) begin
      fail($sformatf("window %0d correction before its last syndrome beat", expected.window));
      return;
    end
    latency = cycle - last_beat_cycle[expected.window];
    if (latency > max_latency) begin
      max_latency = latency;
    end
    $display("cycle %0d: window %0d correction %010h after %0d cycles", cycle, expected.window, beat, latency);
    if (expected.check_latency && latency > LATENCY_LIMIT) begin
      fail($sformatf("window %0d decode latency %0d cycles over %0d", expected.window, latency, LATENCY_LIMIT));
    end
    if (exact_latency.exists(expected.window) && latency != exact_latency[expected.window]) begin
      fail($sformatf("window %0d decode latency %0d cycles, the design plan gives %0d", expected.window, latency,
                     exact_latency[expected.window]));
    end
  endfunction

  // Values at the west pins change just after each falling clk edge; the east pins are sampled then too
  always @(negedge clk) begin : stream_process
    int               earlier;
    logic             syn_valid;
    logic [7:0]       syn_tag;
    logic [71:0]      syn_data;
    logic             cor_valid;
    logic [39:0]      cor_data;
    syndrome_entry_t  entry;
    logic [2:0]       other_patch;
    bit               send_now;

    cycle = cycle + 1;
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // Reset tracking
    core_reset_low_cycles = (rst_n === 1'b0) ? core_reset_low_cycles + 1 : 0;
    if (rst_n === 1'b0) begin
      plan::failures_expected = 16'd0;
      plan::failures_unknown = 1'b0;
    end
    axi_reset_low_cycles = (axi_rst_n === 1'b0) ? axi_reset_low_cycles + 1 : 0;
    // A reset acts at the second or third rising edge of its clock after the
    // pin falls, so outputs are judged once that edge has passed
    if (core_reset_low_cycles >= 5) begin
      correction_check_on = 1'b1;
    end

    // Syndrome pass-through
    earlier = (cycle - 2) % 4;
    if (cycle >= 3) begin
      if (east_syn_valid !== history_syn_valid[earlier]) begin
        fail($sformatf("east_syn_valid %b, west two cycles earlier %b", east_syn_valid, history_syn_valid[earlier]));
      end
      else if (history_syn_valid[earlier] === 1'b1
               && (east_syn_tag !== history_syn_tag[earlier] || east_syn_data !== history_syn_data[earlier])) begin
        fail($sformatf("east syndrome beat %h/%h, west two cycles earlier %h/%h", east_syn_tag, east_syn_data,
                       history_syn_tag[earlier], history_syn_data[earlier]));
      end
    end

    // Scan outputs rest in functional mode. test_mode is driven on the same
    // falling edge that samples here, and a simulator may show the new input
    // beside the output of the old one, so the check waits for test_mode to
    // have been 0 at the sample before as well
    if (correction_check_on && test_mode === 1'b0 && test_mode_sampled === 1'b0 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
    test_mode_sampled = test_mode;

    // Correction pass-through and local beats
    if (cycle >= 3 && correction_check_on) begin
      if (history_cor_valid[earlier] === 1'b1) begin
        if (east_cor_valid !== 1'b1 || east_cor_data !== history_cor_data[earlier]) begin
          fail($sformatf("passing correction beat %010h lost or changed: east %b/%010h", history_cor_data[earlier],
                         east_cor_valid, east_cor_data));
        end
      end
      else if (east_cor_valid === 1'b1) begin
        if (rst_n === 1'b0 && core_reset_low_cycles >= 4) begin
          fail($sformatf("local correction beat %010h while rst_n is asserted", east_cor_data));
        end
        local_beat(east_cor_data);
      end
      else if (east_cor_valid !== 1'b0) begin
        fail($sformatf("east_cor_valid is %b", east_cor_valid));
      end
    end

    // Next syndrome beat
    syn_valid = 1'b0;
    syn_tag = 8'(plan::stream_random());
    syn_data = plan::stream_random_data();
    if (syndrome_pace > 0) begin
      send_now = (cycle - last_sent_cycle >= syndrome_pace);
    end
    else begin
      send_now = (int'(plan::stream_random() % 100) >= syndrome_gap_percent);
    end
    if (plan::syndrome_fifo.size() > 0 && send_now) begin
      entry = plan::syndrome_fifo.pop_front();
      syn_valid = 1'b1;
      syn_tag = entry.tag;
      syn_data = entry.data;
      last_sent_cycle = cycle;
      if (entry.last && entry.window >= 0) begin
        last_beat_cycle[entry.window] = cycle;
      end
    end
    else if (background_percent > 0 && int'(plan::stream_random() % 100) < background_percent) begin
      other_patch = 3'(plan::stream_random());
      if (other_patch == plan::local_patch) begin
        other_patch = other_patch + 3'd1;
      end
      syn_valid = 1'b1;
      syn_tag = {other_patch, 5'(plan::stream_random())};
    end

    // Next correction beat
    cor_valid = 1'b0;
    cor_data = 40'({plan::stream_random(), plan::stream_random()});
    if (correction_block && cycle != correction_gap_cycle) begin
      cor_valid = 1'b1;
    end
    else if (correction_block) begin
      cor_valid = 1'b0;
    end
    else if (plan::correction_fifo.size() > 0 && cycle >= plan::correction_fifo[0].due) begin
      cor_valid = 1'b1;
      cor_data = plan::correction_fifo.pop_front().data;
    end
    else if (correction_background_percent > 0
             && int'(plan::stream_random() % 1000) < correction_background_percent) begin
      cor_valid = 1'b1;
    end

    west_syn_valid <= syn_valid;
    west_syn_tag <= syn_tag;
    west_syn_data <= syn_data;
    west_cor_valid <= cor_valid;
    west_cor_data <= cor_data;
    history_syn_valid[cycle % 4] = syn_valid;
    history_syn_tag[cycle % 4] = syn_tag;
    history_syn_data[cycle % 4] = syn_data;
    history_cor_valid[cycle % 4] = cor_valid;
    history_cor_data[cycle % 4] = cor_data;
  end

  // ==========================================================================
  // AXI protocol checks
  // ==========================================================================

  // Sampled at the falling clk edge in the second half of each axi_clk cycle
  bit          axi_check_on;
  bit          write_outstanding;
  bit          read_outstanding;
  int          write_accepts;
  int          read_accepts;
  bit          axi_abort;

  logic        previous_awvalid;
  logic        previous_awready;
  logic [15:0] previous_awaddr;
  logic        previous_wvalid;
  logic        previous_wready;
  logic [31:0] previous_wdata;
  logic [3:0]  previous_wstrb;
  logic        previous_arvalid;
  logic        previous_arready;
  logic [15:0] previous_araddr;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;
  bit          previous_in_reset;

  initial begin
    axi_check_on = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    write_accepts = 0;
    read_accepts = 0;
    axi_abort = 1'b0;
    previous_awvalid = 1'b0;
    previous_awready = 1'b0;
    previous_wvalid = 1'b0;
    previous_wready = 1'b0;
    previous_arvalid = 1'b0;
    previous_arready = 1'b0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_in_reset = 1'b1;
  end

  always @(negedge clk) begin : axi_protocol
    if (axi_clk === 1'b0) begin
      if (core_reset_low_cycles >= 5 && axi_reset_low_cycles >= 8) begin
        axi_check_on = 1'b1;
      end

      if (axi_check_on) begin
        // Known outputs
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail($sformatf("unknown AXI handshake output: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
          fail("unknown BRESP");
        end
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
          fail($sformatf("unknown read response %b/%h", s_axi_rresp, s_axi_rdata));
        end

        // Master: valid held until ready, payload stable
        if (axi_rst_n === 1'b1 && !previous_in_reset) begin
          if (previous_awvalid && !previous_awready
              && (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== previous_awaddr)) begin
            fail("bench dropped or changed AWVALID/AWADDR before AWREADY");
          end
          if (previous_wvalid && !previous_wready
              && (s_axi_wvalid !== 1'b1 || s_axi_wdata !== previous_wdata || s_axi_wstrb !== previous_wstrb)) begin
            fail("bench dropped or changed WVALID/WDATA before WREADY");
          end
          if (previous_arvalid && !previous_arready
              && (s_axi_arvalid !== 1'b1 || s_axi_araddr !== previous_araddr)) begin
            fail("bench dropped or changed ARVALID/ARADDR before ARREADY");
          end
        end

        // Slave: response held until ready, payload stable
        if (axi_rst_n === 1'b1 && previous_bvalid && !previous_bready
            && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
          fail($sformatf("BVALID dropped or BRESP changed before BREADY: bvalid %b bresp %b, was %b", s_axi_bvalid,
                         s_axi_bresp, previous_bresp));
        end
        if (axi_rst_n === 1'b1 && previous_rvalid && !previous_rready
            && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
          fail($sformatf("RVALID dropped or RDATA/RRESP changed before RREADY: rvalid %b %b/%h, was %b/%h",
                         s_axi_rvalid, s_axi_rresp, s_axi_rdata, previous_rresp, previous_rdata));
        end

        // Write address and data are taken together
        if (s_axi_awready !== s_axi_wready) begin
          fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));
        end

        // No transfer while either reset is asserted: the synchronized resets
        // act two or three edges of their own clock after their pins fall,
        // and the AXI side sees rst_n at its next edge
        if ((core_reset_low_cycles >= 5 || axi_reset_low_cycles >= 8)
            && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
          fail($sformatf("ready high during reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                         s_axi_arready));
        end

        // A master reset by axi_rst_n leaves it at the coming edge, where no
        // response of an access that the reset cut may still be offered
        if (axi_rst_n === 1'b1 && previous_in_reset && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
          fail($sformatf("BVALID %b RVALID %b at the master's first axi_clk edge after axi_rst_n", s_axi_bvalid,
                         s_axi_rvalid));
        end

        // Responses only to outstanding accesses
        if (s_axi_bvalid === 1'b1 && !write_outstanding && axi_rst_n === 1'b1) begin
          fail("BVALID with no write outstanding");
        end
        if (s_axi_rvalid === 1'b1 && !read_outstanding && axi_rst_n === 1'b1) begin
          fail("RVALID with no read outstanding");
        end

        // Handshakes at the coming axi_clk edge
        if (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          if (write_outstanding || read_outstanding) begin
            fail("write accepted while another access is outstanding");
          end
          write_outstanding = 1'b1;
          write_accepts = write_accepts + 1;
        end
        else if ((s_axi_awready === 1'b1 && s_axi_awvalid === 1'b1)
                 || (s_axi_wready === 1'b1 && s_axi_wvalid === 1'b1)) begin
          fail("write address or data taken alone");
        end
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
          if (write_outstanding || read_outstanding) begin
            fail("read accepted while another access is outstanding");
          end
          if (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && !(s_axi_awready === 1'b1)) begin
            fail("read taken before a waiting write");
          end
          read_outstanding = 1'b1;
          read_accepts = read_accepts + 1;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          write_outstanding = 1'b0;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          read_outstanding = 1'b0;
        end
      end

      // An access cut by axi_rst_n gets no response
      if (axi_rst_n !== 1'b1) begin
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
      end

      previous_in_reset = (axi_rst_n !== 1'b1);
      previous_awvalid = s_axi_awvalid;
      previous_awready = s_axi_awready;
      previous_awaddr = s_axi_awaddr;
      previous_wvalid = s_axi_wvalid;
      previous_wready = s_axi_wready;
      previous_wdata = s_axi_wdata;
      previous_wstrb = s_axi_wstrb;
      previous_arvalid = s_axi_arvalid;
      previous_arready = s_axi_arready;
      previous_araddr = s_axi_araddr;
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rdata = s_axi_rdata;
      previous_rresp = s_axi_rresp;
    end
  end

  // ==========================================================================
  // Timing helpers
  // ==========================================================================

  // Inputs change at the falling clk edge after an axi_clk rising edge
  task automatic wait_drive_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  // Handshakes are judged at the falling clk edge before an axi_clk rising edge
  task automatic wait_sample_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Each channel pair has one server process, so the access code is built once
  request_t    write_requests [$];
  request_t    read_requests [$];
  int          write_issued;
  int          write_served;
  int          read_issued;
  int          read_served;
  logic [1:0]  write_response;
  bit          write_answered;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  bit          read_answered;
  int          response_delay;
  int          accept_cycle;
  int          release_cycle;

  initial begin
    accept_cycle = 0;
    release_cycle = 0;
    write_issued = 0;
    write_served = 0;
    read_issued = 0;
    read_served = 0;
    response_delay = 0;
  end

  // Write channels
  initial begin : write_server
    request_t request;
    int       waited;
    int       delay;
    bit       accepted;

    forever begin
      wait (write_issued != write_served);
      request = write_requests.pop_front();
      write_answered = 1'b0;
      write_response = 2'bxx;
      delay = request.delay;
      if (!request.now) begin
        wait_drive_point();
      end
      s_axi_awaddr <= request.address;
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= request.data;
      s_axi_wstrb <= request.strobe;
      s_axi_wvalid <= 1'b1;
      s_axi_bready <= (delay == 0);

      // Address and data
      waited = 0;
      accepted = 1'b0;
      while (!axi_abort) begin
        wait_sample_point();
        if (axi_abort) begin
          break;
        end
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          accept_cycle = cycle;
          accepted = 1'b1;
          break;
        end
        waited = waited + 1;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %04h never accepted", request.address));
          finish_run();
        end
      end

      // Response
      if (accepted) begin
        wait_drive_point();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_awaddr <= 16'(plan::random_word());
        s_axi_wdata <= plan::random_word();
        s_axi_wstrb <= 4'(plan::random_word());
        waited = 0;
        forever begin
          wait_sample_point();
          if (axi_abort) begin
            break;
          end
          if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
            write_response = s_axi_bresp;
            write_answered = 1'b1;
            break;
          end
          waited = waited + 1;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI write to %04h never answered", request.address));
            finish_run();
          end
          wait_drive_point();
          if (s_axi_bvalid === 1'b1 && delay > 0) begin
            delay = delay - 1;
          end
          s_axi_bready <= (delay == 0);
        end
      end
      if (write_answered && request.check_response && write_response !== request.expected_response) begin
        fail($sformatf("%s: write %08h strobe %b to %04h answered %b, expected %b", request.what, request.data,
                       request.strobe, request.address, write_response, request.expected_response));
      end
      write_served = write_served + 1;
    end
  end

  // Read channels
  initial begin : read_server
    request_t request;
    int       waited;
    int       delay;
    bit       accepted;

    forever begin
      wait (read_issued != read_served);
      request = read_requests.pop_front();
      read_answered = 1'b0;
      read_response = 2'bxx;
      read_data = 'x;
      delay = request.delay;
      if (!request.now) begin
        wait_drive_point();
      end
      s_axi_araddr <= request.address;
      s_axi_arvalid <= 1'b1;
      s_axi_rready <= (delay == 0);

      // Address
      waited = 0;
      accepted = 1'b0;
      while (!axi_abort) begin
        wait_sample_point();
        if (axi_abort) begin
          break;
        end
        if (s_axi_arready === 1'b1) begin
          accept_cycle = cycle;
          accepted = 1'b1;
          break;
        end
        waited = waited + 1;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %04h never accepted", request.address));
          finish_run();
        end
      end

      // Response
      if (accepted) begin
        wait_drive_point();
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 16'(plan::random_word());
        waited = 0;
        forever begin
          wait_sample_point();
          if (axi_abort) begin
            break;
          end
          if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
            read_response = s_axi_rresp;
            read_data = s_axi_rdata;
            read_answered = 1'b1;
            break;
          end
          waited = waited + 1;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI read of %04h never answered", request.address));
            finish_run();
          end
          wait_drive_point();
          if (s_axi_rvalid === 1'b1 && delay > 0) begin
            delay = delay - 1;
          end
          s_axi_rready <= (delay == 0);
        end
      end
      if (read_answered && request.check_response
          && (read_response !== request.expected_response
              || request.check_data && read_data !== request.expected_data)) begin
        if (request.check_data) begin
          fail($sformatf("%s: read of %04h answered %b/%08h, expected %b/%08h", request.what, request.address,
                         read_response, read_data, request.expected_response, request.expected_data));
        end
        else begin
          fail($sformatf("%s: read of %04h answered %b, expected %b", request.what, request.address, read_response,
                         request.expected_response));
        end
      end
      read_served = read_served + 1;
    end
  end

  // Hands a request to a server and waits for its end. The wait is on any change of the served count, which every
  // call site shares, because a simulator may evaluate a condition on each site's own ticket in every cycle
  task automatic issue_write(input request_t request, output logic [1:0] response, output bit answered);
    int ticket;
    request.delay = response_delay;
    write_requests.push_back(request);
    write_issued = write_issued + 1;
    ticket = write_issued;
    while (write_served < ticket) begin
      @(write_served);
    end
    response = write_response;
    answered = write_answered;
  endtask

  task automatic issue_read(input request_t request, output logic [31:0] data, output logic [1:0] response,
                            output bit answered);
    int ticket;
    request.delay = response_delay;
    read_requests.push_back(request);
    read_issued = read_issued + 1;
    ticket = read_issued;
    while (read_served < ticket) begin
      @(read_served);
    end
    data = read_data;
    response = read_response;
    answered = read_answered;
  endtask

  // One write; starts at the next drive point unless now is set
  task automatic axi_write_access(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input bit now, output logic [1:0] response, output bit answered);
    issue_write(plan::make_request(address, data, strobe, now, 1'b0, OKAY, 1'b0, 32'h0, ""), response, answered);
  endtask

  // One read; starts at the next drive point unless now is set
  task automatic axi_read_access(input logic [15:0] address, input bit now, output logic [31:0] data,
                                 output logic [1:0] response, output bit answered);
    issue_read(plan::make_request(address, 32'h0, 4'h0, now, 1'b0, OKAY, 1'b0, 32'h0, ""), data, response, answered);
  endtask

  // Checked forms
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    issue_write(plan::make_request(address, data, 4'hF, 1'b0, 1'b1, OKAY, 1'b0, 32'h0, "register write"), response,
                answered);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    issue_read(plan::make_request(address, 32'h0, 4'h0, 1'b0, 1'b1, OKAY, 1'b0, 32'h0, "register read"), data, response,
               answered);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit         answered;
    issue_write(plan::make_request(address, data, strobe, 1'b0, 1'b1, expected, 1'b0, 32'h0, what), response, answered);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected_data, input logic [1:0] expected,
                             input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    issue_read(plan::make_request(address, 32'h0, 4'h0, 1'b0, 1'b1, expected, 1'b1, expected_data, what), data,
               response, answered);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    expect_read(address, expected, OKAY, what);
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] bits, input logic [31:0] value, input int most_cycles,
                             input string what);
    logic [31:0] status;
    int          start;
    start = cycle;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if ((status & bits) === value) begin
        break;
      end
      if (cycle - start > most_cycles) begin
        fail($sformatf("%s: STATUS %08h never matched %08h under bits %08h", what, status, value, bits));
        break;
      end
    end
  endtask

  // Posteriors ready and no window in flight, so that a window sent next starts when complete
  task automatic wait_initialized();
    wait_status(STATUS_INITIALIZED | STATUS_BUSY, STATUS_INITIALIZED, 2 * WINDOW_PERIOD, "posterior initialization");
  endtask

  // INITIALIZED falls when the window sent after wait_initialized starts
  task automatic wait_started();
    wait_status(STATUS_INITIALIZED, 32'h0, WINDOW_PERIOD, "window started");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets at the start of a run
  task automatic start_run();
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(24);
    wait_drive_point();
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(8);
  endtask

  // Forget the queued beats of windows that a reset of rst_n cut off
  function automatic void forget_expected();
    while (plan::expected_fifo.size() > 0) begin
      $display("cycle %0d: window %0d is cut off by the reset", cycle, plan::expected_fifo[0].window);
      void'(plan::expected_fifo.pop_front());
    end
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic load_graph();
    for (int entry = 0; entry < 40; entry++) begin
      write_register(ADDRESS_GRAPH + 16'(4 * entry), {16'h0000, graph[entry]});
    end
  endtask

  task automatic load_weight_word(int ram, int word);
    for (int part = 0; part < 4; part++) begin
      write_register(plan::weight_address(ram, word, part), weight[ram][word][32 * part +: 32]);
    end
  endtask

  task automatic load_weights();
    for (int ram = 0; ram < 3; ram++) begin
      for (int word = 0; word < 256; word++) begin
        load_weight_word(ram, word);
      end
    end
  endtask

  task automatic load_posterior_word(int word, logic [255:0] value);
    for (int part = 0; part < 8; part++) begin
      write_register(plan::posterior_address(word, part), value[32 * part +: 32]);
    end
  endtask

  task automatic load_masks();
    for (int index = 0; index < 24; index++) begin
      load_posterior_word(96 + index, mask[index]);
    end
  endtask

  task automatic load_registers();
    write_register(ADDRESS_DAMPING, {14'd0, damping});
    write_register(ADDRESS_STATE_FACTOR, {14'd0, state_factor});
    write_register(ADDRESS_PATCH, {29'd0, plan::local_patch});
  endtask

  // Whole configuration of a case, with the decoder disabled
  task automatic configure(string case_name);
    int start;
    start = cycle;
    load_case({"tests/cases/", case_name});
    load_graph();
    load_weights();
    load_masks();
    load_registers();
    $display("cycle %0d: case %s loaded in %0d cycles", cycle, case_name, cycle - start);
  endtask

  logic [31:0] control_value;

  initial begin
    control_value = 32'h0;
  end

  task automatic enable_decoder(bit early_stop);
    control_value = CONTROL_ENABLE | (early_stop ? CONTROL_EARLY_STOP : 32'h0);
    write_register(ADDRESS_CONTROL, control_value);
  endtask

  // EARLY_STOP stays as it is, since the window in flight may read it
  task automatic disable_decoder();
    control_value = control_value & ~CONTROL_ENABLE;
    write_register(ADDRESS_CONTROL, control_value);
  endtask

  // Compares posterior memory words with the model
  task automatic expect_posterior_word(int word, logic [255:0] expected, string what);
    for (int part = 0; part < 8; part++) begin
      expect_read(plan::posterior_address(word, part), expected[32 * part +: 32], OKAY,
                  $sformatf("%s, posterior memory word %0d part %0d", what, word, part));
    end
  endtask

  // P after iteration 5 and S after iteration 4, or S of the reported iteration after an early stop
  task automatic expect_memories_after(logic [39:0] beat);
    int iterations;
    iterations = int'(beat[8:6]);
    if (iterations == 6) begin
      for (int word = 0; word < 48; word++) begin
        expect_posterior_word(word, posterior_word(5, word), "P after iteration 5");
      end
      for (int word = 0; word < 48; word++) begin
        expect_posterior_word(48 + word, state_word(4, word), "S after iteration 4");
      end
    end
    else begin
      for (int word = 0; word < 48; word++) begin
        expect_posterior_word(48 + word, state_word(iterations - 1, word), "S of the reported iteration");
      end
    end
    $display("cycle %0d: posterior memory matches the model", cycle);
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  task automatic wait_beats_sent();
    while (plan::syndrome_fifo.size() > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // A window that the model does not converge, sent and expected
  task automatic failing_window(input bit check_latency, output int window, output logic [39:0] beat);
    logic [575:0] syndrome;
    for (int attempt = 0; attempt < 20; attempt++) begin
      syndrome = syndrome_of(plan::random_errors(FAILING_ERRORS + plan::random_below(FAILING_ERRORS)));
      beat = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
      if (!beat[5]) begin
        break;
      end
    end
    if (beat[5]) begin
      fail("no window found that the model does not converge");
    end
    beat = plan::syndrome_window(syndrome, 1'b0, check_latency, window);
  endtask

  // Waits until fewer than the given number of corrections are pending
  task automatic wait_pending_below(int most, string what);
    int start;
    start = cycle;
    while (plan::expected_fifo.size() >= most) begin
      if (cycle - start > 2 * WINDOW_PERIOD) begin
        fail($sformatf("%s: window %0d correction never arrived", what, plan::expected_fifo[0].window));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_corrections(int most_cycles, string what);
    int start;
    start = cycle;
    while (plan::expected_fifo.size() > 0) begin
      if (cycle - start > most_cycles) begin
        fail($sformatf("%s: window %0d correction never arrived (%0d beats missing)", what,
                       plan::expected_fifo[0].window, plan::expected_fifo.size()));
        plan::expected_fifo.delete();
        break;
      end
      @(negedge clk);
    end
  endtask

  // From release 1.2 on the read clears FAILURES. The bench reads it only
  // while no beat is on its way to the queue, so nothing is counted between
  // the read and its reply. A beat with unknown bits, which only a table
  // outside the rules gives in a four-state simulation, leaves FAILURES
  // unknown until rst_n, so it is not read then
  task automatic expect_failures(string what);
    if (plan::failures_unknown) begin
      $display("cycle %0d: %s, FAILURES not read, since it counted a beat of unknown content", cycle, what);
      return;
    end
    expect_register(ADDRESS_FAILURES, {16'd0, plan::failures_expected}, {what, ", FAILURES"});
    if (RELEASE_1_2) begin
      plan::failures_expected = 16'd0;
    end
  endtask

  // WINDOWS, FAILURES and LAST_CORRECTION against the beats seen
  task automatic expect_counters(int count, logic [39:0] last, string what);
    expect_register(ADDRESS_WINDOWS, 32'(count % 65536), {what, ", WINDOWS"});
    if (RELEASE_1_1) begin
      expect_failures(what);
    end
    if ($isunknown(last)) begin
      $display("cycle %0d: %s, LAST_CORRECTION not read, since the last beat has unknown bits", cycle, what);
      return;
    end
    expect_register(ADDRESS_LAST_CORRECTION, last[31:0], {what, ", LAST_CORRECTION"});
    expect_register(ADDRESS_LAST_CORRECTION_HI, {24'd0, last[39:32]}, {what, ", LAST_CORRECTION_HI"});
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    int          window;
    logic [39:0] beat;
    int          count;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 30;
    correction_background_percent = 20;
    configure("base");
    enable_decoder(1'b0);
    wait_initialized();

    // Windows that do not converge. FAILURES then ignores writes, and the
    // addresses past it still answer SLVERR with zero data
    count = 0;
    if (RELEASE_1_1) begin
      failing_window(1'b0, window, beat);
      failing_window(1'b0, window, beat);
      wait_pending_below(2, "first failing window");
      failing_window(1'b0, window, beat);
      wait_corrections(2 * WINDOW_PERIOD, "failing windows");
      count = count + 3;
      if (RELEASE_1_2) begin
        // The writes come first, since a read clears the count
        expect_write(ADDRESS_FAILURES, 32'h0, 4'hF, OKAY, "FAILURES write of zeros");
        expect_write(ADDRESS_FAILURES, 32'hFFFF_FFFF, 4'hF, OKAY, "FAILURES write of ones");
        expect_counters(count, beat, "after the failing windows and writes to FAILURES");
        expect_failures("read again after the clearing read");
      end
      else begin
        expect_counters(count, beat, "after the failing windows");
        expect_write(ADDRESS_FAILURES, 32'h0, 4'hF, OKAY, "FAILURES write of zeros");
        expect_write(ADDRESS_FAILURES, 32'hFFFF_FFFF, 4'hF, OKAY, "FAILURES write of ones");
        expect_failures("after writes to FAILURES");
      end
      expect_read(16'h002C, 32'h0, SLVERR, "read past FAILURES");
      expect_read(16'h003C, 32'h0, SLVERR, "read of the last register word");
    end

    // Spaced windows
    for (int index = 0; index < 3; index++) begin
      beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
      wait_until_cycle(cycle + WINDOW_PERIOD);
      count = count + 1;
    end

    // Two windows back to back
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(2 * WINDOW_PERIOD, "back-to-back windows");
    count = count + 2;

    // Last window, disabled while it runs
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
    wait_beats_sent();
    wait_started();
    disable_decoder();
    wait_corrections(WINDOW_PERIOD, "last window");
    count = count + 1;
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    expect_register(ADDRESS_STATUS, 32'h0, "status after the last window");
    expect_memories_after(beat);
    expect_counters(count, beat, "after the random windows");
    expect_register(ADDRESS_ERRORS, 32'h0, "no stream errors");
    if (RELEASE_1_1 && plan::failing_windows < 2) begin
      fail($sformatf("only %0d windows of the run did not converge, FAILURES needs at least 2",
                     plan::failing_windows));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    localparam int LOADED_PERIODS = 6;
    localparam int IDLE_PERIODS = 3;
    localparam int PACE = 4;
    logic [575:0]    syndrome;
    logic [39:0]     beat;
    syndrome_entry_t period_beats [$];
    syndrome_entry_t entry;
    int              order [64];
    int              pick;
    int              swap;
    int              origin;
    int              count;
    int              last_index;
    int              at;
    real             full_load_start;
    real             full_load_end;
    real             idle_start;
    real             idle_end;
    logic [2:0]      other;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    configure("base");
    enable_decoder(1'b0);
    wait_initialized();
    syndrome_pace = PACE;

    origin = cycle + 20;
    count = 0;
    for (int period = 0; period < LOADED_PERIODS + IDLE_PERIODS; period++) begin
      wait_until_cycle(origin + WINDOW_PERIOD * period);
      if (period == 1) begin
        full_load_start = $realtime;
      end
      if (period == LOADED_PERIODS) begin
        full_load_end = $realtime;
      end

      // Eight patches' windows, interleaved; this instance's last beat ends the burst
      period_beats.delete();
      for (int patch = 0; patch < 8; patch++) begin
        if (3'(patch) == plan::local_patch && period >= LOADED_PERIODS) begin
          continue;
        end
        if (3'(patch) == plan::local_patch) begin
          syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
          beat = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
          plan::expect_beat(beat, plan::next_window, 1'b1);
        end
        else begin
          for (int number = 0; number < 8; number++) begin
            syndrome[72 * number +: 72] = {8'(plan::random_word()), plan::random_word(), plan::random_word()};
          end
        end
        for (int number = 0; number < 8; number++) begin
          entry.tag = {3'(patch), (3'(patch) == plan::local_patch) ? plan::next_sequence : 2'(period), 3'(number)};
          entry.data = syndrome[72 * number +: 72];
          entry.window = (3'(patch) == plan::local_patch) ? plan::next_window : -1;
          entry.last = 1'b0;
          period_beats.push_back(entry);
        end
      end
      for (int index = 0; index < period_beats.size(); index++) begin
        order[index] = index;
      end
      for (int index = period_beats.size() - 1; index > 0; index--) begin
        pick = plan::random_below(index + 1);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
      last_index = -1;
      for (int index = 0; index < period_beats.size(); index++) begin
        if (period_beats[order[index]].window >= 0) begin
          last_index = index;
        end
      end
      if (last_index >= 0) begin
        swap = order[last_index];
        order[last_index] = order[period_beats.size() - 1];
        order[period_beats.size() - 1] = swap;
      end
      for (int index = 0; index < period_beats.size(); index++) begin
        entry = period_beats[order[index]];
        entry.last = (entry.window >= 0) && (index == period_beats.size() - 1);
        plan::syndrome_fifo.push_back(entry);
      end
      if (period < LOADED_PERIODS) begin
        plan::next_window = plan::next_window + 1;
        plan::next_sequence = plan::next_sequence + 2'd1;
        count = count + 1;
      end

      // Other instances' corrections, some of them near this window's result
      at = origin + WINDOW_PERIOD * period;
      for (int index = 0; index < 7; index++) begin
        correction_entry_t passing;
        other = 3'(plan::random_word());
        if (other == plan::local_patch) begin
          other = other + 3'd1;
        end
        at = at + 40 + plan::random_below(180);
        passing.data = 40'({plan::random_word(), plan::random_word()}) & 40'h03_FFFF_FFFF;
        passing.data[2:0] = other;
        passing.due = at;
        plan::correction_fifo.push_back(passing);
      end
      at = origin + WINDOW_PERIOD * period + PACE * 64 + 1300 + plan::random_below(250);
      for (int index = 0; index < 4; index++) begin
        correction_entry_t passing;
        passing.data = 40'({plan::random_word(), plan::random_word()});
        passing.due = at + index;
        plan::correction_fifo.push_back(passing);
      end
    end

    // Idle tail: other patches only
    idle_start = full_load_end + 200.0 * period_ns;
    idle_end = idle_start + 4000.0 * period_ns;
    wait_until_cycle(origin + WINDOW_PERIOD * (LOADED_PERIODS + IDLE_PERIODS) + 400);
    if (plan::expected_fifo.size() != 0) begin
      fail($sformatf("%0d workload corrections missing", plan::expected_fifo.size()));
    end
    if (local_cycle.exists(plan::next_window - 1)
        && real'(local_cycle[plan::next_window - 1]) * period_ns > idle_start) begin
      fail("the last loaded window ended inside the idle interval");
    end
    expect_counters(count, last_local_beat, "after the workload");
    expect_register(ADDRESS_ERRORS, 32'h0, "no stream errors in the workload");
    $display("FIGURE window_cycles %0d", max_latency);
    $display("FIGURE full_load_start_ns %0.1f", full_load_start);
    $display("FIGURE full_load_end_ns %0.1f", full_load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // ==========================================================================
  // Test: early_stop
  // ==========================================================================

  // A window that the model stops early, within the given iteration counts
  task automatic early_window(input int least, input int most, output int window, output logic [39:0] beat);
    logic [575:0] syndrome;
    int           iterations;
    for (int attempt = 0; attempt < 40; attempt++) begin
      syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(3)));
      beat = decode(syndrome, 1'b1, plan::local_patch, plan::next_sequence);
      iterations = int'(beat[8:6]);
      if (iterations >= least && iterations <= most) begin
        break;
      end
    end
    if (!(iterations >= least && iterations <= most)) begin
      fail($sformatf("no early-stopping window with %0d to %0d iterations found", least, most));
    end
    beat = plan::syndrome_window(syndrome, 1'b1, 1'b0, window);
  endtask

  task automatic test_early_stop();
    int          window;
    logic [39:0] beat;
    int          count;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 20;
    correction_background_percent = 20;
    syndrome_gap_percent = 10;
    configure("base");
    enable_decoder(1'b1);
    wait_initialized();

    // Back to back: each window waits behind an early-stopped one
    count = 0;
    early_window(1, 3, window, beat);
    early_window(1, 5, window, beat);
    wait_pending_below(2, "first early stop");
    early_window(1, 2, window, beat);
    wait_pending_below(2, "second early stop");
    beat = plan::error_window(1 + plan::random_below(8), 1'b1, 1'b0, window);
    wait_pending_below(2, "third early stop");
    early_window(1, 4, window, beat);
    wait_corrections(3 * WINDOW_PERIOD, "back-to-back early stops");
    count = count + 5;

    // Disabled during an early-stopped window, then its state is read back
    wait_initialized();
    early_window(2, 5, window, beat);
    wait_beats_sent();
    wait_started();
    disable_decoder();
    wait_corrections(WINDOW_PERIOD, "last early window");
    count = count + 1;
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    expect_memories_after(beat);
    expect_counters(count, beat, "after the early stops");
  endtask

  // ==========================================================================
  // Test: degree16, saturation and stall
  // ==========================================================================

  // The first layer keeps its first circulant, and each of its other circulants joins the first later layer that
  // lacks its column, so every LAYER value still names exactly one layer
  function automatic void split_first_layer();
    logic [15:0] table_before [40];
    logic [2:0]  layer_value [40];
    int          layer_of [40];
    int          target [40];
    int          degree [40];
    int          layers;
    int          next;
    bit          taken;

    table_before = graph;
    layers = 0;
    for (int layer = 0; layer < 40; layer++) begin
      degree[layer] = 0;
      layer_value[layer] = 3'd0;
    end
    for (int entry = 0; entry < 40; entry++) begin
      layer_of[entry] = layers;
      target[entry] = layers;
      degree[layers] = degree[layers] + 1;
      layer_value[layers] = table_before[entry][14:12];
      if (table_before[entry][15] || entry == 39) begin
        layers = layers + 1;
      end
    end

    // New layer of each moved circulant
    for (int entry = 1; entry < 40 && layer_of[entry] == 0; entry++) begin
      target[entry] = -1;
      for (int layer = 1; layer < layers && target[entry] < 0; layer++) begin
        taken = degree[layer] >= 16;
        for (int other = 0; other < 40; other++) begin
          if (target[other] == layer && table_before[other][3:0] == table_before[entry][3:0]) begin
            taken = 1'b1;
          end
        end
        if (!taken) begin
          target[entry] = layer;
          degree[0] = degree[0] - 1;
          degree[layer] = degree[layer] + 1;
        end
      end
      if (target[entry] < 0) begin
        fail($sformatf("graph entry %0d has no later layer without its column", entry));
        target[entry] = 0;
      end
    end

    // Table in layer order, LAST on the final entry of each layer
    next = 0;
    for (int layer = 0; layer < layers; layer++) begin
      for (int entry = 0; entry < 40; entry++) begin
        if (target[entry] == layer) begin
          graph[next] = {1'b0, layer_value[layer], table_before[entry][11:0]};
          next = next + 1;
        end
      end
      graph[next - 1][15] = 1'b1;
    end
    $display("cycle %0d: first layer split, layer degrees %0d %0d %0d %0d %0d %0d", cycle, degree[0], degree[1],
             degree[2], degree[3], degree[4], degree[5]);
  endfunction

  // A first layer of one circulant: its three slices end on the first three reads of each iteration, so their outputs
  // must already take the weights and damping of the iteration that has just begun
  task automatic single_circulant_window(inout int count);
    int          window;
    logic [39:0] beat;

    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy before the table change");
    split_first_layer();
    load_graph();
    enable_decoder(1'b0);
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_beats_sent();
    wait_started();
    disable_decoder();
    wait_corrections(WINDOW_PERIOD, "window with a first layer of one circulant");
    count = count + 1;
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    expect_memories_after(beat);
    expect_counters(count, beat, "after the window with a first layer of one circulant");
  endtask

  // ==========================================================================
  // Test: stall, latency on further legal tables
  // ==========================================================================

  // Layers of degree 7, 7, 7, 7, 6 and 6, and every column block of degree 2 or 3
  localparam logic [15:0] TABLE_SPREAD [40] = '{
    16'h0109, 16'h0471, 16'h0435, 16'h04CF, 16'h022B, 16'h0552, 16'h8417, 16'h128B, 16'h14B2, 16'h130E,
    16'h114A, 16'h12F8, 16'h155C, 16'h9447, 16'h21F3, 16'h2235, 16'h211D, 16'h215A, 16'h23CF, 16'h24AC,
    16'hA226, 16'h30E4, 16'h3386, 16'h35EA, 16'h30B0, 16'h328F, 16'h355E, 16'hB199, 16'h442E, 16'h42C4,
    16'h45DB, 16'h40CD, 16'h4257, 16'hC353, 16'h54C3, 16'h5182, 16'h5278, 16'h53A0, 16'h5491, 16'hD169
  };

  // Each layer names the column blocks of the layer before in reverse order, and its shifts make its first reads
  // the posterior words that the layer before wrote last
  localparam logic [15:0] TABLE_REVERSED [40] = '{
    16'h0000, 16'h0031, 16'h0062, 16'h0093, 16'h00C4, 16'h00F5, 16'h8126, 16'h1116, 16'h1145, 16'h1174,
    16'h11A3, 16'h11D2, 16'h1201, 16'h9230, 16'h21F0, 16'h2221, 16'h2252, 16'h2283, 16'h22B4, 16'h22E5,
    16'hA316, 16'h32D6, 16'h3305, 16'h3334, 16'h3363, 16'h3392, 16'h33C1, 16'hB3F0, 16'h43E0, 16'h4411,
    16'h4442, 16'h4473, 16'h44A4, 16'hC4D5, 16'h54C5, 16'h54F4, 16'h5523, 16'h5552, 16'h5581, 16'hD5B0
  };

  // Layer i names column blocks 0 to 6 (0 to 5 at degree 6) in that order, with shifts of residue 2i mod 3, so
  // slice 0 of each layer reads the words in the order in which slice 2 of the layer before writes them
  localparam logic [15:0] TABLE_SHARED [40] = '{
    16'h0090, 16'h01E1, 16'h0332, 16'h0483, 16'h05D4, 16'h0125, 16'h8276, 16'h12C0, 16'h1411, 16'h1562,
    16'h10B3, 16'h1204, 16'h1355, 16'h94A6, 16'h24C0, 16'h2011, 16'h2162, 16'h22B3, 16'h2404, 16'h2555,
    16'hA0A6, 16'h30C0, 16'h3211, 16'h3362, 16'h34B3, 16'h3004, 16'h3155, 16'hB2A6, 16'h42F0, 16'h4441,
    16'h4592, 16'h40E3, 16'h4234, 16'hC385, 16'h54F0, 16'h5041, 16'h5192, 16'h52E3, 16'h5434, 16'hD585
  };

  // TABLE_REVERSED with column blocks 0, 1 and 5 renamed 5, 13 and 0
  localparam logic [15:0] TABLE_RENAMED [40] = '{
    16'h0005, 16'h003D, 16'h0062, 16'h0093, 16'h00C4, 16'h00F0, 16'h8126, 16'h1116, 16'h1140, 16'h1174,
    16'h11A3, 16'h11D2, 16'h120D, 16'h9235, 16'h21F5, 16'h222D, 16'h2252, 16'h2283, 16'h22B4, 16'h22E0,
    16'hA316, 16'h32D6, 16'h3300, 16'h3334, 16'h3363, 16'h3392, 16'h33CD, 16'hB3F5, 16'h43E5, 16'h441D,
    16'h4442, 16'h4473, 16'h44A4, 16'hC4D0, 16'h54C0, 16'h54F4, 16'h5523, 16'h5552, 16'h558D, 16'hD5B5
  };

  // Longest tables that the cycle model's search found for the layer schedule, 1,600 cycles each: layers of degree
  // 10, 4, 6, 6, 7 and 7, with one column block that no layer names
  localparam logic [15:0] TABLE_LONGEST [3][40] = '{
    '{
      16'h022C, 16'h002B, 16'h05D9, 16'h0564, 16'h04CF, 16'h04FE, 16'h0428, 16'h0351, 16'h03AD, 16'h85EA,
      16'h11B4, 16'h1125, 16'h1043, 16'h9341, 16'h2123, 16'h2151, 16'h2534, 16'h2565, 16'h21B6, 16'hA3E2,
      16'h3151, 16'h32A6, 16'h3132, 16'h3365, 16'h3123, 16'hB5C4, 16'h4166, 16'h42E4, 16'h4402, 16'h4480,
      16'h42C5, 16'h4271, 16'hC4D3, 16'h50A0, 16'h5131, 16'h5336, 16'h5052, 16'h5493, 16'h5075, 16'hD154
    },
    '{
      16'h024E, 16'h02D4, 16'h02BD, 16'h055C, 16'h053B, 16'h0488, 16'h00DF, 16'h04EA, 16'h04F2, 16'h8389,
      16'h1274, 16'h11F1, 16'h1392, 16'h9013, 16'h2366, 16'h24A5, 16'h25D3, 16'h21D4, 16'h20F1, 16'hA0E2,
      16'h3461, 16'h3266, 16'h32E2, 16'h3265, 16'h3133, 16'hB4D4, 16'h40D5, 16'h43F3, 16'h4550, 16'h40F2,
      16'h42C6, 16'h4074, 16'hC3F1, 16'h54B0, 16'h5425, 16'h5433, 16'h55B4, 16'h51E6, 16'h5081, 16'hD4D2
    },
    '{
      16'h02ED, 16'h0538, 16'h03C3, 16'h007B, 16'h04C9, 16'h049A, 16'h0271, 16'h00BC, 16'h031F, 16'h85AE,
      16'h1321, 16'h1405, 16'h1313, 16'h93F6, 16'h2221, 16'h20A2, 16'h2596, 16'h20C5, 16'h2003, 16'hA134,
      16'h3506, 16'h31F1, 16'h3532, 16'h3214, 16'h35E5, 16'hB103, 16'h4153, 16'h4062, 16'h4554, 16'h4155,
      16'h45B0, 16'h4016, 16'hC0D1, 16'h54A0, 16'h54C2, 16'h54E4, 16'h53C5, 16'h50C1, 16'h5106, 16'hD1C3
    }
  };

  // The loaded table against the graph table rules; the layer degrees are returned for the log
  function automatic bit legal_graph(output string degrees);
    int layers_of_value [8];
    bit named [16];
    int degree;
    int first;
    bit legal;

    legal = 1'b1;
    degrees = "";
    degree = 0;
    first = 0;
    for (int value = 0; value < 8; value++) begin
      layers_of_value[value] = 0;
    end
    for (int column = 0; column < 16; column++) begin
      named[column] = 1'b0;
    end
    for (int entry = 0; entry < 40; entry++) begin
      if (graph[entry][14:12] != graph[first][14:12] || graph[entry][11] || graph[entry][10:4] > 7'd95
          || named[graph[entry][3:0]]) begin
        legal = 1'b0;
      end
      named[graph[entry][3:0]] = 1'b1;
      degree = degree + 1;
      if (graph[entry][15] || entry == 39) begin
        layers_of_value[graph[entry][14:12]] = layers_of_value[graph[entry][14:12]] + 1;
        degrees = {degrees, $sformatf(" %0d", degree)};
        for (int column = 0; column < 16; column++) begin
          named[column] = 1'b0;
        end
        degree = 0;
        first = entry + 1;
      end
    end
    for (int value = 0; value < 8; value++) begin
      if (layers_of_value[value] != ((value < 6) ? 1 : 0)) begin
        legal = 1'b0;
      end
    end
    return legal;
  endfunction

  // Shuffles the first count values of order
  function automatic void shuffle(inout int order [16], input int count);
    int pick;
    int swap;
    for (int index = count - 1; index > 0; index--) begin
      pick = plan::random_below(index + 1);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
  endfunction

  // Table of the given column blocks for each LAYER value: layers in random order, circulants in random order
  // within each layer, random shifts
  function automatic void random_graph(bit member [6][16]);
    int layer_order [16];
    int column_order [16];
    int next;

    for (int index = 0; index < 16; index++) begin
      layer_order[index] = index;
    end
    shuffle(layer_order, 6);
    next = 0;
    for (int position = 0; position < 6; position++) begin
      for (int index = 0; index < 16; index++) begin
        column_order[index] = index;
      end
      shuffle(column_order, 16);
      for (int index = 0; index < 16; index++) begin
        if (member[layer_order[position]][column_order[index]] && next < 40) begin
          graph[next] = {1'b0, 3'(layer_order[position]), 1'b0, 7'(plan::random_below(96)), 4'(column_order[index])};
          next = next + 1;
        end
      end
      if (next > 0) begin
        graph[next - 1][15] = 1'b1;
      end
    end
    if (next != 40) begin
      fail($sformatf("random graph table of %0d entries", next));
    end
  endfunction

  // Eight column blocks of degree 3 and eight of degree 2, each in layers drawn at random
  function automatic void random_spread_graph();
    bit member [6][16];
    int column_order [16];
    int layer_order [16];
    int degree;
    bit empty;

    do begin
      for (int layer = 0; layer < 6; layer++) begin
        for (int column = 0; column < 16; column++) begin
          member[layer][column] = 1'b0;
        end
      end
      for (int index = 0; index < 16; index++) begin
        column_order[index] = index;
      end
      shuffle(column_order, 16);
      for (int index = 0; index < 16; index++) begin
        for (int layer = 0; layer < 16; layer++) begin
          layer_order[layer] = layer;
        end
        shuffle(layer_order, 6);
        for (int pick = 0; pick < ((index < 8) ? 3 : 2); pick++) begin
          member[layer_order[pick]][column_order[index]] = 1'b1;
        end
      end
      empty = 1'b0;
      for (int layer = 0; layer < 6; layer++) begin
        degree = 0;
        for (int column = 0; column < 16; column++) begin
          degree = degree + int'(member[layer][column]);
        end
        empty = empty || (degree == 0);
      end
    end while (empty);
    random_graph(member);
  endfunction

  // Layer degrees of 1 to 16 drawn at random, each layer of distinct column blocks drawn at random
  function automatic void random_degree_graph();
    bit member [6][16];
    int degree [6];
    int column_order [16];
    int total;

    do begin
      total = 0;
      for (int layer = 0; layer < 5; layer++) begin
        degree[layer] = 1 + plan::random_below(16);
        total = total + degree[layer];
      end
      degree[5] = 40 - total;
    end while (degree[5] < 1 || degree[5] > 16);
    for (int layer = 0; layer < 6; layer++) begin
      for (int index = 0; index < 16; index++) begin
        column_order[index] = index;
      end
      shuffle(column_order, 16);
      for (int index = 0; index < 16; index++) begin
        member[layer][column_order[index]] = (index < degree[layer]);
      end
    end
    random_graph(member);
  endfunction

  // The window latency limit holds for every legal table. Each table gets one window on an idle, initialized
  // decoder, its eight beats on eight consecutive cycles and nothing else on either stream
  task automatic legal_table_windows(inout int count);
    int          window;
    logic [39:0] beat;
    string       name;
    string       degrees;
    string       entries;
    bit          read_memories;

    background_percent = 0;
    correction_background_percent = 0;
    syndrome_pace = 1;
    for (int trial = 0; trial < 10; trial++) begin
      case (trial)
        0:       graph = TABLE_SPREAD;
        1:       graph = TABLE_REVERSED;
        2:       graph = TABLE_SHARED;
        3, 4:    random_spread_graph();
        5:       random_degree_graph();
        9:       graph = TABLE_RENAMED;
        default: graph = TABLE_LONGEST[trial - 6];
      endcase
      if (trial < 3) begin
        name = $sformatf("%c", 8'h41 + 8'(trial));
      end
      else if (trial < 6) begin
        name = $sformatf("D%0d", trial - 2);
      end
      else begin
        name = $sformatf("%c", 8'h45 + 8'(trial - 6));
      end
      read_memories = (trial == 1 || trial == 9);
      entries = "";
      for (int entry = 0; entry < 40; entry++) begin
        entries = {entries, $sformatf(" %04h", graph[entry])};
      end
      $display("cycle %0d: table %s:%s", cycle, name, entries);
      if (!legal_graph(degrees)) begin
        fail($sformatf("table %s breaks the graph table rules", name));
      end

      // Load while disabled and idle
      disable_decoder();
      wait_status(STATUS_BUSY, 32'h0, 2000, {"busy before table ", name});
      load_graph();
      enable_decoder(1'b0);
      wait_initialized();

      // One window; B and H are disabled while they run, so their memories stay for reading. H's window does not
      // converge, because saturated posteriors would hide a read that came before the word's pending write
      if (trial == 9) begin
        failing_window(1'b1, window, beat);
      end
      else begin
        beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
      end
      if (read_memories) begin
        wait_beats_sent();
        wait_started();
        disable_decoder();
      end
      wait_corrections(2 * WINDOW_PERIOD, {"window of table ", name});
      count = count + 1;
      if (local_cycle.exists(window) && last_beat_cycle.exists(window)) begin
        $display("cycle %0d: table %s, layer degrees%s, window latency %0d cycles", cycle, name, degrees,
                 local_cycle[window] - last_beat_cycle[window]);
      end
      if (read_memories) begin
        wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
        expect_memories_after(beat);
      end
    end
    syndrome_pace = 0;
    expect_counters(count, last_local_beat, "after the legal tables");
  endtask

  // First layer of the given degree, 17 to 40, and further layers of at most 16 circulants. Entry e has shift e and
  // names column block p mod 16 at position p of its layer, and entry 39 has no LAST bit
  function automatic void long_layer_graph(int first_degree);
    int layer;
    int start;
    bit last;

    for (int entry = 0; entry < 40; entry++) begin
      layer = (entry < first_degree) ? 0 : 1 + (entry - first_degree) / 16;
      start = (layer == 0) ? 0 : first_degree + 16 * (layer - 1);
      last = (entry == first_degree - 1 || entry >= first_degree && (entry - first_degree) % 16 == 15) && entry != 39;
      graph[entry] = {last, 3'(layer), 1'b0, 7'(entry), 4'(entry - start)};
    end
  endfunction

  // Tables outside the rules decode to an undefined result, but every window must finish. A window that hangs
  // leaves the decoder busy for good, so rst_n clears it before the next table
  task automatic long_layer_windows(inout int count);
    localparam int FIRST_DEGREES [6] = '{17, 18, 20, 24, 32, 40};
    logic [575:0] syndrome;
    logic [31:0]  status;
    string        name;
    string        degrees;
    string        entries;

    background_percent = 0;
    correction_background_percent = 0;
    syndrome_pace = 1;
    for (int trial = 0; trial < 6; trial++) begin
      long_layer_graph(FIRST_DEGREES[trial]);
      entries = "";
      for (int entry = 0; entry < 40; entry++) begin
        entries = {entries, $sformatf(" %04h", graph[entry])};
      end
      if (legal_graph(degrees)) begin
        fail($sformatf("table of a first layer of %0d circulants keeps the graph table rules", FIRST_DEGREES[trial]));
      end
      name = $sformatf("L%0d", FIRST_DEGREES[trial]);
      $display("cycle %0d: table %s, layer degrees%s:%s", cycle, name, degrees, entries);

      // Load while disabled and idle
      disable_decoder();
      wait_status(STATUS_BUSY, 32'h0, 2000, {"busy before table ", name});
      load_graph();
      enable_decoder(1'b0);
      wait_initialized();

      // One window, any content
      if (plan::expected_fifo.size() != 0) begin
        fail($sformatf("table %s: %0d beats still expected", name, plan::expected_fifo.size()));
      end
      syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
      undefined_window = plan::next_window;
      plan::next_window = plan::next_window + 1;
      plan::send_window(plan::local_patch, plan::next_sequence, syndrome, undefined_window);
      plan::next_sequence = plan::next_sequence + 2'd1;
      wait_beats_sent();
      while (undefined_window >= 0 && cycle - last_sent_cycle <= UNDEFINED_LATENCY_LIMIT) begin
        @(negedge clk);
      end

      // Hung window
      if (undefined_window >= 0) begin
        read_register(ADDRESS_STATUS, status);
        fail($sformatf("table %s: no correction beat %0d cycles after the window's last beat, STATUS %08h", name,
                       UNDEFINED_LATENCY_LIMIT, status));
        undefined_window = -1;
        core_reset_pulse(8);
        wait_cycles(8);
        control_value = 32'h0;
        last_local_beat = '0;
        count = 0;
        load_registers();
        continue;
      end
      count = count + 1;
      wait_status(STATUS_BUSY | STATUS_INITIALIZED | STATUS_QUEUE, STATUS_INITIALIZED, 2000,
                  {"idle after the window of table ", name});
    end
    syndrome_pace = 0;
    expect_counters(count, last_local_beat, "after the tables outside the rules");
  endtask

  task automatic test_latency_tables();
    int          count;
    int          window;
    logic [39:0] beat;
    logic [15:0] case_graph [40];

    start_run();
    plan::local_patch = 3'(plan::random_word());
    configure("stall");
    case_graph = graph;
    clear_saturations();
    enable_decoder(1'b0);
    wait_initialized();
    count = 0;
    legal_table_windows(count);
    long_layer_windows(count);

    // The case's own table decodes as the model gives it
    graph = case_graph;
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy before the case's table");
    load_graph();
    enable_decoder(1'b0);
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
    wait_corrections(2 * WINDOW_PERIOD, "window of the case's table after the tables outside the rules");
    count = count + 1;
    expect_counters(count, beat, "after the case's table");
  endtask

  task automatic test_case_windows(string case_name, int most_errors, bit read_memories, int plan_latency);
    int          window;
    logic [39:0] beat;
    int          count;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 25;
    correction_background_percent = 20;
    configure(case_name);
    clear_saturations();
    enable_decoder(1'b0);
    wait_initialized();

    // The first window starts on an idle decoder, so its latency is the plan's figure for the table
    correction_background_percent = 0;
    count = 0;
    beat = plan::error_window(1 + plan::random_below(most_errors), 1'b0, 1'b0, window);
    exact_latency[window] = plan_latency;
    beat = plan::error_window(1 + plan::random_below(most_errors), 1'b0, 1'b0, window);
    wait_corrections(2 * WINDOW_PERIOD, {case_name, " windows"});
    correction_background_percent = 20;
    count = count + 2;

    // Early stop on, then the last window disabled while it runs
    enable_decoder(1'b1);
    beat = plan::error_window(1 + plan::random_below(4), 1'b1, 1'b0, window);
    wait_corrections(WINDOW_PERIOD, {case_name, " early stop window"});
    enable_decoder(1'b0);
    count = count + 1;
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(most_errors), 1'b0, 1'b0, window);
    wait_beats_sent();
    if (read_memories) begin
      wait_started();
      disable_decoder();
    end
    wait_corrections(WINDOW_PERIOD, {case_name, " last window"});
    count = count + 1;
    if (read_memories) begin
      wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
      expect_memories_after(beat);
    end
    expect_counters(count, beat, {"after the ", case_name, " windows"});
    if (case_name == "degree16") begin
      single_circulant_window(count);
    end

    // The saturation windows must reach the limits of R_w and P
    if (case_name == "saturation" && (weighted_saturations == 0 || posterior_saturations[0] == 0
                                      || posterior_saturations[1] == 0)) begin
      fail($sformatf("saturation windows saturated R_w %0d times, P %0d and %0d times", weighted_saturations,
                     posterior_saturations[0], posterior_saturations[1]));
    end
    $display("cycle %0d: model saturations R_w %0d, R_new %0d, P %0d and %0d", cycle, weighted_saturations,
             message_saturations, posterior_saturations[0], posterior_saturations[1]);
  endtask

  // ==========================================================================
  // Test: axi_map
  // ==========================================================================

  // A write and a read waiting in the same cycle: the write goes first
  task automatic write_then_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected);
    bit          write_taken;
    bit          read_taken;
    bit          write_done;
    logic [1:0]  write_answer;
    logic [1:0]  read_answer;
    logic [31:0] read_value;
    int          waited;

    wait_drive_point();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    waited = 0;
    forever begin
      wait_sample_point();
      if (!write_taken && s_axi_awready === 1'b1) begin
        write_taken = 1'b1;
      end
      if (!read_taken && s_axi_arready === 1'b1) begin
        read_taken = 1'b1;
        if (!write_done) begin
          fail("read accepted before the waiting write was answered");
        end
      end
      if (write_taken && !write_done && s_axi_bvalid === 1'b1) begin
        write_done = 1'b1;
        write_answer = s_axi_bresp;
      end
      if (s_axi_rvalid === 1'b1) begin
        read_answer = s_axi_rresp;
        read_value = s_axi_rdata;
        break;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("write and read together never finished");
        finish_run();
      end
      wait_drive_point();
      if (write_taken) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid <= 1'b0;
      end
    end
    if (write_answer !== OKAY || read_answer !== OKAY || read_value !== expected) begin
      fail($sformatf("write then read of %04h: answered %b and %b/%08h, expected OKAY and %08h", address, write_answer,
                     read_answer, read_value, expected));
    end
  endtask

  // Write address and data offered apart: nothing is taken until both are there
  task automatic split_write(input logic [15:0] address, input logic [31:0] data, input bit address_first);
    int waited;
    wait_drive_point();
    if (address_first) begin
      s_axi_awaddr <= address;
      s_axi_awvalid <= 1'b1;
    end
    else begin
      s_axi_wdata <= data;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1'b1;
    end
    repeat (6) begin
      wait_sample_point();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        fail("write half taken without the other half");
      end
    end
    wait_drive_point();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    waited = 0;
    forever begin
      wait_sample_point();
      if (s_axi_awready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("split write never accepted");
        finish_run();
      end
    end
    wait_drive_point();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    forever begin
      wait_sample_point();
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== OKAY) begin
          fail("split write not answered OKAY");
        end
        break;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("split write never answered");
        finish_run();
      end
    end
  endtask

  // Every table and memory window refuses accesses now
  task automatic expect_windows_refused(string what);
    expect_read(ADDRESS_GRAPH + 16'h0010, 32'h0, SLVERR, {what, ", graph read"});
    expect_write(ADDRESS_GRAPH + 16'h0010, 32'h0000_0001, 4'hF, SLVERR, {what, ", graph write"});
    expect_read(plan::posterior_address(100, 1), 32'h0, SLVERR, {what, ", posterior read"});
    expect_write(plan::posterior_address(100, 7), 32'h0, 4'hF, SLVERR, {what, ", posterior write"});
    expect_read(plan::weight_address(1, 17, 2), 32'h0, SLVERR, {what, ", weight read"});
    expect_write(plan::weight_address(2, 250, 3), 32'h0, 4'hF, SLVERR, {what, ", weight write"});
  endtask

  task automatic test_axi_map();
    logic [31:0]  data;
    logic [31:0]  value;
    logic [15:0]  unmapped [$];
    logic [255:0] posterior_value;
    logic [127:0] weight_value;
    logic [127:0] old_weight;
    logic [39:0]  beat;
    logic [39:0]  first_beat;
    logic [575:0] syndrome;
    int           window;
    int           count;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 20;
    correction_background_percent = 10;

    // Reset values
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    expect_read(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL reset value");
    expect_read(ADDRESS_STATUS, 32'h0, OKAY, "STATUS reset value");
    expect_read(ADDRESS_PATCH, 32'h0, OKAY, "PATCH reset value");
    expect_read(ADDRESS_DAMPING, 32'h0, OKAY, "DAMPING reset value");
    expect_read(ADDRESS_STATE_FACTOR, 32'h0, OKAY, "STATE_FACTOR reset value");
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS reset value");
    expect_read(ADDRESS_WINDOWS, 32'h0, OKAY, "WINDOWS reset value");
    expect_read(ADDRESS_LAST_CORRECTION, 32'h0, OKAY, "LAST_CORRECTION reset value");
    expect_read(ADDRESS_LAST_CORRECTION_HI, 32'h0, OKAY, "LAST_CORRECTION_HI reset value");
    if (RELEASE_1_1) begin
      expect_read(ADDRESS_FAILURES, 32'h0, OKAY, "FAILURES reset value");
    end

    // Read-only registers ignore writes
    expect_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, OKAY, "ID write");
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    expect_write(ADDRESS_WINDOWS, 32'h0000_1234, 4'hF, OKAY, "WINDOWS write");
    expect_write(ADDRESS_LAST_CORRECTION, 32'hDEAD_BEEF, 4'hF, OKAY, "LAST_CORRECTION write");
    expect_write(ADDRESS_LAST_CORRECTION_HI, 32'h0000_00FF, 4'hF, OKAY, "LAST_CORRECTION_HI write");
    if (RELEASE_1_1) begin
      expect_write(ADDRESS_FAILURES, 32'hFFFF_FFFF, 4'hF, OKAY, "FAILURES write");
    end
    expect_write(ADDRESS_ERRORS, 32'hFFFF_FFFF, 4'hF, OKAY, "ERRORS write of ones");
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID after write");
    expect_read(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after write");
    expect_read(ADDRESS_WINDOWS, 32'h0, OKAY, "WINDOWS after write");
    expect_read(ADDRESS_LAST_CORRECTION, 32'h0, OKAY, "LAST_CORRECTION after write");
    expect_read(ADDRESS_LAST_CORRECTION_HI, 32'h0, OKAY, "LAST_CORRECTION_HI after write");
    if (RELEASE_1_1) begin
      expect_read(ADDRESS_FAILURES, 32'h0, OKAY, "FAILURES after write");
    end
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS after write of ones");

    // Read-write registers and their reserved bits
    expect_write(ADDRESS_PATCH, 32'hFFFF_FFFF, 4'hF, OKAY, "PATCH ones");
    expect_read(ADDRESS_PATCH, 32'h7, OKAY, "PATCH reserved bits");
    expect_write(ADDRESS_DAMPING, 32'hFFFF_FFFF, 4'hF, OKAY, "DAMPING ones");
    expect_read(ADDRESS_DAMPING, 32'h3FFFF, OKAY, "DAMPING reserved bits");
    expect_write(ADDRESS_STATE_FACTOR, 32'hFFFF_FFFF, 4'hF, OKAY, "STATE_FACTOR ones");
    expect_read(ADDRESS_STATE_FACTOR, 32'h3FFFF, OKAY, "STATE_FACTOR reserved bits");
    expect_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY, "CONTROL ones without ENABLE");
    expect_read(ADDRESS_CONTROL, 32'h2, OKAY, "CONTROL reserved bits");
    for (int trial = 0; trial < 4; trial++) begin
      value = plan::random_word();
      expect_write(ADDRESS_PATCH, value, 4'hF, OKAY, "PATCH random");
      expect_read(ADDRESS_PATCH, value & 32'h7, OKAY, "PATCH random");
      value = plan::random_word();
      expect_write(ADDRESS_DAMPING, value, 4'hF, OKAY, "DAMPING random");
      expect_read(ADDRESS_DAMPING, value & 32'h3FFFF, OKAY, "DAMPING random");
      value = plan::random_word();
      expect_write(ADDRESS_STATE_FACTOR, value, 4'hF, OKAY, "STATE_FACTOR random");
      expect_read(ADDRESS_STATE_FACTOR, value & 32'h3FFFF, OKAY, "STATE_FACTOR random");
      value = plan::random_word() & 32'hFFFF_FFFE;
      expect_write(ADDRESS_CONTROL, value, 4'hF, OKAY, "CONTROL random");
      expect_read(ADDRESS_CONTROL, value & 32'h2, OKAY, "CONTROL random");
    end
    expect_write(ADDRESS_CONTROL, 32'h0, 4'hF, OKAY, "CONTROL clear");

    // Write strobes other than all four: SLVERR, no effect
    expect_write(ADDRESS_DAMPING, 32'h0001_2345, 4'hF, OKAY, "DAMPING set");
    expect_write(ADDRESS_DAMPING, 32'h0000_0000, 4'b0111, SLVERR, "DAMPING strobe 0111");
    expect_write(ADDRESS_DAMPING, 32'h0000_0000, 4'b1110, SLVERR, "DAMPING strobe 1110");
    expect_write(ADDRESS_DAMPING, 32'h0000_0000, 4'b0000, SLVERR, "DAMPING strobe 0000");
    expect_write(ADDRESS_DAMPING, 32'h0000_0000, 4'b0001, SLVERR, "DAMPING strobe 0001");
    expect_write(ADDRESS_PATCH, 32'h0000_0005, 4'b1011, SLVERR, "PATCH strobe 1011");
    expect_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b0001, SLVERR, "CONTROL strobe 0001");
    expect_read(ADDRESS_DAMPING, 32'h0001_2345, OKAY, "DAMPING after refused writes");
    expect_read(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after refused write");

    // Unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_write(ADDRESS_DAMPING + 16'(offset), 32'h0000_0000, 4'hF, SLVERR, "unaligned DAMPING write");
      expect_read(ADDRESS_DAMPING + 16'(offset), 32'h0, SLVERR, "unaligned DAMPING read");
    end
    expect_write(ADDRESS_GRAPH + 16'h0006, 32'h0000_0000, 4'hF, SLVERR, "unaligned graph write");
    expect_read(plan::posterior_address(3, 2) + 16'h1, 32'h0, SLVERR, "unaligned posterior read");
    expect_write(plan::weight_address(0, 5, 1) + 16'h2, 32'h0, 4'hF, SLVERR, "unaligned weight write");
    expect_read(ADDRESS_DAMPING, 32'h0001_2345, OKAY, "DAMPING after unaligned writes");

    // Unmapped addresses; 0x0028 holds FAILURES from release 1.1 on
    unmapped = '{16'h002C, 16'h0040, 16'h0100, 16'h0FFC, 16'h10A0, 16'h10A4, 16'h1800, 16'h1FFC, 16'h3000, 16'h3FFC,
                 16'h7000, 16'h8000, 16'hA5A4, 16'hFFFC};
    if (!RELEASE_1_1) begin
      unmapped.push_front(16'h0028);
    end
    foreach (unmapped[index]) begin
      expect_write(unmapped[index], plan::random_word(), 4'hF, SLVERR, "unmapped write");
      expect_read(unmapped[index], 32'h0, SLVERR, "unmapped read");
    end
    expect_write(16'h003C, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of the last register word");
    expect_read(16'h003C, 32'h0, SLVERR, "read of the last register word");

    // Write before read when both wait
    write_then_read(ADDRESS_STATE_FACTOR, 32'h0002_1111, 32'h0002_1111);
    write_then_read(ADDRESS_PATCH, 32'h0000_0006, 32'h0000_0006);

    // Address and data offered apart
    split_write(ADDRESS_DAMPING, 32'h0000_7777, 1'b1);
    expect_read(ADDRESS_DAMPING, 32'h0000_7777, OKAY, "DAMPING after a write with address first");
    split_write(ADDRESS_DAMPING, 32'h0000_5555, 1'b0);
    expect_read(ADDRESS_DAMPING, 32'h0000_5555, OKAY, "DAMPING after a write with data first");

    // Slow response ready
    response_delay = 3;
    expect_write(ADDRESS_DAMPING, 32'h0001_0101, 4'hF, OKAY, "write with a slow BREADY");
    expect_read(ADDRESS_DAMPING, 32'h0001_0101, OKAY, "read with a slow RREADY");
    expect_read(16'h0030, 32'h0, SLVERR, "refused read with a slow RREADY");
    response_delay = 0;

    // Graph table: bad fields refused, reserved bits dropped
    load_case("tests/cases/base");
    load_graph();
    expect_write(ADDRESS_GRAPH + 16'h0008, {16'h0000, graph[2][15:11], 7'd96, graph[2][3:0]}, 4'hF, SLVERR,
                 "graph shift 96");
    expect_write(ADDRESS_GRAPH + 16'h0008, {16'h0000, graph[2][15:11], 7'd127, graph[2][3:0]}, 4'hF, SLVERR,
                 "graph shift 127");
    expect_write(ADDRESS_GRAPH + 16'h0008, {16'h0000, graph[3]}, 4'b0011, SLVERR, "graph strobe 0011");
    for (int entry = 0; entry < 40; entry += 3) begin
      expect_write(ADDRESS_GRAPH + 16'(4 * entry), {16'(plan::random_word()), graph[entry] | 16'h0800}, 4'hF, OKAY,
                   "graph entry with reserved bits");
    end
    for (int entry = 0; entry < 40; entry++) begin
      expect_read(ADDRESS_GRAPH + 16'(4 * entry), {16'h0000, graph[entry] & 16'hF7FF}, OKAY, "graph read back");
    end

    // Weight RAMs and observable masks
    load_weights();
    load_masks();
    for (int ram = 0; ram < 3; ram++) begin
      for (int word = 0; word < 256; word++) begin
        for (int part = 0; part < 4; part++) begin
          expect_read(plan::weight_address(ram, word, part), weight[ram][word][32 * part +: 32], OKAY,
                      $sformatf("weight RAM %0d word %0d", ram, word));
        end
      end
    end
    for (int index = 0; index < 24; index++) begin
      expect_posterior_word(96 + index, mask[index], "mask word");
    end

    // Posterior words through the staging register
    for (int trial = 0; trial < 6; trial++) begin
      int word;
      word = (trial < 4) ? trial * 31 + 2 : 120 + plan::random_below(8);
      posterior_value = {8{plan::random_word()}};
      load_posterior_word(word, posterior_value);
      expect_posterior_word(word, posterior_value, "posterior word written and read");
    end
    posterior_value = {8{plan::random_word()}};
    load_posterior_word(127, posterior_value);
    for (int part = 0; part < 7; part++) begin
      write_register(plan::posterior_address(127, part), ~posterior_value[32 * part +: 32]);
    end
    expect_posterior_word(127, posterior_value, "posterior word before its highest part");
    write_register(plan::posterior_address(127, 7), ~posterior_value[255:224]);
    expect_posterior_word(127, ~posterior_value, "posterior word after its highest part");

    // Weight word staging, and a refused highest part
    old_weight = weight[1][77];
    weight_value = {plan::random_word(), plan::random_word(), plan::random_word(), plan::random_word()};
    for (int part = 0; part < 3; part++) begin
      write_register(plan::weight_address(1, 77, part), weight_value[32 * part +: 32]);
    end
    expect_read(plan::weight_address(1, 77, 0), old_weight[31:0], OKAY, "weight word before its highest part");
    expect_write(plan::weight_address(1, 77, 3), weight_value[127:96], 4'b0111, SLVERR,
                 "weight highest part strobe 0111");
    expect_read(plan::weight_address(1, 77, 2), old_weight[95:64], OKAY, "weight word after a refused highest part");
    write_register(plan::weight_address(1, 77, 3), weight_value[127:96]);
    for (int part = 0; part < 4; part++) begin
      expect_read(plan::weight_address(1, 77, part), weight_value[32 * part +: 32], OKAY,
                  "weight word after its highest part");
    end
    load_weight_word(1, 77);
    expect_read(plan::weight_address(1, 77, 3), old_weight[127:96], OKAY, "weight word restored");

    // Graph entry refused with a bad shift keeps its value
    expect_read(ADDRESS_GRAPH + 16'h0008, {16'h0000, graph[2] & 16'hF7FF}, OKAY, "graph entry after refused writes");
    load_graph();

    // A window sent while disabled is not captured
    syndrome = syndrome_of(plan::random_errors(2));
    plan::lost_window(syndrome);
    wait_beats_sent();

    // Enabled: windows refused
    load_registers();
    enable_decoder(1'b0);
    expect_windows_refused("while enabled");
    wait_initialized();
    expect_read(ADDRESS_STATUS, STATUS_INITIALIZED, OKAY, "STATUS initialized");

    // Stream errors and write-one-to-clear
    syndrome = syndrome_of(plan::random_errors(3));
    for (int number = 0; number < 3; number++) begin
      plan::send_beat(plan::local_patch, plan::next_sequence, number, syndrome[72 * number +: 72], -1, 1'b0);
    end
    plan::next_sequence = plan::next_sequence + 2'd1;
    syndrome = syndrome_of(plan::random_errors(4));
    plan::send_beat(plan::local_patch, plan::next_sequence, 5, ~syndrome[72 * 5 +: 72], -1, 1'b0);
    plan::send_beat(plan::local_patch, plan::next_sequence, 5, syndrome[72 * 5 +: 72], -1, 1'b0);
    window = plan::next_window;
    plan::next_window = plan::next_window + 1;
    beat = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
    plan::expect_beat(beat, window, 1'b0);
    for (int number = 0; number < 8; number++) begin
      if (number != 5) begin
        plan::send_beat(plan::local_patch, plan::next_sequence, number, syndrome[72 * number +: 72], window,
                        number == 7);
      end
    end
    plan::next_sequence = plan::next_sequence + 2'd1;
    wait_corrections(WINDOW_PERIOD, "window after stream errors");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE | ERROR_DUPLICATE, OKAY, "ERRORS after incomplete and duplicate");
    expect_write(ADDRESS_ERRORS, 32'h0, 4'hF, OKAY, "ERRORS write zero");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE | ERROR_DUPLICATE, OKAY, "ERRORS after writing zero");
    expect_write(ADDRESS_ERRORS, ERROR_DUPLICATE | ERROR_OVERRUN, 4'hF, OKAY, "ERRORS clear DUPLICATE");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after clearing DUPLICATE");
    expect_write(ADDRESS_ERRORS, ERROR_INCOMPLETE, 4'b0001, SLVERR, "ERRORS clear with a bad strobe");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after a refused clear");
    expect_write(ADDRESS_ERRORS, 32'hFFFF_FFFF, 4'hF, OKAY, "ERRORS clear all");
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS after clearing all");
    count = 1;
    expect_counters(count, beat, "after the first window");

    // Disabled mid-window: it finishes and returns its beat, the waiting one never starts
    wait_initialized();
    first_beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_beats_sent();
    wait_started();
    syndrome = syndrome_of(plan::random_errors(5));
    plan::lost_window(syndrome);
    wait_beats_sent();
    expect_windows_refused("while enabled and busy");
    disable_decoder();
    expect_windows_refused("while disabled and busy");
    wait_corrections(WINDOW_PERIOD, "window finishing after disable");
    count = count + 1;
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    expect_read(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after disable");
    wait_cycles(2 * WINDOW_PERIOD);
    expect_counters(count, first_beat, "after disabling mid-window");

    // Disabled and idle: windows served again
    expect_read(ADDRESS_GRAPH + 16'(4 * 39), {16'h0000, graph[39] & 16'hF7FF}, OKAY, "graph entry after the windows");
    expect_read(plan::weight_address(2, 255, 3), weight[2][255][127:96], OKAY, "weight word after the windows");
    expect_posterior_word(119, mask[23], "mask word after the windows");
    expect_posterior_word(100, mask[4], "mask word after refused writes");
    expect_read(plan::weight_address(2, 250, 3), weight[2][250][127:96], OKAY, "weight word after refused writes");
    expect_read(ADDRESS_GRAPH + 16'h0010, {16'h0000, graph[4] & 16'hF7FF}, OKAY, "graph entry after refused writes");
  endtask

  // ==========================================================================
  // Test: reload
  // ==========================================================================

  task automatic test_reload();
    int           window;
    logic [39:0]  beat;
    logic [39:0]  beat_a;
    logic [575:0] syndrome;
    logic [127:0] priors_a [3][16];
    logic [127:0] priors_b [3][16];

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 20;
    correction_background_percent = 20;
    configure("base");
    enable_decoder(1'b0);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window with priors A");
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");

    // Priors B
    for (int ram = 0; ram < 3; ram++) begin
      for (int word = 0; word < 16; word++) begin
        priors_a[ram][word] = weight[ram][240 + word];
        priors_b[ram][word] = {plan::random_word(), plan::random_word(), plan::random_word(), plan::random_word()};
        weight[ram][240 + word] = priors_b[ram][word];
        load_weight_word(ram, 240 + word);
      end
    end

    // Initialization from priors B
    enable_decoder(1'b0);
    wait_status(STATUS_INITIALIZED | STATUS_BUSY, STATUS_INITIALIZED, 2000, "initialization from priors B");
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    for (int word = 0; word < 48; word++) begin
      expect_posterior_word(word, initial_posterior_word(word), "posteriors from priors B");
    end

    // A window whose result differs between the two sets of priors
    for (int attempt = 0; attempt < 20; attempt++) begin
      syndrome = syndrome_of(plan::random_errors(2 + plan::random_below(7)));
      for (int ram = 0; ram < 3; ram++) begin
        for (int word = 0; word < 16; word++) begin
          weight[ram][240 + word] = priors_a[ram][word];
        end
      end
      beat_a = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
      for (int ram = 0; ram < 3; ram++) begin
        for (int word = 0; word < 16; word++) begin
          weight[ram][240 + word] = priors_b[ram][word];
        end
      end
      beat = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
      if (beat != beat_a) begin
        break;
      end
    end
    if (beat == beat_a) begin
      fail("no window tells priors A from priors B");
    end
    enable_decoder(1'b0);
    beat = plan::syndrome_window(syndrome, 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window with priors B");
    expect_counters(2, beat, "after the reload");
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  // Pulses rst_n for the given cycles, ending at a drive point
  task automatic core_reset_pulse(int low_cycles);
    rst_n <= 1'b0;
    forget_expected();
    wait_cycles(low_cycles);
    wait_drive_point();
    forget_expected();
    rst_n <= 1'b1;
    release_cycle = cycle;
  endtask

  // State words 48 to 95 as the memory holds them
  task automatic read_state_words(output logic [255:0] words [48]);
    logic [31:0] data;
    for (int word = 0; word < 48; word++) begin
      for (int part = 0; part < 8; part++) begin
        read_register(plan::posterior_address(48 + word, part), data);
        words[word][32 * part +: 32] = data;
      end
    end
  endtask

  // Two rst_n pulses close together in a window; each state word keeps its value or holds a state of the window
  task automatic reset_twice_in_window(input int offset, input int gap, inout logic [255:0] held [48]);
    logic [575:0] syndrome;
    logic [39:0]  beat;
    logic [255:0] states [6][48];
    logic [255:0] seen [48];
    bit           known;
    int           written;

    load_graph();
    load_registers();
    syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
    beat = decode(syndrome, 1'b0, plan::local_patch, plan::next_sequence);
    for (int iteration = 0; iteration < 6; iteration++) begin
      for (int word = 0; word < 48; word++) begin
        states[iteration][word] = state_word(iteration, word);
      end
    end
    enable_decoder(1'b0);
    wait_initialized();
    plan::lost_window(syndrome);
    wait_beats_sent();

    // Pulses
    wait_until_cycle(last_sent_cycle + offset);
    rst_n <= 1'b0;
    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(gap);
    rst_n <= 1'b0;
    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(20);

    read_state_words(seen);
    written = 0;
    for (int word = 0; word < 48; word++) begin
      known = (seen[word] === held[word]);
      for (int iteration = 0; iteration < 6; iteration++) begin
        if (seen[word] === states[iteration][word]) begin
          known = 1'b1;
          written = written + 1;
          break;
        end
      end
      if (!known) begin
        fail($sformatf("state word %0d after rst_n in a window is %h, neither its old value nor a state of the window",
                       48 + word, seen[word]));
      end
    end
    $display("cycle %0d: rst_n twice in a window, %0d state words hold its states", cycle, written);
    held = seen;
  endtask

  // test_mode = 1 and scan_en = 0: each reset pin acts directly, otherwise as in functional mode
  function automatic void expect_direct_accept(string what);
    $display("cycle %0d: %s taken %0d cycles after the release", cycle, what, accept_cycle - release_cycle);
    if (accept_cycle - release_cycle > 3) begin
      fail($sformatf("%s: access offered at the release taken %0d cycles after it, not in the next axi_clk cycle", what,
                     accept_cycle - release_cycle));
    end
  endfunction

  // rst_n low from a tenth of a period after an axi_clk edge to a tenth of a period after the next clk edge, so the
  // pulse spans one clk edge and no axi_clk edge
  task automatic short_core_reset_pulse();
    @(posedge axi_clk);
    #(period_ns / 10.0);
    rst_n <= 1'b0;
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n <= 1'b1;
    release_cycle = cycle;
  endtask

  // A STATE_FACTOR read offered at a drive point is taken in the next axi_clk cycle and reads zero
  task automatic expect_state_factor_cleared(string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    int          offered;

    wait_drive_point();
    offered = cycle;
    axi_read_access(ADDRESS_STATE_FACTOR, 1'b1, data, response, answered);
    if (!answered || response !== OKAY || data !== 32'h0) begin
      fail($sformatf("%s: STATE_FACTOR read answered %b/%08h, expected OKAY/00000000", what, response, data));
    end
    if (accept_cycle - offered > 3) begin
      fail($sformatf("%s: STATE_FACTOR read taken %0d cycles after it was offered, not in the next axi_clk cycle", what,
                     accept_cycle - offered));
    end
  endtask

  // A short rst_n pulse in test mode clears the registers and replays no access, and a write that it cuts off just
  // after its address handshake answers SLVERR. Each comes after an odd and after an even number of accesses since
  // axi_rst_n: the write alone or after one read, and the cut write after one or two reads
  task automatic short_core_reset_pulses();
    int    accepts;
    bit    cut;
    string what;

    for (int trial = 0; trial < 4; trial++) begin
      cut = (trial >= 2);
      what = cut ? "write cut by a short rst_n pulse" : "short rst_n pulse";
      what = $sformatf("%s in test mode after %0d accesses since axi_rst_n", what, trial % 2 + 1);
      axi_reset_pulse(4);
      for (int access = 0; access < trial % 2 + int'(cut); access++) begin
        expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
      end
      accepts = write_accepts;
      fork
        expect_write(ADDRESS_STATE_FACTOR, 32'h0000_B704, 4'hF, cut ? SLVERR : OKAY, what);
        if (cut) begin
          wait (write_accepts != accepts);
          short_core_reset_pulse();
        end
      join
      if (!cut) begin
        wait_cycles(4);
        short_core_reset_pulse();
      end
      wait_cycles(5);
      expect_state_factor_cleared(what);
    end
  endtask

  task automatic test_mode_resets();
    int          window;
    logic [39:0] beat;
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    wait_drive_point();
    test_mode <= 1'b1;
    wait_cycles(4);
    write_register(ADDRESS_DAMPING, 32'h0001_2345);
    expect_read(ADDRESS_DAMPING, 32'h0001_2345, OKAY, "DAMPING in test mode");

    // rst_n clears the registers, and a read offered at its release is taken in the next axi_clk cycle
    core_reset_pulse(6);
    axi_read_access(ADDRESS_DAMPING, 1'b1, data, response, answered);
    if (!answered || response !== OKAY || data !== 32'h0) begin
      fail($sformatf("DAMPING read at the release of rst_n in test mode answered %b/%08h, expected OKAY/0", response,
                     data));
    end
    expect_direct_accept("read after rst_n in test mode");

    // axi_rst_n leaves the registers
    write_register(ADDRESS_DAMPING, 32'h0002_5432);
    axi_reset_pulse(6);
    axi_read_access(ADDRESS_DAMPING, 1'b1, data, response, answered);
    if (!answered || response !== OKAY || data !== 32'h0002_5432) begin
      fail($sformatf("DAMPING read at the release of axi_rst_n in test mode answered %b/%08h, expected OKAY/00025432",
                     response, data));
    end
    expect_direct_accept("read after axi_rst_n in test mode");

    // A window decoded in test mode
    load_graph();
    load_registers();
    enable_decoder(1'b0);
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
    wait_corrections(WINDOW_PERIOD, "window in test mode");
    expect_counters(1, beat, "in test mode");
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable in test mode");
    short_core_reset_pulses();
    wait_drive_point();
    test_mode <= 1'b0;
    wait_cycles(4);
  endtask

  task automatic test_core_reset();
    logic [255:0] state_before [48];
    int           window;
    logic [39:0]  beat;
    logic [575:0] syndrome;
    logic [575:0] partial;
    logic [1:0]   partial_sequence;
    logic [31:0]  data;
    logic [1:0]   response;
    logic [1:0]   first_response;
    bit           answered;
    bit           first_answered;
    int           accepts;
    int           offset;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 30;
    correction_background_percent = 30;
    configure("base");
    enable_decoder(1'b0);
    if (RELEASE_1_1) begin
      failing_window(1'b0, window, beat);
    end
    else begin
      beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    end
    wait_corrections(WINDOW_PERIOD + 500, "window before the resets");

    // A queued beat is dropped by rst_n, which clears FAILURES too
    wait_initialized();
    correction_block = 1'b1;
    if (RELEASE_1_1) begin
      failing_window(1'b0, window, beat);
    end
    else begin
      beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    end
    wait_beats_sent();
    wait_status(STATUS_QUEUE, STATUS_QUEUE, WINDOW_PERIOD, "beat queued behind passing beats");
    if (RELEASE_1_1) begin
      expect_failures("with a beat queued before rst_n");
    end
    core_reset_pulse(6);
    wait_cycles(10);
    correction_block = 1'b0;
    wait_cycles(100);
    expect_read(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after rst_n emptied the queue");
    if (RELEASE_1_1) begin
      expect_failures("after rst_n emptied the queue");
    end
    load_graph();
    load_registers();
    enable_decoder(1'b0);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window after the queue was emptied");

    // A window is decoded and another is partly captured when rst_n is pulsed with a read in flight
    syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
    wait_initialized();
    plan::lost_window(syndrome);
    wait_beats_sent();
    wait_started();
    partial = syndrome_of(plan::random_errors(3));
    partial_sequence = plan::next_sequence;
    plan::next_sequence = plan::next_sequence + 2'd1;
    for (int number = 0; number < 4; number++) begin
      plan::send_beat(plan::local_patch, partial_sequence, number, partial[72 * number +: 72], -1, 1'b0);
    end
    wait_beats_sent();
    accepts = read_accepts;
    fork
      axi_read_access(ADDRESS_STATUS, 1'b0, data, response, answered);
      begin
        wait (read_accepts != accepts);
        wait_drive_point();
        core_reset_pulse(12);
        axi_write_access(ADDRESS_PATCH, {29'd0, plan::local_patch}, 4'hF, 1'b1, first_response, first_answered);
      end
    join
    if (!answered || !(response === SLVERR && data === 32'h0
                       || response === OKAY && (data === STATUS_BUSY || data === 32'h0))) begin
      fail($sformatf("read cut by rst_n answered %b/%08h", response, data));
    end
    $display("cycle %0d: read cut by rst_n answered %b", cycle, response);
    if (!first_answered || first_response !== OKAY) begin
      fail($sformatf("write in the first cycle after rst_n answered %b", first_response));
    end
    expect_prompt_accept("write after rst_n");
    expect_read(ADDRESS_PATCH, {29'd0, plan::local_patch}, OKAY, "PATCH written in the first cycle after rst_n");
    expect_read(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after rst_n");
    expect_read(ADDRESS_STATUS, 32'h0, OKAY, "STATUS after rst_n");
    expect_read(ADDRESS_DAMPING, 32'h0, OKAY, "DAMPING after rst_n");
    expect_read(ADDRESS_STATE_FACTOR, 32'h0, OKAY, "STATE_FACTOR after rst_n");
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS after rst_n");
    expect_counters(0, 40'h0, "after rst_n");
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID after rst_n");

    // A write cut in flight, then a read in the first cycle after
    for (int trial = 0; trial < 3; trial++) begin
      offset = trial;
      accepts = write_accepts;
      fork
        axi_write_access(ADDRESS_DAMPING, 32'h0002_AAAA + 32'(trial), 4'hF, 1'b0, response, answered);
        begin
          wait (write_accepts != accepts);
          wait_drive_point();
          wait_cycles(offset);
          core_reset_pulse(10 + trial);
          axi_read_access(ADDRESS_DAMPING, 1'b1, data, first_response, first_answered);
        end
      join
      if (!answered || (response !== SLVERR && response !== OKAY)) begin
        fail($sformatf("write cut by rst_n answered %b", response));
      end
      $display("cycle %0d: write cut by rst_n after %0d cycles answered %b", cycle, offset, response);
      if (!first_answered || first_response !== OKAY || data !== 32'h0) begin
        fail($sformatf("DAMPING read in the first cycle after rst_n answered %b/%08h, expected OKAY/0", first_response,
                       data));
      end
      expect_prompt_accept("read after rst_n");
    end

    // A write held during rst_n is taken after it
    fork
      begin
        rst_n <= 1'b0;
        wait_cycles(6);
        wait_drive_point();
        wait_cycles(8);
        wait_drive_point();
        rst_n <= 1'b1;
      end
      begin
        wait_cycles(4);
        axi_write_access(ADDRESS_STATE_FACTOR, 32'h0001_5A5A, 4'hF, 1'b0, response, answered);
      end
    join
    if (!answered || response !== OKAY) begin
      fail($sformatf("write held during rst_n answered %b", response));
    end
    expect_read(ADDRESS_STATE_FACTOR, 32'h0001_5A5A, OKAY, "STATE_FACTOR written across rst_n");

    // No replay of the last write: after an odd and an even number of accesses
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1) begin
        expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
      end
      write_register(ADDRESS_CONTROL, CONTROL_EARLY_STOP);
      wait_cycles(20);
      core_reset_pulse(8);
      wait_cycles(20);
      expect_read(ADDRESS_CONTROL, 32'h0, OKAY, "CONTROL after rst_n, no replay");
      write_register(ADDRESS_DAMPING, 32'h0003_0303);
      wait_cycles(20);
      core_reset_pulse(8);
      wait_cycles(20);
      expect_read(ADDRESS_DAMPING, 32'h0, OKAY, "DAMPING after rst_n, no replay");
    end

    // Reconfigure and decode; the partial window was emptied by the reset
    load_graph();
    load_registers();
    enable_decoder(1'b0);
    for (int number = 4; number < 8; number++) begin
      plan::send_beat(plan::local_patch, partial_sequence, number, partial[72 * number +: 72], -1, 1'b0);
    end
    wait_beats_sent();
    wait_cycles(WINDOW_PERIOD);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
    wait_corrections(WINDOW_PERIOD, "window after the resets");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after the emptied partial window");
    expect_counters(1, beat, "after the resets");

    // rst_n twice in quick succession during windows
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    read_state_words(state_before);
    for (int trial = 0; trial < 2; trial++) begin
      reset_twice_in_window(RESET_OFFSET + 10 * trial, RESET_GAP - trial, state_before);
    end

    test_mode_resets();
  endtask

  // ==========================================================================
  // Test: axi_reset
  // ==========================================================================

  // Pulses axi_rst_n; the master drops its valid signals with it
  task automatic axi_reset_pulse(int low_cycles);
    axi_rst_n <= 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    wait_cycles(low_cycles);
    wait_drive_point();
    axi_abort = 1'b0;
    axi_rst_n <= 1'b1;
    release_cycle = cycle;
  endtask

  // Called at a drive point, so the pin is low at exactly that many axi_clk edges. The master in reset also drops
  // BREADY and RREADY, so a response still offered at its first edge out of reset is seen there, not taken earlier
  task automatic axi_reset_periods(int periods);
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    axi_reset_pulse(2 * periods - 1);
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
  endtask

  // Watches the channel of an access cut by axi_rst_n from the release on. The protocol checks judge the master's
  // first edge out of reset, so this starts at the edge after it
  task automatic expect_no_late_response(input bit write, input string what);
    wait_sample_point();
    for (int edge_number = 2; edge_number <= 40; edge_number++) begin
      wait_sample_point();
      if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0) begin
        fail($sformatf("%s: %s is %b at axi_clk edge %0d after the master left axi_rst_n", what,
                       write ? "BVALID" : "RVALID", write ? s_axi_bvalid : s_axi_rvalid, edge_number));
        break;
      end
    end
  endtask

  // The synchronizers release within two cycles of their own clock, and ready rises in the next axi_clk cycle
  function automatic void expect_prompt_accept(string what);
    $display("cycle %0d: %s taken %0d cycles after the release", cycle, what, accept_cycle - release_cycle);
    if (accept_cycle - release_cycle > 8) begin
      fail($sformatf("%s: access offered in the first cycle after the reset taken %0d cycles after the release", what,
                     accept_cycle - release_cycle));
    end
  endfunction

  task automatic test_axi_reset();
    int           window;
    logic [39:0]  beat;
    logic [39:0]  last;
    logic [575:0] syndrome;
    logic [31:0]  data;
    logic [31:0]  again;
    logic [1:0]   response;
    logic [1:0]   first_response;
    bit           answered;
    bit           first_answered;
    int           accepts;
    int           count;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 30;
    correction_background_percent = 30;
    configure("base");
    enable_decoder(1'b0);

    // A read cut during a window; a read in the first cycle after. In
    // release 1.1 the window does not converge, so FAILURES is 1 across axi_rst_n
    count = 0;
    wait_initialized();
    if (RELEASE_1_1) begin
      failing_window(1'b0, window, beat);
    end
    else begin
      beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    end
    wait_beats_sent();
    wait_started();
    accepts = read_accepts;
    fork
      axi_read_access(ADDRESS_WINDOWS, 1'b0, data, response, answered);
      begin
        wait (read_accepts != accepts);
        wait_drive_point();
        axi_reset_pulse(12);
        axi_read_access(ADDRESS_ID, 1'b1, data, first_response, first_answered);
      end
    join
    if (answered) begin
      fail("read cut by axi_rst_n was answered");
    end
    if (!first_answered || first_response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after axi_rst_n answered %b/%08h", first_response, data));
    end
    expect_prompt_accept("read after axi_rst_n");
    wait_corrections(WINDOW_PERIOD, "window across axi_rst_n");
    count = count + 1;
    last = beat;
    expect_read(ADDRESS_CONTROL, CONTROL_ENABLE, OKAY, "CONTROL after axi_rst_n");
    expect_read(ADDRESS_PATCH, {29'd0, plan::local_patch}, OKAY, "PATCH after axi_rst_n");
    expect_read(ADDRESS_DAMPING, {14'd0, damping}, OKAY, "DAMPING after axi_rst_n");
    expect_read(ADDRESS_STATE_FACTOR, {14'd0, state_factor}, OKAY, "STATE_FACTOR after axi_rst_n");
    expect_counters(count, last, "after axi_rst_n");

    // A write cut in flight, with the decoder disabled; a write in the first cycle after
    disable_decoder();
    wait_status(STATUS_BUSY, 32'h0, 2000, "busy after disable");
    for (int trial = 0; trial < 3; trial++) begin
      accepts = write_accepts;
      fork
        axi_write_access(ADDRESS_DAMPING, 32'h0002_4444 + 32'(trial), 4'hF, 1'b0, response, answered);
        begin
          wait (write_accepts != accepts);
          wait_drive_point();
          wait_cycles(trial);
          axi_reset_pulse(8 + 2 * trial);
          axi_write_access(ADDRESS_STATE_FACTOR, 32'h0003_0000 + 32'(trial), 4'hF, 1'b1, first_response,
                           first_answered);
        end
      join
      if (answered) begin
        fail("write cut by axi_rst_n was answered");
      end
      if (!first_answered || first_response !== OKAY) begin
        fail($sformatf("write in the first cycle after axi_rst_n answered %b", first_response));
      end
      expect_prompt_accept("write after axi_rst_n");
      expect_read(ADDRESS_STATE_FACTOR, 32'h0003_0000 + 32'(trial), OKAY, "STATE_FACTOR written after axi_rst_n");
      read_register(ADDRESS_DAMPING, data);
      if (data !== {14'd0, damping} && data !== 32'h0002_4444 + 32'(trial)) begin
        fail($sformatf("DAMPING after a cut write reads %08h", data));
      end
      wait_cycles(40);
      read_register(ADDRESS_DAMPING, again);
      if (again !== data) begin
        fail($sformatf("DAMPING changed from %08h to %08h after axi_rst_n", data, again));
      end
      write_register(ADDRESS_DAMPING, {14'd0, damping});
    end

    // Valids dropped with axi_rst_n after ready rose but before the handshake
    // edge. The address and data then on the bus must not be written
    expect_write(ADDRESS_STATE_FACTOR, 32'h0001_8EB8, 4'hF, OKAY, "STATE_FACTOR write before a dropped write");
    fork
      axi_write_access(ADDRESS_DAMPING, 32'h0003_0D64, 4'hF, 1'b0, response, answered);
      begin
        do begin
          wait_drive_point();
        end while (s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1);
        s_axi_awaddr <= ADDRESS_STATE_FACTOR;
        s_axi_wdata <= 32'h0000_D3E8;
        s_axi_wstrb <= 4'hF;
        axi_reset_periods(AXI_RESET_PERIODS);
        axi_write_access(ADDRESS_DAMPING, 32'h0003_0D64, 4'hF, 1'b1, first_response, first_answered);
      end
    join
    if (!first_answered || first_response !== OKAY) begin
      fail($sformatf("DAMPING write in the first cycle after axi_rst_n answered %b", first_response));
    end
    expect_prompt_accept("write after a write dropped by axi_rst_n");
    expect_read(ADDRESS_STATE_FACTOR, 32'h0001_8EB8, OKAY,
                "STATE_FACTOR after a write dropped by axi_rst_n before its handshake");
    expect_read(ADDRESS_DAMPING, 32'h0003_0D64, OKAY, "DAMPING written after a write dropped by axi_rst_n");

    // The shortest axi_rst_n pulse just after a write handshake. A read in
    // the first cycle after it uses the other channel, so any BVALID is late
    accepts = write_accepts;
    fork
      axi_write_access(ADDRESS_DAMPING, 32'h0002_7B7B, 4'hF, 1'b0, response, answered);
      begin
        wait (write_accepts != accepts);
        wait_drive_point();
        axi_reset_periods(AXI_RESET_PERIODS);
        fork
          axi_read_access(ADDRESS_ID, 1'b1, data, first_response, first_answered);
          expect_no_late_response(1'b1, "write cut by the shortest axi_rst_n pulse");
        join
      end
    join
    if (answered) begin
      fail("write cut by the shortest axi_rst_n pulse was answered");
    end
    if (!first_answered || first_response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the shortest axi_rst_n pulse answered %b/%08h", first_response,
                     data));
    end
    expect_prompt_accept("read after the shortest axi_rst_n pulse");
    read_register(ADDRESS_DAMPING, data);
    if (data !== 32'h0003_0D64 && data !== 32'h0002_7B7B) begin
      fail($sformatf("DAMPING after a write cut by the shortest axi_rst_n pulse reads %08h", data));
    end

    // The same after a read handshake, with a write in the first cycle after
    accepts = read_accepts;
    fork
      axi_read_access(ADDRESS_STATE_FACTOR, 1'b0, data, response, answered);
      begin
        wait (read_accepts != accepts);
        wait_drive_point();
        axi_reset_periods(AXI_RESET_PERIODS);
        fork
          axi_write_access(ADDRESS_DAMPING, 32'h0001_3C3C, 4'hF, 1'b1, first_response, first_answered);
          expect_no_late_response(1'b0, "read cut by the shortest axi_rst_n pulse");
        join
      end
    join
    if (answered) begin
      fail("read cut by the shortest axi_rst_n pulse was answered");
    end
    if (!first_answered || first_response !== OKAY) begin
      fail($sformatf("DAMPING write in the first cycle after the shortest axi_rst_n pulse answered %b",
                     first_response));
    end
    expect_prompt_accept("write after the shortest axi_rst_n pulse");
    expect_read(ADDRESS_DAMPING, 32'h0001_3C3C, OKAY, "DAMPING written after the shortest axi_rst_n pulse");
    write_register(ADDRESS_DAMPING, {14'd0, damping});
    write_register(ADDRESS_STATE_FACTOR, {14'd0, state_factor});

    // No replay of an error clear: after an odd and an even number of accesses
    enable_decoder(1'b0);
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1) begin
        expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
      end
      write_register(ADDRESS_ERRORS, 32'hF);
      syndrome = syndrome_of(plan::random_errors(2));
      plan::send_beat(plan::local_patch, plan::next_sequence, 6, syndrome[72 * 6 +: 72], -1, 1'b0);
      plan::next_sequence = plan::next_sequence + 2'd1;
      beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
      wait_corrections(WINDOW_PERIOD + 500, "window after an incomplete one");
      count = count + 1;
      last = beat;
      axi_reset_pulse(10);
      expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after axi_rst_n, no replay of the clear");
    end

    // Decoding after all resets
    write_register(ADDRESS_ERRORS, 32'hF);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b1, window);
    wait_corrections(WINDOW_PERIOD, "window after the resets");
    count = count + 1;
    expect_counters(count, beat, "after the resets");
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "no stream errors");
  endtask

  // ==========================================================================
  // Test: stream_errors
  // ==========================================================================

  task automatic test_stream_errors();
    int           window;
    logic [39:0]  beat;
    logic [39:0]  last;
    logic [575:0] syndrome;
    logic [575:0] other;
    logic [1:0]   sequence_number;
    logic [31:0]  data;
    int           count;
    int           gap;

    start_run();
    plan::local_patch = 3'(plan::random_word());
    background_percent = 30;
    correction_background_percent = 20;
    configure("base");
    enable_decoder(1'b0);
    wait_initialized();
    count = 0;

    // Incomplete: five beats of one sequence, then a whole window of the next
    syndrome = syndrome_of(plan::random_errors(4));
    for (int number = 0; number < 5; number++) begin
      plan::send_beat(plan::local_patch, plan::next_sequence, 7 - number, syndrome[72 * (7 - number) +: 72], -1, 1'b0);
    end
    plan::next_sequence = plan::next_sequence + 2'd1;
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window after an incomplete one");
    count = count + 1;
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after an incomplete window");
    write_register(ADDRESS_ERRORS, ERROR_INCOMPLETE);
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS cleared");

    // Duplicate: the later beat replaces the earlier
    syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
    other = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
    sequence_number = plan::next_sequence;
    plan::next_sequence = plan::next_sequence + 2'd1;
    for (int number = 0; number < 7; number++) begin
      plan::send_beat(plan::local_patch, sequence_number, number, other[72 * number +: 72], -1, 1'b0);
    end
    for (int number = 2; number < 5; number++) begin
      plan::send_beat(plan::local_patch, sequence_number, number, syndrome[72 * number +: 72], -1, 1'b0);
    end
    syndrome[0 +: 144] = other[0 +: 144];
    syndrome[360 +: 144] = other[360 +: 144];
    window = plan::next_window;
    plan::next_window = plan::next_window + 1;
    beat = decode(syndrome, 1'b0, plan::local_patch, sequence_number);
    plan::expect_beat(beat, window, 1'b0);
    plan::send_beat(plan::local_patch, sequence_number, 7, syndrome[72 * 7 +: 72], window, 1'b1);
    wait_beats_sent();

    // A beat of the decoding window's sequence starts a new window in the other buffer
    wait_cycles(100);
    plan::send_beat(plan::local_patch, sequence_number, 3, other[72 * 3 +: 72], -1, 1'b0);
    wait_corrections(WINDOW_PERIOD + 500, "window with duplicates");
    count = count + 1;
    expect_read(ADDRESS_ERRORS, ERROR_DUPLICATE, OKAY, "ERRORS after duplicates");
    write_register(ADDRESS_ERRORS, 32'hF);

    // Overrun: one window decoded, one waiting, the third dropped
    wait_initialized();
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_beats_sent();
    wait_started();
    last = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    syndrome = syndrome_of(plan::random_errors(3));
    plan::lost_window(syndrome);
    wait_beats_sent();
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE | ERROR_OVERRUN, OKAY, "ERRORS after an overrun");
    wait_corrections(2 * WINDOW_PERIOD, "windows around an overrun");
    count = count + 2;
    write_register(ADDRESS_ERRORS, 32'hF);
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window after an overrun");
    count = count + 1;
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "no errors after the overrun");
    expect_counters(count, beat, "after the overrun");

    // Insertion: the local beat waits for the first free slot
    correction_block = 1'b1;
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_beats_sent();
    wait_cycles(LATENCY_LIMIT + 100);
    expect_read(ADDRESS_STATUS, STATUS_QUEUE | STATUS_INITIALIZED, OKAY, "STATUS with a queued beat");
    if (plan::expected_fifo.size() != 1) begin
      fail("local beat left before a free slot");
    end
    gap = cycle + 4;
    correction_gap_cycle = gap;
    wait_until_cycle(gap + 12);
    correction_block = 1'b0;
    correction_gap_cycle = -1;
    count = count + 1;
    if (!local_cycle.exists(window) || local_cycle[window] != gap + 2) begin
      fail($sformatf("queued local beat not in the free slot: west gap at cycle %0d, local beat at cycle %0d", gap,
                     local_cycle.exists(window) ? local_cycle[window] : -1));
    end
    expect_read(ADDRESS_STATUS, STATUS_INITIALIZED, OKAY, "STATUS with the queue empty");

    // Queue full: the third beat while two wait is dropped
    correction_block = 1'b1;
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    last = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_beats_sent();
    do begin
      read_register(ADDRESS_WINDOWS, data);
    end while (data < 32'(count + 1) && plan::expected_fifo.size() > 0);
    wait_cycles(200);
    syndrome = syndrome_of(plan::random_errors(1 + plan::random_below(8)));
    plan::lost_window(syndrome);
    wait_beats_sent();
    wait_cycles(2 * WINDOW_PERIOD);
    count = count + 2;
    expect_read(ADDRESS_ERRORS, ERROR_QUEUE_FULL, OKAY, "ERRORS after a full queue");
    expect_read(ADDRESS_STATUS, STATUS_QUEUE | STATUS_INITIALIZED, OKAY, "STATUS with a full queue");
    expect_counters(count, last, "with a full queue");
    correction_block = 1'b0;
    wait_corrections(200, "queued beats");
    wait_cycles(WINDOW_PERIOD);
    expect_read(ADDRESS_STATUS, STATUS_INITIALIZED, OKAY, "STATUS after the queue drained");
    write_register(ADDRESS_ERRORS, 32'hF);
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS cleared");

    // Clearing ENABLE discards a partly filled window
    syndrome = syndrome_of(plan::random_errors(3));
    sequence_number = plan::next_sequence;
    plan::next_sequence = plan::next_sequence + 2'd1;
    for (int number = 0; number < 4; number++) begin
      plan::send_beat(plan::local_patch, sequence_number, number, syndrome[72 * number +: 72], -1, 1'b0);
    end
    wait_beats_sent();
    disable_decoder();
    enable_decoder(1'b0);
    for (int number = 4; number < 8; number++) begin
      plan::send_beat(plan::local_patch, sequence_number, number, syndrome[72 * number +: 72], -1, 1'b0);
    end
    wait_beats_sent();
    wait_cycles(WINDOW_PERIOD);
    expect_read(ADDRESS_ERRORS, 32'h0, OKAY, "ERRORS with half a window captured");
    beat = plan::error_window(1 + plan::random_below(8), 1'b0, 1'b0, window);
    wait_corrections(WINDOW_PERIOD + 500, "window after a discarded one");
    expect_read(ADDRESS_ERRORS, ERROR_INCOMPLETE, OKAY, "ERRORS after the discarded window");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [15:0] final_failures;

    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    plan::seed_randoms(seed, test_name);
    watchdog_cycles = 400000;
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "random":        test_random();
      "workload":      test_workload();
      "early_stop":    test_early_stop();
      "degree16":      test_case_windows("degree16", 8, 1'b0, PLAN_LATENCY_DEGREE16);
      "saturation":    test_case_windows("saturation", 8, 1'b1, PLAN_LATENCY_SATURATION);
      "stall":         test_case_windows("stall", 8, 1'b1, PLAN_LATENCY_STALL);
      "latency_tables": test_latency_tables();
      "axi_map":       test_axi_map();
      "reload":        test_reload();
      "core_reset":    test_core_reset();
      "axi_reset":     test_axi_reset();
      "stream_errors": test_stream_errors();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Every expected beat has left
    wait_cycles(50);
    if (plan::expected_fifo.size() != 0) begin
      fail($sformatf("%0d correction beats never arrived", plan::expected_fifo.size()));
    end

    // FAILURES at the end of every run that queued correction beats
    if (RELEASE_1_1 && plan::expected_windows > 0) begin
      final_failures = plan::failures_expected;
      expect_failures("at the end of the run");
      $display("cycle %0d: %0d of the run's %0d windows did not converge, FAILURES expected %0d", cycle,
               plan::failing_windows, plan::expected_windows, final_failures);
    end
    finish_run();
  end

endmodule
