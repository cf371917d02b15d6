// ============================================================================
// masirah_bpd.sv  Weighted layered min-sum decoder, top level (release 1.3)
// ============================================================================

module masirah_bpd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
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
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic axi_reset_n;

  bpd_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  bpd_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Streams and syndrome capture
  // ==========================================================================

  logic         capture_valid;
  logic [7:0]   capture_tag;
  logic [71:0]  capture_data;
  logic         result_valid;
  logic [39:0]  result_data;
  logic         queue_busy;
  logic         queue_full_error;
  logic         cfg_enable;
  logic         cfg_early_stop;
  logic [2:0]   cfg_patch;
  logic [17:0]  cfg_damping;
  logic [17:0]  cfg_state_factor;
  logic         window_ready;
  logic         window_start;
  logic         window_done;
  logic [575:0] syndrome;
  logic [1:0]   decode_sequence;
  logic         buffer_busy;
  logic         error_incomplete;
  logic         error_duplicate;
  logic         error_overrun;

  bpd_stream u_stream (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .west_syn_valid   (west_syn_valid),
    .west_syn_tag     (west_syn_tag),
    .west_syn_data    (west_syn_data),
    .east_syn_valid   (east_syn_valid),
    .east_syn_tag     (east_syn_tag),
    .east_syn_data    (east_syn_data),
    .west_cor_valid   (west_cor_valid),
    .west_cor_data    (west_cor_data),
    .east_cor_valid   (east_cor_valid),
    .east_cor_data    (east_cor_data),
    .capture_valid    (capture_valid),
    .capture_tag      (capture_tag),
    .capture_data     (capture_data),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .queue_busy       (queue_busy),
    .queue_full_error (queue_full_error)
  );

  bpd_syndrome_buffer u_syndrome_buffer (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .test_enable      (scan_en),
    .capture_valid    (capture_valid),
    .capture_tag      (capture_tag),
    .capture_data     (capture_data),
    .enable           (cfg_enable),
    .patch            (cfg_patch),
    .window_ready     (window_ready),
    .window_start     (window_start),
    .window_done      (window_done),
    .syndrome         (syndrome),
    .decode_sequence  (decode_sequence),
    .busy             (buffer_busy),
    .error_incomplete (error_incomplete),
    .error_duplicate  (error_duplicate),
    .error_overrun    (error_overrun)
  );

  // ==========================================================================
  // AXI slave and register file
  // ==========================================================================

  logic         status_busy;
  logic         status_initialized;
  logic         mem_request;
  logic         mem_write;
  logic [15:0]  mem_address;
  logic [255:0] mem_wdata;
  logic         mem_done;
  logic [31:0]  mem_rdata;

  bpd_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .axi_reset_n        (axi_reset_n),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .test_enable        (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_early_stop     (cfg_early_stop),
    .cfg_patch          (cfg_patch),
    .cfg_damping        (cfg_damping),
    .cfg_state_factor   (cfg_state_factor),
    .status_busy        (status_busy),
    .status_initialized (status_initialized),
    .status_queue       (queue_busy),
    .error_incomplete   (error_incomplete),
    .error_duplicate    (error_duplicate),
    .error_overrun      (error_overrun),
    .error_queue_full   (queue_full_error),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_address        (mem_address),
    .mem_wdata          (mem_wdata),
    .mem_done           (mem_done),
    .mem_rdata          (mem_rdata)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic         datapath_enable;
  logic         datapath_clock;
  logic         posterior_read_enable;
  logic [6:0]   posterior_read_address;
  logic         posterior_write_enable;
  logic [6:0]   posterior_write_address;
  logic         posterior_write_rotated;
  logic [255:0] posterior_read_data;
  logic [255:0] posterior_write_data;
  logic         message_read_enable;
  logic [6:0]   message_read_address;
  logic         message_write_enable;
  logic [6:0]   message_write_address;
  logic [191:0] message_read_data;
  logic [191:0] message_write_data;
  logic [2:0]   weight_enable;
  logic         weight_write_enable;
  logic [7:0]   weight_address;
  logic [1:0]   weight_select;
  logic [127:0] weight_data [3];
  logic [127:0] weight_read_data;
  logic [4:0]   read_rotation;
  logic [4:0]   write_rotation;
  logic         message_zero;
  logic         fold_valid;
  logic         fold_first;
  logic         fold_last;
  logic [3:0]   fold_index;
  logic [31:0]  fold_syndrome;
  logic [3:0]   store_write_address;
  logic [3:0]   store_read_address;
  logic [2:0]   damping;
  logic         output_step;
  logic         post_hold_state;
  logic         post_update;
  logic         post_p_from_write;
  logic         post_p_from_prior;
  logic         post_s_from_read;
  logic         post_s_from_hold;
  logic [2:0]   post_state_factor;
  logic         post_decision_write;
  logic [5:0]   post_decision_word;
  logic         post_mask_valid;
  logic [4:0]   post_mask_number;
  logic         post_check_valid;
  logic [2:0]   post_check_layer;
  logic [3:0]   post_check_column;
  logic [5:0]   post_check_entry;
  logic [14:0]  post_check_rotation;
  logic         post_clear;
  logic         post_count_valid;
  logic [2:0]   post_count_layer;
  logic         post_load_prior;
  logic         post_load_memory;
  logic         post_converged;
  logic [9:0]   post_unsatisfied;
  logic [10:0]  post_weight;
  logic [3:0]   post_flips;
  logic [255:0] post_write_data;

  bpd_controller u_controller (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .test_enable             (scan_en),
    .cfg_enable              (cfg_enable),
    .cfg_early_stop          (cfg_early_stop),
    .cfg_patch               (cfg_patch),
    .cfg_damping             (cfg_damping),
    .cfg_state_factor        (cfg_state_factor),
    .window_ready            (window_ready),
    .window_start            (window_start),
    .window_done             (window_done),
    .syndrome                (syndrome),
    .decode_sequence         (decode_sequence),
    .buffer_busy             (buffer_busy),
    .status_busy             (status_busy),
    .status_initialized      (status_initialized),
    .result_valid            (result_valid),
    .result_data             (result_data),
    .mem_request             (mem_request),
    .mem_write               (mem_write),
    .mem_address             (mem_address[15:2]),
    .mem_entry               ({mem_wdata[15:12], mem_wdata[10:0]}),
    .mem_done                (mem_done),
    .mem_rdata               (mem_rdata),
    .datapath_enable         (datapath_enable),
    .posterior_read_enable   (posterior_read_enable),
    .posterior_read_address  (posterior_read_address),
    .posterior_write_enable  (posterior_write_enable),
    .posterior_write_address (posterior_write_address),
    .posterior_write_rotated (posterior_write_rotated),
    .posterior_read_data     (posterior_read_data),
    .message_read_enable     (message_read_enable),
    .message_read_address    (message_read_address),
    .message_write_enable    (message_write_enable),
    .message_write_address   (message_write_address),
    .weight_enable           (weight_enable),
    .weight_write_enable     (weight_write_enable),
    .weight_address          (weight_address),
    .weight_select           (weight_select),
    .weight_read_data        (weight_read_data),
    .read_rotation           (read_rotation),
    .write_rotation          (write_rotation),
    .message_zero            (message_zero),
    .fold_valid              (fold_valid),
    .fold_first              (fold_first),
    .fold_last               (fold_last),
    .fold_index              (fold_index),
    .fold_syndrome           (fold_syndrome),
    .store_write_address     (store_write_address),
    .store_read_address      (store_read_address),
    .damping                 (damping),
    .output_step             (output_step),
    .post_hold_state         (post_hold_state),
    .post_update             (post_update),
    .post_p_from_write       (post_p_from_write),
    .post_p_from_prior       (post_p_from_prior),
    .post_s_from_read        (post_s_from_read),
    .post_s_from_hold        (post_s_from_hold),
    .post_state_factor       (post_state_factor),
    .post_decision_write     (post_decision_write),
    .post_decision_word      (post_decision_word),
    .post_mask_valid         (post_mask_valid),
    .post_mask_number        (post_mask_number),
    .post_check_valid        (post_check_valid),
    .post_check_layer        (post_check_layer),
    .post_check_column       (post_check_column),
    .post_check_entry        (post_check_entry),
    .post_check_rotation     (post_check_rotation),
    .post_clear              (post_clear),
    .post_count_valid        (post_count_valid),
    .post_count_layer        (post_count_layer),
    .post_load_prior         (post_load_prior),
    .post_load_memory        (post_load_memory),
    .post_converged          (post_converged),
    .post_unsatisfied        (post_unsatisfied),
    .post_weight             (post_weight),
    .post_flips              (post_flips)
  );

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  logic datapath_gate_enable;

  // Open during reset, so that every flop behind the gate sees it
  assign datapath_gate_enable = datapath_enable | !core_reset_n;

  bpd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // ==========================================================================
  // Edge-store entry clocks
  // ==========================================================================

  // fold_valid and store_write_address are common to all 32 lanes, so gate i
  // clocks entry i of every lane. It opens in the cycles in which the
  // datapath gate is open, fold_valid is set and the write address is i:
  // the cycles in which release 1.2 loaded that entry through its hold
  // multiplexer (design specification, section 14)
  logic [15:0] entry_clock;

  for (genvar entry = 0; entry < 16; entry++) begin : entry_gate
    bpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (datapath_gate_enable & fold_valid & (store_write_address == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Each macro clock pin has a gate of its own in the wrappers, fed from clk
  // and enabled by the port's registered enable with the datapath gate's

  logic [255:0] rotated_write_data;

  assign posterior_write_data = posterior_write_rotated ? rotated_write_data : post_write_data;

  bpd_regfile_128x64 u_posterior_0 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (posterior_read_enable),
    .read_address    (posterior_read_address),
    .write_enable    (posterior_write_enable),
    .write_address   (posterior_write_address),
    .write_data      (posterior_write_data[63:0]),
    .read_data       (posterior_read_data[63:0])
  );

  bpd_regfile_128x64 u_posterior_1 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (posterior_read_enable),
    .read_address    (posterior_read_address),
    .write_enable    (posterior_write_enable),
    .write_address   (posterior_write_address),
    .write_data      (posterior_write_data[127:64]),
    .read_data       (posterior_read_data[127:64])
  );

  bpd_regfile_128x64 u_posterior_2 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (posterior_read_enable),
    .read_address    (posterior_read_address),
    .write_enable    (posterior_write_enable),
    .write_address   (posterior_write_address),
    .write_data      (posterior_write_data[191:128]),
    .read_data       (posterior_read_data[191:128])
  );

  bpd_regfile_128x64 u_posterior_3 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (posterior_read_enable),
    .read_address    (posterior_read_address),
    .write_enable    (posterior_write_enable),
    .write_address   (posterior_write_address),
    .write_data      (posterior_write_data[255:192]),
    .read_data       (posterior_read_data[255:192])
  );

  bpd_regfile_128x64 u_message_0 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (message_read_enable),
    .read_address    (message_read_address),
    .write_enable    (message_write_enable),
    .write_address   (message_write_address),
    .write_data      (message_write_data[63:0]),
    .read_data       (message_read_data[63:0])
  );

  bpd_regfile_128x64 u_message_1 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (message_read_enable),
    .read_address    (message_read_address),
    .write_enable    (message_write_enable),
    .write_address   (message_write_address),
    .write_data      (message_write_data[127:64]),
    .read_data       (message_read_data[127:64])
  );

  bpd_regfile_128x64 u_message_2 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .read_enable     (message_read_enable),
    .read_address    (message_read_address),
    .write_enable    (message_write_enable),
    .write_address   (message_write_address),
    .write_data      (message_write_data[191:128]),
    .read_data       (message_read_data[191:128])
  );

  bpd_ram_256x128 u_weight_0 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .enable          (weight_enable[0]),
    .write_enable    (weight_write_enable),
    .address         (weight_address),
    .write_data      (mem_wdata[127:0]),
    .read_data       (weight_data[0])
  );

  bpd_ram_256x128 u_weight_1 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .enable          (weight_enable[1]),
    .write_enable    (weight_write_enable),
    .address         (weight_address),
    .write_data      (mem_wdata[127:0]),
    .read_data       (weight_data[1])
  );

  bpd_ram_256x128 u_weight_2 (
    .clk             (clk),
    .datapath_clock  (datapath_clock),
    .datapath_enable (datapath_gate_enable),
    .test_enable     (scan_en),
    .enable          (weight_enable[2]),
    .write_enable    (weight_write_enable),
    .address         (weight_address),
    .write_data      (mem_wdata[127:0]),
    .read_data       (weight_data[2])
  );

  // Only the RAM that was read holds current data
  always_comb begin
    case (weight_select)
      2'd0:    weight_read_data = weight_data[0];
      2'd1:    weight_read_data = weight_data[1];
      default: weight_read_data = weight_data[2];
    endcase
  end

  // ==========================================================================
  // Rotators and lanes
  // ==========================================================================

  logic [255:0] rotated_read_data;
  logic [255:0] lane_posterior;

  bpd_rotator u_read_rotator (
    .clk      (datapath_clock),
    .data_in  (posterior_read_data),
    .amount   (read_rotation),
    .data_out (rotated_read_data)
  );

  bpd_rotator u_write_rotator (
    .clk      (datapath_clock),
    .data_in  (lane_posterior),
    .amount   (write_rotation),
    .data_out (rotated_write_data)
  );

  for (genvar lane_number = 0; lane_number < 32; lane_number++) begin : lane
    bpd_lane u_lane (
      .clk                 (datapath_clock),
      .posterior           (rotated_read_data[8*lane_number +: 8]),
      .message             (message_read_data[6*lane_number +: 6]),
      .message_zero        (message_zero),
      .fold_valid          (fold_valid),
      .fold_first          (fold_first),
      .fold_last           (fold_last),
      .fold_index          (fold_index),
      .fold_syndrome       (fold_syndrome[lane_number]),
      .entry_clock         (entry_clock),
      .weight              (weight_read_data[4*lane_number +: 4]),
      .store_read_address  (store_read_address),
      .output_step         (output_step),
      .damping             (damping),
      .posterior_out       (lane_posterior[8*lane_number +: 8]),
      .message_out         (message_write_data[6*lane_number +: 6])
    );
  end

  // ==========================================================================
  // Post-stage
  // ==========================================================================

  bpd_post_stage u_post_stage (
    .clk              (datapath_clock),
    .read_data        (posterior_read_data),
    .layer_write_data (rotated_write_data),
    .hold_state       (post_hold_state),
    .update           (post_update),
    .p_from_write     (post_p_from_write),
    .p_from_prior     (post_p_from_prior),
    .s_from_read      (post_s_from_read),
    .s_from_hold      (post_s_from_hold),
    .state_factor     (post_state_factor),
    .decision_write   (post_decision_write),
    .decision_word    (post_decision_word),
    .mask_valid       (post_mask_valid),
    .mask_number      (post_mask_number),
    .check_valid      (post_check_valid),
    .check_layer      (post_check_layer),
    .check_column     (post_check_column),
    .check_entry      (post_check_entry),
    .check_rotation   (post_check_rotation),
    .clear            (post_clear),
    .syndrome         (syndrome),
    .count_valid      (post_count_valid),
    .count_layer      (post_count_layer),
    .load_prior       (post_load_prior),
    .prior_data       (weight_read_data),
    .load_memory      (post_load_memory),
    .memory_data      (mem_wdata),
    .write_data       (post_write_data),
    .converged        (post_converged),
    .unsatisfied      (post_unsatisfied),
    .weight           (post_weight),
    .flips            (post_flips)
  );

endmodule
