# ============================================================================
# masirah_bpd.toml  Sign-off configuration of the decoder macro
# ============================================================================

include = "signoff/masirah_bpd.limits.toml"
design = "design.json"
patience = 6.0

# axi_clk is clk divided by two outside the macro, with a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/masirah_bpd.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/masirah_bpd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/masirah_bpd.shift.sdc"]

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
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/masirah_bpd.lef"
built     = "build/handoff/masirah_bpd.lef"

[[rebuilt]]
committed = "views/masirah_bpd_*.lib"
built     = "build/handoff/masirah_bpd_*.lib"

[[rebuilt]]
committed = "views/pins.csv"
built     = "build/handoff/pins.csv"

[[rebuilt]]
committed = "views/masirah_bpd.func.sdc"
built     = "build/handoff/masirah_bpd.func.sdc"

[[rebuilt]]
committed = "views/masirah_bpd.shift.sdc"
built     = "build/handoff/masirah_bpd.shift.sdc"
