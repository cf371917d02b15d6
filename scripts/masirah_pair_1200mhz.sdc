# ============================================================================
# masirah_pair_1200mhz.sdc  Two abutted instances of the 1.2 GHz grade, pass-through streams
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both instances take their clocks at the pins with no driving cell, as the
# Liberty models were written
create_clock -name clk -period 833 -waveform {0 416.5} [get_ports clk]
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The models' delay arcs are written without derates and take the same 5%
# as the cells, while their check arcs already hold the block's derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macros have a typical view only, so they take a wider derate
set macro_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

# The neighbours west and east of the pair, with the block's budgets. They
# count from the clock at the pins, without a neighbour's insertion delay,
# so hold at the outer ports reads short by that delay. The check judges
# only the difference between the flat and the model timing
set stream_inputs  [get_ports {west_*}]
set stream_outputs [get_ports {east_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load 3 $stream_outputs
set_input_delay -clock clk -max 350 $stream_inputs
set_input_delay -clock clk -min 0 $stream_inputs
set_output_delay -clock clk -max 350 $stream_outputs
set_output_delay -clock clk -min 0 $stream_outputs
