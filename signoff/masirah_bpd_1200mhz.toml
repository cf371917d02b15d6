# ============================================================================
# masirah_bpd_1200mhz.toml  Sign-off configuration of release 2.0, the 1.2 GHz grade
# ============================================================================

# The grade is a new implementation of release 1.2's RTL at 833 ps, held to
# its own locked limits. Its name keeps its recorded figures apart from the
# releases' in runs/signoff.csv
include = "signoff/masirah_bpd_1200mhz.limits.toml"
name = "masirah_bpd_1200mhz"
design = "design_1200mhz.json"
# The RTL check's first reading of the RTL took about six minutes beside the
# other checks with the controller of the layer schedule, and was cut off
patience = 6.0

# axi_clk is clk divided by two outside the macro, with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/grade_1200mhz/flow/synth/masirah_bpd.v"
def   = "build/grade_1200mhz/flow/final.def"
gds   = "build/grade_1200mhz/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2's place in the row
# ----------------------------------------------------------------------------

# The grade takes release 1.2's place in the row: its ports, pins, their
# order and the outline are 1.2's final layout's. Placement, the macros
# inside the core and the clock tree are the grade's own
[frozen]
start = "build/release_1_2_released/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/masirah_bpd_1200mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/masirah_bpd_1200mhz.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model of the register file has other ports than its LEF
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "outside reset pins that may fall at any time; each is sampled, on both edges of the reset, by a two-flop synchronizer of plain registers in its own clock, so the synchronized reset asserts and releases only at an edge of that clock; the other domain reads core_reset_n as a timed synchronous path between the related clocks, and the AXI reset only through the AXI register channel_live"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), as the interface specification's AXI section gives, so bit 0 of each response is 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views-1200mhz
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/grade_1200mhz/masirah_bpd.lef"
built     = "build/grade_1200mhz/handoff/masirah_bpd.lef"

[[rebuilt]]
committed = "views/grade_1200mhz/masirah_bpd_*.lib"
built     = "build/grade_1200mhz/handoff/masirah_bpd_*.lib"

[[rebuilt]]
committed = "views/grade_1200mhz/pins.csv"
built     = "build/grade_1200mhz/handoff/pins.csv"

[[rebuilt]]
committed = "views/grade_1200mhz/masirah_bpd.func.sdc"
built     = "build/grade_1200mhz/handoff/masirah_bpd.func.sdc"

[[rebuilt]]
committed = "views/grade_1200mhz/masirah_bpd.shift.sdc"
built     = "build/grade_1200mhz/handoff/masirah_bpd.shift.sdc"
