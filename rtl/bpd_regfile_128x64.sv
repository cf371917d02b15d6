// ============================================================================
// bpd_regfile_128x64.sv  Regfile macro wrapper with registered read data
// ============================================================================

module bpd_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Whole words only, so the write mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // Register at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
