# masirah_bpd: limits from the specification
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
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

# Outline: 52% starting utilization and a core 1.4 times as tall as wide,
# from the first synthesis (die 166.644 x 231.390 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 38500
max = 38600
