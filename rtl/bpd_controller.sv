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
  output logic         output_step,
  output logic [2:0]   damping,
  output logic         post_hold_state,
  output logic         post_update,
  output logic         post_p_from_write,
  output logic         post_p_from_prior,
  output logic         post_s_from_read,
  output logic         post_s_from_hold,
  output logic [2:0]   post_state_factor,
  output logic         post_decision_write,
  output logic [5:0]   post_decision_word,
  output logic         post_mask_valid,
  output logic [4:0]   post_mask_number,
  output logic         post_check_valid,
  output logic [2:0]   post_check_layer,
  output logic [3:0]   post_check_column,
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

  // Every write of a pulse, the state write included, lands within 15 cycles
  localparam logic [3:0] WRITE_LATENCY = 4'd15;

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

  // Flags of entries 40 to 63 read 0
  function automatic logic entry_flag(logic [39:0] flags, logic [5:0] index);
    logic [63:0] padded;
    padded = 64'(flags);
    return padded[index];
  endfunction

  // Iterations 6 and 7 read 0
  function automatic logic [2:0] iteration_field(logic [23:0] fields, logic [2:0] index);
    return fields[3*index +: 3];
  endfunction

  function automatic logic [1:0] iteration_kind(logic [2:0] index);
    return (index == 3'd0) ? KIND_FIRST : (index == 3'd5) ? KIND_FINAL : KIND_UPDATE;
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

  // Lowest set bit
  function automatic logic [39:0] lowest(logic [39:0] bits);
    return bits & (~bits + 40'd1);
  endfunction

  function automatic logic [47:0] lowest_word(logic [47:0] bits);
    return bits & (~bits + 48'd1);
  endfunction

  function automatic logic [5:0] encode_word(logic [47:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int word = 0; word < 48; word++) begin
      if (onehot[word]) begin
        index = index | 6'(word);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] encode(logic [39:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int entry = 0; entry < 40; entry++) begin
      if (onehot[entry]) begin
        index = index | 6'(entry);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]   phase;
  logic [2:0]   next_phase;
  logic         window_active;
  logic [2:0]   iteration;
  logic [2:0]   reported_iterations;
  logic [2:0]   window_patch;
  logic [1:0]   window_sequence;
  logic         enable_previous;
  logic         init_request;
  logic         initialized;
  logic         memory_pending;
  logic [47:0]  scoreboard;
  logic [3:0]   write_countdown;
  logic [3:0]   store_write_pointer;
  logic [3:0]   store_read_pointer;
  logic         closing;
  logic [2:0]   settled;
  logic [5:0]   output_remaining;
  logic         pulse;
  logic         layer_issue;
  logic         booked;
  logic         abandon;
  logic         reads_done;
  logic         virtual_done;
  logic         iteration_end;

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
  // Table flags, formed during initialization from entry 39 down
  // ==========================================================================

  // Final: no later entry names the column, so the entry's writes are the
  // iteration's last of its words. Next: the next layer names the column.
  logic [39:0]  final_flags;
  logic [39:0]  next_flags;
  logic [15:0]  named_columns;
  logic [15:0]  layer_columns;
  logic [15:0]  next_columns;
  logic [5:0]   scan_index;
  logic         scan_active;
  table_entry_t scan_value;
  logic [15:0]  scan_column;
  logic [15:0]  scan_next;
  logic [15:0]  scan_layer;

  assign scan_value = lookup(table_entry, scan_index);
  assign scan_column = 16'd1 << scan_value.column;
  assign scan_next = entry_last(scan_value.last, scan_index) ? layer_columns : next_columns;
  assign scan_layer = entry_last(scan_value.last, scan_index) ? 16'd0 : layer_columns;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      final_flags <= 40'd0;
      next_flags <= 40'd0;
      named_columns <= 16'd0;
      layer_columns <= 16'd0;
      next_columns <= 16'd0;
      scan_index <= 6'd0;
      scan_active <= 1'b0;
    end else if ((phase != PHASE_INIT) & (next_phase == PHASE_INIT)) begin
      named_columns <= 16'd0;
      layer_columns <= 16'd0;
      next_columns <= 16'd0;
      scan_index <= 6'd39;
      scan_active <= 1'b1;
    end else if (scan_active) begin
      for (int entry = 0; entry < 40; entry++) begin
        if (scan_index == 6'(entry)) begin
          final_flags[entry] <= !(|(named_columns & scan_column));
          next_flags[entry] <= |(scan_next & scan_column);
        end
      end
      named_columns <= named_columns | scan_column;
      layer_columns <= scan_layer | scan_column;
      next_columns <= scan_next;
      scan_index <= scan_index - 6'd1;
      scan_active <= scan_index != 6'd0;
    end
  end

  // ==========================================================================
  // Layer masks
  // ==========================================================================

  // A layer runs from the entry after the last one of the layer before to
  // the next entry with LAST set, or to entry 39
  logic [39:0]  last_flags;
  logic [39:0]  first_end;
  logic [39:0]  first_mask;
  logic [39:0]  layer_mask;
  logic [39:0]  next_mask;
  logic [39:0]  beyond_layer;
  logic [39:0]  next_end;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      last_flags[entry] = table_entry[entry].last | (entry == 39);
    end
  end

  assign first_end = lowest(last_flags);
  assign first_mask = first_end | (first_end - 40'd1);
  assign beyond_layer = ~(layer_mask | (lowest(layer_mask) - 40'd1));
  assign next_end = lowest(beyond_layer & last_flags);
  assign next_mask = beyond_layer & (next_end | (next_end - 40'd1));

  // ==========================================================================
  // Layer reads, chosen one ahead of the decision
  // ==========================================================================

  // Within a slice the entries whose column the next layer names are read
  // first, then the others, each group in table order, and an entry waits
  // while its word has a write pending. A column already read in the slice
  // is not waited for: only a table that names a column twice in a layer
  // does that, and it must still finish.
  logic [1:0]   pick_slice;
  logic [39:0]  pending;
  logic [15:0]  slice_columns;
  logic [5:0]   pick_count;
  logic         pick_list;
  logic         picks_done;
  logic [39:0]  ready;
  logic [39:0]  preferred;
  logic [39:0]  chosen;
  logic         pick;
  logic         slice_end;
  table_entry_t chosen_value;
  logic [5:0]   chosen_entry;
  logic [1:0]   chosen_offset;

  logic         candidate_valid;
  logic [5:0]   candidate_word;
  logic [3:0]   candidate_column;
  logic [1:0]   candidate_offset;
  logic [4:0]   candidate_rotation;
  logic [6:0]   candidate_message;
  logic [5:0]   candidate_entry;
  logic         candidate_first;
  logic         candidate_last;
  logic [5:0]   candidate_index;
  logic [2:0]   candidate_layer;
  logic [1:0]   candidate_slice;
  logic         candidate_list;
  logic         candidate_final;
  logic [2:0]   candidate_iteration;


  // The scoreboard bits of each entry's column, registered from the
  // scoreboard's next value, so that they equal the scoreboard; offset 3
  // reads 0
  logic [3:0]   column_pending [40];
  logic [47:0]  scoreboard_next;
  logic [1:0]   entry_offset [40];
  logic [1:0]   next_offset [40];
  logic [5:0]   entry_word [40];
  logic [4:0]   entry_rotation [40];
  logic [6:0]   entry_message [40];
  logic [39:0]  entry_busy;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      entry_word[entry] = 6'(table_entry[entry].column) * 6'd3 + 6'(entry_offset[entry]);
      entry_rotation[entry] = slice_rotation(table_entry[entry].third, table_entry[entry].rest, pick_slice);
      entry_message[entry] = 7'(3 * entry) + 7'(pick_slice);
      entry_busy[entry] = column_pending[entry][entry_offset[entry]] | (candidate_valid & (candidate_column == table_entry[entry].column) & (candidate_offset == entry_offset[entry]));
      ready[entry] = pending[entry] & (!entry_busy[entry] | slice_columns[table_entry[entry].column]);
    end
  end

  assign preferred = ready & next_flags;
  assign chosen = (preferred != 40'd0) ? lowest(preferred) : lowest(ready);
  assign pick = (phase == PHASE_LAYER) & !picks_done & !abandon & (ready != 40'd0) & (!candidate_valid | layer_issue);
  assign slice_end = (pending & ~chosen) == 40'd0;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      next_offset[entry] = (entry_offset[entry] == 2'd2) ? 2'd0 : entry_offset[entry] + 2'd1;
    end
  end

  // Fields of the chosen entry
  logic [5:0]   chosen_word;
  logic [4:0]   chosen_rotation;
  logic [6:0]   chosen_message;
  logic [15:0]  chosen_column;

  always_comb begin
    chosen_value = '0;
    chosen_word = 6'd0;
    chosen_rotation = 5'd0;
    chosen_message = 7'd0;
    chosen_offset = 2'd0;
    chosen_column = 16'd0;
    for (int entry = 0; entry < 40; entry++) begin
      if (chosen[entry]) begin
        chosen_value = chosen_value | table_entry[entry];
        chosen_word = chosen_word | entry_word[entry];
        chosen_rotation = chosen_rotation | entry_rotation[entry];
        chosen_message = chosen_message | entry_message[entry];
        chosen_offset = chosen_offset | entry_offset[entry];
        chosen_column = chosen_column | (16'd1 << table_entry[entry].column);
      end
    end
  end

  assign chosen_entry = encode(chosen);

  // The last read of a slice waits until the previous slice's outputs are
  // done, or its last pulse is in this cycle. Other reads wait while the
  // edge store holds 16 edges, since gaps can slow the outputs of the
  // previous slice. No read is decided in a cycle that a state read has
  // booked.
  logic [5:0]   unpulsed;

  assign unpulsed = output_remaining - 6'(pulse);
  assign layer_issue = (phase == PHASE_LAYER) & candidate_valid & !booked & !(candidate_last & (unpulsed != 6'd0)) & !((unpulsed != 6'd0) & (7'(unpulsed) + 7'(candidate_index) >= 7'd16)) & !abandon;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      pick_slice <= 2'd0;
      pending <= 40'd0;
      for (int entry = 0; entry < 40; entry++) begin
        entry_offset[entry] <= 2'd0;
      end
      slice_columns <= 16'd0;
      pick_count <= 6'd0;
      pick_list <= 1'b0;
      picks_done <= 1'b0;
      layer_mask <= 40'd0;
      candidate_valid <= 1'b0;
      candidate_word <= 6'd0;
      candidate_column <= 4'd0;
      candidate_offset <= 2'd0;
      candidate_rotation <= 5'd0;
      candidate_message <= 7'd0;
      candidate_entry <= 6'd0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
      candidate_index <= 6'd0;
      candidate_layer <= 3'd0;
      candidate_slice <= 2'd0;
      candidate_list <= 1'b0;
      candidate_final <= 1'b0;
      candidate_iteration <= 3'd0;
    end else begin
      if (pick) begin
        candidate_word <= chosen_word;
        candidate_column <= chosen_value.column;
        candidate_offset <= chosen_offset;
        candidate_rotation <= chosen_rotation;
        candidate_message <= chosen_message;
        candidate_entry <= chosen_entry;
        candidate_first <= pick_count == 6'd0;
        candidate_last <= slice_end;
        candidate_index <= pick_count;
        candidate_layer <= chosen_value.layer;
        candidate_slice <= pick_slice;
        candidate_list <= pick_list;
        candidate_final <= slice_end & (pick_slice == 2'd2) & layer_mask[39];
        candidate_iteration <= iteration;
      end
      if (pick) begin
        candidate_valid <= 1'b1;
      end else if (layer_issue | (phase != PHASE_LAYER) | abandon) begin
        candidate_valid <= 1'b0;
      end

      // Word offsets of the entries in the picker's slice: (k + s) mod 3
      for (int entry = 0; entry < 40; entry++) begin
        if (((phase != PHASE_LAYER) | abandon | iteration_end) | (pick & slice_end & (pick_slice == 2'd2))) begin
          entry_offset[entry] <= table_entry[entry].rest;
        end else if (pick & slice_end) begin
          entry_offset[entry] <= next_offset[entry];
        end
      end

      // Picker state: the next slice, the next layer or the next iteration
      if ((phase != PHASE_LAYER) | abandon | iteration_end) begin
        pick_slice <= 2'd0;
        pending <= first_mask;
        layer_mask <= first_mask;
        slice_columns <= 16'd0;
        pick_count <= 6'd0;
        picks_done <= 1'b0;
      end else if (pick & slice_end) begin
        pick_count <= 6'd0;
        pick_list <= !pick_list;
        slice_columns <= 16'd0;
        if (pick_slice != 2'd2) begin
          pick_slice <= pick_slice + 2'd1;
          pending <= layer_mask;
        end else if (layer_mask[39]) begin
          picks_done <= 1'b1;
          pending <= 40'd0;
        end else begin
          pick_slice <= 2'd0;
          pending <= next_mask;
          layer_mask <= next_mask;
        end
      end else if (pick) begin
        pending <= pending & ~chosen;
        slice_columns <= slice_columns | chosen_column;
        pick_count <= pick_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Read lists and output sequencer, one pulse per edge of a finished slice
  // ==========================================================================

  // The edges of a slice pulse in read order, so the entry of each read is
  // kept in one of two lists, which alternate from slice to slice. A legal
  // layer has at most 16 circulants. The reads of a longer slice, which only
  // a table that names a column twice in a layer makes, are kept from the
  // 17th on as a set of entries, which pulse after the first 16 in entry
  // order: every entry read still pulses, so its word is written and the
  // window finishes.
  logic [5:0]   read_list [2][16];
  logic [39:0]  read_overflow [2];
  logic [39:0]  overflow_first;
  logic [39:0]  candidate_onehot;
  logic         candidate_overflow;
  logic [5:0]   output_position;
  logic         output_list;
  logic [1:0]   output_slice;
  logic [2:0]   output_iteration;
  logic [5:0]   output_entry;
  logic [5:0]   next_position;
  table_entry_t output_value;
  logic [5:0]   output_word;
  logic [4:0]   output_rotation;
  logic [6:0]   output_message;
  logic [7:0]   output_weight_address;
  logic         output_final;
  logic         output_state;
  logic         output_deferred;
  logic         blocked;

  // Virtual pulses form the states of words that no layer pulse forms: the
  // words of columns that no layer names, the words of final pulses made
  // before the previous iteration's recheck settled, and every word in the
  // closing pass
  logic [47:0]  virtual_words;
  logic [47:0]  named_words;
  logic [47:0]  virtual_ready;
  logic [47:0]  virtual_allowed;
  logic [47:0]  virtual_choice;
  logic [5:0]   virtual_word;
  logic [3:0]   virtual_column;
  logic         virtual_active;
  logic         virtual_pulse;

  // Pipeline registers read by the pulse rules
  logic         pulse_valid [1:14];
  logic         pulse_virtual [1:14];
  logic         pulse_prior [1:14];
  logic         pulse_deferred [1:1];
  logic         pulse_state [1:14];
  logic [1:0]   pulse_kind [1:14];
  logic [5:0]   pulse_word [1:14];
  logic [3:0]   pulse_column [1:14];
  logic [2:0]   pulse_iteration [1:12];

  assign next_position = output_position + 6'd1;
  assign overflow_first = lowest(read_overflow[output_list]);
  assign candidate_overflow = candidate_index[5:4] != 2'd0;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      candidate_onehot[entry] = candidate_entry == 6'(entry);
    end
  end
  assign output_value = lookup(table_entry, output_entry);
  assign output_final = entry_flag(final_flags, output_entry) & !closing;
  assign output_state = output_final & (output_iteration <= settled);
  assign output_deferred = output_final & (output_iteration > settled);
  assign output_word = 6'(output_value.column) * 6'd3 + 6'(slice_offset(output_value.rest, output_slice));
  assign output_rotation = slice_rotation(output_value.third, output_value.rest, output_slice);
  assign output_message = 7'(output_entry) * 7'd3 + 7'(output_slice);
  assign output_weight_address = (output_iteration[0] ? 8'd120 : 8'd0) + 8'(output_message);

  // A state write lands 3 cycles after the layer write of its pulse would,
  // so the pulse 3 cycles after a state pulse that writes is left out, and a
  // prior read 10 cycles after a virtual pulse takes the weight port of the
  // pulse 7 cycles after it. A state of iteration n is formed only once the
  // recheck of iteration n - 1 has settled, so that an early stop finds the
  // states it reports.
  assign blocked = (pulse_state[3] & ((pulse_kind[3] == KIND_FIRST) | (pulse_kind[3] == KIND_UPDATE))) | pulse_prior[7];
  assign pulse = (output_remaining != 6'd0) & !blocked;

  always_comb begin
    for (int word = 0; word < 48; word++) begin
      named_words[word] = named_columns[word / 3];
    end
  end

  // A virtual pulse takes a cycle without a layer pulse. The word of a column
  // that no layer names takes P from its prior, which never changes in a
  // window, and reads only S, 9 cycles later. A deferred word reads S 8
  // cycles later and P 9 cycles later, so it does not follow a state pulse,
  // and it waits for its write.
  assign virtual_ready = virtual_words & (closing ? {48{1'b1}} : ~scoreboard);
  assign virtual_allowed = (closing | !pulse_state[1]) ? virtual_ready : (virtual_ready & ~named_words);
  assign virtual_choice = lowest_word(virtual_allowed);
  assign virtual_word = encode_word(virtual_choice);
  assign virtual_column = 4'((11'(virtual_word) * 11'd43) >> 7);
  assign virtual_active = ((phase == PHASE_LAYER) & !abandon) | ((phase == PHASE_POST) & closing);
  assign virtual_pulse = virtual_active & (virtual_allowed != 48'd0) & !pulse & (closing | (iteration <= settled));
  assign virtual_done = (virtual_words == 48'd0) & !pulse_deferred[1];

  // The next iteration starts once its reads are decided and every state of
  // this one is formed or will be formed by a layer pulse
  assign iteration_end = (phase == PHASE_LAYER) & !abandon & reads_done & virtual_done & ((output_remaining == 6'd0) | (iteration <= settled)) & (iteration != 3'd5);

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int list = 0; list < 2; list++) begin
        for (int position = 0; position < 16; position++) begin
          read_list[list][position] <= 6'd0;
        end
        read_overflow[list] <= 40'd0;
      end
      output_remaining <= 6'd0;
      output_position <= 6'd0;
      output_entry <= 6'd0;
      output_list <= 1'b0;
      output_slice <= 2'd0;
      output_iteration <= 3'd0;
      virtual_words <= 48'd0;
      reads_done <= 1'b0;
    end else begin
      if (layer_issue & !candidate_overflow) begin
        read_list[candidate_list][candidate_index[3:0]] <= candidate_entry;
      end
      // A slice's first read empties its set: the slice two before, which
      // used the list, has pulsed every edge by then
      for (int list = 0; list < 2; list++) begin
        if (layer_issue & candidate_first & (candidate_list == 1'(list))) begin
          read_overflow[list] <= 40'd0;
        end else begin
          read_overflow[list] <= (read_overflow[list]
              & ~((pulse & (next_position[5:4] != 2'd0) & (output_list == 1'(list))) ? overflow_first : 40'd0))
              | ((layer_issue & candidate_overflow & (candidate_list == 1'(list))) ? candidate_onehot : 40'd0);
        end
      end
      // The entry of the next pulse is taken from its list a cycle ahead
      if (layer_issue & candidate_last) begin
        output_remaining <= candidate_index + 6'd1;
        output_position <= 6'd0;
        output_entry <= (candidate_index == 6'd0) ? candidate_entry : read_list[candidate_list][0];
        output_list <= candidate_list;
        output_slice <= candidate_slice;
        output_iteration <= candidate_iteration;
      end else if (pulse) begin
        output_remaining <= output_remaining - 6'd1;
        output_position <= next_position;
        output_entry <= (next_position[5:4] != 2'd0) ? encode(overflow_first) : read_list[output_list][next_position[3:0]];
      end

      // Reads of an iteration
      if ((phase != PHASE_LAYER) | iteration_end) begin
        reads_done <= 1'b0;
      end else if (layer_issue & candidate_final) begin
        reads_done <= 1'b1;
      end

      // Words waiting for a virtual pulse
      if (abandon) begin
        virtual_words <= {48{1'b1}};
      end else if (((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) | iteration_end) begin
        virtual_words <= ~named_words;
      end else if (!virtual_active) begin
        virtual_words <= 48'd0;
      end else begin
        virtual_words <= (virtual_words & ~(virtual_pulse ? virtual_choice : 48'd0)) | (pulse_deferred[1] ? (48'd1 << pulse_word[1]) : 48'd0);
      end
    end
  end

  // ==========================================================================
  // Pulse pipeline, stage s is valid s cycles after the pulse
  // ==========================================================================

  // pulse_valid marks a layer pulse, pulse_state a pulse that forms a state:
  // a layer pulse of a final entry, or a virtual pulse
  logic [4:0]   pulse_rotation [1:9];
  logic [6:0]   pulse_message [1:9];
  logic [7:0]   pulse_weight_address [1:2];
  logic [1:0]   pulse_weight_ram [1:4];
  logic [3:0]   pulse_store [1:5];
  logic [2:0]   pulse_damping [1:6];

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int stage = 1; stage <= 14; stage++) begin
        pulse_valid[stage] <= 1'b0;
        pulse_virtual[stage] <= 1'b0;
        pulse_prior[stage] <= 1'b0;
        pulse_state[stage] <= 1'b0;
        pulse_kind[stage] <= 2'd0;
        pulse_word[stage] <= 6'd0;
        pulse_column[stage] <= 4'd0;
      end
      for (int stage = 1; stage <= 12; stage++) begin
        pulse_iteration[stage] <= 3'd0;
      end
      pulse_deferred[1] <= 1'b0;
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
      pulse_virtual[1] <= virtual_pulse;
      pulse_prior[1] <= virtual_pulse & !closing & !(|(named_words & virtual_choice));
      pulse_deferred[1] <= pulse & output_deferred;
      pulse_state[1] <= (pulse & output_state) | virtual_pulse;
      pulse_kind[1] <= closing ? KIND_CLOSING : iteration_kind(pulse ? output_iteration : iteration);
      pulse_word[1] <= pulse ? output_word : virtual_word;
      pulse_column[1] <= pulse ? output_value.column : virtual_column;
      pulse_iteration[1] <= pulse ? output_iteration : iteration;
      pulse_rotation[1] <= 5'd0 - output_rotation;
      pulse_message[1] <= output_message;
      pulse_weight_address[1] <= output_weight_address;
      pulse_weight_ram[1] <= output_iteration[2:1];
      pulse_store[1] <= store_read_pointer;
      pulse_damping[1] <= iteration_field(24'(cfg_damping), output_iteration);
      for (int stage = 2; stage <= 14; stage++) begin
        pulse_valid[stage] <= pulse_valid[stage-1];
        pulse_virtual[stage] <= pulse_virtual[stage-1];
        pulse_prior[stage] <= pulse_prior[stage-1];
        pulse_state[stage] <= pulse_state[stage-1];
        pulse_kind[stage] <= pulse_kind[stage-1];
        pulse_word[stage] <= pulse_word[stage-1];
        pulse_column[stage] <= pulse_column[stage-1];
      end
      for (int stage = 2; stage <= 12; stage++) begin
        pulse_iteration[stage] <= pulse_iteration[stage-1];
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
  // State reads and writes of the pulses
  // ==========================================================================

  // A layer pulse's state read comes 9 cycles after it, so that S_old meets
  // P at the write pins in cycle 12. A deferred virtual pulse reads S in
  // cycle 8 and P in cycle 9, or only P in the first iteration. A virtual
  // pulse of a column that no layer names reads S in cycle 9 and its prior
  // in cycle 10, and one of the closing pass only S in cycle 9. The state
  // is written at the end of cycle 15.
  logic         reads_state [8:14];
  logic         writes_state [8:14];
  logic         book_state;
  logic         book_word;
  logic [6:0]   book_address;
  logic         state_write;

  always_comb begin
    for (int stage = 8; stage <= 14; stage++) begin
      reads_state[stage] = (pulse_kind[stage] == KIND_UPDATE) | (pulse_kind[stage] == KIND_FINAL);
      writes_state[stage] = (pulse_kind[stage] == KIND_FIRST) | (pulse_kind[stage] == KIND_UPDATE);
    end
  end

  assign book_state = pulse_virtual[8] & !pulse_prior[8] & reads_state[8];
  assign book_word = pulse_state[9] & ((pulse_virtual[9] & !pulse_prior[9]) | reads_state[9]);
  assign booked = book_state | book_word;
  assign state_write = pulse_state[14] & writes_state[14];

  always_comb begin
    if (book_state) begin
      book_address = 7'd48 + 7'(pulse_word[8]);
    end else if (pulse_virtual[9] & !pulse_prior[9] & (pulse_kind[9] != KIND_CLOSING)) begin
      book_address = 7'(pulse_word[9]);
    end else begin
      book_address = 7'd48 + 7'(pulse_word[9]);
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      post_hold_state <= 1'b0;
      post_update <= 1'b0;
      post_p_from_write <= 1'b0;
      post_p_from_prior <= 1'b0;
      post_s_from_read <= 1'b0;
      post_s_from_hold <= 1'b0;
      post_state_factor <= 3'd0;
      post_decision_write <= 1'b0;
      post_decision_word <= 6'd0;
    end else begin
      post_hold_state <= pulse_virtual[10] & !pulse_prior[10] & reads_state[10];
      post_update <= pulse_state[11];
      post_p_from_write <= pulse_state[11] & !pulse_virtual[11];
      post_p_from_prior <= pulse_prior[11];
      post_s_from_read <= pulse_state[11] & (!pulse_virtual[11] | pulse_prior[11]) & reads_state[11];
      post_s_from_hold <= pulse_state[11] & pulse_virtual[11] & !pulse_prior[11] & reads_state[11];
      post_state_factor <= (pulse_kind[12] == KIND_CLOSING) ? 3'd0 : iteration_field(24'(cfg_state_factor), pulse_iteration[12]);
      post_decision_write <= pulse_state[14];
      post_decision_word <= pulse_word[14];
    end
  end

  // ==========================================================================
  // Decisions, recheck queue and early stop
  // ==========================================================================

  // The circulants of a column are queued for the recheck once its three
  // e-words have been formed
  logic [5:0]   decision_count;
  logic [1:0]   column_count [16];
  logic         column_complete;
  logic [39:0]  column_match;
  logic         check_pending;
  logic [3:0]   check_wait;
  logic         check_event;
  logic         check_clear;
  logic [39:0]  check_vector;
  logic [39:0]  check_first;
  logic [39:0]  check_rest;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      column_match[entry] = table_entry[entry].column == pulse_column[14];
    end
  end

  assign column_complete = pulse_state[14] & (column_count[pulse_column[14]] == 2'd2);
  assign check_first = check_vector & (~check_vector + 40'd1);
  assign check_rest = check_vector & ~check_first;

  // The recheck of iteration n settles 9 cycles after its last circulant.
  // Early stop is judged then, after iterations 0 to 4. The accumulator and
  // counts are then cleared for iteration n + 1, whose states wait for it.
  assign check_event = (check_wait == 4'd1) & (settled < 3'd5) & !closing & ((phase == PHASE_LAYER) | (phase == PHASE_POST));
  assign abandon = check_event & post_converged & cfg_early_stop;
  assign check_clear = check_event | ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER));

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      decision_count <= 6'd0;
      for (int column = 0; column < 16; column++) begin
        column_count[column] <= 2'd0;
      end
      check_pending <= 1'b0;
      check_wait <= 4'd0;
      check_vector <= 40'd0;
      settled <= 3'd0;
      post_clear <= 1'b0;
    end else begin
      post_clear <= check_clear;
      if (check_clear) begin
        decision_count <= 6'd0;
        for (int column = 0; column < 16; column++) begin
          column_count[column] <= 2'd0;
        end
      end else if (pulse_state[14]) begin
        decision_count <= decision_count + 6'd1;
        for (int column = 0; column < 16; column++) begin
          if (pulse_column[14] == 4'(column)) begin
            column_count[column] <= column_count[column] + 2'd1;
          end
        end
      end

      if (check_clear) begin
        check_pending <= 1'b0;
      end else if (pulse_state[14] & (decision_count == 6'd47)) begin
        check_pending <= 1'b1;
      end else if (check_pending & (check_vector == 40'd0)) begin
        check_pending <= 1'b0;
      end
      if (check_clear) begin
        check_wait <= 4'd0;
      end else if (check_pending & (check_vector == 40'd0)) begin
        check_wait <= 4'd9;
      end else if (check_wait != 4'd0) begin
        check_wait <= check_wait - 4'd1;
      end

      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        check_vector <= 40'd0;
      end else begin
        check_vector <= check_rest | (column_complete ? column_match : 40'd0);
      end

      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        settled <= 3'd0;
      end else if (check_event & !abandon) begin
        settled <= settled + 3'd1;
      end
    end
  end

  // Recheck pipeline, applied six cycles after the pop
  logic         check_valid [1:5];
  logic [39:0]  check_onehot [1:1];
  table_entry_t check_value;
  logic [3:0]   check_column [2:5];
  logic [2:0]   check_layer [2:5];
  logic [5:0]   check_entry [2:5];
  logic [14:0]  check_rotation [2:5];

  always_comb begin
    check_value = '0;
    for (int entry = 0; entry < 40; entry++) begin
      if (check_onehot[1][entry]) begin
        check_value = check_value | table_entry[entry];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        check_valid[stage] <= 1'b0;
      end
      check_onehot[1] <= 40'd0;
      for (int stage = 2; stage <= 5; stage++) begin
        check_column[stage] <= 4'd0;
        check_layer[stage] <= 3'd0;
        check_entry[stage] <= 6'd0;
        check_rotation[stage] <= 15'd0;
      end
    end else begin
      check_valid[1] <= check_vector != 40'd0;
      check_onehot[1] <= check_first;
      check_valid[2] <= check_valid[1];
      check_column[2] <= check_value.column;
      check_layer[2] <= check_value.layer;
      for (int slice = 0; slice < 3; slice++) begin
        check_entry[2][2*slice +: 2] <= slice_offset(check_value.rest, 2'(slice));
        check_rotation[2][5*slice +: 5] <= slice_rotation(check_value.third, check_value.rest, 2'(slice));
      end
      for (int stage = 3; stage <= 5; stage++) begin
        check_valid[stage] <= check_valid[stage-1];
        check_column[stage] <= check_column[stage-1];
        check_layer[stage] <= check_layer[stage-1];
        check_entry[stage] <= check_entry[stage-1];
        check_rotation[stage] <= check_rotation[stage-1];
      end
    end
  end

  // ==========================================================================
  // Mask reads of the final and closing passes
  // ==========================================================================

  // Mask word m holds the masks of posterior words 2m and 2m + 1
  logic [4:0]   mask_index;
  logic         mask_issue;
  logic         tail_done;

  assign mask_issue = (phase == PHASE_POST) & (decision_count == 6'd48) & (mask_index != 5'd24);
  assign tail_done = (phase == PHASE_POST) & (mask_index == 5'd24) & (check_vector == 40'd0) & !check_pending;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      mask_index <= 5'd0;
    end else if (phase != PHASE_POST) begin
      mask_index <= 5'd0;
    end else if (mask_issue) begin
      mask_index <= mask_index + 5'd1;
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
  logic         read_mask [1:2];
  logic [4:0]   read_mask_number [1:2];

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
      end
      read_message[1] <= 1'b0;
      read_message_address[1] <= 7'd0;
      for (int stage = 1; stage <= 2; stage++) begin
        read_stage_rotation[stage] <= 5'd0;
        read_mask[stage] <= 1'b0;
        read_mask_number[stage] <= 5'd0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        read_zero[stage] <= 1'b0;
      end
    end else begin
      read_layer[1] <= layer_issue;
      read_message[1] <= layer_issue & (candidate_iteration != 3'd0);
      read_message_address[1] <= candidate_message;
      read_stage_rotation[1] <= candidate_rotation;
      read_zero[1] <= candidate_iteration == 3'd0;
      read_first[1] <= candidate_first;
      read_last[1] <= candidate_last;
      read_index[1] <= candidate_index[3:0];
      read_store[1] <= store_write_pointer;
      read_check_layer[1] <= candidate_layer;
      read_slice[1] <= candidate_slice;
      read_mask[1] <= mask_issue;
      read_mask_number[1] <= mask_index;
      read_stage_rotation[2] <= read_stage_rotation[1];
      read_mask[2] <= read_mask[1];
      read_mask_number[2] <= read_mask_number[1];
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
  table_entry_t graph_read;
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
  logic         layer_done;
  logic [3:0]   finish_count;

  assign all_landed = (output_remaining == 6'd0) & (write_countdown == 4'd0);
  assign start_condition = cfg_enable & window_ready & initialized & !init_request & !memory_pending;
  assign layer_done = reads_done & virtual_done & ((output_remaining == 6'd0) | (iteration <= settled));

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
        if ((init_word == 6'd48) & !init_valid[1] & !init_valid[2] & !init_valid[3] & !scan_active) begin
          next_phase = PHASE_IDLE;
        end
      end
      PHASE_LAYER: begin
        if (abandon | (layer_done & (iteration == 3'd5))) begin
          next_phase = PHASE_POST;
        end
      end
      PHASE_POST: begin
        if (tail_done) begin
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
      closing <= 1'b0;
      reported_iterations <= 3'd0;
      window_patch <= 3'd0;
      window_sequence <= 2'd0;
      finish_count <= 4'd0;
      window_start <= 1'b0;
      window_done <= 1'b0;
      result_valid <= 1'b0;
      result_data <= 40'd0;
      post_count_valid <= 1'b0;
      post_count_layer <= 3'd0;
    end else begin
      window_start <= 1'b0;
      window_done <= 1'b0;
      result_valid <= 1'b0;

      // Window start and iterations
      if ((phase == PHASE_IDLE) & (next_phase == PHASE_LAYER)) begin
        window_start <= 1'b1;
        window_active <= 1'b1;
        iteration <= 3'd0;
        closing <= 1'b0;
        window_patch <= cfg_patch;
        window_sequence <= decode_sequence;
      end else if (iteration_end) begin
        iteration <= iteration + 3'd1;
      end

      // Early stop reports the iterations up to the one that satisfied the
      // syndrome, and the closing pass takes over
      if (abandon) begin
        closing <= 1'b1;
        reported_iterations <= settled + 3'd1;
      end else if ((phase == PHASE_LAYER) & (next_phase == PHASE_POST)) begin
        reported_iterations <= 3'd6;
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

  // A partial slice left by early stop never writes, so the scoreboard is
  // cleared once every write has landed
  always_comb begin
    for (int word = 0; word < 48; word++) begin
      if ((phase == PHASE_DRAIN) & all_landed) begin
        scoreboard_next[word] = 1'b0;
      end else if (layer_issue & (candidate_word == 6'(word))) begin
        scoreboard_next[word] = 1'b1;
      end else if (pulse_valid[11] & (pulse_word[11] == 6'(word))) begin
        scoreboard_next[word] = 1'b0;
      end else begin
        scoreboard_next[word] = scoreboard[word];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      scoreboard <= 48'd0;
      for (int entry = 0; entry < 40; entry++) begin
        column_pending[entry] <= 4'd0;
      end
      write_countdown <= 4'd0;
      store_write_pointer <= 4'd0;
      store_read_pointer <= 4'd0;
    end else begin
      scoreboard <= scoreboard_next;
      for (int entry = 0; entry < 40; entry++) begin
        for (int column = 0; column < 16; column++) begin
          if (table_entry[entry].column == 4'(column)) begin
            column_pending[entry] <= {1'b0, scoreboard_next[3*column +: 3]};
          end
        end
      end
      if (pulse | virtual_pulse) begin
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
      graph_read <= '0;
      post_load_prior <= 1'b0;
      post_load_memory <= 1'b0;
    end else begin
      // Posterior reads: layer, booked state, mask or memory port
      posterior_read_enable <= layer_issue | booked | mask_issue | ((phase == PHASE_MEMORY) & (memory_step == 3'd0) & posterior_access & !mem_write);
      if (layer_issue) begin
        posterior_read_address <= 7'(candidate_word);
      end else if (booked) begin
        posterior_read_address <= book_address;
      end else if (mask_issue) begin
        posterior_read_address <= 7'd96 + 7'(mask_index);
      end else begin
        posterior_read_address <= mem_address[11:5];
      end

      // Posterior writes: layer outputs, states, priors or memory port
      posterior_write_enable <= pulse_valid[11] | state_write | init_valid[3] | ((phase == PHASE_MEMORY) & (memory_step == 3'd1) & posterior_access & mem_write & highest_part);
      posterior_write_rotated <= pulse_valid[11];
      if (pulse_valid[11]) begin
        posterior_write_address <= 7'(pulse_word[11]);
      end else if (state_write) begin
        posterior_write_address <= 7'd48 + 7'(pulse_word[14]);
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
      end else if (pulse_prior[9]) begin
        weight_enable <= 3'd1 << pulse_word[9][5:4];
        weight_write_enable <= 1'b0;
        weight_address <= {4'hF, pulse_word[9][3:0]};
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
      end else if (pulse_prior[11]) begin
        weight_select <= pulse_word[11][5:4];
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
        graph_read <= graph_value;
        mem_done <= mem_write;
      end
      if ((phase == PHASE_MEMORY) & (memory_step == 3'd2) & graph_access & !mem_write) begin
        mem_done <= 1'b1;
        mem_rdata <= {16'd0, graph_read.last, graph_read.layer, 1'b0, 7'(graph_read.third) * 7'd3 + 7'(graph_read.rest), graph_read.column};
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
      output_step <= 1'b0;
      damping <= 3'd0;
      post_mask_valid <= 1'b0;
      post_mask_number <= 5'd0;
      post_check_valid <= 1'b0;
      post_check_layer <= 3'd0;
      post_check_column <= 4'd0;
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
      output_step <= pulse_valid[5];
      damping <= pulse_damping[6];

      // Masks; the post-stage selects the e-words a cycle ahead of the data
      post_mask_valid <= read_mask[2];
      post_mask_number <= read_mask_number[1];

      // Recheck
      post_check_valid <= check_valid[5];
      post_check_layer <= check_layer[5];
      post_check_column <= check_column[5];
      post_check_entry <= check_entry[5];
      post_check_rotation <= check_rotation[5];
    end
  end

endmodule
