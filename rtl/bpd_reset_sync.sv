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

  // Scan controls the reset pin directly
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
