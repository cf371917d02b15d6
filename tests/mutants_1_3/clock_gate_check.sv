// ============================================================================
// clock_gate_check.sv  Gated clock edges against the gate's enable
// ============================================================================

`timescale 1ns/1ps

module clock_gate_check (
  input logic clk,
  input logic open,
  input logic gated_clk
);

  localparam int ReportLimit = 5;

  int unsigned cycles;
  int unsigned open_cycles;
  int unsigned closed_cycles;
  int unsigned unknown_cycles;
  int unsigned edges;
  int unsigned errors;
  int unsigned rises;
  logic        expected;
  logic        sampled;

  initial begin
    cycles = 0;
    open_cycles = 0;
    closed_cycles = 0;
    unknown_cycles = 0;
    edges = 0;
    errors = 0;
    rises = 0;
    expected = 1'b0;
    sampled = 1'b0;
  end

  always @(posedge gated_clk) begin
    rises = rises + 1;
    edges = edges + 1;
  end

  // The enable is taken at the rising edge of clk, where the gate's latch
  // closes on it, and the edges of the gated clock are counted up to the
  // next falling edge. The gated clock must rise exactly once when the
  // enable was 1, and never when it was 0
  always @(posedge clk) begin
    expected = open;
    sampled = 1'b1;
  end

  always @(negedge clk) begin
    if (sampled && !$isunknown(expected)) begin
      cycles = cycles + 1;
      if (expected) begin
        open_cycles = open_cycles + 1;
      end else begin
        closed_cycles = closed_cycles + 1;
      end
      if (rises != (expected ? 1 : 0)) begin
        errors = errors + 1;
        if (errors <= ReportLimit) begin
          $error("GATE CHECK %m: %0d edges of the gated clock in the high phase before %0.1f ns, enable was %b",
                 rises, $realtime, expected);
        end
      end
    end else if (sampled) begin
      unknown_cycles = unknown_cycles + 1;
    end
    rises = 0;
    sampled = 1'b0;
  end

  final begin
    $display("gate_check: %m cycles %0d open %0d closed %0d unknown %0d edges %0d errors %0d",
             cycles, open_cycles, closed_cycles, unknown_cycles, edges, errors);
  end

endmodule
