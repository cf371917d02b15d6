// ==========================================================================
// bpd_reset_sync.sv  Reset synchronizer with test bypass
// ==========================================================================

module bpd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // The pin may fall at any time, so both edges of the reset are sampled.
  // The synchronized reset then asserts and releases only at a clock edge,
  // and the other domain can read it as a plain synchronous path.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Scan controls the reset pin directly. The pin passes only through this
  // gate with test_mode, a kept net, so that test_mode at 0 holds the bypass
  // at 0 in the netlist as well and the pin reaches no logic but the first
  // stage; without the keep, synthesis merges the bypass into the logic that
  // reads the reset, where test_mode at 0 no longer cuts the pin's paths
  (* keep *) logic test_reset_n;

  assign test_reset_n = test_mode & reset_in_n;
  assign reset_out_n  = test_reset_n | (!test_mode & second_stage);

endmodule
