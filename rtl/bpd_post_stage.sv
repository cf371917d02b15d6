// ============================================================================
// bpd_post_stage.sv  State update, decisions, recheck and observables
// ============================================================================

module bpd_post_stage (
  input  logic         clk,
  input  logic [255:0] read_data,
  input  logic [255:0] layer_write_data,
  input  logic         hold_state,
  input  logic         update,
  input  logic         p_from_write,
  input  logic         p_from_prior,
  input  logic         s_from_read,
  input  logic         s_from_hold,
  input  logic [2:0]   state_factor,
  input  logic         decision_write,
  input  logic [5:0]   decision_word,
  input  logic         mask_valid,
  input  logic [4:0]   mask_number,
  input  logic         check_valid,
  input  logic [2:0]   check_layer,
  input  logic [3:0]   check_column,
  input  logic [5:0]   check_entry,
  input  logic [14:0]  check_rotation,
  input  logic         clear,
  input  logic [575:0] syndrome,
  input  logic         count_valid,
  input  logic [2:0]   count_layer,
  input  logic         load_prior,
  input  logic [127:0] prior_data,
  input  logic         load_memory,
  input  logic [255:0] memory_data,
  output logic [255:0] write_data,
  output logic         converged,
  output logic [9:0]   unsatisfied,
  output logic [10:0]  weight,
  output logic [3:0]   flips
);

  function automatic logic [5:0] count_ones(logic [31:0] bits);
    logic [5:0] total;
    total = 6'd0;
    for (int index = 0; index < 32; index++) begin
      total = total + 6'(bits[index]);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // State update, S = rnd(((8 - b) P + b S_old) / 8) as 8 P + b (S_old - P)
  // --------------------------------------------------------------------------

  logic [255:0]  state_data;
  logic [255:0]  prior_posterior;
  logic [255:0]  state_source;
  logic [255:0]  posterior_source;
  logic [287:0]  difference;
  logic [255:0]  posterior_data;
  logic [351:0]  mixed;
  logic [31:0]   round_up;
  logic [255:0]  rounded;
  logic [255:0]  next_write;

  // A state read that comes a cycle ahead of its P read is held
  always_ff @(posedge clk) begin
    if (hold_state) begin
      state_data <= read_data;
    end
  end

  // P is the layer's write data at the write pins, 4 x prior for a column
  // that no layer names, or a read; S_old is a read, the held read, or 0
  // where no state is read
  always_comb begin
    for (int element = 0; element < 32; element++) begin
      prior_posterior[8*element +: 8] = {2'b00, prior_data[4*element +: 4], 2'b00};
    end
    if (p_from_write) begin
      posterior_source = layer_write_data;
    end else if (p_from_prior) begin
      posterior_source = prior_posterior;
    end else begin
      posterior_source = read_data;
    end
    if (s_from_read) begin
      state_source = read_data;
    end else if (s_from_hold) begin
      state_source = state_data;
    end else begin
      state_source = '0;
    end
  end

  // Stage 1, S_old - P
  always_ff @(posedge clk) begin
    for (int element = 0; element < 32; element++) begin
      if (update) begin
        difference[9*element +: 9] <= 9'(signed'(state_source[8*element +: 8])) - 9'(signed'(posterior_source[8*element +: 8]));
        posterior_data[8*element +: 8] <= posterior_source[8*element +: 8];
      end
    end
  end

  // Stage 2, 8 P + b (S_old - P), |x| <= 1016
  always_ff @(posedge clk) begin
    for (int element = 0; element < 32; element++) begin
      mixed[11*element +: 11] <= 11'(signed'({posterior_data[8*element +: 8], 3'b000})) + 11'(signed'({8'b0, state_factor}) * signed'(11'(signed'(difference[9*element +: 9]))));
    end
  end

  // Stage 3, round to nearest with ties away from zero. The result stays
  // within +-127, so sat8 never acts.
  always_comb begin
    for (int element = 0; element < 32; element++) begin
      round_up[element] = mixed[11*element + 2] & (!mixed[11*element + 10] | mixed[11*element + 1] | mixed[11*element]);
      rounded[8*element +: 8] = mixed[11*element + 3 +: 8] + 8'(round_up[element]);
    end
  end

  // Write register, also used for initialization and memory loads
  always_comb begin
    if (load_prior) begin
      for (int element = 0; element < 32; element++) begin
        next_write[8*element +: 8] = {2'b00, prior_data[4*element +: 4], 2'b00};
      end
    end else if (load_memory) begin
      next_write = memory_data;
    end else begin
      next_write = rounded;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= next_write;
  end

  // --------------------------------------------------------------------------
  // Decision store, one e-word per posterior word
  // --------------------------------------------------------------------------

  logic [31:0]   decision;
  logic [1535:0] decisions;
  logic [95:0]   column_decisions;

  // The sign bits of the write register, kept apart from it for the load of
  // the store
  always_ff @(posedge clk) begin
    for (int element = 0; element < 32; element++) begin
      decision[element] <= next_write[8*element + 7];
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 48; word++) begin
      if (decision_write & (decision_word == 6'(word))) begin
        decisions[32*word +: 32] <= decision;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correction weight
  // --------------------------------------------------------------------------

  logic [5:0] decision_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      decision_count <= 6'd0;
      weight <= 11'd0;
    end else begin
      decision_count <= decision_write ? count_ones(decision) : 6'd0;
      weight <= weight + 11'(decision_count);
    end
  end

  // --------------------------------------------------------------------------
  // Observables, two halves of one mask word
  // --------------------------------------------------------------------------

  logic [31:0] low_decision;
  logic [31:0] high_decision;
  logic [3:0]  mask_parity;

  // Mask word m covers posterior words 2m and 2m + 1, selected a cycle
  // ahead of its data; numbers above 23 read 0
  always_ff @(posedge clk) begin
    low_decision <= '0;
    high_decision <= '0;
    for (int number = 0; number < 24; number++) begin
      if (mask_number == 5'(number)) begin
        low_decision <= decisions[64*number +: 32];
        high_decision <= decisions[64*number + 32 +: 32];
      end
    end
  end

  always_comb begin
    mask_parity = 4'd0;
    for (int element = 0; element < 32; element++) begin
      for (int observable = 0; observable < 4; observable++) begin
        mask_parity[observable] = mask_parity[observable] ^ (read_data[4*element + observable] & low_decision[element]) ^ (read_data[128 + 4*element + observable] & high_decision[element]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      flips <= 4'd0;
    end else if (mask_valid) begin
      flips <= flips ^ mask_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Recheck, one circulant per cycle into the 576-bit accumulator
  // --------------------------------------------------------------------------

  logic [575:0] recheck;
  logic         apply_valid;
  logic [2:0]   apply_layer;
  logic [14:0]  apply_rotation;
  logic [31:0]  source [3];
  logic [4:0]   source_lane;
  logic [31:0]  rotated [3];

  // Stage 1, the decision word of each slice from the three of the column;
  // offset 3 reads 0
  always_comb begin
    column_decisions = '0;
    for (int column = 0; column < 16; column++) begin
      if (check_column == 4'(column)) begin
        column_decisions = decisions[96*column +: 96];
      end
    end
  end

  always_ff @(posedge clk) begin
    apply_valid <= check_valid;
    apply_layer <= check_layer;
    apply_rotation <= check_rotation;
    for (int slice = 0; slice < 3; slice++) begin
      case (check_entry[2*slice +: 2])
        2'd0:    source[slice] <= column_decisions[31:0];
        2'd1:    source[slice] <= column_decisions[63:32];
        2'd2:    source[slice] <= column_decisions[95:64];
        default: source[slice] <= '0;
      endcase
    end
  end

  // Stage 2, slice k takes its word turned by q_k, as the read rotator does
  always_comb begin
    for (int slice = 0; slice < 3; slice++) begin
      for (int lane = 0; lane < 32; lane++) begin
        source_lane = 5'(lane) + apply_rotation[5*slice +: 5];
        rotated[slice][lane] = source[slice][source_lane];
      end
    end
  end

  // Detector 96 i + 3 t + k is bit t of slice k of layer i
  always_ff @(posedge clk) begin
    if (clear) begin
      recheck <= '0;
    end else if (apply_valid) begin
      for (int layer = 0; layer < 6; layer++) begin
        for (int lane = 0; lane < 32; lane++) begin
          for (int slice = 0; slice < 3; slice++) begin
            if (apply_layer == 3'(layer)) begin
              recheck[96*layer + 3*lane + slice] <= recheck[96*layer + 3*lane + slice] ^ rotated[slice][lane];
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Syndrome comparison and unsatisfied checks
  // --------------------------------------------------------------------------

  logic [575:0] unsatisfied_checks;
  logic [767:0] padded_checks;
  logic [17:0]  partial_difference;
  logic [95:0]  layer_checks;
  logic         layer_valid;
  logic [5:0]   segment_count [3];
  logic         segment_valid;

  assign unsatisfied_checks = recheck ^ syndrome;

  // Layers 6 and 7 read 0
  assign padded_checks = 768'(unsatisfied_checks);

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 18; segment++) begin
      partial_difference[segment] <= |unsatisfied_checks[32*segment +: 32];
    end
    converged <= !(|partial_difference);
  end

  // One layer of 96 checks per step, selected, counted and added
  always_ff @(posedge clk) begin
    layer_checks <= padded_checks[96*count_layer +: 96];
    for (int part = 0; part < 3; part++) begin
      segment_count[part] <= count_ones(layer_checks[32*part +: 32]);
    end
    if (clear) begin
      layer_valid <= 1'b0;
      segment_valid <= 1'b0;
      unsatisfied <= 10'd0;
    end else begin
      layer_valid <= count_valid;
      segment_valid <= layer_valid;
      if (segment_valid) begin
        unsatisfied <= unsatisfied + 10'(segment_count[0]) + 10'(segment_count[1]) + 10'(segment_count[2]);
      end
    end
  end

endmodule
