// ============================================================================
// bpd_regfile_128x64.sv  Regfile macro wrapper with registered read data and
//                        a clock gate per macro clock pin (release 1.3)
// ============================================================================

// Release 1.3 gives each macro clock pin a gate of its own, fed from the
// free-running clock and enabled by the registered port enable together with
// the datapath gate's enable, so that the macro sees an edge only in a cycle
// in which it reads or writes (design specification, section 14). The kit's
// views charge an idle edge as much as an access. The read data register
// stays on the datapath clock, as in release 1.2.

module bpd_regfile_128x64 (
  input  logic        clk,
  input  logic        datapath_clock,
  input  logic        datapath_enable,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_clock;
  logic        write_clock;
  logic [63:0] macro_data;

  bpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (datapath_enable & read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  bpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (datapath_enable & write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  // Whole words only, so the write mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // Register at the macro pins
  always_ff @(posedge datapath_clock) begin
    read_data <= macro_data;
  end

endmodule
