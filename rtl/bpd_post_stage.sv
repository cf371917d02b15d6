// ============================================================================
// bpd_post_stage.sv  State update, decisions, recheck and observables
// ============================================================================

module bpd_post_stage (
  input  logic         clk,
  input  logic [255:0] read_data,
  input  logic         hold_state,
  input  logic         update,
  input  logic [2:0]   state_factor,
  input  logic         decision_write,
  input  logic [1:0]   decision_buffer,
  input  logic [1:0]   decision_entry,
  input  logic         mask_valid,
  input  logic [1:0]   mask_low_buffer,
  input  logic [1:0]   mask_low_entry,
  input  logic [1:0]   mask_high_buffer,
  input  logic [1:0]   mask_high_entry,
  input  logic         check_valid,
  input  logic [2:0]   check_layer,
  input  logic [1:0]   check_buffer,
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

  // Buffer and entry 3 do not exist and read 0
  function automatic logic [31:0] stored_decision(logic [31:0] words [3][3], logic [1:0] buffer, logic [1:0] entry);
    logic [31:0] value;
    value = '0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if ((buffer == 2'(row)) & (entry == 2'(column))) begin
          value = words[row][column];
        end
      end
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // State update, S = rnd(((8 - b) P + b S_old) / 8) as 8 P + b (S_old - P)
  // --------------------------------------------------------------------------

  logic [255:0]  state_data;
  logic [287:0]  difference;
  logic [255:0]  posterior_data;
  logic [351:0]  mixed;
  logic [31:0]   round_up;
  logic [255:0]  rounded;
  logic [255:0]  next_write;

  // S_old is 0 in the passes that read no state, cleared at the pass start
  always_ff @(posedge clk) begin
    if (hold_state) begin
      state_data <= read_data;
    end else if (clear) begin
      state_data <= '0;
    end
  end

  // Stage 1, S_old - P
  always_ff @(posedge clk) begin
    for (int element = 0; element < 32; element++) begin
      if (update) begin
        difference[9*element +: 9] <= 9'(signed'(state_data[8*element +: 8])) - 9'(signed'(read_data[8*element +: 8]));
        posterior_data[8*element +: 8] <= read_data[8*element +: 8];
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
  // Decision words of three columns
  // --------------------------------------------------------------------------

  logic [31:0] decision;
  logic [31:0] decisions [3][3];

  always_comb begin
    for (int element = 0; element < 32; element++) begin
      decision[element] = write_data[8*element + 7];
    end
  end

  always_ff @(posedge clk) begin
    if (decision_write) begin
      decisions[decision_buffer][decision_entry] <= decision;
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

  assign low_decision = stored_decision(decisions, mask_low_buffer, mask_low_entry);
  assign high_decision = stored_decision(decisions, mask_high_buffer, mask_high_entry);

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

  // Stage 1, the decision word of each slice
  always_ff @(posedge clk) begin
    apply_valid <= check_valid;
    apply_layer <= check_layer;
    apply_rotation <= check_rotation;
    for (int slice = 0; slice < 3; slice++) begin
      source[slice] <= stored_decision(decisions, check_buffer, check_entry[2*slice +: 2]);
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
