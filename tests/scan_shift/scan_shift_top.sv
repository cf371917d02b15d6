// ============================================================================
// scan_shift_top.sv  Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  Chains      = 8;
  localparam real ShiftPeriod = 5.0;
  localparam int  Margin      = 256;
  localparam int  ReportLimit = 5;

  // Length and inversions of each chain, +length_N=L +inversions_N=I
  int length [Chains];
  int inversions [Chains];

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
  // Shift clock
  // ==========================================================================

  // Both clocks run at the shift period, in phase
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(ShiftPeriod / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(ShiftPeriod / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One 32-bit xorshift sequence a chain, each from its own seed
  logic pattern [Chains][$];
  logic observed [Chains][$];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Lag and polarity that explain every observed bit, for the report
  function automatic string measure(input int chain, input int cycles);
    for (int lag = 1; lag <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = lag; cycle <= cycles && fits; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - lag] ^ polarity[0])) begin
            fits = 1'b0;
          end
        end
        if (fits && cycles - lag >= Margin / 2) begin
          return $sformatf("behaves as %0d flip-flops, %s", lag, polarity ? "inverting" : "not inverting");
        end
      end
    end
    return "fits no length";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int longest;
    int cycles;
    int failures;
    logic [31:0] state [Chains];

    // Chains
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain]) ||
          length[chain] < 1) begin
        $display("scan_shift: no length or inversions for chain %0d", chain);
        failures++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + Margin;

    // Shift mode
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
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
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Bit n goes in before rising edge n and leaves a chain of length L
    // before rising edge n + L. Inputs change and outputs are sampled at
    // the falling edge.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][31]);
        scan_in[chain] = state[chain][31];
      end
    end

    // Every bit that left a chain, against the bit that went in
    for (int chain = 0; chain < Chains; chain++) begin
      int compared;
      int mismatches;
      logic polarity;

      compared = 0;
      mismatches = 0;
      polarity = inversions[chain][0];
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain]] ^ polarity;
        compared++;
        if (observed[chain][cycle] !== expected) begin
          mismatches++;
          if (mismatches <= ReportLimit) begin
            $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle,
                     observed[chain][cycle], expected);
          end
        end
      end
      $display("scan_shift: chain %0d, %0d flip-flops, %s, %0d bits compared, %0d mismatches", chain,
               length[chain], polarity ? "inverting" : "not inverting", compared, mismatches);
      if (mismatches > 0) begin
        $display("scan_shift: chain %0d %s", chain, measure(chain, cycles));
      end
      if (mismatches > 0 || compared < Margin) begin
        failures++;
      end
    end

    $display("scan_shift: %0d-bit patterns, %0d shifts at %0.1f ns", cycles, cycles, ShiftPeriod);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
      $error("scan_shift: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
