# ============================================================================
# masirah_bpd_1_3.toml  Sign-off configuration of release 1.3, power recovery
# ============================================================================

# Release 1.3 is a new implementation of release 1.2's function at 1.0 GHz
# with clock gates at the edge-store entries and the macro clock pins, held
# to its own locked limits, which also give the power interval. Its name
# keeps its recorded figures apart from the other releases' in
# runs/signoff.csv
include = "signoff/masirah_bpd_1_3.limits.toml"
name = "masirah_bpd_1_3"
design = "design_1_3.json"
# The RTL check's first reading of the RTL took about six minutes beside the
# other checks with the controller of the layer schedule, and was cut off
patience = 6.0

# axi_clk is clk divided by two outside the macro, with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/release_1_3/flow/synth/masirah_bpd.v"
def   = "build/release_1_3/flow/final.def"
gds   = "build/release_1_3/flow/final.gds"

# ----------------------------------------------------------------------------
# Release 1.2's place in the row
# ----------------------------------------------------------------------------

# Release 1.3 takes release 1.2's place in the row: its ports, pins, their
# order and the outline are 1.2's final layout's. Placement, the macros
# inside the core and the clock tree are 1.3's own
[frozen]
start = "build/release_1_2_released/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/masirah_bpd_1_3.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/masirah_bpd_1_3.shift.sdc"]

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
# Hand-off views, committed and rebuilt by make views-1.3
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_1_3/masirah_bpd.lef"
built     = "build/release_1_3/handoff/masirah_bpd.lef"

[[rebuilt]]
committed = "views/release_1_3/masirah_bpd_*.lib"
built     = "build/release_1_3/handoff/masirah_bpd_*.lib"

[[rebuilt]]
committed = "views/release_1_3/pins.csv"
built     = "build/release_1_3/handoff/pins.csv"

[[rebuilt]]
committed = "views/release_1_3/masirah_bpd.func.sdc"
built     = "build/release_1_3/handoff/masirah_bpd.func.sdc"

[[rebuilt]]
committed = "views/release_1_3/masirah_bpd.shift.sdc"
built     = "build/release_1_3/handoff/masirah_bpd.shift.sdc"
