// ============================================================================
// model_check.sv  Self-check of the decoder reference model
// ============================================================================

module model_check;

  import bpd_model_pkg::*;

  int    failures = 0;
  int    checks = 0;
  string case_folder;
  bit    bad_expectation;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void expect_equal(string name, int actual, int expected);
    checks = checks + 1;
    if (actual != expected) begin
      failures = failures + 1;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic void expect_true(string name, bit condition);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("FAIL %s", name);
    end
  endfunction

  // xorshift32, so every simulator draws the same patterns
  int unsigned random_state = 32'h2026_1216;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [1535:0] random_errors(int count);
    logic [1535:0] errors;
    int placed;
    int mechanism;
    errors = '0;
    placed = 0;
    while (placed < count) begin
      mechanism = int'(random_next() % 1536);
      if (!errors[mechanism]) begin
        errors[mechanism] = 1'b1;
        placed = placed + 1;
      end
    end
    return errors;
  endfunction

  // L * e from the mask words directly
  function automatic logic [3:0] flips_from_masks(logic [1535:0] errors);
    logic [3:0] flips;
    int word;
    flips = '0;
    for (int m = 0; m < 24; m++) begin
      for (int h = 0; h < 2; h++) begin
        word = 2 * m + h;
        for (int u = 0; u < 32; u++) begin
          for (int o = 0; o < 4; o++) begin
            if (mask[m][128 * h + 4 * u + o] && errors[96 * (word / 3) + 3 * u + word % 3]) begin
              flips[o] = ~flips[o];
            end
          end
        end
      end
    end
    return flips;
  endfunction

  function automatic logic [1535:0] hard_decision(int iteration);
    logic [1535:0] hard;
    for (int v = 0; v < 1536; v++) begin
      hard[v] = (s_after[iteration][v] < 0);
    end
    return hard;
  endfunction

  // ==========================================================================
  // Arithmetic by hand
  // ==========================================================================

  task automatic check_rounding();
    int values [14] = '{12, -12, 4, -4, 3, -3, 5, -5, 20, -20, 0, 11, -11, -13};
    int rounded [14] = '{2, -2, 1, -1, 0, 0, 1, -1, 3, -3, 0, 1, -1, -2};
    for (int i = 0; i < 14; i++) begin
      expect_equal($sformatf("rnd(%0d/8)", values[i]), round_eighth(values[i]), rounded[i]);
    end
    expect_equal("sat8(136)", sat8(136), 127);
    expect_equal("sat8(-140)", sat8(-140), -127);
    expect_equal("sat6(-32)", sat6(-32), -31);
  endtask

  // w = 8, m = 100, d = 4, R_old = 0
  task automatic check_saturation_example();
    int expected_new;
    expected_new = bad_expectation ? 15 : 16;
    expect_equal("R_w(8,100,+)", weighted_message(8, 100, 1'b0), 31);
    expect_equal("R_new(31,0,4)", damped_message(31, 0, 4), expected_new);
    expect_equal("R_w(8,100,-)", weighted_message(8, 100, 1'b1), -31);
    expect_equal("R_new(-31,0,4)", damped_message(-31, 0, 4), -16);
    expect_equal("R_w(15,127,+)", weighted_message(15, 127, 1'b0), 31);
    expect_equal("R_w(6,7,+)", weighted_message(6, 7, 1'b0), 5);
    expect_equal("R_w(4,5,-) tie", weighted_message(4, 5, 1'b1), -3);
  endtask

  // Degree 2: P = (40, -10), R_old = (5, -3), w = (6, 7), d = 2
  task automatic check_degree_two();
    int posterior_in [16];
    int old_message [16];
    int weight_value [16];
    int posterior_out [16];
    int new_message [16];

    posterior_in = '{default: 0};
    old_message = '{default: 0};
    weight_value = '{default: 0};
    posterior_in[0] = 40;
    posterior_in[1] = -10;
    old_message[0] = 5;
    old_message[1] = -3;
    weight_value[0] = 6;
    weight_value[1] = 7;

    // s = 0: Q = (35, -7), R_w = (-5, +31), R_new = (rnd(-2.5), rnd(22.5))
    check_update(2, 1'b0, posterior_in, old_message, weight_value, 2, posterior_out, new_message);
    expect_equal("degree 2 s=0 R_new[0]", new_message[0], -3);
    expect_equal("degree 2 s=0 R_new[1]", new_message[1], 23);
    expect_equal("degree 2 s=0 P[0]", posterior_out[0], 32);
    expect_equal("degree 2 s=0 P[1]", posterior_out[1], 16);

    // s = 1: R_w = (+5, -31), R_new = (5, -24)
    check_update(2, 1'b1, posterior_in, old_message, weight_value, 2, posterior_out, new_message);
    expect_equal("degree 2 s=1 R_new[0]", new_message[0], 5);
    expect_equal("degree 2 s=1 R_new[1]", new_message[1], -24);
    expect_equal("degree 2 s=1 P[0]", posterior_out[0], 40);
    expect_equal("degree 2 s=1 P[1]", posterior_out[1], -31);

    // Q = 0 is positive: P = (0, 10), w = 8, d = 0 gives R = (+10, 0)
    posterior_in[0] = 0;
    posterior_in[1] = 10;
    old_message[0] = 0;
    old_message[1] = 0;
    weight_value[0] = 8;
    weight_value[1] = 8;
    check_update(2, 1'b0, posterior_in, old_message, weight_value, 0, posterior_out, new_message);
    expect_equal("sign(0) R_new[0]", new_message[0], 10);
    expect_equal("sign(0) R_new[1]", new_message[1], 0);

    // Saturations: P = (-120, 120), R_old = (20, -20), w = (15, 15), d = 4.
    // Q saturates to (-127, 127), both magnitudes tie at 127, R_w = 31.
    posterior_in[0] = -120;
    posterior_in[1] = 120;
    old_message[0] = 20;
    old_message[1] = -20;
    weight_value[0] = 15;
    weight_value[1] = 15;

    // s = 0: R_new = (rnd(25.5), rnd(-25.5))
    check_update(2, 1'b0, posterior_in, old_message, weight_value, 4, posterior_out, new_message);
    expect_equal("saturated s=0 R_new[0]", new_message[0], 26);
    expect_equal("saturated s=0 R_new[1]", new_message[1], -26);
    expect_equal("saturated s=0 P[0]", posterior_out[0], -101);
    expect_equal("saturated s=0 P[1]", posterior_out[1], 101);

    // s = 1: R_new = (rnd(-5.5), rnd(5.5)), P saturates
    check_update(2, 1'b1, posterior_in, old_message, weight_value, 4, posterior_out, new_message);
    expect_equal("saturated s=1 R_new[0]", new_message[0], -6);
    expect_equal("saturated s=1 R_new[1]", new_message[1], 6);
    expect_equal("saturated s=1 P[0]", posterior_out[0], -127);
    expect_equal("saturated s=1 P[1]", posterior_out[1], 127);

    // Degree 1 takes min2 = 127: w = 2 gives rnd(254/8) = 32, saturated to 31
    posterior_in[0] = 50;
    old_message[0] = 0;
    weight_value[0] = 2;
    check_update(1, 1'b0, posterior_in, old_message, weight_value, 0, posterior_out, new_message);
    expect_equal("degree 1 R_new", new_message[0], 31);
  endtask

  // State update, including the double update of the early-stop hazard
  task automatic check_state();
    expect_equal("S(-10,11,4)", state_update(-10, 11, 4), 1);
    expect_equal("S(-10,1,4)", state_update(-10, 1, 4), -5);
    expect_equal("S(-3,0,7)", state_update(-3, 0, 7), 0);
    expect_equal("S(-4,0,7)", state_update(-4, 0, 7), -1);
    expect_equal("S(-127,-127,3)", state_update(-127, -127, 3), -127);
    expect_equal("S(37,0,0)", state_update(37, 0, 0), 37);
  endtask

  // ==========================================================================
  // Layouts by hand
  // ==========================================================================

  task automatic check_layouts();
    logic [127:0] saved_weight;
    logic [127:0] saved_prior;
    logic [255:0] saved_mask;
    int           mechanism;

    // Iteration 3, entry 5, row 7: RAM 1, address 120 + 15 + 1, lane 2
    saved_weight = weight[1][136];
    weight[1][136][11:8] = 4'hb;
    expect_equal("edge_weight(3,5,7)", edge_weight(3, 5, 7), 11);
    weight[1][136] = saved_weight;

    // Mechanism 96*5 + 40: word 16, element 13, prior at RAM 1 address 240 bits 55:52
    mechanism = 96 * 5 + 40;
    expect_equal("word_of", word_of(mechanism), 16);
    expect_equal("element_of", element_of(mechanism), 13);
    expect_equal("mechanism_of", mechanism_of(16, 13), mechanism);
    saved_prior = weight[1][240];
    weight[1][240][55:52] = 4'h9;
    expect_equal("prior_of", prior_of(mechanism), 9);
    weight[1][240] = saved_prior;

    // Its observable 2 is bit 54 of mask word 96 + 8
    saved_mask = mask[8];
    mask[8] = '0;
    mask[8][54] = 1'b1;
    expect_true("mask_bit set", mask_bit(mechanism, 2));
    expect_true("mask_bit other", !mask_bit(mechanism, 1) && !mask_bit(mechanism + 3, 2));
    mask[8] = saved_mask;

    // Posterior word packing
    p_after[2][mechanism] = -5;
    expect_equal("posterior_word element", int'(posterior_word(2, 16)[8 * 13 +: 8]), 251);
    s_after[4][mechanism] = 77;
    expect_equal("state_word element", int'(state_word(4, 16)[8 * 13 +: 8]), 77);
  endtask

  // ==========================================================================
  // Graph consistency
  // ==========================================================================

  // Each single error flips exactly the checks that the table joins to it
  task automatic check_syndrome_map();
    logic [1535:0] errors;
    logic [1535:0] other;
    logic [575:0]  expected;
    logic [575:0]  first;
    logic [575:0]  second;
    int            column;
    int            position;
    int            mismatches;
    int            degree_faults;
    int            degree;

    mismatches = 0;
    degree_faults = 0;
    for (int v = 0; v < 1536; v++) begin
      column = v / 96;
      position = v % 96;
      expected = '0;
      degree = 0;
      for (int e = 0; e < 40; e++) begin
        if (int'(graph[e][3:0]) == column) begin
          expected[96 * int'(graph[e][14:12]) + (position - int'(graph[e][10:4]) + 96) % 96] = 1'b1;
          degree = degree + 1;
        end
      end
      errors = '0;
      errors[v] = 1'b1;
      if (syndrome_of(errors) != expected) begin
        mismatches = mismatches + 1;
      end
      if ($countones(expected) != degree || degree < 2) begin
        degree_faults = degree_faults + 1;
      end
    end
    expect_equal("single-error syndromes", mismatches, 0);
    expect_equal("column degrees of two or more", degree_faults, 0);

    // Linearity
    mismatches = 0;
    for (int trial = 0; trial < 20; trial++) begin
      errors = random_errors(5);
      other = random_errors(3);
      first = syndrome_of(errors);
      second = syndrome_of(other);
      if (syndrome_of(errors ^ other) != (first ^ second)) begin
        mismatches = mismatches + 1;
      end
    end
    expect_equal("syndrome linearity", mismatches, 0);
  endtask

  // ==========================================================================
  // Early stop
  // ==========================================================================

  // Zero syndrome: P stays at 4 x prior, so iteration 0 already satisfies it
  task automatic check_zero_window();
    logic [39:0] beat;
    beat = decode('0, 1'b1, 3'd5, 2'd2);
    expect_equal("zero window patch", int'(beat[2:0]), 5);
    expect_equal("zero window sequence", int'(beat[4:3]), 2);
    expect_equal("zero window converged", int'(beat[5]), 1);
    expect_equal("zero window iterations", int'(beat[8:6]), 1);
    expect_equal("zero window unsatisfied", int'(beat[18:9]), 0);
    expect_equal("zero window weight", int'(beat[29:19]), 0);
    expect_equal("zero window flips", int'(beat[33:30]), 0);
    expect_equal("zero window reserved", int'(beat[39:34]), 0);
    beat = decode('0, 1'b0, 3'd5, 2'd2);
    expect_equal("zero window iterations without early stop", int'(beat[8:6]), 6);
    expect_equal("zero window converged without early stop", int'(beat[5]), 1);
  endtask

  // Beat fields against the stored states: the first iteration n whose hard
  // decision satisfies the syndrome, reported as n + 1
  task automatic check_beat_fields(logic [575:0] syndrome, logic [39:0] beat, bit early_stop,
                                   string name, output int first_n);
    logic [1535:0] hard;
    int reported;

    first_n = -1;
    for (int n = 0; n < 6; n++) begin
      if (first_n < 0 && syndrome_of(hard_decision(n)) == syndrome) begin
        first_n = n;
      end
    end
    reported = (early_stop && first_n >= 0) ? first_n : 5;
    hard = hard_decision(reported);
    expect_equal({name, " iterations"}, int'(beat[8:6]), reported + 1);
    expect_equal({name, " converged"}, int'(beat[5]), int'(syndrome_of(hard) == syndrome));
    expect_equal({name, " unsatisfied"}, int'(beat[18:9]), $countones(syndrome_of(hard) ^ syndrome));
    expect_equal({name, " weight"}, int'(beat[29:19]), $countones(hard));
    expect_equal({name, " flips"}, int'(beat[33:30]), int'(flips_from_masks(hard)));
  endtask

  task automatic check_early_stop();
    logic [1535:0] errors;
    logic [575:0]  syndrome;
    logic [39:0]   stopped;
    logic [39:0]   full;
    int            first_n;
    int            late_found;

    late_found = 0;
    for (int trial = 0; trial < 60; trial++) begin
      errors = random_errors(2 + trial % 5);
      syndrome = syndrome_of(errors);
      stopped = decode(syndrome, 1'b1, 3'd1, 2'(trial));
      check_beat_fields(syndrome, stopped, 1'b1, "early stop", first_n);
      full = decode(syndrome, 1'b0, 3'd1, 2'(trial));
      check_beat_fields(syndrome, full, 1'b0, "no early stop", first_n);
      if (first_n >= 1) begin
        late_found = late_found + 1;
      end
    end
    $display("early stop: %0d of 60 windows first satisfied after iteration 0", late_found);
    expect_true("some window stops after iteration 0", late_found > 0);
  endtask

  // ==========================================================================
  // Decoding sanity
  // ==========================================================================

  task automatic decoding_run(string name, int windows, output int converged, output int logical);
    logic [1535:0] errors;
    logic [575:0]  syndrome;
    logic [39:0]   beat;
    int            iterations_total;
    int            histogram [7];

    converged = 0;
    logical = 0;
    iterations_total = 0;
    histogram = '{default: 0};
    for (int w = 0; w < windows; w++) begin
      errors = random_errors(1 + w % 4);
      syndrome = syndrome_of(errors);
      beat = decode(syndrome, 1'b1, 3'd0, 2'd0);
      converged = converged + int'(beat[5]);
      logical = logical + int'(beat[33:30] == flips_from_masks(errors));
      iterations_total = iterations_total + int'(beat[8:6]);
      histogram[beat[8:6]] = histogram[beat[8:6]] + 1;
    end
    $display("%s: %0d windows of 1 to 4 errors, %0d converged, %0d with the true flips, mean %0.2f iterations",
             name, windows, converged, logical, real'(iterations_total) / windows);
    $display("%s: iterations 1..6: %0d %0d %0d %0d %0d %0d", name,
             histogram[1], histogram[2], histogram[3], histogram[4], histogram[5], histogram[6]);
  endtask

  // ==========================================================================
  // Independent decoder
  // ==========================================================================

  // Written straight from the formulas: the minimum and sign over the other
  // edges are taken directly, and every memory layout is decoded here again.

  int reference_p [6][1536];
  int reference_s [6][1536];
  int reference_message [40][96];
  int reference_posterior [1536];
  int reference_state [1536];

  function automatic int limit_to(int value, int bound);
    return (value > bound) ? bound : ((value < -bound) ? -bound : value);
  endfunction

  // Nearest integer to value / 8, halves away from zero
  function automatic int nearest_eighth(int value);
    int size;
    size = (value < 0) ? -value : value;
    size = (2 * size + 8) / 16;
    return (value < 0) ? -size : size;
  endfunction

  task automatic independent_decode(logic [575:0] syndrome);
    int first;
    int last;
    int entry;
    int layer;
    int variable [40];
    int q [40];
    int smallest;
    int magnitude;
    bit negative;
    int weight_value;
    int weighted;
    int renewed [40];
    int d;
    int b;

    for (int word = 0; word < 48; word++) begin
      for (int u = 0; u < 32; u++) begin
        reference_posterior[96 * (word / 3) + 3 * u + word % 3] =
          4 * int'(weight[word / 16][240 + word % 16][4 * u +: 4]);
      end
    end
    reference_state = '{default: 0};
    reference_message = '{default: '{default: 0}};

    for (int n = 0; n < 6; n++) begin
      d = int'(damping[3 * n +: 3]);
      b = int'(state_factor[3 * n +: 3]);
      entry = 0;
      while (entry < 40) begin
        first = entry;
        while (entry < 39 && !graph[entry][15]) begin
          entry = entry + 1;
        end
        last = entry;
        entry = entry + 1;
        layer = int'(graph[first][14:12]);

        for (int r = 0; r < 96; r++) begin
          for (int x = first; x <= last; x++) begin
            variable[x] = 96 * int'(graph[x][3:0]) + (r + int'(graph[x][10:4])) % 96;
            q[x] = limit_to(reference_posterior[variable[x]] - reference_message[x][r], 127);
          end
          for (int x = first; x <= last; x++) begin
            smallest = 127;
            negative = syndrome[96 * layer + r];
            for (int y = first; y <= last; y++) begin
              if (y != x) begin
                magnitude = (q[y] < 0) ? -q[y] : q[y];
                if (magnitude < smallest) begin
                  smallest = magnitude;
                end
                negative = negative ^ (q[y] < 0);
              end
            end
            weight_value = int'(weight[n / 2][120 * (n % 2) + 3 * x + r % 3][4 * (r / 3) +: 4]);
            weighted = limit_to(nearest_eighth(weight_value * smallest), 31);
            weighted = negative ? -weighted : weighted;
            renewed[x] = limit_to(nearest_eighth((8 - d) * weighted + d * reference_message[x][r]), 31);
          end
          for (int x = first; x <= last; x++) begin
            reference_posterior[variable[x]] = limit_to(q[x] + renewed[x], 127);
            reference_message[x][r] = renewed[x];
          end
        end
      end

      for (int v = 0; v < 1536; v++) begin
        reference_state[v] =
          limit_to(nearest_eighth((8 - b) * reference_posterior[v] + b * reference_state[v]), 127);
        reference_p[n][v] = reference_posterior[v];
        reference_s[n][v] = reference_state[v];
      end
    end
  endtask

  // Model against the independent decoder, every P and S of every iteration
  task automatic compare_decoders(string name, int sparse_windows, int dense_windows);
    logic [575:0]  syndrome;
    logic [39:0]   beat;
    int            first_n;
    int            mismatches;

    mismatches = 0;
    for (int w = 0; w < sparse_windows + dense_windows; w++) begin
      if (w >= sparse_windows) begin
        for (int c = 0; c < 576; c++) begin
          syndrome[c] = random_next() % 2 == 1;
        end
      end
      else begin
        syndrome = syndrome_of(random_errors(1 + w % 6));
      end
      beat = decode(syndrome, w % 2 == 1, 3'(w), 2'(w));
      independent_decode(syndrome);
      for (int n = 0; n < 6; n++) begin
        for (int v = 0; v < 1536; v++) begin
          if (p_after[n][v] != reference_p[n][v] || s_after[n][v] != reference_s[n][v]) begin
            if (mismatches < 5) begin
              $display("%s window %0d iteration %0d mechanism %0d: P %0d/%0d S %0d/%0d", name, w, n, v,
                       p_after[n][v], reference_p[n][v], s_after[n][v], reference_s[n][v]);
            end
            mismatches = mismatches + 1;
          end
        end
      end
      check_beat_fields(syndrome, beat, w % 2 == 1, {name, " beat"}, first_n);
      expect_equal({name, " beat patch"}, int'(beat[2:0]), w % 8);
      expect_equal({name, " beat sequence"}, int'(beat[4:3]), w % 4);
    end
    $display("%s: %0d windows of few errors and %0d of random syndrome bits against the independent decoder, %0d differences",
             name, sparse_windows, dense_windows, mismatches);
    expect_equal({name, " independent decoder"}, mismatches, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Cases, windows of 1 to 4 errors, and how many must converge
  string case_names [3] = '{"base", "degree16", "saturation"};
  int    case_windows [3] = '{400, 200, 100};
  int    case_converged [3] = '{380, 160, 80};

  initial begin
    int converged;
    int logical;

    // Runs as a timed process, so that the simulator compiles it as run-time code
    #1;

    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    bad_expectation = $test$plusargs("bad_expectation");

    check_rounding();
    check_saturation_example();
    check_degree_two();
    check_state();

    for (int c = 0; c < 3; c++) begin
      load_case({case_folder, "/", case_names[c]});
      check_syndrome_map();
      if (c == 0) begin
        check_layouts();
        check_zero_window();
        check_early_stop();
      end

      clear_saturations();
      compare_decoders(case_names[c], 20, 10);
      decoding_run(case_names[c], case_windows[c], converged, logical);
      expect_true($sformatf("%s: at least %0d of %0d windows converge", case_names[c],
                            case_converged[c], case_windows[c]),
                  converged >= case_converged[c]);
      $display("%s: Q +%0d -%0d, R_w %0d, R_new %0d, P +%0d -%0d saturations", case_names[c],
               difference_saturations[0], difference_saturations[1], weighted_saturations,
               message_saturations, posterior_saturations[0], posterior_saturations[1]);
      expect_equal("R_new never exceeds 31", message_saturations, 0);
    end

    // Saturation case: every saturation reached, both signs
    expect_true("saturation: R_w saturates", weighted_saturations > 0);
    expect_true("saturation: P saturates positive", posterior_saturations[0] > 0);
    expect_true("saturation: P saturates negative", posterior_saturations[1] > 0);
    expect_true("saturation: Q saturates positive", difference_saturations[0] > 0);
    expect_true("saturation: Q saturates negative", difference_saturations[1] > 0);

    if (failures == 0) begin
      $display("MODEL CHECK PASS: %0d checks", checks);
    end
    else begin
      $display("MODEL CHECK FAIL: %0d of %0d checks failed", failures, checks);
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
