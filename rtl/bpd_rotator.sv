// ============================================================================
// bpd_rotator.sv  Two-stage 32-element barrel rotator
// ============================================================================

module bpd_rotator (
  input  logic         clk,
  input  logic [255:0] data_in,
  input  logic [4:0]   amount,
  output logic [255:0] data_out
);

  logic [4:0]   coarse_source;
  logic [255:0] coarse;
  logic [255:0] coarse_data;
  logic [1:0]   fine_amount;
  logic [4:0]   fine_source;
  logic [255:0] fine;

  // Element t of the output is element (t + amount) mod 32 of the input

  // Stage 1, steps of four elements
  always_comb begin
    for (int element = 0; element < 32; element++) begin
      coarse_source = 5'(element) + {amount[4:2], 2'b00};
      coarse[8*element +: 8] = data_in[8*coarse_source +: 8];
    end
  end

  always_ff @(posedge clk) begin
    coarse_data <= coarse;
    fine_amount <= amount[1:0];
  end

  // Stage 2, single elements
  always_comb begin
    for (int element = 0; element < 32; element++) begin
      fine_source = 5'(element) + 5'(fine_amount);
      fine[8*element +: 8] = coarse_data[8*fine_source +: 8];
    end
  end

  always_ff @(posedge clk) begin
    data_out <= fine;
  end

endmodule
