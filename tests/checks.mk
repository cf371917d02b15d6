# ============================================================================
# checks.mk  Reset and scan shift checks
# ============================================================================

TEST_CHECKS_DIR   := $(PROJECT_DIR)/tests
TEST_CHECKS_BUILD ?= $(PROJECT_DIR)/build/checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The reset check takes its RTL from a variable of its own. RTL_SOURCES is
# hashed into the synthesis stamp, so an override of it would restart the
# layout
RESET_X_NETLIST  ?= $(NETLIST)
RESET_X_RTL      ?= $(RTL_SOURCES)
SCAN_DATABASE    ?= $(FLOW_BUILD)/3_3_place.odb
SCAN_STITCH_LIST ?= $(FLOW_BUILD)/scan_chains.txt

TEST_CHECKS_ENV = CHECKS_BUILD=$(TEST_CHECKS_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
    FOUR_STATE_SIM="$(FOUR_STATE_SIM)" NETLIST_SIM="$(NETLIST_SIM)" LAYOUT_RUN="$(LAYOUT_RUN)" \
    RTL_SOURCES="$(RESET_X_RTL)" RESET_X_NETLIST=$(RESET_X_NETLIST) \
    SCAN_DATABASE=$(SCAN_DATABASE) SCAN_STITCH_LIST=$(SCAN_STITCH_LIST)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad

# Control outputs known after each reset, on the RTL and the netlist
reset-x: $(RESET_X_NETLIST)
	@$(TEST_CHECKS_ENV) $(TEST_CHECKS_DIR)/reset_x/run.sh check

# An unknown input and a missing reset must fail the same check
reset-x-bad: $(RESET_X_NETLIST)
	@$(TEST_CHECKS_ENV) $(TEST_CHECKS_DIR)/reset_x/run.sh bad

# Every chain of the placed netlist shifts with its length and polarity
scan-shift: $(SCAN_DATABASE)
	@$(TEST_CHECKS_ENV) $(TEST_CHECKS_DIR)/scan_shift/run.sh check

# A netlist copy with one chain cut must fail
scan-shift-bad: $(SCAN_DATABASE)
	@$(TEST_CHECKS_ENV) $(TEST_CHECKS_DIR)/scan_shift/run.sh bad
