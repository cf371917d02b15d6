# masirah_bpd_compact: limits of release 3.0, from the specification
# Release 1.3's function, clocks, ports and power in a smaller outline
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power is judged in mode func on the workload's full-load interval,
# as for releases 1.2 and 1.3
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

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

# Outline: 60% starting utilization from release 1.3's synthesis and a core
# 1.4 times as tall as wide (core 146.340 x 204.930 um, die 150.660 x 209.250 um)
[[goal]]
figure = "core_area_um2"
min = 29900
max = 30080

[[goal]]
figure = "core_aspect"
value = "core_height_um / core_width_um"
min = 1.395
max = 1.405

[[goal]]
figure = "die_area_um2"
min = 31400
max = 31650

# Workload power at TT: release 1.3's goals, 75.0 mW in all and 25.0 mW in
# the standard cells, which rest on no SRAM view
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.0
