// ==========================================================================
// bpd_stream.sv  Stream edge registers and correction insertion
// ==========================================================================

module bpd_stream (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        west_syn_valid,
  input  logic [7:0]  west_syn_tag,
  input  logic [71:0] west_syn_data,
  output logic        east_syn_valid,
  output logic [7:0]  east_syn_tag,
  output logic [71:0] east_syn_data,
  input  logic        west_cor_valid,
  input  logic [39:0] west_cor_data,
  output logic        east_cor_valid,
  output logic [39:0] east_cor_data,
  output logic        capture_valid,
  output logic [7:0]  capture_tag,
  output logic [71:0] capture_data,
  input  logic        result_valid,
  input  logic [39:0] result_data,
  output logic        queue_busy,
  output logic        queue_full_error
);

  logic        syndrome_valid;
  logic [7:0]  syndrome_tag;
  logic [71:0] syndrome_data;
  logic        correction_valid;
  logic [39:0] correction_data;
  logic        head_valid;
  logic [39:0] head_data;
  logic        tail_valid;
  logic [39:0] tail_data;
  logic        insert;

  // West edge registers
  always_ff @(posedge clk) begin
    syndrome_valid <= west_syn_valid;
    syndrome_tag <= west_syn_tag;
    syndrome_data <= west_syn_data;
    correction_valid <= west_cor_valid;
    correction_data <= west_cor_data;
  end

  assign capture_valid = syndrome_valid;
  assign capture_tag = syndrome_tag;
  assign capture_data = syndrome_data;

  // Queue control, a full queue drops the new beat
  assign insert = head_valid & !correction_valid;
  assign queue_full_error = result_valid & tail_valid;
  assign queue_busy = head_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (insert) begin
      head_valid <= tail_valid | result_valid;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid | result_valid;
      tail_valid <= tail_valid | (result_valid & head_valid);
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (insert | !head_valid) begin
      head_data <= tail_valid ? tail_data : result_data;
    end
    if (!tail_valid) begin
      tail_data <= result_data;
    end
  end

  // East edge registers
  always_ff @(posedge clk) begin
    east_syn_valid <= syndrome_valid;
    east_syn_tag <= syndrome_tag;
    east_syn_data <= syndrome_data;
    east_cor_valid <= correction_valid | insert;
    east_cor_data <= insert ? head_data : correction_data;
  end

endmodule
