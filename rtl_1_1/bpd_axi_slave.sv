// ==========================================================================
// bpd_axi_slave.sv  AXI4-Lite slave and register file, release 1.1
//
// Release 1.1 adds FAILURES at 0x0028 and reads ID as 0x4250_4402
// (interface specification, sections 4.2 and 4.3). The rest equals release 1.0.
// ==========================================================================

module bpd_axi_slave (
  input  logic         axi_clk,
  input  logic         axi_reset_n,
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         test_enable,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         cfg_enable,
  output logic         cfg_early_stop,
  output logic [2:0]   cfg_patch,
  output logic [17:0]  cfg_damping,
  output logic [17:0]  cfg_state_factor,
  input  logic         status_busy,
  input  logic         status_initialized,
  input  logic         status_queue,
  input  logic         error_incomplete,
  input  logic         error_duplicate,
  input  logic         error_overrun,
  input  logic         error_queue_full,
  input  logic         result_valid,
  input  logic [39:0]  result_data,
  output logic         mem_request,
  output logic         mem_write,
  output logic [15:0]  mem_address,
  output logic [255:0] mem_wdata,
  input  logic         mem_done,
  input  logic [31:0]  mem_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4250_4402;

  // --------------------------------------------------------------------------
  // AXI channel state (axi_clk)
  // --------------------------------------------------------------------------

  logic        write_ready;
  logic        read_ready;
  logic        waiting;
  logic        request;
  logic        response_error;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_write;
  logic        access_strobe;
  logic        open;
  logic        write_accept;
  logic        read_accept;
  logic        accept;
  logic        respond;
  logic        respond_write;
  logic        channel_live;

  // Core side signals read across the 2:1 path
  logic        acknowledge;
  logic        mem_pending;
  logic        reply_error;
  logic [31:0] reply_data;

  // A memory access cut off by axi_rst_n still finishes in the clk domain.
  // The next access waits for it, which keeps mem_address stable.
  assign open = !(write_ready | read_ready | waiting | s_axi_bvalid | s_axi_rvalid) & core_reset_n & !mem_pending;

  // A transfer needs its valids at the ready edge. A master in reset drops
  // them while the synchronized axi_rst_n has not yet reached this domain.
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_ready & s_axi_arvalid;
  assign accept = write_accept | read_accept;

  // An access that rst_n cuts off is answered at once with SLVERR. One that
  // a reset of the clk domain alone closes returns with SLVERR as a reply.
  assign respond = ((accept | waiting) & !core_reset_n) | (waiting & (request == acknowledge));
  assign respond_write = accept ? write_accept : access_write;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
      channel_live <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_error <= 1'b0;
      s_axi_rdata <= 32'b0;
    end else begin
      write_ready <= open & s_axi_awvalid & s_axi_wvalid;
      read_ready <= open & s_axi_arvalid & !(s_axi_awvalid & s_axi_wvalid);
      waiting <= (accept | waiting) & !respond;
      // An access accepted at an edge that sees rst_n is answered here and
      // never passed on; rst_n leaves the toggle as it is
      request <= request ^ (accept & core_reset_n);
      channel_live <= 1'b1;
      s_axi_bvalid <= (s_axi_bvalid & !s_axi_bready) | (respond & respond_write);
      s_axi_rvalid <= (s_axi_rvalid & !s_axi_rready) | (respond & !respond_write);
      if (respond) begin
        response_error <= !core_reset_n | reply_error;
        s_axi_rdata <= reply_data & {32{core_reset_n}};
      end
    end
  end

  // Access held until its response
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      access_address <= s_axi_awaddr;
      access_data <= s_axi_wdata;
      access_strobe <= &s_axi_wstrb;
    end else if (read_accept) begin
      access_address <= s_axi_araddr;
    end
    if (accept) begin
      access_write <= write_accept;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

  // --------------------------------------------------------------------------
  // Address decode (clk)
  // --------------------------------------------------------------------------

  logic [3:0]  index;
  logic        register_space;
  logic        graph_space;
  logic        posterior_space;
  logic        weight_space;
  logic        window_space;
  logic        staged;
  logic        legal;
  logic        start;
  logic        forward;
  logic        finish;
  logic        register_write;
  logic        staging_write;
  logic [2:0]  part;
  logic [31:0] register_value;
  logic [3:0]  errors;
  logic [15:0] windows;
  logic [15:0] failures;
  logic [39:0] last_correction;
  logic        queued;
  logic        register_enable;
  logic        register_clock;

  assign index = access_address[5:2];
  assign register_space = (access_address[15:6] == 10'b0) & (index <= 4'd10);
  assign graph_space = (access_address[15:8] == 8'h10) & (access_address[7:2] < 6'd40);
  assign posterior_space = access_address[15:12] == 4'h2;
  assign weight_space = (access_address[15:14] == 2'b01) & (access_address[13:12] != 2'b11);
  assign window_space = graph_space | posterior_space | weight_space;

  // Parts below the highest of a word go to the staging register
  assign staged = access_write & ((posterior_space & (access_address[4:2] != 3'd7)) | (weight_space & (access_address[3:2] != 2'd3)));
  assign part = {posterior_space & access_address[4], access_address[3:2]};

  // SLVERR cases
  assign legal = (access_address[1:0] == 2'b00)
               & (access_strobe | !access_write)
               & (register_space | window_space)
               & !(window_space & (cfg_enable | status_busy))
               & !(graph_space & access_write & access_data[10] & access_data[9]);

  // No access starts while either reset is asserted. The AXI reset is read
  // through channel_live, a register of its own domain, so this domain sees
  // it exactly when the toggle and the channel state see it.
  assign start = (request ^ acknowledge) & channel_live & core_reset_n & !mem_pending;
  assign forward = legal & window_space & !staged;
  assign finish = (start & !forward) | mem_done;
  assign register_write = start & legal & register_space & access_write;
  assign staging_write = start & legal & staged;

  // --------------------------------------------------------------------------
  // Register file and access sequencing (clk)
  // --------------------------------------------------------------------------

  assign queued = result_valid & !error_queue_full;

  // Register writes and replies come only while an access is open (request
  // and acknowledge differ) or at a mem_done, which can follow axi_rst_n
  assign register_enable = (request ^ acknowledge) | mem_done | queued | !core_reset_n;

  // Open during reset, so that the synchronous reset reaches every flop
  bpd_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (test_enable),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      // An open access is closed, not cleared, so that it is never carried
      // out again after a reset that the AXI side did not see
      acknowledge <= request;
      mem_pending <= 1'b0;
      mem_request <= 1'b0;
      errors <= 4'b0;
    end else begin
      if (!channel_live) begin
        acknowledge <= 1'b0;
      end else if (finish) begin
        acknowledge <= request;
      end
      mem_request <= start & forward;
      mem_pending <= (mem_pending & !mem_done) | (start & forward);

      // A flag raised in the cycle of its clearing write stays set
      errors <= (errors & ~(access_data[3:0] & {4{register_write & (index == 4'd6)}}))
              | {error_queue_full, error_overrun, error_duplicate, error_incomplete};
    end
  end

  always_ff @(posedge register_clock) begin
    if (!core_reset_n) begin
      cfg_enable <= 1'b0;
      cfg_early_stop <= 1'b0;
      cfg_patch <= 3'b0;
      cfg_damping <= 18'b0;
      cfg_state_factor <= 18'b0;
      windows <= 16'b0;
      failures <= 16'b0;
      last_correction <= 40'b0;
    end else begin
      // Register writes
      if (register_write & (index == 4'd1)) begin
        cfg_enable <= access_data[0];
        cfg_early_stop <= access_data[1];
      end
      if (register_write & (index == 4'd3)) begin
        cfg_patch <= access_data[2:0];
      end
      if (register_write & (index == 4'd4)) begin
        cfg_damping <= access_data[17:0];
      end
      if (register_write & (index == 4'd5)) begin
        cfg_state_factor <= access_data[17:0];
      end

      // Queued correction beats
      if (queued) begin
        windows <= windows + 16'd1;
        last_correction <= result_data;
        // Bit 5 of a correction beat is CONVERGED
        if (!result_data[5]) begin
          failures <= failures + 16'd1;
        end
      end
    end
  end

  // Register read
  always_comb begin
    case (index)
      4'd0:    register_value = IDENTITY;
      4'd1:    register_value = {30'b0, cfg_early_stop, cfg_enable};
      4'd2:    register_value = {29'b0, status_queue, status_initialized, status_busy};
      4'd3:    register_value = {29'b0, cfg_patch};
      4'd4:    register_value = {14'b0, cfg_damping};
      4'd5:    register_value = {14'b0, cfg_state_factor};
      4'd6:    register_value = {28'b0, errors};
      4'd7:    register_value = {16'b0, windows};
      4'd8:    register_value = last_correction[31:0];
      4'd9:    register_value = {24'b0, last_correction[39:32]};
      default: register_value = {16'b0, failures};
    endcase
  end

  // Response to the AXI side, SLVERR with zero data for an access that
  // rst_n closed
  always_ff @(posedge register_clock) begin
    if (!core_reset_n) begin
      reply_error <= 1'b1;
      reply_data <= 32'b0;
    end else if (finish) begin
      reply_error <= !legal;
      reply_data <= mem_pending ? mem_rdata : (register_value & {32{legal & register_space & !access_write}});
    end
  end

  // --------------------------------------------------------------------------
  // Staging register and memory port (clk)
  // --------------------------------------------------------------------------

  logic [223:0] staging;
  logic         staging_clock;

  bpd_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (test_enable),
    .gated_clk   (staging_clock)
  );

  // Part 7 is never staged, so only parts 0 to 6 are held
  always_ff @(posedge staging_clock) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (part == 3'(slot)) begin
        staging[32*slot +: 32] <= access_data;
      end
    end
  end

  // Only the highest part of a word or a graph entry is forwarded
  assign mem_address = access_address;
  assign mem_write = access_write;
  assign mem_wdata[255:224] = access_data;
  assign mem_wdata[223:128] = staging[223:128];
  assign mem_wdata[127:96] = weight_space ? access_data : staging[127:96];
  assign mem_wdata[95:16] = staging[95:16];
  assign mem_wdata[15:0] = graph_space ? {access_data[15:12], 1'b0, access_data[10:0]} : staging[15:0];

endmodule
