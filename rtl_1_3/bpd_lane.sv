// ============================================================================
// bpd_lane.sv  Check-node lane with edge store and output pipeline
//              (release 1.3: an entry clock per edge-store entry)
// ============================================================================

module bpd_lane (
  input  logic       clk,
  input  logic [7:0] posterior,
  input  logic [5:0] message,
  input  logic       message_zero,
  input  logic       fold_valid,
  input  logic       fold_first,
  input  logic       fold_last,
  input  logic [3:0] fold_index,
  input  logic       fold_syndrome,
  input  logic [15:0] entry_clock,
  input  logic [3:0] weight,
  input  logic [3:0] store_read_address,
  input  logic       output_step,
  input  logic [2:0] damping,
  output logic [7:0] posterior_out,
  output logic [5:0] message_out
);

  // --------------------------------------------------------------------------
  // Q stage
  // --------------------------------------------------------------------------

  logic        [5:0]  message_data;
  logic signed [5:0]  old_message;
  logic signed [8:0]  difference;
  logic signed [7:0]  q_value;
  logic signed [7:0]  edge_q;
  logic signed [5:0]  edge_message;

  // R_old is 0 in iteration 0, taken at the message register
  always_ff @(posedge clk) begin
    message_data <= message_zero ? 6'd0 : message;
  end

  assign old_message = signed'(message_data);
  assign difference = signed'({posterior[7], posterior}) - 9'(old_message);

  // sat8, symmetric
  always_comb begin
    if (difference > 9'sd127) begin
      q_value = 8'sd127;
    end else if (difference < -9'sd127) begin
      q_value = -8'sd127;
    end else begin
      q_value = difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    edge_q <= q_value;
    edge_message <= old_message;
  end

  // --------------------------------------------------------------------------
  // Fold
  // --------------------------------------------------------------------------

  logic [6:0]  magnitude;
  logic        negative;
  logic [6:0]  min1;
  logic [6:0]  min2;
  logic [3:0]  min1_index;
  logic        min1_first;
  logic        parity;
  logic [6:0]  next_min1;
  logic [6:0]  next_min2;
  logic [3:0]  next_min1_index;
  logic        next_min1_first;
  logic        next_parity;
  logic [6:0]  hold_min1;
  logic [6:0]  hold_min2;
  logic [3:0]  min1_countdown;
  logic        min1_here;
  logic        hold_parity;

  // |Q| fits 7 bits because Q is symmetric
  assign negative = edge_q[7];
  assign magnitude = negative ? 7'(-edge_q) : edge_q[6:0];

  // A new magnitude takes min1 only if strictly smaller, so the earliest edge
  // keeps min1 on a tie
  always_comb begin
    if (fold_first) begin
      next_min1 = magnitude;
      next_min2 = 7'd127;
      next_min1_index = fold_index;
      next_min1_first = 1'b1;
      next_parity = negative ^ fold_syndrome;
    end else begin
      next_parity = parity ^ negative;
      if (magnitude < min1) begin
        next_min1 = magnitude;
        next_min2 = min1;
        next_min1_index = fold_index;
        next_min1_first = 1'b0;
      end else begin
        next_min1 = min1;
        next_min1_index = min1_index;
        next_min1_first = min1_first;
        if (magnitude < min2) begin
          next_min2 = magnitude;
        end else begin
          next_min2 = min2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      min1 <= next_min1;
      min2 <= next_min2;
      min1_index <= next_min1_index;
      min1_first <= next_min1_first;
      parity <= next_parity;
    end
    if (fold_valid & fold_last) begin
      hold_min1 <= next_min1;
      hold_min2 <= next_min2;
      hold_parity <= next_parity;
    end
  end

  // Outputs follow the hold load in edge order, with gaps, so the edge that
  // holds min1 is the one at which this count, stepped by each output,
  // reaches zero. The first edge of a slice has index 0.
  always_ff @(posedge clk) begin
    if (fold_valid & fold_last) begin
      min1_countdown <= next_min1_index;
      min1_here <= next_min1_first;
    end else if (output_step) begin
      min1_countdown <= min1_countdown - 4'd1;
      min1_here <= min1_countdown == 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Edge store, Q and R_old
  // --------------------------------------------------------------------------

  // Entry i loads on every edge of its own clock, which a gate at the top
  // level opens in the cycles in which fold_valid is set and the store's
  // write address is i, so that the gate's enable carries the function and
  // no hold multiplexer is needed (design specification, section 14). Each
  // entry is a register of its own, and the store a packed vector of them,
  // so that no tool takes the store for a memory written by 16 clocks
  logic [15:0][13:0] store;
  logic [13:0]       store_entry;

  for (genvar entry = 0; entry < 16; entry++) begin : entry_store
    logic [13:0] data;

    always_ff @(posedge entry_clock[entry]) begin
      data <= {edge_q, edge_message};
    end

    assign store[entry] = data;
  end

  assign store_entry = store[store_read_address];

  // --------------------------------------------------------------------------
  // Output stage 1, weight product
  // --------------------------------------------------------------------------

  logic [3:0]         weight_data;
  logic [6:0]         minimum;
  logic [10:0]        product;
  logic [7:0]         weighted_product;
  logic               weighted_negative;
  logic signed [7:0]  stage1_q;
  logic signed [5:0]  stage1_message;

  always_ff @(posedge clk) begin
    weight_data <= weight;
  end

  assign minimum = min1_here ? hold_min2 : hold_min1;

  // w * m + 4, the rounding offset of rnd(w * m / 8)
  assign product = 11'(weight_data) * 11'(minimum) + 11'd4;

  always_ff @(posedge clk) begin
    weighted_product <= product[10:3];
    weighted_negative <= hold_parity ^ store_entry[13];
    stage1_q <= signed'(store_entry[13:6]);
    stage1_message <= signed'(store_entry[5:0]);
  end

  // --------------------------------------------------------------------------
  // Output stage 2, damping products
  // --------------------------------------------------------------------------

  logic [4:0]         weighted_magnitude;
  logic [3:0]         keep_factor;
  logic [7:0]         scaled;
  logic signed [8:0]  damped;
  logic [7:0]         stage2_scaled;
  logic signed [8:0]  stage2_damped;
  logic               stage2_negative;
  logic signed [7:0]  stage2_q;

  // sat6 of rnd(w * m / 8), the sign comes later
  assign weighted_magnitude = (weighted_product[7:5] != 3'd0) ? 5'd31 : weighted_product[4:0];
  assign keep_factor = 4'd8 - 4'(damping);
  assign scaled = 8'(keep_factor) * 8'(weighted_magnitude);
  assign damped = signed'({6'b0, damping}) * 9'(stage1_message);

  always_ff @(posedge clk) begin
    stage2_scaled <= scaled;
    stage2_damped <= damped;
    stage2_negative <= weighted_negative;
    stage2_q <= stage1_q;
  end

  // --------------------------------------------------------------------------
  // Output stage 3, damped sum
  // --------------------------------------------------------------------------

  logic signed [9:0] signed_scaled;
  logic signed [9:0] mixed;
  logic signed [9:0] stage3_mixed;
  logic signed [7:0] stage3_q;

  // (8 - d) * R_w + d * R_old, with R_w = +-sat6(...)
  assign signed_scaled = stage2_negative ? -signed'({2'b0, stage2_scaled}) : signed'({2'b0, stage2_scaled});
  assign mixed = signed_scaled + 10'(stage2_damped);

  always_ff @(posedge clk) begin
    stage3_mixed <= mixed;
    stage3_q <= stage2_q;
  end

  // --------------------------------------------------------------------------
  // Output stage 4, rounding and posterior
  // --------------------------------------------------------------------------

  logic signed [6:0] floor_value;
  logic              round_up;
  logic signed [5:0] new_message;
  logic signed [8:0] posterior_sum;
  logic signed [7:0] new_posterior;

  // rnd(x / 8) = floor(x / 8) + 1 when x mod 8 > 4, or = 4 with x >= 0. The
  // weights (8 - d) and d sum to 8, so |x| <= 248 and sat6 never acts.
  assign floor_value = stage3_mixed[9:3];
  assign round_up = stage3_mixed[2] & (!stage3_mixed[9] | stage3_mixed[1] | stage3_mixed[0]);
  assign new_message = 6'(floor_value + 7'(round_up));
  assign posterior_sum = 9'(stage3_q) + 9'(floor_value) + 9'(round_up);

  // sat8, symmetric
  always_comb begin
    if (posterior_sum > 9'sd127) begin
      new_posterior = 8'sd127;
    end else if (posterior_sum < -9'sd127) begin
      new_posterior = -8'sd127;
    end else begin
      new_posterior = posterior_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    posterior_out <= new_posterior;
    message_out <= new_message;
  end

endmodule
