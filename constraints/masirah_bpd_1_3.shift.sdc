# ============================================================================
# masirah_bpd_1_3.shift.sdc  Scan shift mode constraints of release 1.3
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode takes the resets past their synchronizers. scan_en
# opens every clock gate through its test enable and selects the scan data.
# It is left live, so that its change between shift and capture is timed
# from its port to every scan flop and clock gate against the 2.0 ns budget
# of the test inputs below; both values of it are timed here at 200 MHz
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macros have a typical view only, so they take a wider derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Ports by clock
# ----------------------------------------------------------------------------

set clock_ports  [get_ports {clk axi_clk}]
set axi_inputs   [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                             s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready
                             axi_rst_n scan_in[7]}]
set axi_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                             s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out[7]}]
set core_inputs  [get_ports {west_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {east_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Liberty models are written without the clock pins' driver
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}

set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

set_input_delay {*}$clk_reference -max 2000 $core_inputs
set_input_delay {*}$clk_reference -min 0 $core_inputs
set_output_delay {*}$clk_reference -max 2000 $core_outputs
set_output_delay {*}$clk_reference -min 0 $core_outputs
set_input_delay {*}$axi_reference -max 2000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 2000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs
