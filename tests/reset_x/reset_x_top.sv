// ============================================================================
// reset_x_top.sv  Control outputs known after every reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_top;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real ClockPeriod   = 1.0;
  localparam int  ResetCycles   = 16;
  localparam int  SettleCycles  = 4;
  localparam int  CheckCycles   = 400;
  localparam int  ReportLimit   = 10;

  // Start "unclocked" holds the clocks at the first reset's assertion and
  // starts them before its release. Bad inputs
  // must fail: "x_input" drives west_syn_valid unknown for one cycle,
  // "no_reset" never asserts the first reset
  string start;
  string bad_input;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        axi_clk;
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
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  masirah_bpd dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every axi_clk rising edge falls on a clk rising edge
  logic clocks_running;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(ClockPeriod / 2.0);
      if (clocks_running) begin
        clk = 1'b1;
        axi_clk = ~axi_clk;
      end
      #(ClockPeriod / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  logic  checking;
  string phase;
  int    checked_cycles;
  int    unknown_count;

  task automatic check_value(input string name, input logic [71:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= ReportLimit) begin
        $display("reset_x: %0t ps, phase %s: %s is unknown (%0h)", $time, phase, name, value);
      end
    end
  endtask

  // Sampled at the falling clk edge, halfway between updates
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_value("s_axi_awready", s_axi_awready);
      check_value("s_axi_wready", s_axi_wready);
      check_value("s_axi_bvalid", s_axi_bvalid);
      check_value("s_axi_bresp", s_axi_bresp);
      check_value("s_axi_arready", s_axi_arready);
      check_value("s_axi_rvalid", s_axi_rvalid);
      check_value("s_axi_rresp", s_axi_rresp);
      check_value("east_syn_valid", east_syn_valid);
      check_value("east_cor_valid", east_cor_valid);
      check_value("scan_out", scan_out);

      // Data only where its valid is high
      if (east_syn_valid === 1'b1) begin
        check_value("east_syn_tag", east_syn_tag);
        check_value("east_syn_data", east_syn_data);
      end
      if (east_cor_valid === 1'b1) begin
        check_value("east_cor_data", east_cor_data);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_value("s_axi_rdata", s_axi_rdata);
      end
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  task automatic wait_axi_cycles(input int count);
    repeat (count) begin
      @(posedge axi_clk);
    end
    @(negedge clk);
  endtask

  // One reset phase: assert, release at a falling clk edge, let both
  // synchronizers release, then count checked cycles
  task automatic reset_phase(input string name, input logic core, input logic axi, inout int failures);
    int unknown_before;
    int checked_before;

    if (clocks_running) begin
      @(negedge clk);
    end
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    if (clocks_running) begin
      wait_axi_cycles(ResetCycles);
    end else begin
      // The synchronizers sample their pins, so a reset is seen only while its
      // clock runs: the clocks start before the release
      #(ResetCycles * 2 * ClockPeriod);
      clocks_running = 1'b1;
      wait_axi_cycles(ResetCycles);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clocks_running = 1'b1;
    phase = name;
    $display("reset_x: %0t ps, phase %s: reset released", $time, name);
    wait_axi_cycles(SettleCycles);

    checking = 1'b1;
    unknown_before = unknown_count;
    checked_before = checked_cycles;
    repeat (CheckCycles) begin
      @(negedge clk);
      if (bad_input == "x_input" && name == "both" && checked_cycles - checked_before == CheckCycles / 4) begin
        west_syn_valid = 1'bx;
        @(negedge clk);
        west_syn_valid = 1'b0;
      end
    end
    $display("reset_x: phase %s: %0d cycles checked, %0d unknown values, ready %b%b%b", name,
             checked_cycles - checked_before, unknown_count - unknown_before,
             s_axi_awready, s_axi_wready, s_axi_arready);
    if (checked_cycles - checked_before < CheckCycles || unknown_count != unknown_before) begin
      failures++;
    end
  endtask

  // Known inputs, idle streams and AXI, scan off
  initial begin
    int failures;

    failures = 0;
    checking = 1'b0;
    checked_cycles = 0;
    unknown_count = 0;
    phase = "start";
    start = "clocked";
    bad_input = "";
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("bad=%s", bad_input));
    clocks_running = (start != "unclocked");

    rst_n = (bad_input == "no_reset");
    axi_rst_n = (bad_input == "no_reset");
    west_syn_valid = 1'b0;
    west_syn_tag = '0;
    west_syn_data = '0;
    west_cor_valid = 1'b0;
    west_cor_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset_x: start %s%s", start, bad_input == "" ? "" : {", bad input ", bad_input});

    // Both resets from time zero; without clocks at first, the clocks start
    // while the first reset is still asserted
    if (bad_input == "no_reset") begin
      reset_phase("both", 1'b0, 1'b0, failures);
    end else begin
      reset_phase("both", 1'b1, 1'b1, failures);
    end
    reset_phase("core", 1'b1, 1'b0, failures);
    reset_phase("axi", 1'b0, 1'b1, failures);

    if (failures == 0 && unknown_count == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
      $error("reset_x: %0d unknown values in %0d checked cycles", unknown_count, checked_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10000 * ClockPeriod);
    $display("RESET_X FAIL");
    $fatal(1, "reset_x: time-out");
  end

endmodule
