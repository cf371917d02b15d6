# ============================================================================
# tools.mk  Synthesis and layout tool commands
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS    := 8
SYNTH_EFFORT     := high
SYNTH_LEAK_PRICE := 0.04
SYNTH_RUN         = gatesyn $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Layout (OpenROAD commands)
# ----------------------------------------------------------------------------

LAYOUT_THREADS   := 8
LAYOUT_RUN        = laypnr -exit
LAYOUT_HOOKS     := $(TOOLS_DIR)/layout_hooks.tcl

# The layout tool draws no pictures
PICTURE_RUN       = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# GDS merge in KLayout's Python module
GDS_RUN           = $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS     = gatesyn --version; laypnr --version; poppy --version; eqcheck --version; openroad -version

# ----------------------------------------------------------------------------
# Simulation of the checks in tests/
# ----------------------------------------------------------------------------

# Each takes -f LIST --top TOP and plusargs, and exits non-zero on $error.
# Netlists run with the kit's cell models and no specify blocks
FOUR_STATE_SIM    = poppy sim --threads 4 --build-threads 4
NETLIST_SIM       = poppy sim --threads 4 --build-threads 4 -nospecify

# Second simulator of the testbench, four-state
BENCH_SIMULATOR   = poppy sim --threads 4 --build-threads 4
