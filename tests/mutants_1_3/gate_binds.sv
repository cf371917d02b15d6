// ============================================================================
// gate_binds.sv  Clock gate checks bound into the release 1.3 design
// ============================================================================

// Each check takes the gate's enable from the ports of the module that holds
// the gate, so a fault inside the module changes the gate but not the check

bind masirah_bpd entry_clock_check u_entry_clock_check (
  .clk                 (clk),
  .core_reset_n        (core_reset_n),
  .scan_en             (scan_en),
  .datapath_enable     (datapath_enable),
  .datapath_clock      (datapath_clock),
  .fold_valid          (fold_valid),
  .store_write_address (store_write_address),
  .entry_clock         (entry_clock)
);

// Regfile read and write clock pins
bind bpd_regfile_128x64 clock_gate_check u_read_clock_check (
  .clk       (clk),
  .open      ((datapath_enable & read_enable) | test_enable),
  .gated_clk (u_macro.rclk)
);

bind bpd_regfile_128x64 clock_gate_check u_write_clock_check (
  .clk       (clk),
  .open      ((datapath_enable & write_enable) | test_enable),
  .gated_clk (u_macro.wclk)
);

// Weight and prior RAM clock pin
bind bpd_ram_256x128 clock_gate_check u_macro_clock_check (
  .clk       (clk),
  .open      ((datapath_enable & enable) | test_enable),
  .gated_clk (u_macro.clk)
);
