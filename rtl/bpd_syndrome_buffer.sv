// ==========================================================================
// bpd_syndrome_buffer.sv  Double syndrome buffer and capture rules
// ==========================================================================

module bpd_syndrome_buffer (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         test_enable,
  input  logic         capture_valid,
  input  logic [7:0]   capture_tag,
  input  logic [71:0]  capture_data,
  input  logic         enable,
  input  logic [2:0]   patch,
  output logic         window_ready,
  input  logic         window_start,
  input  logic         window_done,
  output logic [575:0] syndrome,
  output logic [1:0]   decode_sequence,
  output logic         busy,
  output logic         error_incomplete,
  output logic         error_duplicate,
  output logic         error_overrun
);

  logic [1:0]   full;
  logic         decoding;
  logic         decode_select;
  logic [7:0]   received;
  logic [575:0] window_0;
  logic [575:0] window_1;
  logic [1:0]   sequence_0;
  logic [1:0]   sequence_1;
  logic [1:0]   fill_sequence;
  logic         fill_select;
  logic [7:0]   beat;
  logic [7:0]   kept;
  logic         match;
  logic         overrun;
  logic         store;
  logic         restart;
  logic         complete;
  logic [1:0]   release_buffer;
  logic [1:0]   keep_buffer;
  logic [1:0]   write_buffer;
  logic         buffer_clock_0;
  logic         buffer_clock_1;

  // Beat selection
  assign match = capture_valid & enable & core_reset_n & (capture_tag[7:5] == patch);
  assign overrun = full[0] & full[1];
  assign store = match & !overrun;

  // Windows are decoded in the order they complete, so the buffer to fill
  // follows from the decode pointer and the number of full buffers.
  assign fill_select = decode_select ^ full[0] ^ full[1];
  assign fill_sequence = fill_select ? sequence_1 : sequence_0;
  assign beat = 8'b1 << capture_tag[2:0];

  // Capture rules
  assign restart = |received & (fill_sequence != capture_tag[4:3]);
  assign kept = restart ? 8'b0 : received;
  assign complete = store & &(kept | beat);
  assign error_overrun = match & overrun;
  assign error_incomplete = store & restart;
  assign error_duplicate = store & |(kept & beat);

  // Buffer state
  assign release_buffer[0] = window_done & !decode_select;
  assign release_buffer[1] = window_done & decode_select;

  // A start registered from the previous cycle's window_ready keeps its
  // window, even when ENABLE has just been cleared
  assign keep_buffer[0] = enable | ((decoding | window_start) & !decode_select);
  assign keep_buffer[1] = enable | ((decoding | window_start) & decode_select);

  assign write_buffer[0] = store & !fill_select;
  assign write_buffer[1] = store & fill_select;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      full <= 2'b00;
      decoding <= 1'b0;
      decode_select <= 1'b0;
      received <= 8'b0;
    end else begin
      full <= (full & ~release_buffer & keep_buffer) | (write_buffer & {2{complete}});
      decoding <= (decoding | window_start) & !window_done;
      decode_select <= decode_select ^ window_done;
      if (!enable | complete) begin
        received <= 8'b0;
      end else if (store) begin
        received <= kept | beat;
      end
    end
  end

  // Buffer 0
  bpd_clock_gate u_buffer_gate_0 (
    .clk         (clk),
    .enable      (write_buffer[0]),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock_0)
  );

  always_ff @(posedge buffer_clock_0) begin
    sequence_0 <= capture_tag[4:3];
    for (int index = 0; index < 8; index++) begin
      if (beat[index]) begin
        window_0[72*index +: 72] <= capture_data;
      end
    end
  end

  // Buffer 1
  bpd_clock_gate u_buffer_gate_1 (
    .clk         (clk),
    .enable      (write_buffer[1]),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock_1)
  );

  always_ff @(posedge buffer_clock_1) begin
    sequence_1 <= capture_tag[4:3];
    for (int index = 0; index < 8; index++) begin
      if (beat[index]) begin
        window_1[72*index +: 72] <= capture_data;
      end
    end
  end

  // Decoder side
  assign window_ready = enable & !decoding & (decode_select ? full[1] : full[0]);
  assign syndrome = decode_select ? window_1 : window_0;
  assign decode_sequence = decode_select ? sequence_1 : sequence_0;
  assign busy = |full;

endmodule
