// ============================================================================
// bpd_ram_256x128.sv  Single-port RAM macro wrapper with registered read and
//                     a clock gate at the macro clock pin (release 1.3)
// ============================================================================

// The macro's clock is gated by the registered chip enable together with the
// datapath gate's enable, so that it sees an edge only in a cycle in which
// it is read or written (design specification, section 14). The read data
// register stays on the datapath clock, as in release 1.2.

module bpd_ram_256x128 (
  input  logic         clk,
  input  logic         datapath_clock,
  input  logic         datapath_enable,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clock;
  logic [127:0] macro_data;

  bpd_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (datapath_enable & enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Register at the macro pins
  always_ff @(posedge datapath_clock) begin
    read_data <= macro_data;
  end

endmodule
