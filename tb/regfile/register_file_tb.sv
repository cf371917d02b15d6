// ============================================================================
// register_file_tb.sv  WINDOWS and FAILURES test of the AXI slave
// ============================================================================

`timescale 1ns/1ps

module register_file_tb;

  import bpd_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_WINDOWS  = 16'h001C;
  localparam logic [15:0] ADDRESS_FAILURES = 16'h0028;

  localparam logic [1:0]  OKAY = 2'd0;

  // Limits
  localparam int AXI_TIMEOUT     = 100;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MOST_ERRORS     = 20;

  // Failing beats driven past 0xFFFE, so that the count passes its limit
  localparam int PAST_LIMIT      = 65735;

  // Beat driver modes
  localparam int MODE_NONE       = 0;
  localparam int MODE_RANDOM     = 1;
  localparam int MODE_FILL       = 2;

  // Fill stops
  localparam int STOP_WINDOWS    = 0;
  localparam int STOP_FAILURES   = 1;
  localparam int STOP_COUNT      = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_reset_n;
  logic         axi_reset_n;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         cfg_enable;
  logic         cfg_early_stop;
  logic [2:0]   cfg_patch;
  logic [17:0]  cfg_damping;
  logic [17:0]  cfg_state_factor;

  logic         error_queue_full;
  logic         result_valid;
  logic [39:0]  result_data;

  logic         mem_request;
  logic         mem_write;
  logic [15:0]  mem_address;
  logic [255:0] mem_wdata;

  bpd_axi_slave dut (
    .axi_clk            (axi_clk),
    .axi_reset_n        (axi_reset_n),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .test_enable        (1'b0),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_patch          (cfg_patch),
    .cfg_damping        (cfg_damping),
    .cfg_state_factor   (cfg_state_factor),
    .status_busy        (1'b0),
    .status_initialized (1'b0),
    .status_queue       (1'b0),
    .error_incomplete   (1'b0),
    .error_duplicate    (1'b0),
    .error_overrun      (1'b0),
    .error_queue_full   (error_queue_full),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_address        (mem_address),
    .mem_wdata          (mem_wdata),
    .mem_done           (1'b0),
    .mem_rdata          (32'h0)
  );

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  // Every axi_clk rising edge falls on a clk rising edge. Both clocks start
  // at 0 with no edge at time zero
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  initial begin
    core_reset_n = 1'b0;
    axi_reset_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    error_queue_full = 1'b0;
    result_valid = 1'b0;
    result_data = '0;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int cycle = 0;
  int error_count = 0;

  task automatic finish_test();
    if (error_count > 0) begin
      $display("register_file: %0d errors", error_count);
      $display("REGISTER FILE FAIL");
      $fatal(1, "register_file: %0d errors", error_count);
    end
    else begin
      $display("register_file: all checks passed at cycle %0d", cycle);
      $display("REGISTER FILE PASS");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    error_count = error_count + 1;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  always @(negedge clk) begin
    if (error_count >= MOST_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_test();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_test();
    end
  end

  // ==========================================================================
  // Reference counters
  // ==========================================================================

  logic [15:0] expected_windows = 16'd0;
  logic [15:0] expected_failures = 16'd0;
  bit          checking = 1'b0;
  string       edge_text = "";

  // The access in flight, and what the cycle that carried it out gave
  bit          access_open = 1'b0;
  bit          access_write = 1'b0;
  logic [15:0] access_address = 16'h0;
  bit          access_done = 1'b0;
  int          access_issue_cycle = 0;
  int          access_done_cycle = 0;
  bit          access_beat_counted = 1'b0;
  logic [31:0] access_reply = 32'h0;

  // Run figures
  int          queued_beats = 0;
  int          failing_beats = 0;
  int          dropped_beats = 0;
  int          held_beats = 0;
  int          windows_wraps = 0;
  int          failures_wraps = 0;
  int          failures_reads = 0;
  int          same_cycle_reads = 0;
  int          cut_reads = 0;
  int          cut_reads_done = 0;
  int          cycles_checked = 0;

  // The slave carries out a register access in the cycle in which its finish
  // is 1, and the reply takes the values before that edge
  always @(posedge clk) begin : reference_model
    bit queued;
    bit failing;
    bit failures_read;

    cycle = cycle + 1;
    queued = (result_valid === 1'b1) && (error_queue_full === 1'b0);
    failing = queued && (result_data[5] === 1'b0);
    failures_read = 1'b0;

    if (core_reset_n !== 1'b1) begin
      expected_windows = 16'd0;
      expected_failures = 16'd0;
      edge_text = "rst_n asserted";
    end
    else begin
      if (dut.finish === 1'b1) begin
        if (!access_open || access_done) begin
          fail("the slave carried out an access that was not issued");
        end
        access_done = 1'b1;
        access_done_cycle = cycle;
        access_beat_counted = failing;
        case (access_address)
          ADDRESS_ID:       access_reply = REGISTER_ID;
          ADDRESS_WINDOWS:  access_reply = {16'd0, expected_windows};
          ADDRESS_FAILURES: access_reply = {16'd0, expected_failures};
          default:          access_reply = 32'hx;
        endcase
        failures_read = !access_write && (access_address == ADDRESS_FAILURES);
        if (failures_read) begin
          failures_reads = failures_reads + 1;
          same_cycle_reads = same_cycle_reads + int'(failing);
        end
      end

      // Figures of the stimulus
      queued_beats = queued_beats + int'(queued);
      failing_beats = failing_beats + int'(failing);
      dropped_beats = dropped_beats + int'(result_valid === 1'b1 && error_queue_full === 1'b1);
      held_beats = held_beats + int'(failing && !failures_read && expected_failures == 16'hFFFF && RELEASE_1_2);
      windows_wraps = windows_wraps + int'(queued && expected_windows == 16'hFFFF);
      failures_wraps = failures_wraps + int'(failing && !failures_read && expected_failures == 16'hFFFF
                                             && !RELEASE_1_2);

      expected_failures = failures_next(expected_failures, queued, result_data, failures_read);
      expected_windows = expected_windows + 16'(queued);

      // What the edge did, for the reports of the check below
      if (failing) begin
        edge_text = "a failing beat";
      end
      else if (queued) begin
        edge_text = "a converged beat";
      end
      else if (result_valid === 1'b1) begin
        edge_text = "a beat dropped for a full queue";
      end
      else begin
        edge_text = "no beat";
      end
      if (failures_read) begin
        edge_text = {"a FAILURES read with ", edge_text};
      end
    end
  end

  // Both counters against the reference in every cycle, halfway to the
  // next edge. A difference is reported once, and the reference then takes
  // the slave's values, so that each later report is a new difference
  always @(negedge clk) begin : counter_check
    if (checking) begin
      cycles_checked = cycles_checked + 1;
      if (dut.windows !== expected_windows || dut.failures !== expected_failures) begin
        fail($sformatf("after %s, FAILURES is %04h and WINDOWS %04h, the reference gives %04h and %04h",
                       edge_text, dut.failures, dut.windows, expected_failures, expected_windows));
        expected_windows = dut.windows;
        expected_failures = dut.failures;
      end
    end
  end

  // ==========================================================================
  // Beat driver
  // ==========================================================================

  int          beat_mode = MODE_NONE;
  int          fill_stop = STOP_COUNT;
  int          fill_target = 0;
  int          fill_index = 0;
  int          fill_failing = 0;
  int          planned_beat_cycle = -1;
  logic [31:0] random_state = 32'h2545_F491;

  // Own generator, so that both simulators draw the same sequence
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Inputs change at each falling clk edge, for the next rising one
  always @(negedge clk) begin : beat_driver
    logic [31:0] draw;
    int          position;
    bit          valid;
    bit          failing;
    bit          full;

    valid = 1'b0;
    failing = 1'b0;
    full = 1'b0;
    draw = next_random();

    if (planned_beat_cycle == cycle + 1) begin
      valid = 1'b1;
      failing = 1'b1;
    end
    else if (beat_mode == MODE_RANDOM) begin
      valid = (draw % 100) < 70;
      failing = ((draw >> 8) % 100) < 60;
      full = ((draw >> 16) % 100) < 10;
    end
    else if (beat_mode == MODE_FILL) begin
      // Stop before the beat that would pass the target
      if ((fill_stop == STOP_WINDOWS && expected_windows == 16'(fill_target))
          || (fill_stop == STOP_FAILURES && expected_failures == 16'(fill_target))
          || (fill_stop == STOP_COUNT && fill_failing == fill_target)) begin
        beat_mode = MODE_NONE;
      end
      else begin
        // In every 64 cycles one idle, one dropped for a full queue, four converged
        position = fill_index % 64;
        fill_index = fill_index + 1;
        valid = position != 63;
        full = position == 31;
        failing = position % 16 != 7;
        fill_failing = fill_failing + int'(valid && failing && !full);
      end
    end

    result_valid <= valid;
    error_queue_full <= full;
    result_data <= {8'(draw >> 24), draw[31:6], !failing, draw[4:0]};
  end

  // Drives beats until the target is reached, and waits for the last to be counted
  task automatic fill(int stop, int target);
    fill_stop = stop;
    fill_target = target;
    fill_index = 0;
    fill_failing = 0;
    beat_mode = MODE_FILL;
    wait (beat_mode == MODE_NONE);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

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

  function automatic void open_access(bit write, logic [15:0] address);
    access_open = 1'b1;
    access_write = write;
    access_address = address;
    access_done = 1'b0;
    access_issue_cycle = cycle;
  endfunction

  // Cycles from the drive point of a read to the cycle that carries it out
  int read_latency = -1;

  // The reply must equal the reference's value in the cycle that carried out
  // the read. The first read measures the latency that places a planned beat
  task automatic read_access(input logic [15:0] address, input string what, output logic [31:0] data,
                             input bit with_beat = 1'b0, input int beat_offset = 0);
    int waited;

    wait_drive_point();
    open_access(1'b0, address);
    if (with_beat) begin
      planned_beat_cycle = cycle + read_latency + beat_offset;
    end
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      wait_sample_point();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: read of %04h never accepted", what, address));
        finish_test();
      end
    end while (s_axi_arready !== 1'b1);
    wait_drive_point();
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      wait_sample_point();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: read of %04h never answered", what, address));
        finish_test();
      end
    end
    data = s_axi_rdata;
    access_open = 1'b0;
    planned_beat_cycle = -1;
    wait_drive_point();

    if (!access_done) begin
      fail($sformatf("%s: read of %04h answered without being carried out", what, address));
    end
    else if (s_axi_rresp !== OKAY || data !== access_reply) begin
      fail($sformatf("%s: read of %04h answered %b/%08h, the reference gives %b/%08h in cycle %0d", what,
                     address, s_axi_rresp, data, OKAY, access_reply, access_done_cycle));
    end
    if (read_latency < 0) begin
      read_latency = access_done_cycle - access_issue_cycle;
      $display("register_file: a read is carried out %0d cycles after its drive point", read_latency);
    end
    if (with_beat && beat_offset == 0 && !access_beat_counted) begin
      fail($sformatf("%s: no failing beat was counted in the cycle that carried out the read", what));
    end
  endtask

  task automatic write_access(input logic [15:0] address, input logic [31:0] value, input string what);
    int waited;

    wait_drive_point();
    open_access(1'b1, address);
    s_axi_awaddr <= address;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      wait_sample_point();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: write of %04h never accepted", what, address));
        finish_test();
      end
    end while (s_axi_awready !== 1'b1);
    wait_drive_point();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      wait_sample_point();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: write of %04h never answered", what, address));
        finish_test();
      end
    end
    access_open = 1'b0;
    if (s_axi_bresp !== OKAY) begin
      fail($sformatf("%s: write of %04h answered %b", what, address, s_axi_bresp));
    end
    wait_drive_point();
  endtask

  // A read against the reference and a stated value
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what,
                             input bit with_beat = 1'b0);
    logic [31:0] data;
    read_access(address, what, data, with_beat, 0);
    $display("register_file: %s: %04h reads %08h", what, address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read of %04h returned %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic read_both(input string what);
    logic [31:0] data;
    read_access(ADDRESS_WINDOWS, {what, ", WINDOWS"}, data);
    $display("register_file: %s: WINDOWS %04h", what, data[15:0]);
    read_access(ADDRESS_FAILURES, {what, ", FAILURES"}, data);
    $display("register_file: %s: FAILURES %04h", what, data[15:0]);
  endtask

  // Resets of one domain alone, released at a falling clk edge
  task automatic core_reset_pulse(int cycles);
    wait_drive_point();
    core_reset_n <= 1'b0;
    wait_cycles(cycles);
    core_reset_n <= 1'b1;
    wait_cycles(4);
  endtask

  task automatic axi_reset_pulse(int cycles);
    wait_drive_point();
    axi_reset_n <= 1'b0;
    wait_cycles(cycles);
    wait_drive_point();
    axi_reset_n <= 1'b1;
    wait_cycles(4);
  endtask

  // A FAILURES read cut by axi_rst_n. It clears the count only where the
  // slave carried it out before the reset
  task automatic cut_read(int offset);
    wait_drive_point();
    open_access(1'b0, ADDRESS_FAILURES);
    s_axi_araddr <= ADDRESS_FAILURES;
    s_axi_arvalid <= 1'b1;
    wait_cycles(offset);
    axi_reset_n <= 1'b0;
    s_axi_arvalid <= 1'b0;
    wait_cycles(6);
    wait_drive_point();
    axi_reset_n <= 1'b1;
    cut_reads = cut_reads + 1;
    cut_reads_done = cut_reads_done + int'(access_done);
    access_open = 1'b0;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin : test_sequence
    logic [31:0] data;
    logic [31:0] first_read;
    int          choice;

    $display("register_file: expectation of release %s", RELEASE_1_2 ? "1.2" : RELEASE_1_1 ? "1.1" : "1.0");
    if (!RELEASE_1_1) begin
      fail("release 1.0 has no FAILURES register; define BPD_RELEASE_1_1 or BPD_RELEASE_1_2");
      finish_test();
    end

    // Both resets
    wait_cycles(10);
    core_reset_n <= 1'b1;
    wait_drive_point();
    axi_reset_n <= 1'b1;
    wait_cycles(4);
    checking = 1'b1;

    // Reset values; the first read also measures the read latency
    expect_read(ADDRESS_FAILURES, 32'h0, "FAILURES reset value");
    expect_read(ADDRESS_ID, REGISTER_ID, "ID");
    expect_read(ADDRESS_WINDOWS, 32'h0, "WINDOWS reset value");
    write_access(ADDRESS_FAILURES, 32'hFFFF_FFFF, "FAILURES write");
    expect_read(ADDRESS_FAILURES, 32'h0, "FAILURES after a write");

    // A failing beat two cycles before to two after the cycle of a read
    for (int offset = -2; offset <= 2; offset++) begin
      read_access(ADDRESS_FAILURES, $sformatf("read with a beat %0d cycles from it", offset), first_read, 1'b1,
                  offset);
      read_access(ADDRESS_FAILURES, $sformatf("read after a read with a beat %0d cycles from it", offset), data);
      $display("register_file: beat %0d cycles from a read of FAILURES: it read %04h, the next read %04h", offset,
               first_read[15:0], data[15:0]);
      if (offset == 0 && data !== (RELEASE_1_2 ? 32'h1 : first_read + 32'h1)) begin
        fail($sformatf("the read after a FAILURES read with a beat in its cycle returned %08h, expected %08h (%s)",
                       data, RELEASE_1_2 ? 32'h1 : first_read + 32'h1,
                       RELEASE_1_2 ? "the read clears the count and keeps that beat" : "no read clears the count"));
      end
    end

    // Random beats, dropped beats and back-to-back accesses
    beat_mode = MODE_RANDOM;
    for (int access = 0; access < 400; access++) begin
      choice = int'(next_random() % 10);
      if (choice < 5) begin
        read_access(ADDRESS_FAILURES, "FAILURES among random beats", data);
      end
      else if (choice < 8) begin
        read_access(ADDRESS_WINDOWS, "WINDOWS among random beats", data);
      end
      else if (choice < 9) begin
        read_access(ADDRESS_ID, "ID among random beats", data);
      end
      else begin
        write_access(ADDRESS_FAILURES, next_random(), "FAILURES write among random beats");
      end
    end
    beat_mode = MODE_NONE;
    wait_cycles(4);
    read_both("after random beats");

    // WINDOWS to its wrap
    fill(STOP_WINDOWS, 16'hFFFD);
    expect_read(ADDRESS_WINDOWS, 32'hFFFD, "before the WINDOWS wrap");
    read_both("before the WINDOWS wrap");
    fill(STOP_WINDOWS, 3);
    expect_read(ADDRESS_WINDOWS, 32'h3, "after the WINDOWS wrap");
    read_both("after the WINDOWS wrap");

    // FAILURES to its limit: 0xFFFE, then PAST_LIMIT failing beats with no read
    fill(STOP_FAILURES, 16'hFFFE);
    read_access(ADDRESS_WINDOWS, "before the FAILURES limit, WINDOWS", data);
    expect_read(ADDRESS_FAILURES, 32'hFFFE, "before the FAILURES limit");
    fill(STOP_COUNT, PAST_LIMIT);
    read_access(ADDRESS_WINDOWS, "after the FAILURES limit, WINDOWS", data);
    if (RELEASE_1_2) begin
      expect_read(ADDRESS_FAILURES, 32'hFFFF, "after the FAILURES limit, held, read with a beat", 1'b1);
      expect_read(ADDRESS_FAILURES, 32'h1, "after the clearing read of a held FAILURES");
    end
    else begin
      first_read = {16'd0, 16'(32'hFFFE + PAST_LIMIT)};
      expect_read(ADDRESS_FAILURES, first_read, "after the FAILURES limit, wrapped, read with a beat", 1'b1);
      expect_read(ADDRESS_FAILURES, first_read + 32'h1, "after a read of FAILURES, not cleared");
    end

    // Reads cut by axi_rst_n before and after the slave carries them out
    beat_mode = MODE_RANDOM;
    for (int offset = 0; offset <= 6; offset++) begin
      cut_read(offset);
      read_access(ADDRESS_FAILURES, $sformatf("read after a read cut %0d cycles after its drive point", offset),
                  data);
    end
    beat_mode = MODE_NONE;
    wait_cycles(4);

    // axi_rst_n leaves both counters, rst_n clears both
    fill(STOP_COUNT, 5);
    axi_reset_pulse(6);
    read_both("after axi_rst_n alone");
    fill(STOP_COUNT, 7);
    core_reset_pulse(6);
    expect_read(ADDRESS_WINDOWS, 32'h0, "after rst_n alone");
    expect_read(ADDRESS_FAILURES, 32'h0, "after rst_n alone");

    // The stimulus must have reached what the test claims
    $display("register_file: %0d cycles checked, %0d beats queued, %0d with CONVERGED 0, %0d dropped for a full queue",
             cycles_checked, queued_beats, failing_beats, dropped_beats);
    $display("register_file: %0d reads of FAILURES, %0d of them in the cycle of a counted failing beat",
             failures_reads, same_cycle_reads);
    $display("register_file: WINDOWS wrapped %0d times; FAILURES wrapped %0d times, held %0d beats at FFFF",
             windows_wraps, failures_wraps, held_beats);
    $display("register_file: %0d of %0d reads cut by axi_rst_n were carried out", cut_reads_done, cut_reads);
    if (failing_beats <= 65536 || queued_beats <= 65536) begin
      fail("fewer than 65,537 queued beats or failing beats were driven");
    end
    if (same_cycle_reads < 2 || windows_wraps < 1 || cut_reads_done == 0 || cut_reads_done == cut_reads) begin
      fail("the stimulus missed a read in the cycle of a counted beat, the WINDOWS wrap, or a cut read");
    end
    if (RELEASE_1_2 && held_beats < 100) begin
      fail($sformatf("only %0d failing beats found FAILURES at FFFF, the test needs 100", held_beats));
    end
    if (!RELEASE_1_2 && failures_wraps < 1) begin
      fail("FAILURES never wrapped");
    end
    finish_test();
  end

endmodule
