# ============================================================================
# power_groups.mk  Workload power by group and macro port duty
# ============================================================================

# Included by the Makefile after scripts/checks_pd.mk and the release files,
# whose layout, export and workload rules it reads through the PD_ variables

POWER_OUT       ?= $(PD_BUILD)/power
POWER_LIMITS    ?= $(PROJECT_DIR)/signoff/masirah_bpd_1_3.limits.toml
POWER_OWN_GATES ?= 0

# Accesses a window that the design specification estimates
POWER_ESTIMATES := posterior_read=1320 posterior_write=1008 message_read=600 message_write=720 weight_read=768

POWER_VCD := $(PD_SIM)/netlist/workload.vcd
POWER_LOG := $(PD_SIM)/netlist/workload.log

# ----------------------------------------------------------------------------
# Power by part, group and flavour
# ----------------------------------------------------------------------------

POWER_GROUP_INPUTS = POWER_INPUT=$(PD_DATABASE) POWER_VCD=$(POWER_VCD) POWER_SCOPE=TOP/masirah_bpd_tb/dut \
    POWER_LOG=$(POWER_LOG) POWER_RTL_LOG=$(PD_SIM)/rtl/workload.log POWER_DESIGN=$(PD_DESIGN) \
    POWER_LIMITS=$(POWER_LIMITS) POWER_ANNOTATED_MIN_PCT=$(ANNOTATED_MIN_PCT)

$(POWER_OUT)/power_groups.result: $(PD_DATABASE) $(PD_EXPORT)/masirah_bpd.spef $(POWER_VCD) \
    $(PD_DIR)/power_groups.tcl $(PD_DESIGN) $(POWER_LIMITS) $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,power_groups,tt,$(POWER_GROUP_INPUTS) POWER_SPEF=$(PD_EXPORT)/masirah_bpd.spef \
	    POWER_REPORT=$(@D)/power_groups.rpt POWER_CSV=$(@D)/power_groups.csv) > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# ----------------------------------------------------------------------------
# Macro port duty
# ----------------------------------------------------------------------------

POWER_DUTY_INPUTS = DUTY_NETLIST=$(PD_EXPORT)/masirah_bpd.v DUTY_VCD=$(POWER_VCD) DUTY_LOG=$(POWER_LOG) \
    DUTY_SCOPE=TOP/masirah_bpd_tb/dut DUTY_CLOCK=clk DUTY_PERIOD_NS=$(PD_PERIOD_NS) \
    DUTY_ESTIMATES="$(POWER_ESTIMATES)"

$(POWER_OUT)/port_duty.result: $(PD_EXPORT)/masirah_bpd.v $(POWER_VCD) $(PD_DIR)/port_duty.py
	@mkdir -p $(@D)
	@$(POWER_DUTY_INPUTS) DUTY_OWN_GATES=$(POWER_OWN_GATES) DUTY_REPORT=$(@D)/port_duty.rpt \
	    DUTY_CSV=$(@D)/port_duty.csv python3 $(PD_DIR)/port_duty.py > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The power report must fail without wires, on an interval ahead of the
# dump and with the bench's scope, whose nets leave the design without
# activity. The duty must fail where shared macro clocks are held to their
# enables
POWER_BAD := $(POWER_OUT)/bad

power-groups-bad: $(PD_DATABASE) $(PD_EXPORT)/masirah_bpd.spef $(PD_EXPORT)/masirah_bpd.v $(POWER_VCD) \
    $(PD_DIR)/power_groups.tcl $(PD_DIR)/port_duty.py $(PD_SESSION)
	@mkdir -p $(POWER_BAD)
	@$(call pd_session,power_groups,tt,$(POWER_GROUP_INPUTS) POWER_SPEF=$(POWER_BAD)/none.spef \
	    POWER_REPORT=$(POWER_BAD)/no_spef.rpt POWER_CSV=$(POWER_BAD)/no_spef.csv) \
	    > $(POWER_BAD)/no_spef.log 2>&1; \
	$(call pd_must_fail,$(POWER_BAD)/no_spef.log,a missing SPEF)
	@$(call pd_session,power_groups,tt,$(POWER_GROUP_INPUTS) POWER_SPEF=$(PD_EXPORT)/masirah_bpd.spef \
	    POWER_INTERVAL_NS="1000 2000" POWER_REPORT=$(POWER_BAD)/no_dump.rpt POWER_CSV=$(POWER_BAD)/no_dump.csv) \
	    > $(POWER_BAD)/no_dump.log 2>&1; \
	$(call pd_must_fail,$(POWER_BAD)/no_dump.log,an interval of 1000 to 2000 ns ahead of the dump)
	@$(call pd_session,power_groups,tt,$(POWER_GROUP_INPUTS) POWER_SPEF=$(PD_EXPORT)/masirah_bpd.spef \
	    POWER_SCOPE=TOP/masirah_bpd_tb POWER_REPORT=$(POWER_BAD)/no_scope.rpt POWER_CSV=$(POWER_BAD)/no_scope.csv) \
	    > $(POWER_BAD)/no_scope.log 2>&1; \
	$(call pd_must_fail,$(POWER_BAD)/no_scope.log,the bench's scope in place of the design's)
	@$(POWER_DUTY_INPUTS) DUTY_OWN_GATES=1 DUTY_REPORT=$(POWER_BAD)/own_gates.rpt \
	    DUTY_CSV=$(POWER_BAD)/own_gates.csv python3 $(PD_DIR)/port_duty.py > $(POWER_BAD)/own_gates.log 2>&1; \
	$(call pd_must_fail,$(POWER_BAD)/own_gates.log,macro clocks held to their enables)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: power-groups power-groups-bad power-baseline-1.3 power-baseline-1.3-bad power-final-1.3

power-groups: $(POWER_OUT)/power_groups.result $(POWER_OUT)/port_duty.result
	@cat $^

# Release 1.2's final layout, the baseline of release 1.3. The layout is
# read as it stands (-o), and its export and workload runs are remade under
# release 1.2's checks folder where they are out of date
POWER_BASELINE_VARS = $(E12_CHECK_VARS) POWER_OUT=$(R13_BUILD)/power/baseline -o $(E12_FLOW)/final.odb

power-baseline-1.3:
	$(MAKE) power-groups $(POWER_BASELINE_VARS)

power-baseline-1.3-bad:
	$(MAKE) power-groups-bad $(POWER_BASELINE_VARS)

# Release 1.3's final layout, with its own checks folder and variables.
# Its macro clock pins have gates of their own
power-final-1.3: $(R13_FLOW)/final.odb
	$(MAKE) power-groups $(R13_CHECK_VARS) POWER_OUT=$(R13_BUILD)/power/final POWER_OWN_GATES=1
