// ============================================================================
// bpd_controller.sv  Graph table, schedule, memory addressing and window control
// ============================================================================

module bpd_controller
  import bpd_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         test_enable,
  input  logic         cfg_enable,
  input  logic         cfg_early_stop,
  input  logic [2:0]   cfg_patch,
  input  logic [17:0]  cfg_damping,
  input  logic [17:0]  cfg_state_factor,
  input  logic         window_ready,
  output logic         window_start,
  output logic         window_done,
  input  logic [575:0] syndrome,
  input  logic [1:0]   decode_sequence,
  input  logic         buffer_busy,
  output logic         status_busy,
  output logic         status_initialized,
  output logic         result_valid,
  output logic [39:0]  result_data,
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [15:2]  mem_address,
  input  logic [14:0]  mem_entry,
  output logic         mem_done,
  output logic [31:0]  mem_rdata,
  output logic         datapath_enable,
  output logic         posterior_read_enable,
  output logic [6:0]   posterior_read_address,
  output logic         posterior_write_enable,
  output logic [6:0]   posterior_write_address,
  output logic         posterior_write_rotated,
  input  logic [255:0] posterior_read_data,
  output logic         message_read_enable,
  output logic [6:0]   message_read_address,
  output logic         message_write_enable,
  output logic [6:0]   message_write_address,
  output logic [2:0]   weight_enable,
  output logic         weight_write_enable,
  output logic [7:0]   weight_address,
  output logic [1:0]   weight_select,
  input  logic [127:0] weight_read_data,
  output logic [4:0]   read_rotation,
  output logic [4:0]   write_rotation,
  output logic         message_zero,
  output logic         fold_valid,
  output logic         fold_first,
  output logic         fold_last,
  output logic [3:0]   fold_index,
  output logic [31:0]  fold_syndrome,
  output logic [3:0]   store_write_address,
  output logic [3:0]   store_read_address,
  output logic [2:0]   damping,
  output logic         post_hold_state,
  output logic         post_update,
  output logic [2:0]   post_state_factor,
  output logic         post_decision_write,
  output logic [1:0]   post_decision_buffer,
  output logic [1:0]   post_decision_entry,
  output logic         post_mask_valid,
  output logic [1:0]   post_mask_low_buffer,
  output logic [1:0]   post_mask_low_entry,
  output logic [1:0]   post_mask_high_buffer,
  output logic [1:0]   post_mask_high_entry,
  output logic         post_check_valid,
  output logic [2:0]   post_check_layer,
  output logic [1:0]   post_check_buffer,
  output logic [5:0]   post_check_entry,
  output logic [14:0]  post_check_rotation,
  output logic         post_clear,
  output logic         post_count_valid,
  output logic [2:0]   post_count_layer,
  output logic         post_load_prior,
  output logic         post_load_memory,
  input  logic         post_converged,
  input  logic [9:0]   post_unsatisfied,
  input  logic [10:0]  post_weight,
  input  logic [3:0]   post_flips
);

  // ==========================================================================
  // Phases and pass kinds
  // ==========================================================================

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_MEMORY = 3'd1;
  localparam logic [2:0] PHASE_INIT   = 3'd2;
  localparam logic [2:0] PHASE_LAYER  = 3'd3;
  localparam logic [2:0] PHASE_POST   = 3'd4;
  localparam logic [2:0] PHASE_FINISH = 3'd5;
  localparam logic [2:0] PHASE_DRAIN  = 3'd6;

  // FIRST and UPDATE write the state, FINAL and CLOSING produce the result
  localparam logic [1:0] KIND_FIRST   = 2'd0;
  localparam logic [1:0] KIND_UPDATE  = 2'd1;
  localparam logic [1:0] KIND_FINAL   = 2'd2;
  localparam logic [1:0] KIND_CLOSING = 2'd3;

  // A layer write lands 12 cycles after its output pulse
  localparam logic [3:0] WRITE_LATENCY = 4'd12;

  // ==========================================================================
  // Graph table
  // ==========================================================================

  // Entry fields: last, layer, column, shift div 3, shift mod 3
  table_entry_t table_entry [40];

  function automatic table_entry_t lookup(table_entry_t entries [40], logic [5:0] index);
    table_entry_t value;
    value = '0;
    for (int entry = 0; entry < 40; entry++) begin
      if (index == 6'(entry)) begin
        value = entries[entry];
      end
    end
    return value;
  endfunction

  function automatic logic entry_last(logic last, logic [5:0] index);
    return last | (index == 6'd39);
  endfunction

  // Words 48 to 63 read 0
  function automatic logic word_flag(logic [63:0] flags, logic [5:0] index);
    return flags[index];
  endfunction

  // Iterations 6 and 7 read 0
  function automatic logic [2:0] iteration_field(logic [23:0] fields, logic [2:0] index);
    return fields[3*index +: 3];
  endfunction

  // Slice k of an entry: word offset (k + s) mod 3 and rotation (k + s) div 3
  function automatic logic [1:0] slice_offset(logic [1:0] rest, logic [1:0] slice);
    logic [2:0] sum;
    sum = 3'(rest) + 3'(slice);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [4:0] slice_rotation(logic [4:0] third, logic [1:0] rest, logic [1:0] slice);
    logic [2:0] sum;
    sum = 3'(rest) + 3'(slice);
    return third + 5'(sum >= 3'd3);
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]   phase;
  logic [2:0]   next_phase;
  logic         window_active;
  logic [2:0]   iteration;
  logic [1:0]   kind;
  logic [2:0]   reported_iterations;
  logic [2:0]   window_patch;
  logic [1:0]   window_sequence;
  logic         enable_previous;
  logic         init_request;
  logic         initialized;
  logic         memory_pending;
  logic [47:0]  scoreboard;
  logic [47:0]  slice_words;
  logic [3:0]   write_countdown;
  logic [3:0]   store_write_pointer;
  logic [3:0]   store_read_pointer;

  // ==========================================================================
  // Controller clocks
  // ==========================================================================

  logic         control_enable;
  logic         control_clock;
  logic         table_write;
  logic         table_clock;
  logic         start_condition;

  // At rest (idle phase, next phase idle) every register on the controller
  // clock holds: the sequencers were cleared and the pipelines drained
  // before the idle phase, and data stages are read only under their valid
  // bits, which are 0. In the idle phase the next phase leaves idle exactly
  // on a memory request, an initialization request or a window start.
  assign control_enable = (phase != PHASE_IDLE) | memory_pending | init_request | start_condition | !core_reset_n;

  // Open during reset, so that the synchronous reset reaches every flop
  bpd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  // Graph table, open on entry writes and reset
  bpd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | !core_reset_n),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  // ==========================================================================
  // Layer pass, candidate read one ahead of the decision
  // ==========================================================================

  logic [5:0]   sequence_entry;
  logic [1:0]   sequence_slice;
  logic [5:0]   sequence_start;
  logic         prime;
  table_entry_t source_value;
  logic         source_last;

  logic         candidate_valid;
  logic [5:0]   candidate_word;
  logic [4:0]   candidate_rotation;
  logic [6:0]   candidate_message;
  logic         candidate_first;
  logic         candidate_last;
  logic [5:0]   candidate_index;
  logic [2:0]   candidate_layer;
  logic [1:0]   candidate_slice;
  logic [5:0]   candidate_start;
  logic         candidate_final;

  logic [5:0]   output_remaining;
  logic         layer_issue;
  logic         abandon;

  // The sequence rests at entry 0, slice 0 outside the layer pass, so the
  // first candidate needs no multiplexer in front of the table lookup
  assign source_value = lookup(table_entry, sequence_entry);
  assign source_last = entry_last(source_value.last, sequence_entry);

  // The last read of a slice waits until the previous slice's outputs are
  // done, which also keeps the edge store within 16 entries. A word that
  // the same slice already read is not waited for: only a table that names
  // a column twice in a layer does that, and it must still finish.
  assign layer_issue = (phase == PHASE_LAYER) & candidate_valid & !(word_flag(64'(scoreboard), candidate_word) & !word_flag(64'(slice_words), candidate_word)) & !(candidate_last & (output_remaining > 6'd1)) & !abandon;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      sequence_entry <= 6'd0;
      sequence_slice <= 2'd0;
      sequence_start <= 6'd0;
      candidate_valid <= 1'b0;
      candidate_word <= 6'd0;
      candidate_rotation <= 5'd0;
      candidate_message <= 7'd0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
      candidate_index <= 6'd0;
      candidate_layer <= 3'd0;
      candidate_slice <= 2'd0;
      candidate_start <= 6'd0;
      candidate_final <= 1'b0;
    end else if (prime | layer_issue) begin
      candidate_valid <= prime | !candidate_final;
      candidate_word <= 6'(source_value.column) * 6'd3 + 6'(slice_offset(source_value.rest, sequence_slice));
      candidate_rotation <= slice_rotation(source_value.third, source_value.rest, sequence_slice);
      candidate_message <= 7'(sequence_entry) * 7'd3 + 7'(sequence_slice);
      candidate_first <= sequence_entry == sequence_start;
      candidate_last <= source_last;
      candidate_index <= sequence_entry - sequence_start;
      candidate_layer <= source_value.layer;
      candidate_slice <= sequence_slice;
      candidate_start <= sequence_start;
      candidate_final <= (sequence_entry == 6'd39) & (sequence_slice == 2'd2);
      if (source_last & (sequence_slice != 2'd2)) begin
        sequence_entry <= sequence_start;
        sequence_slice <= sequence_slice + 2'd1;
      end else if (source_last) begin
        sequence_entry <= sequence_entry + 6'd1;
        sequence_slice <= 2'd0;
        sequence_start <= sequence_entry + 6'd1;
      end else begin
        sequence_entry <= sequence_entry + 6'd1;
      end
    end else if (phase != PHASE_LAYER) begin
      candidate_valid <= 1'b0;
      sequence_entry <= 6'd0;
      sequence_slice <= 2'd0;
      sequence_start <= 6'd0;
    end
  end

  // ==========================================================================
  // Output sequencer, one pulse per edge of a finished slice
  // ==========================================================================

  logic [5:0]   output_entry;
  logic [1:0]   output_slice;
  logic [2:0]   output_iteration;
  logic         pulse;
  table_entry_t output_value;
  logic [5:0]   output_word;
  logic [4:0]   output_rotation;
  logic [6:0]   output_message;
  logic [7:0]   output_weight_address;

  assign pulse = output_remaining != 6'd0;
  assign output_value = lookup(table_entry, output_entry);
  assign output_word = 6'(output_value.column) * 6'd3 + 6'(slice_offset(output_value.rest, output_slice));
  assign output_rotation = slice_rotation(output_value.third, output_value.rest, output_slice);
  assign output_message = 7'(output_entry) * 7'd3 + 7'(output_slice);
  assign output_weight_address = (output_iteration[0] ? 8'd120 : 8'd0) + 8'(output_message);

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      output_remaining <= 6'd0;
      output_entry <= 6'd0;
      output_slice <= 2'd0;
      output_iteration <= 3'd0;
    end else if (layer_issue & candidate_last) begin
      output_remaining <= candidate_index + 6'd1;
      output_entry <= candidate_start;
      output_slice <= candidate_slice;
      output_iteration <= iteration;
    end else if (pulse) begin
      output_remaining <= output_remaining - 6'd1;
      output_entry <= output_entry + 6'd1;
    end
  end

  // Pulse pipeline, stage s is valid s cycles after the pulse
  logic         pulse_valid [1:11];
  logic [5:0]   pulse_word [1:11];
  logic [4:0]   pulse_rotation [1:9];
  logic [6:0]   pulse_message [1:9];
  logic [7:0]   pulse_weight_address [1:2];
  logic [1:0]   pulse_weight_ram [1:4];
  logic [3:0]   pulse_store [1:5];
  logic [2:0]   pulse_damping [1:6];

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int stage = 1; stage <= 11; stage++) begin
        pulse_valid[stage] <= 1'b0;
        pulse_word[stage] <= 6'd0;
      end
      for (int stage = 1; stage <= 9; stage++) begin
        pulse_rotation[stage] <= 5'd0;
        pulse_message[stage] <= 7'd0;
      end
      for (int stage = 1; stage <= 2; stage++) begin
        pulse_weight_address[stage] <= 8'd0;
      end
      for (int stage = 1; stage <= 4; stage++) begin
        pulse_weight_ram[stage] <= 2'd0;
      end
      for (int stage = 1; stage <= 5; stage++) begin
        pulse_store[stage] <= 4'd0;
      end
      for (int stage = 1; stage <= 6; stage++) begin
        pulse_damping[stage] <= 3'd0;
      end
    end else begin
      pulse_valid[1] <= pulse;
      pulse_word[1] <= output_word;
      pulse_rotation[1] <= 5'd0 - output_rotation;
      pulse_message[1] <= output_message;
      pulse_weight_address[1] <= output_weight_address;
      pulse_weight_ram[1] <= output_iteration[2:1];
      pulse_store[1] <= store_read_pointer;
      pulse_damping[1] <= iteration_field(24'(cfg_damping), output_iteration);
      for (int stage = 2; stage <= 11; stage++) begin
        pulse_valid[stage] <= pulse_valid[stage-1];
        pulse_word[stage] <= pulse_word[stage-1];
      end
      for (int stage = 2; stage <= 9; stage++) begin
        pulse_rotation[stage] <= pulse_rotation[stage-1];
        pulse_message[stage] <= pulse_message[stage-1];
      end
      pulse_weight_address[2] <= pulse_weight_address[1];
      for (int stage = 2; stage <= 4; stage++) begin
        pulse_weight_ram[stage] <= pulse_weight_ram[stage-1];
      end
      for (int stage = 2; stage <= 5; stage++) begin
        pulse_store[stage] <= pulse_store[stage-1];
      end
      for (int stage = 2; stage <= 6; stage++) begin
        pulse_damping[stage] <= pulse_damping[stage-1];
      end
    end
  end

  // ==========================================================================
  // Post pass, one column of three words per slot
  // ==========================================================================

  logic [4:0]   post_column;
  logic [5:0]   column_base;
  logic [1:0]   post_buffer;
  logic [3:0]   post_position;
  logic [3:0]   word_reads;
  logic [1:0]   mask_count;
  logic [3:0]   mask_start;
  logic [3:0]   reads_end;
  logic         is_word;
  logic         is_mask;
  logic         is_state;
  logic         writes_state;
  logic [1:0]   word_offset;
  logic [5:0]   post_word;
  logic [1:0]   column_buffer;
  logic [1:0]   previous_buffer;
  logic [5:0]   column_triple;
  logic [6:0]   mask_number;
  logic [1:0]   mask_low_buffer;
  logic [1:0]   mask_low_entry;
  logic [1:0]   mask_high_buffer;
  logic [1:0]   mask_high_entry;
  logic         post_stall;
  logic         post_issue;
  logic         reads_done;
  logic         slot_end;
  logic         pass_end;

  logic [39:0]  check_vector;
  logic [39:0]  check_first;
  logic [39:0]  check_rest;
  logic [39:0]  column_match;
  logic [1:0]   check_buffer;

  // Read program of a slot: words first, then the masks of the previous column
  always_comb begin
    if (post_column[4]) begin
      word_reads = 4'd0;
    end else if ((kind == KIND_FIRST) | (kind == KIND_CLOSING)) begin
      word_reads = 4'd3;
    end else begin
      word_reads = 4'd6;
    end
    if (((kind == KIND_FINAL) | (kind == KIND_CLOSING)) & (post_column != 5'd0)) begin
      mask_count = post_column[0] ? 2'd1 : 2'd2;
    end else begin
      mask_count = 2'd0;
    end
    mask_start = ((kind == KIND_FINAL) & !post_column[4]) ? 4'd6 : 4'd3;
    reads_end = (mask_count != 2'd0) ? mask_start + 4'(mask_count) : word_reads;
  end

  assign is_word = post_position < word_reads;
  assign is_mask = !is_word & (post_position >= mask_start) & (post_position < reads_end);
  assign is_state = ((kind == KIND_UPDATE) | (kind == KIND_FINAL)) ? !post_position[0] : (kind == KIND_CLOSING);
  assign writes_state = (kind == KIND_FIRST) | (kind == KIND_UPDATE);
  assign word_offset = ((kind == KIND_UPDATE) | (kind == KIND_FINAL)) ? post_position[2:1] : post_position[1:0];
  assign post_word = column_base + 6'(word_offset);

  // Decision buffers rotate with the column; masks use the previous column
  assign column_buffer = (post_buffer == 2'd0) ? 2'd2 : post_buffer - 2'd1;
  assign previous_buffer = (column_buffer == 2'd0) ? 2'd2 : column_buffer - 2'd1;
  assign column_triple = column_base - 6'd3;

  // Mask word m holds posterior words 2m and 2m + 1
  always_comb begin
    if (post_column[0]) begin
      mask_number = 7'(column_triple >> 1);
      mask_low_buffer = column_buffer;
      mask_low_entry = 2'd0;
      mask_high_buffer = column_buffer;
      mask_high_entry = 2'd1;
    end else if (post_position == mask_start) begin
      mask_number = 7'((column_triple - 6'd1) >> 1);
      mask_low_buffer = previous_buffer;
      mask_low_entry = 2'd2;
      mask_high_buffer = column_buffer;
      mask_high_entry = 2'd0;
    end else begin
      mask_number = 7'((column_triple + 6'd1) >> 1);
      mask_low_buffer = column_buffer;
      mask_low_entry = 2'd1;
      mask_high_buffer = column_buffer;
      mask_high_entry = 2'd2;
    end
  end

  // A posterior read waits for a pending layer write, and a state write must
  // come after the last layer write
  assign post_stall = is_word & !is_state & (word_flag(64'(scoreboard), post_word) | (writes_state & (write_countdown > 4'd6)));
  assign post_issue = (phase == PHASE_POST) & (is_word | is_mask) & !post_stall;

  // The recheck of a column runs during the next slot
  assign check_first = check_vector & (~check_vector + 40'd1);
  assign check_rest = check_vector & ~check_first;
  assign reads_done = (post_position >= reads_end) | ((post_position == reads_end - 4'd1) & !post_stall);
  assign slot_end = (phase == PHASE_POST) & reads_done & (check_rest == 40'd0);
  assign pass_end = slot_end & (post_column[4] | ((post_column == 5'd15) & writes_state));

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      column_match[entry] = table_entry[entry].column == post_column[3:0];
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      post_column <= 5'd0;
      column_base <= 6'd0;
      post_buffer <= 2'd0;
      post_position <= 4'd0;
      check_vector <= 40'd0;
      check_buffer <= 2'd0;
    end else begin
      if (phase != PHASE_POST) begin
        post_column <= 5'd0;
        column_base <= 6'd0;
        post_buffer <= 2'd0;
        post_position <= 4'd0;
      end else if (slot_end) begin
        post_column <= post_column + 5'd1;
        column_base <= column_base + 6'd3;
        post_buffer <= (post_buffer == 2'd2) ? 2'd0 : post_buffer + 2'd1;
        post_position <= 4'd0;
      end else if ((post_position < reads_end) & !post_stall) begin
        post_position <= post_position + 4'd1;
      end
      if (slot_end & !post_column[4]) begin
        check_vector <= column_match;
        check_buffer <= post_buffer;
      end else begin
        check_vector <= check_rest;
      end
    end
  end

  // Recheck pipeline, applied six cycles after the pop
  logic         check_valid [1:5];
  table_entry_t check_value [1:1];
  logic [1:0]   check_stage_buffer [1:5];
  logic [2:0]   check_layer [2:5];
  logic [5:0]   check_entry [2:5];
  logic [14:0]  check_rotation [2:5];
  table_entry_t check_selected;

  always_comb begin
    check_selected = '0;
    for (int entry = 0; entry < 40; entry++) begin
      if (check_first[entry]) begin
        check_selected = check_selected | table_entry[entry];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        check_valid[stage] <= 1'b0;
        check_stage_buffer[stage] <= 2'd0;
      end
      check_value[1] <= '0;
      for (int stage = 2; stage <= 5; stage++) begin
        check_layer[stage] <= 3'd0;
        check_entry[stage] <= 6'd0;
        check_rotation[stage] <= 15'd0;
      end
    end else begin
      check_valid[1] <= check_vector != 40'd0;
      check_value[1] <= check_selected;
      check_stage_buffer[1] <= check_buffer;
      check_valid[2] <= check_valid[1];
      check_stage_buffer[2] <= check_stage_buffer[1];
      check_layer[2] <= check_value[1].layer;
      for (int slice = 0; slice < 3; slice++) begin
        check_entry[2][2*slice +: 2] <= slice_offset(check_value[1].rest, 2'(slice));
        check_rotation[2][5*slice +: 5] <= slice_rotation(check_value[1].third, check_value[1].rest, 2'(slice));
      end
      for (int stage = 3; stage <= 5; stage++) begin
        check_valid[stage] <= check_valid[stage-1];
        check_stage_buffer[stage] <= check_stage_buffer[stage-1];
        check_layer[stage] <= check_layer[stage-1];
        check_entry[stage] <= check_entry[stage-1];
        check_rotation[stage] <= check_rotation[stage-1];
      end
    end
  end

  // ==========================================================================
  // Read pipeline, stage s is valid s cycles after the decision
  // ==========================================================================

  logic         read_layer [1:5];
  logic         read_message [1:1];
  logic [6:0]   read_message_address [1:1];
  logic [4:0]   read_stage_rotation [1:2];
  logic         read_zero [1:3];
  logic         read_first [1:5];
  logic         read_last [1:5];
  logic [3:0]   read_index [1:5];
  logic [3:0]   read_store [1:5];
  logic [2:0]   read_check_layer [1:5];
  logic [1:0]   read_slice [1:5];
  logic         read_hold [1:2];
  logic         read_update [1:5];
  logic         read_mask [1:2];
  logic [7:0]   read_mask_place [1:2];
  logic         read_state_write [1:5];
  logic [5:0]   read_word [1:5];
  logic [1:0]   read_buffer [1:5];
  logic [1:0]   read_entry [1:5];

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        read_layer[stage] <= 1'b0;
        read_first[stage] <= 1'b0;
        read_last[stage] <= 1'b0;
        read_index[stage] <= 4'd0;
        read_store[stage] <= 4'd0;
        read_check_layer[stage] <= 3'd0;
        read_slice[stage] <= 2'd0;
        read_update[stage] <= 1'b0;
        read_state_write[stage] <= 1'b0;
        read_word[stage] <= 6'd0;
        read_buffer[stage] <= 2'd0;
        read_entry[stage] <= 2'd0;
      end
      read_message[1] <= 1'b0;
      read_message_address[1] <= 7'd0;
      for (int stage = 1; stage <= 2; stage++) begin
        read_stage_rotation[stage] <= 5'd0;
        read_hold[stage] <= 1'b0;
        read_mask[stage] <= 1'b0;
        read_mask_place[stage] <= 8'd0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        read_zero[stage] <= 1'b0;
      end
    end else begin
      read_layer[1] <= layer_issue;
      read_message[1] <= layer_issue & (iteration != 3'd0);
      read_message_address[1] <= candidate_message;
      read_stage_rotation[1] <= candidate_rotation;
      read_zero[1] <= iteration == 3'd0;
      read_first[1] <= candidate_first;
      read_last[1] <= candidate_last;
      read_index[1] <= candidate_index[3:0];
      read_store[1] <= store_write_pointer;
      read_check_layer[1] <= candidate_layer;
      read_slice[1] <= candidate_slice;
      read_hold[1] <= post_issue & is_word & is_state & (kind != KIND_CLOSING);
      read_update[1] <= post_issue & is_word & !(is_state & (kind != KIND_CLOSING));
      read_mask[1] <= post_issue & is_mask;
      read_mask_place[1] <= {mask_low_buffer, mask_low_entry, mask_high_buffer, mask_high_entry};
      read_state_write[1] <= post_issue & is_word & !is_state & writes_state;
      read_word[1] <= post_word;
      read_buffer[1] <= post_buffer;
      read_entry[1] <= word_offset;
      read_stage_rotation[2] <= read_stage_rotation[1];
      read_hold[2] <= read_hold[1];
      read_mask[2] <= read_mask[1];
      read_mask_place[2] <= read_mask_place[1];
      for (int stage = 2; stage <= 3; stage++) begin
        read_zero[stage] <= read_zero[stage-1];
      end
      for (int stage = 2; stage <= 5; stage++) begin
        read_layer[stage] <= read_layer[stage-1];
        read_first[stage] <= read_first[stage-1];
        read_last[stage] <= read_last[stage-1];
        read_index[stage] <= read_index[stage-1];
        read_store[stage] <= read_store[stage-1];
        read_check_layer[stage] <= read_check_layer[stage-1];
        read_slice[stage] <= read_slice[stage-1];
        read_update[stage] <= read_update[stage-1];
        read_state_write[stage] <= read_state_write[stage-1];
        read_word[stage] <= read_word[stage-1];
        read_buffer[stage] <= read_buffer[stage-1];
        read_entry[stage] <= read_entry[stage-1];
      end
    end
  end

  // ==========================================================================
  // Initialization and memory access sequencing
  // ==========================================================================

  logic [5:0]   init_word;
  logic         init_issue;
  logic         init_valid [1:3];
  logic [5:0]   init_stage_word [1:3];
  logic [1:0]   init_ram [1:2];
  logic [2:0]   memory_step;
  logic         graph_access;
  logic         posterior_access;
  logic         weight_access;
  logic         highest_part;
  logic [5:0]   graph_index;
  logic [14:0]  graph_entry;
  table_entry_t graph_value;
  logic [6:0]   shift_value;
  logic [4:0]   shift_third;

  assign init_issue = (phase == PHASE_INIT) & (init_word != 6'd48);

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      init_word <= 6'd0;
      for (int stage = 1; stage <= 3; stage++) begin
        init_valid[stage] <= 1'b0;
        init_stage_word[stage] <= 6'd0;
      end
      for (int stage = 1; stage <= 2; stage++) begin
        init_ram[stage] <= 2'd0;
      end
    end else begin
      if (phase != PHASE_INIT) begin
        init_word <= 6'd0;
      end else if (init_issue) begin
        init_word <= init_word + 6'd1;
      end
      init_valid[1] <= init_issue;
      init_stage_word[1] <= init_word;
      init_ram[1] <= init_word[5:4];
      for (int stage = 2; stage <= 3; stage++) begin
        init_valid[stage] <= init_valid[stage-1];
        init_stage_word[stage] <= init_stage_word[stage-1];
      end
      init_ram[2] <= init_ram[1];
    end
  end

  assign graph_access = mem_address[15:12] == 4'h1;
  assign posterior_access = mem_address[15:12] == 4'h2;
  assign weight_access = mem_address[15:14] == 2'b01;
  assign highest_part = posterior_access ? (mem_address[4:2] == 3'd7) : (mem_address[3:2] == 2'd3);
  assign graph_value = lookup(table_entry, graph_index);
  assign table_write = (phase == PHASE_MEMORY) & (memory_step == 3'd1) & graph_access & mem_write;

  // Table entries keep the shift as s div 3 and s mod 3; s < 96 is checked
  // by the slave, and s * 43 / 128 equals s div 3 below 128
  assign shift_value = graph_entry[10:4];
  assign shift_third = 5'((14'(shift_value) * 14'd43) >> 7);

  // ==========================================================================
  // Window control
  // ==========================================================================

  logic         all_landed;
  logic         check_pending;
  logic [3:0]   check_wait;
  logic [3:0]   finish_count;

  assign all_landed = (output_remaining == 6'd0) & (write_countdown == 4'd0) & !read_state_write[1] & !read_state_write[2] & !read_state_write[3] & !read_state_write[4] & !read_state_write[5];
  assign start_condition = cfg_enable & window_ready & initialized & !init_request & !memory_pending;

  // Early stop, judged once the recheck of an updated iteration has settled
  assign abandon = (check_wait == 4'd1) & post_converged & cfg_early_stop & (phase == PHASE_LAYER);

  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_IDLE: begin
        if (memory_pending) begin
          next_phase = PHASE_MEMORY;
        end else if (init_request) begin
          next_phase = PHASE_INIT;
        end else if (start_condition) begin
          next_phase = PHASE_LAYER;
        end
      end
      PHASE_MEMORY: begin
        if (mem_done) begin
          next_phase = PHASE_IDLE;
        end
      end
      PHASE_INIT: begin
        if ((init_word == 6'd48) & !init_valid[1] & !init_valid[2] & !init_valid[3]) begin
          next_phase = PHASE_IDLE;
        end
      end
      PHASE_LAYER: begin
        if (abandon | (layer_issue & candidate_final)) begin
          next_phase = PHASE_POST;
        end
      end
      PHASE_POST: begin
        if (pass_end & writes_state) begin
          next_phase = PHASE_LAYER;
        end else if (pass_end) begin
          next_phase = PHASE_FINISH;
        end
      end
      PHASE_FINISH: begin
        if (finish_count == 4'd15) begin
          next_phase = PHASE_DRAIN;
        end
      end
      default: begin
        if (all_landed) begin
          next_phase = PHASE_IDLE;
        end
      end
    endcase
  end

  assign prime = (phase != PHASE_LAYER) & (next_phase == PHASE_LAYER);

  // Free clock: these see a memory request, an enable edge or a new window
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
      enable_previous <= 1'b0;
      init_request <= 1'b0;
      initialized <= 1'b0;
      memory_pending <= 1'b0;
      datapath_enable <= 1'b0;
    end else begin
      phase <= next_phase;
      enable_previous <= cfg_enable;
      memory_pending <= (memory_pending & !mem_done) | mem_request;
      datapath_enable <= next_phase != PHASE_IDLE;

      // Initialization requests
      if ((phase == PHASE_IDLE) & (next_phase == PHASE_INIT)) begin
        init_request <= 1'b0;
        initialized <= 1'b0;
      end else if ((cfg_enable & !enable_previous) | (finish_count == 4'd15 & cfg_enable)) begin
        init_request <= 1'b1;
      end
      if ((phase == PHASE_INIT) & (next_phase == PHASE_IDLE)) begin
        initialized <= 1'b1;
      end
      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        initialized <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      window_active <= 1'b0;
      iteration <= 3'd0;
      kind <= KIND_FIRST;
      reported_iterations <= 3'd0;
      window_patch <= 3'd0;
      window_sequence <= 2'd0;
      check_pending <= 1'b0;
      check_wait <= 4'd0;
      finish_count <= 4'd0;
      window_start <= 1'b0;
      window_done <= 1'b0;
      result_valid <= 1'b0;
      result_data <= 40'd0;
      post_state_factor <= 3'd0;
      post_clear <= 1'b0;
      post_count_valid <= 1'b0;
      post_count_layer <= 3'd0;
    end else begin
      window_start <= 1'b0;
      window_done <= 1'b0;
      result_valid <= 1'b0;
      post_clear <= 1'b0;

      // Window start
      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        window_start <= 1'b1;
        window_active <= 1'b1;
        iteration <= 3'd0;
        window_patch <= cfg_patch;
        window_sequence <= decode_sequence;
      end

      // Pass changes
      if ((phase == PHASE_LAYER) & (next_phase == PHASE_POST)) begin
        post_clear <= 1'b1;
        if (abandon) begin
          kind <= KIND_CLOSING;
          post_state_factor <= 3'd0;
          reported_iterations <= iteration;
        end else begin
          kind <= (iteration == 3'd0) ? KIND_FIRST : (iteration == 3'd5) ? KIND_FINAL : KIND_UPDATE;
          post_state_factor <= iteration_field(24'(cfg_state_factor), iteration);
          reported_iterations <= 3'd6;
        end
      end
      if ((phase == PHASE_POST) & (next_phase == PHASE_LAYER)) begin
        iteration <= iteration + 3'd1;
      end

      // Recheck of an updated iteration
      if (pass_end & writes_state) begin
        check_pending <= 1'b1;
      end else if (check_pending & (check_vector == 40'd0)) begin
        check_pending <= 1'b0;
      end
      if (check_pending & (check_vector == 40'd0)) begin
        check_wait <= 4'd9;
      end else if (check_wait != 4'd0) begin
        check_wait <= check_wait - 4'd1;
      end

      // Counts and result
      if (phase == PHASE_FINISH) begin
        finish_count <= finish_count + 4'd1;
      end else begin
        finish_count <= 4'd0;
      end
      post_count_valid <= (phase == PHASE_FINISH) & (finish_count >= 4'd6) & (finish_count <= 4'd11);
      post_count_layer <= 3'(finish_count - 4'd6);
      if (finish_count == 4'd15) begin
        result_valid <= 1'b1;
        window_done <= 1'b1;
        window_active <= 1'b0;
        result_data <= {6'd0, post_flips, post_weight, post_unsatisfied, reported_iterations, post_unsatisfied == 10'd0, window_sequence, window_patch};
      end
    end
  end

  assign status_busy = buffer_busy | window_active | init_request | (phase == PHASE_INIT);
  assign status_initialized = initialized;

  // ==========================================================================
  // Scoreboard, pointers and write countdown
  // ==========================================================================

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      scoreboard <= 48'd0;
      slice_words <= 48'd0;
      write_countdown <= 4'd0;
      store_write_pointer <= 4'd0;
      store_read_pointer <= 4'd0;
    end else begin
      // A partial slice left by early stop never writes, so the scoreboard
      // is cleared once every write has landed
      for (int word = 0; word < 48; word++) begin
        if ((phase == PHASE_DRAIN) & all_landed) begin
          scoreboard[word] <= 1'b0;
        end else if (layer_issue & (candidate_word == 6'(word))) begin
          scoreboard[word] <= 1'b1;
        end else if (pulse_valid[11] & (pulse_word[11] == 6'(word))) begin
          scoreboard[word] <= 1'b0;
        end
      end
      for (int word = 0; word < 48; word++) begin
        if ((layer_issue & candidate_last) | (phase == PHASE_DRAIN)) begin
          slice_words[word] <= 1'b0;
        end else if (layer_issue & (candidate_word == 6'(word))) begin
          slice_words[word] <= 1'b1;
        end
      end
      if (pulse) begin
        write_countdown <= WRITE_LATENCY;
      end else if (write_countdown != 4'd0) begin
        write_countdown <= write_countdown - 4'd1;
      end
      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        store_write_pointer <= 4'd0;
        store_read_pointer <= 4'd0;
      end else begin
        if (layer_issue) begin
          store_write_pointer <= store_write_pointer + 4'd1;
        end
        if (pulse) begin
          store_read_pointer <= store_read_pointer + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Memory ports, registered
  // ==========================================================================

  logic [31:0]  read_part;

  always_comb begin
    if (posterior_access) begin
      read_part = posterior_read_data[32*mem_address[4:2] +: 32];
    end else begin
      read_part = weight_read_data[32*mem_address[3:2] +: 32];
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      posterior_read_enable <= 1'b0;
      posterior_read_address <= 7'd0;
      posterior_write_enable <= 1'b0;
      posterior_write_address <= 7'd0;
      posterior_write_rotated <= 1'b0;
      message_read_enable <= 1'b0;
      message_read_address <= 7'd0;
      message_write_enable <= 1'b0;
      message_write_address <= 7'd0;
      weight_enable <= 3'd0;
      weight_write_enable <= 1'b0;
      weight_address <= 8'd0;
      weight_select <= 2'd0;
      read_rotation <= 5'd0;
      write_rotation <= 5'd0;
      memory_step <= 3'd0;
      mem_done <= 1'b0;
      mem_rdata <= 32'd0;
      graph_index <= 6'd0;
      graph_entry <= 15'd0;
      post_load_prior <= 1'b0;
      post_load_memory <= 1'b0;
    end else begin
      // Posterior reads: layer, post pass or memory port
      posterior_read_enable <= layer_issue | post_issue | ((phase == PHASE_MEMORY) & (memory_step == 3'd0) & posterior_access & !mem_write);
      if (layer_issue) begin
        posterior_read_address <= 7'(candidate_word);
      end else if (post_issue & is_mask) begin
        posterior_read_address <= 7'd96 + mask_number;
      end else if (post_issue & is_state) begin
        posterior_read_address <= 7'd48 + 7'(post_word);
      end else if (post_issue) begin
        posterior_read_address <= 7'(post_word);
      end else begin
        posterior_read_address <= mem_address[11:5];
      end

      // Posterior writes: layer outputs, states, priors or memory port
      posterior_write_enable <= pulse_valid[11] | read_state_write[5] | init_valid[3] | ((phase == PHASE_MEMORY) & (memory_step == 3'd1) & posterior_access & mem_write & highest_part);
      posterior_write_rotated <= pulse_valid[11];
      if (pulse_valid[11]) begin
        posterior_write_address <= 7'(pulse_word[11]);
      end else if (read_state_write[5]) begin
        posterior_write_address <= 7'd48 + 7'(read_word[5]);
      end else if (init_valid[3]) begin
        posterior_write_address <= 7'(init_stage_word[3]);
      end else begin
        posterior_write_address <= mem_address[11:5];
      end

      // Messages
      message_read_enable <= read_message[1];
      message_read_address <= read_message_address[1];
      message_write_enable <= pulse_valid[9];
      message_write_address <= pulse_message[9];

      // Weight and prior RAMs
      if (pulse_valid[2]) begin
        weight_enable <= 3'd1 << pulse_weight_ram[2];
        weight_write_enable <= 1'b0;
        weight_address <= pulse_weight_address[2];
      end else if (init_issue) begin
        weight_enable <= 3'd1 << init_word[5:4];
        weight_write_enable <= 1'b0;
        weight_address <= {4'hF, init_word[3:0]};
      end else if ((phase == PHASE_MEMORY) & (memory_step == 3'd0) & weight_access & (highest_part | !mem_write)) begin
        weight_enable <= 3'd1 << mem_address[13:12];
        weight_write_enable <= mem_write;
        weight_address <= mem_address[11:4];
      end else begin
        weight_enable <= 3'd0;
        weight_write_enable <= 1'b0;
      end
      if (pulse_valid[4]) begin
        weight_select <= pulse_weight_ram[4];
      end else if (init_valid[2]) begin
        weight_select <= init_ram[2];
      end else if (phase == PHASE_MEMORY) begin
        weight_select <= mem_address[13:12];
      end
      post_load_prior <= init_valid[2];
      post_load_memory <= (phase == PHASE_MEMORY) & (memory_step == 3'd0);

      // Rotations
      read_rotation <= read_stage_rotation[2];
      write_rotation <= pulse_rotation[9];

      // Memory port steps: 0 issue, 1 write, 3 read data at the pins
      mem_done <= 1'b0;
      if (phase != PHASE_MEMORY) begin
        memory_step <= 3'd0;
      end else if (!mem_done) begin
        memory_step <= memory_step + 3'd1;
      end
      // Graph entries are taken into this domain first, which keeps the
      // shift division off the path from the AXI clock
      if ((phase == PHASE_MEMORY) & (memory_step == 3'd0)) begin
        graph_index <= mem_address[7:2];
        graph_entry <= mem_entry;
      end
      if ((phase == PHASE_MEMORY) & (memory_step == 3'd1) & graph_access) begin
        mem_done <= 1'b1;
        mem_rdata <= {16'd0, graph_value.last, graph_value.layer, 1'b0, 7'(graph_value.third) * 7'd3 + 7'(graph_value.rest), graph_value.column};
      end
      if ((phase == PHASE_MEMORY) & (memory_step == 3'd1) & !graph_access & mem_write) begin
        mem_done <= 1'b1;
      end
      if ((phase == PHASE_MEMORY) & (memory_step == 3'd3) & !graph_access & !mem_write) begin
        mem_done <= 1'b1;
        mem_rdata <= read_part;
      end
    end
  end

  // Written only here, so the table clock runs only for writes and reset
  always_ff @(posedge table_clock) begin
    if (!core_reset_n) begin
      for (int entry = 0; entry < 40; entry++) begin
        table_entry[entry] <= '0;
      end
    end else if (table_write) begin
      for (int entry = 0; entry < 40; entry++) begin
        if (graph_index == 6'(entry)) begin
          table_entry[entry] <= {graph_entry[14], graph_entry[13:11], graph_entry[3:0], shift_third, 2'(shift_value - 7'(shift_third) * 7'd3)};
        end
      end
    end
  end

  // ==========================================================================
  // Lane and post-stage controls
  // ==========================================================================

  logic [31:0] slice_syndrome;

  // Bit 96 i + 3 t + k for lane t; layers 6 and 7 have no syndrome
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      slice_syndrome[lane] = 1'b0;
      for (int layer = 0; layer < 6; layer++) begin
        for (int slice = 0; slice < 3; slice++) begin
          if ((read_check_layer[5] == 3'(layer)) & (read_slice[5] == 2'(slice))) begin
            slice_syndrome[lane] = syndrome[96*layer + 3*lane + slice];
          end
        end
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      message_zero <= 1'b0;
      fold_valid <= 1'b0;
      fold_first <= 1'b0;
      fold_last <= 1'b0;
      fold_index <= 4'd0;
      fold_syndrome <= 32'd0;
      store_write_address <= 4'd0;
      store_read_address <= 4'd0;
      damping <= 3'd0;
      post_hold_state <= 1'b0;
      post_update <= 1'b0;
      post_decision_write <= 1'b0;
      post_decision_buffer <= 2'd0;
      post_decision_entry <= 2'd0;
      post_mask_valid <= 1'b0;
      post_mask_low_buffer <= 2'd0;
      post_mask_low_entry <= 2'd0;
      post_mask_high_buffer <= 2'd0;
      post_mask_high_entry <= 2'd0;
      post_check_valid <= 1'b0;
      post_check_layer <= 3'd0;
      post_check_buffer <= 2'd0;
      post_check_entry <= 6'd0;
      post_check_rotation <= 15'd0;
    end else begin
      // Q stage and fold
      message_zero <= read_zero[3];
      fold_valid <= read_layer[5];
      fold_first <= read_first[5];
      fold_last <= read_last[5];
      fold_index <= read_index[5];
      fold_syndrome <= slice_syndrome;
      store_write_address <= read_store[5];

      // Lane outputs
      store_read_address <= pulse_store[5];
      damping <= pulse_damping[6];

      // State update at the pins
      post_hold_state <= read_hold[2];
      post_update <= read_update[2];
      post_mask_valid <= read_mask[2];
      {post_mask_low_buffer, post_mask_low_entry, post_mask_high_buffer, post_mask_high_entry} <= read_mask_place[2];

      // Decision words
      post_decision_write <= read_update[5];
      post_decision_buffer <= read_buffer[5];
      post_decision_entry <= read_entry[5];

      // Recheck
      post_check_valid <= check_valid[5];
      post_check_layer <= check_layer[5];
      post_check_buffer <= check_stage_buffer[5];
      post_check_entry <= check_entry[5];
      post_check_rotation <= check_rotation[5];
    end
  end

endmodule
