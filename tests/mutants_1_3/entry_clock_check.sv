// ============================================================================
// entry_clock_check.sv  Datapath and edge-store entry clock edges
// ============================================================================

`timescale 1ns/1ps

module entry_clock_check (
  input logic        clk,
  input logic        core_reset_n,
  input logic        scan_en,
  input logic        datapath_enable,
  input logic        datapath_clock,
  input logic        fold_valid,
  input logic [3:0]  store_write_address,
  input logic [15:0] entry_clock
);

  // Datapath gate, open during the core reset
  logic datapath_open;

  assign datapath_open = datapath_enable | !core_reset_n;

  clock_gate_check u_datapath (
    .clk       (clk),
    .open      (datapath_open | scan_en),
    .gated_clk (datapath_clock)
  );

  // Entry i loads in the datapath cycles that fold into it
  for (genvar entry = 0; entry < 16; entry++) begin : entry_check
    clock_gate_check u_entry (
      .clk       (clk),
      .open      ((datapath_open & fold_valid & (store_write_address == 4'(entry))) | scan_en),
      .gated_clk (entry_clock[entry])
    );
  end

endmodule
