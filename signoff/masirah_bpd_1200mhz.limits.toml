# masirah_bpd_1200mhz: limits of the 1.2 GHz grade, from the specification
# The function, outline, pins, port budgets, uncertainty and corners are those
# of masirah_bpd; the core clock is 1.2 GHz (half a 2.4 GS/s DAC clock), the
# AXI clock half of it, and the macros' power is taken at the faster clock
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.0 and 3.0 mW at 1.0 GHz, scaled with the access rate to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.4
macro_mw.fakeram_256x128 = 3.6

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Ports by interface and mode
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n", "axi_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput
[[goal]]
figure = "bench_window_cycles"
max = 1600

# The outline of masirah_bpd, so that the grade takes the same place in the row
[[goal]]
figure = "die_area_um2"
min = 38500
max = 38600
