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

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS     = gatesyn --version; laypnr --version; openroad -version
