// ============================================================================
// bpd_model_pkg.sv  Bit-exact reference model of the decoder
// ============================================================================

package bpd_model_pkg;

  // ==========================================================================
  // Release
  // ==========================================================================

  // Release 1.1 reads its own ID and adds FAILURES at 0x0028. Release 1.2
  // keeps FAILURES, so RELEASE_1_1 is set for it too, and makes the count
  // saturate and clear when read
`ifdef BPD_RELEASE_1_2
  localparam bit          RELEASE_1_1 = 1'b1;
  localparam bit          RELEASE_1_2 = 1'b1;
  localparam logic [31:0] REGISTER_ID = 32'h4250_4403;
`elsif BPD_RELEASE_1_1
  localparam bit          RELEASE_1_1 = 1'b1;
  localparam bit          RELEASE_1_2 = 1'b0;
  localparam logic [31:0] REGISTER_ID = 32'h4250_4402;
`else
  localparam bit          RELEASE_1_1 = 1'b0;
  localparam bit          RELEASE_1_2 = 1'b0;
  localparam logic [31:0] REGISTER_ID = 32'h4250_4401;
`endif

  // ==========================================================================
  // Case contents
  // ==========================================================================

  logic [15:0]   graph [40];
  logic [127:0]  weight [3][256];
  logic [255:0]  mask [24];
  logic [17:0]   damping;
  logic [17:0]   state_factor;

  // ==========================================================================
  // Results of the last decode
  // ==========================================================================

  int            p_after [6][1536];
  int            s_after [6][1536];
  logic [1535:0] decision;
  int            reported_iteration;
  int            first_satisfied;

  // Saturation counts, accumulated until cleared, [0] positive and [1] negative
  int            difference_saturations [2];
  int            weighted_saturations;
  int            message_saturations;
  int            posterior_saturations [2];

  // ==========================================================================
  // Working storage
  // ==========================================================================

  int            entry_column [40];
  int            entry_shift [40];
  int            entry_layer [40];
  int            layer_first [40];
  int            layer_degree [40];
  int            layer_count;
  int            posterior [1536];
  int            state [1536];
  int            message [40][96];

  // ==========================================================================
  // Implementation
  // ==========================================================================

  // A class, so that each function is compiled once however often it is called
  // verilator lint_off DECLFILENAME
  class decoder_model;
  // verilator lint_on DECLFILENAME

    // =======================================================================
    // Arithmetic
    // =======================================================================

    // Round x / 8 to nearest, ties away from zero
    static function int round_eighth(int value);
      if (value >= 0) begin
        return (value + 4) >>> 3;
      end
      return -((4 - value) >>> 3);
    endfunction

    static function int saturate(int value, int limit);
      if (value > limit) begin
        return limit;
      end
      if (value < -limit) begin
        return -limit;
      end
      return value;
    endfunction

    static function int sat8(int value);
      return saturate(value, 127);
    endfunction

    static function int sat6(int value);
      return saturate(value, 31);
    endfunction

    // R_w: the product saturates to +-31 before the sign is applied
    static function int weighted_message(int weight_value, int magnitude, bit negative);
      int product;
      product = round_eighth(weight_value * magnitude);
      if (product > 31) begin
        weighted_saturations = weighted_saturations + 1;
      end
      product = sat6(product);
      return negative ? -product : product;
    endfunction

    // R_new
    static function int damped_message(int weighted, int old_message, int damping_factor);
      int mixed;
      mixed = round_eighth((8 - damping_factor) * weighted + damping_factor * old_message);
      if (mixed > 31 || mixed < -31) begin
        message_saturations = message_saturations + 1;
      end
      return sat6(mixed);
    endfunction

    // S
    static function int state_update(int posterior_value, int old_state, int factor);
      return sat8(round_eighth((8 - factor) * posterior_value + factor * old_state));
    endfunction

    // =======================================================================
    // One check node
    // =======================================================================

    static function void clear_saturations();
      difference_saturations = '{0, 0};
      weighted_saturations = 0;
      message_saturations = 0;
      posterior_saturations = '{0, 0};
    endfunction

    // The fold starts from min1 = min2 = 127 with no index. A magnitude replaces
    // min1 only if strictly smaller, so the earliest edge in table order keeps
    // min1 on a tie, and it replaces min2 only if strictly smaller than min2.
    // The sign of Q = 0 is positive. A syndrome bit of 1 negates every output.
    static function void check_update(
      input  int degree,
      input  bit syndrome_bit,
      input  int posterior_in [16],
      input  int old_message [16],
      input  int weight_value [16],
      input  int damping_factor,
      output int posterior_out [16],
      output int new_message [16]);

      int q [16];
      int magnitude;
      int min1;
      int min2;
      int min1_index;
      bit parity;
      int minimum;
      int weighted;

      min1 = 127;
      min2 = 127;
      min1_index = -1;
      parity = syndrome_bit;
      posterior_out = '{default: 0};
      new_message = '{default: 0};

      // Fold
      for (int p = 0; p < degree; p++) begin
        if (posterior_in[p] - old_message[p] > 127) begin
          difference_saturations[0] = difference_saturations[0] + 1;
        end
        if (posterior_in[p] - old_message[p] < -127) begin
          difference_saturations[1] = difference_saturations[1] + 1;
        end
        q[p] = sat8(posterior_in[p] - old_message[p]);
        magnitude = (q[p] < 0) ? -q[p] : q[p];
        parity = parity ^ (q[p] < 0);
        if (magnitude < min1) begin
          min2 = min1;
          min1 = magnitude;
          min1_index = p;
        end
        else if (magnitude < min2) begin
          min2 = magnitude;
        end
      end

      // Outputs
      for (int p = 0; p < degree; p++) begin
        minimum = (p == min1_index) ? min2 : min1;
        weighted = weighted_message(weight_value[p], minimum, parity ^ (q[p] < 0));
        new_message[p] = damped_message(weighted, old_message[p], damping_factor);
        if (q[p] + new_message[p] > 127) begin
          posterior_saturations[0] = posterior_saturations[0] + 1;
        end
        if (q[p] + new_message[p] < -127) begin
          posterior_saturations[1] = posterior_saturations[1] + 1;
        end
        posterior_out[p] = sat8(q[p] + new_message[p]);
      end
    endfunction

    // =======================================================================
    // Memory layouts
    // =======================================================================

    // Posterior word of mechanism v, and its element
    static function int word_of(int mechanism);
      return 3 * (mechanism / 96) + (mechanism % 96) % 3;
    endfunction

    static function int element_of(int mechanism);
      return (mechanism % 96) / 3;
    endfunction

    static function int mechanism_of(int word, int element);
      return 96 * (word / 3) + 3 * element + word % 3;
    endfunction

    // Weight of entry e, check row r, iteration n
    static function int edge_weight(int iteration, int entry, int row);
      return int'(weight[iteration / 2][120 * (iteration % 2) + 3 * entry + row % 3][4 * (row / 3) +: 4]);
    endfunction

    static function int prior_of(int mechanism);
      int word;
      word = word_of(mechanism);
      return int'(weight[word / 16][240 + word % 16][4 * element_of(mechanism) +: 4]);
    endfunction

    static function bit mask_bit(int mechanism, int observable);
      int word;
      word = word_of(mechanism);
      return mask[word / 2][128 * (word % 2) + 4 * element_of(mechanism) + observable];
    endfunction

    static function logic [255:0] pack_word(int values [1536], int word);
      logic [255:0] packed_word;
      for (int u = 0; u < 32; u++) begin
        packed_word[8 * u +: 8] = 8'(values[mechanism_of(word, u)]);
      end
      return packed_word;
    endfunction

    static function void require_range(string name, int value, int limit);
      if (value < 0 || value >= limit) begin
        $fatal(1, "bpd_model_pkg: %s %0d out of range", name, value);
      end
    endfunction

    static function logic [255:0] posterior_word(int iteration, int word);
      require_range("iteration", iteration, 6);
      require_range("posterior word", word, 48);
      return pack_word(p_after[iteration], word);
    endfunction

    static function logic [255:0] state_word(int iteration, int word);
      require_range("iteration", iteration, 6);
      require_range("state word", word, 48);
      return pack_word(s_after[iteration], word);
    endfunction

    // P after initialization, 4 x prior
    static function logic [255:0] initial_posterior_word(int word);
      logic [255:0] packed_word;
      for (int u = 0; u < 32; u++) begin
        packed_word[8 * u +: 8] = 8'(4 * prior_of(mechanism_of(word, u)));
      end
      return packed_word;
    endfunction

    // =======================================================================
    // Case loading
    // =======================================================================

    static function void require_file(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $fatal(1, "bpd_model_pkg: cannot read %s", path);
      end
      $fclose(handle);
    endfunction

    static function void load_case(string folder);
      static logic [127:0] words [256];
      static logic [17:0]  factors [2];
      string path;

      path = {folder, "/graph.hex"};
      require_file(path);
      $readmemh(path, graph);

      for (int ram = 0; ram < 3; ram++) begin
        path = $sformatf("%s/weight%0d.hex", folder, ram);
        require_file(path);
        words = '{default: 'x};
        $readmemh(path, words);
        for (int address = 0; address < 256; address++) begin
          weight[ram][address] = words[address];
        end
      end

      path = {folder, "/mask.hex"};
      require_file(path);
      $readmemh(path, mask);

      path = {folder, "/factors.hex"};
      require_file(path);
      factors = '{default: 'x};
      $readmemh(path, factors);
      damping = factors[0];
      state_factor = factors[1];

      // Completeness
      for (int e = 0; e < 40; e++) begin
        if ($isunknown(graph[e])) begin
          $fatal(1, "bpd_model_pkg: %s graph entry %0d missing", folder, e);
        end
      end
      for (int ram = 0; ram < 3; ram++) begin
        for (int address = 0; address < 256; address++) begin
          if ($isunknown(weight[ram][address])) begin
            $fatal(1, "bpd_model_pkg: %s weight%0d word %0d missing", folder, ram, address);
          end
        end
      end
      for (int m = 0; m < 24; m++) begin
        if ($isunknown(mask[m])) begin
          $fatal(1, "bpd_model_pkg: %s mask word %0d missing", folder, m);
        end
      end
      if ($isunknown(damping) || $isunknown(state_factor)) begin
        $fatal(1, "bpd_model_pkg: %s factors missing", folder);
      end
    endfunction

    // =======================================================================
    // Graph
    // =======================================================================

    // Layers in table order, ended by LAST or by entry 39
    static function void read_graph();
      layer_count = 0;
      layer_first[0] = 0;
      layer_degree[0] = 0;
      for (int e = 0; e < 40; e++) begin
        entry_column[e] = int'(graph[e][3:0]);
        entry_shift[e] = int'(graph[e][10:4]);
        entry_layer[e] = int'(graph[e][14:12]);
        layer_degree[layer_count] = layer_degree[layer_count] + 1;
        if (graph[e][15] || e == 39) begin
          layer_count = layer_count + 1;
          if (e < 39) begin
            layer_first[layer_count] = e + 1;
            layer_degree[layer_count] = 0;
          end
        end
      end
    endfunction

    // H * e
    static function logic [575:0] syndrome_of(logic [1535:0] errors);
      logic [575:0] result;
      int layer;
      int base;

      result = '0;
      for (int e = 0; e < 40; e++) begin
        layer = int'(graph[e][14:12]);
        if (layer < 6) begin
          base = 96 * int'(graph[e][3:0]);
          for (int r = 0; r < 96; r++) begin
            result[96 * layer + r] = result[96 * layer + r] ^ errors[base + (r + int'(graph[e][10:4])) % 96];
          end
        end
      end
      return result;
    endfunction

    // L * e
    static function logic [3:0] observables_of(logic [1535:0] errors);
      logic [3:0] flips;
      flips = '0;
      for (int v = 0; v < 1536; v++) begin
        if (errors[v]) begin
          for (int o = 0; o < 4; o++) begin
            flips[o] = flips[o] ^ mask_bit(v, o);
          end
        end
      end
      return flips;
    endfunction

    static function int count_ones(logic [1535:0] bits);
      int total;
      total = 0;
      for (int b = 0; b < 1536; b++) begin
        total = total + int'(bits[b]);
      end
      return total;
    endfunction

    // =======================================================================
    // One iteration
    // =======================================================================

    static function void layer_pass(logic [575:0] syndrome, int iteration);
      int posterior_in [16];
      int old_message [16];
      int weight_value [16];
      int posterior_out [16];
      int new_message [16];
      int variable [16];
      int damping_factor;
      int first;
      int degree;
      int layer;
      int address;
      bit syndrome_bit;

      damping_factor = int'(damping[3 * iteration +: 3]);
      posterior_in = '{default: 0};
      old_message = '{default: 0};
      weight_value = '{default: 0};

      for (int l = 0; l < layer_count; l++) begin
        first = layer_first[l];
        degree = (layer_degree[l] > 16) ? 16 : layer_degree[l];
        layer = entry_layer[first];

        for (int r = 0; r < 96; r++) begin
          syndrome_bit = (layer < 6) ? syndrome[96 * layer + r] : 1'b0;
          address = 120 * (iteration % 2) + r % 3;

          // Gather edges
          for (int p = 0; p < degree; p++) begin
            variable[p] = 96 * entry_column[first + p] + (r + entry_shift[first + p]) % 96;
            posterior_in[p] = posterior[variable[p]];
            old_message[p] = message[first + p][r];
            weight_value[p] = int'(weight[iteration / 2][address + 3 * (first + p)][4 * (r / 3) +: 4]);
          end

          check_update(degree, syndrome_bit, posterior_in, old_message, weight_value,
                       damping_factor, posterior_out, new_message);

          // Write back
          for (int p = 0; p < degree; p++) begin
            posterior[variable[p]] = posterior_out[p];
            message[first + p][r] = new_message[p];
          end
        end
      end
    endfunction

    // =======================================================================
    // Window
    // =======================================================================

    static function logic [39:0] decode(logic [575:0] syndrome, bit early_stop,
                                            logic [2:0] patch, logic [1:0] sequence_number);
      logic [1535:0] hard [6];
      logic [575:0]  recheck;
      logic [39:0]   beat;
      int            factor;
      int            unsatisfied;
      bit            converged;

      read_graph();

      // Initial posteriors and messages
      for (int v = 0; v < 1536; v++) begin
        posterior[v] = 4 * prior_of(v);
        state[v] = 0;
      end
      for (int e = 0; e < 40; e++) begin
        for (int r = 0; r < 96; r++) begin
          message[e][r] = 0;
        end
      end

      // Every iteration is run, so p_after and s_after are complete even when early stop applies
      first_satisfied = -1;
      for (int n = 0; n < 6; n++) begin
        layer_pass(syndrome, n);

        factor = int'(state_factor[3 * n +: 3]);
        for (int v = 0; v < 1536; v++) begin
          state[v] = state_update(posterior[v], state[v], factor);
          hard[n][v] = (state[v] < 0);
          p_after[n][v] = posterior[v];
          s_after[n][v] = state[v];
        end

        if (first_satisfied < 0 && syndrome_of(hard[n]) == syndrome) begin
          first_satisfied = n;
        end
      end

      // Reported decision
      reported_iteration = (early_stop && first_satisfied >= 0) ? first_satisfied : 5;
      decision = hard[reported_iteration];
      recheck = syndrome_of(decision) ^ syndrome;
      unsatisfied = 0;
      for (int c = 0; c < 576; c++) begin
        unsatisfied = unsatisfied + int'(recheck[c]);
      end
      converged = (unsatisfied == 0);

      // Correction beat
      beat = '0;
      beat[2:0] = patch;
      beat[4:3] = sequence_number;
      beat[5] = converged;
      beat[8:6] = 3'(reported_iteration + 1);
      beat[18:9] = 10'(unsatisfied);
      beat[29:19] = 11'(count_ones(decision));
      beat[33:30] = observables_of(decision);
      return beat;
    endfunction

    // =======================================================================
    // Register file
    // =======================================================================

    // FAILURES after a queued correction beat: modulo 2^16 in release 1.1,
    // held at 0xFFFF from release 1.2 on
    static function logic [15:0] failures_after(logic [15:0] failures, logic [39:0] beat);
      if (beat[5] || (RELEASE_1_2 && failures == 16'hFFFF)) begin
        return failures;
      end
      return failures + 16'd1;
    endfunction

    // FAILURES after one clk cycle, with or without a queued beat and a read
    // of FAILURES carried out in it. From release 1.2 on the read leaves zero,
    // and a beat counted in the same cycle is the first of the new count
    static function logic [15:0] failures_next(logic [15:0] failures, bit queued, logic [39:0] beat, bit read);
      logic [15:0] next;
      next = (RELEASE_1_2 && read) ? 16'd0 : failures;
      if (queued) begin
        next = failures_after(next, beat);
      end
      return next;
    endfunction

  endclass

  // ==========================================================================
  // Functions called by testbenches
  // ==========================================================================

  function automatic int round_eighth(int value);
    return decoder_model::round_eighth(value);
  endfunction

  function automatic int sat8(int value);
    return decoder_model::sat8(value);
  endfunction

  function automatic int sat6(int value);
    return decoder_model::sat6(value);
  endfunction

  function automatic int weighted_message(int weight_value, int magnitude, bit negative);
    return decoder_model::weighted_message(weight_value, magnitude, negative);
  endfunction

  function automatic int damped_message(int weighted, int old_message, int damping_factor);
    return decoder_model::damped_message(weighted, old_message, damping_factor);
  endfunction

  function automatic int state_update(int posterior_value, int old_state, int factor);
    return decoder_model::state_update(posterior_value, old_state, factor);
  endfunction

  function automatic void clear_saturations();
    decoder_model::clear_saturations();
  endfunction

  function automatic void check_update(
    input  int degree,
    input  bit syndrome_bit,
    input  int posterior_in [16],
    input  int old_message [16],
    input  int weight_value [16],
    input  int damping_factor,
    output int posterior_out [16],
    output int new_message [16]);
    decoder_model::check_update(degree, syndrome_bit, posterior_in, old_message, weight_value,
                                damping_factor, posterior_out, new_message);
  endfunction

  function automatic int word_of(int mechanism);
    return decoder_model::word_of(mechanism);
  endfunction

  function automatic int element_of(int mechanism);
    return decoder_model::element_of(mechanism);
  endfunction

  function automatic int mechanism_of(int word, int element);
    return decoder_model::mechanism_of(word, element);
  endfunction

  function automatic int edge_weight(int iteration, int entry, int row);
    return decoder_model::edge_weight(iteration, entry, row);
  endfunction

  function automatic int prior_of(int mechanism);
    return decoder_model::prior_of(mechanism);
  endfunction

  function automatic bit mask_bit(int mechanism, int observable);
    return decoder_model::mask_bit(mechanism, observable);
  endfunction

  function automatic logic [255:0] posterior_word(int iteration, int word);
    return decoder_model::posterior_word(iteration, word);
  endfunction

  function automatic logic [255:0] state_word(int iteration, int word);
    return decoder_model::state_word(iteration, word);
  endfunction

  function automatic logic [255:0] initial_posterior_word(int word);
    return decoder_model::initial_posterior_word(word);
  endfunction

  function automatic void load_case(string folder);
    decoder_model::load_case(folder);
  endfunction

  function automatic logic [575:0] syndrome_of(logic [1535:0] errors);
    return decoder_model::syndrome_of(errors);
  endfunction

  function automatic logic [3:0] observables_of(logic [1535:0] errors);
    return decoder_model::observables_of(errors);
  endfunction

  function automatic logic [39:0] decode(logic [575:0] syndrome, bit early_stop,
                                          logic [2:0] patch, logic [1:0] sequence_number);
    return decoder_model::decode(syndrome, early_stop, patch, sequence_number);
  endfunction

  function automatic logic [15:0] failures_after(logic [15:0] failures, logic [39:0] beat);
    return decoder_model::failures_after(failures, beat);
  endfunction

  function automatic logic [15:0] failures_next(logic [15:0] failures, bit queued, logic [39:0] beat, bit read);
    return decoder_model::failures_next(failures, queued, beat, read);
  endfunction

endpackage
