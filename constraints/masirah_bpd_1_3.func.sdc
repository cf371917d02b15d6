# ============================================================================
# masirah_bpd_1_3.func.sdc  Functional mode constraints of release 1.3
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]

# axi_clk is clk divided by two outside the macro, rising with clk
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and test bypasses off. scan_en is 0
# whenever clk runs at speed: the tester moves it only in mode shift, whose
# constraints time its transition live against the 2.0 ns test budget, so
# no path from scan_en is timed at 1.0 ns (design specification, section 14)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Ports by interface
# ----------------------------------------------------------------------------

set clock_ports      [get_ports {clk axi_clk}]
set stream_inputs    [get_ports {west_*}]
set stream_outputs   [get_ports {east_*}]
set axi_inputs       [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                                 s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs      [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                                 s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                                 scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set axi_test_inputs  [get_ports {axi_rst_n scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6]}]
set axi_test_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Liberty models are written without the clock pins' driver
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}

set_load 3 $stream_outputs
set_load 10 $axi_outputs
set_load 5 [concat $core_test_outputs $axi_test_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Streams: abutted neighbour
set_input_delay {*}$clk_reference -max 350 $stream_inputs
set_input_delay {*}$clk_reference -min 0 $stream_inputs
set_output_delay {*}$clk_reference -max 350 $stream_outputs
set_output_delay {*}$clk_reference -min 0 $stream_outputs

# AXI4-Lite: distant fabric
set_input_delay {*}$axi_reference -max 1100 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 1100 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Test and reset: half the period of their clock
set_input_delay {*}$clk_reference -max 500 $core_test_inputs
set_input_delay {*}$clk_reference -min 0 $core_test_inputs
set_output_delay {*}$clk_reference -max 500 $core_test_outputs
set_output_delay {*}$clk_reference -min 0 $core_test_outputs
set_input_delay {*}$axi_reference -max 1000 $axi_test_inputs
set_input_delay {*}$axi_reference -min 0 $axi_test_inputs
set_output_delay {*}$axi_reference -max 1000 $axi_test_outputs
set_output_delay {*}$axi_reference -min 0 $axi_test_outputs

# The reset pins are asynchronous. In this mode each reaches only the first
# stage of its synchronizer, which may go metastable and is resolved by the
# second: test_mode, held at 0, closes the test bypass, and each synchronized
# reset changes only at an edge of its own clock and is timed with the other
# clock as a synchronous path (design specification, section 7.3). A pin
# that changes at any time has no hold requirement, and keeps a bound
# instead: two periods of its clock, counted from the clock arrival at the
# reference register where the input delay starts. The pin's only other
# reader is the kept bypass gate of its synchronizer, test_mode AND the pin,
# which the case value holds at 0
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
