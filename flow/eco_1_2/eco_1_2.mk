# ============================================================================
# eco_1_2.mk  Release 1.2: a metal-only ECO on the routed layout of 1.1
# ============================================================================

# Included by the Makefile after flow/eco_1_1/eco_1_1.mk, whose folders it
# reads. The release has its own RTL list, netlist, stages and build folder,
# and reads release 1.1's final database, as make builds it, without
# writing it.

E12_DIR     := $(FLOW_DIR)/eco_1_2
E12_BUILD   := $(PROJECT_DIR)/build/release_1_2
E12_SYNTH   := $(E12_BUILD)/synth
E12_FLOW    := $(E12_BUILD)/flow
E12_LOGS    := $(E12_FLOW)/logs
E12_REPORTS := $(E12_FLOW)/reports
E12_NETLIST := $(E12_SYNTH)/masirah_bpd.v

# Release 1.1's final database and chain list, read only. The change adds
# no register, so the chains are those of 1.1
E12_START  := $(E11_FLOW)/final.odb
E12_CHAINS := $(E11_FLOW)/scan_chains.txt

# The RTL of release 1.2: 1.0's, in its order, with each module of rtl_1_2/
# in place of its 1.0 version
E12_CHANGED     := $(notdir $(wildcard $(PROJECT_DIR)/rtl_1_2/*.sv))
E12_RTL_SOURCES := $(foreach file,$(RTL_SOURCES),\
    $(if $(filter $(notdir $(file)),$(E12_CHANGED)),$(PROJECT_DIR)/rtl_1_2/$(notdir $(file)),$(file)))

# ----------------------------------------------------------------------------
# Restarts by content
# ----------------------------------------------------------------------------

$(E12_FLOW)/%.inputs: flow-force
	@mkdir -p $(@D) $(E12_LOGS) $(E12_REPORTS)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage script of the release: script, input database, corners
define e12_stage
	cd $(E12_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(E12_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(if $(3),FLOW_CORNERS="$(3)") \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(2) FLOW_SDC=$(FUNC_SDC) \
	E12_CHANGES=$(E12_DIR)/change_list.txt \
	$(LAYOUT_RUN) $(E12_DIR)/$(1).tcl > $(E12_LOGS)/$(1).log 2>&1 || \
	{ tail -20 $(E12_LOGS)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis of the 1.2 RTL with 1.0's settings, the reference of equiv
# ----------------------------------------------------------------------------

$(E12_FLOW)/synth.inputs: $(E12_RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC)

$(E12_NETLIST): $(E12_FLOW)/synth.inputs
	@mkdir -p $(E12_SYNTH)
	cd $(E12_SYNTH) && \
	SYNTH_SOURCES="$(E12_RTL_SOURCES)" SYNTH_OUTPUT=$(E12_SYNTH) SYNTH_SDC=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(E12_LOGS)/synth.log 2>&1 || { tail -20 $(E12_LOGS)/synth.log; exit 1; }

.PHONY: synth-1.2
synth-1.2: $(E12_NETLIST)

# ----------------------------------------------------------------------------
# Stages 8_1 and 8_2 and the final database
# ----------------------------------------------------------------------------

E12_COMMON := $(E12_DIR)/common.tcl $(E12_DIR)/eco_settings.tcl $(E12_DIR)/change_list.txt $(SETUP) \
    $(FUNC_SDC) $(FLOW_DIR)/settings/route.tcl

$(E12_FLOW)/8_1_trim.inputs: $(E12_START) $(E12_DIR)/trim.tcl $(E12_COMMON)
$(E12_FLOW)/8_1_trim.odb: $(E12_FLOW)/8_1_trim.inputs
	$(call e12_stage,trim,$(E12_START))

$(E12_FLOW)/8_2_route.inputs: $(E12_FLOW)/8_1_trim.odb $(E12_DIR)/route.tcl $(E12_COMMON)
$(E12_FLOW)/8_2_route.odb: $(E12_FLOW)/8_2_route.inputs
	$(call e12_stage,route,$(E12_FLOW)/8_1_trim.odb)

$(E12_FLOW)/final.inputs: $(E12_FLOW)/8_2_route.odb $(E12_DIR)/final.tcl $(E12_COMMON)
$(E12_FLOW)/final.odb $(E12_FLOW)/final.def &: $(E12_FLOW)/final.inputs
	$(call e12_stage,final,$(E12_FLOW)/8_2_route.odb)

$(E12_FLOW)/scan_chains.txt: $(E12_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(E12_FLOW)/gds.inputs: $(E12_FLOW)/final.def $(FLOW_DIR)/gds.py
$(E12_FLOW)/final.gds: $(E12_FLOW)/gds.inputs
	cd $(E12_FLOW) && \
	GDS_TOP=masirah_bpd GDS_DEF=$(E12_FLOW)/final.def GDS_OUTPUT=$@ \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_BLACK_BOXES="$(GDS_BOXES)" \
	$(GDS_RUN) $(FLOW_DIR)/gds.py > $(E12_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(E12_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(E12_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Timing of the routed change on extracted wires, one corner a session
# ----------------------------------------------------------------------------

define e12_report
	cd $(E12_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(E12_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS="$(2)" \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_INPUT=$(E12_FLOW)/final.odb FLOW_SDC=$(PROJECT_DIR)/constraints/masirah_bpd.$(1).sdc \
	REPORT_MODE=$(1) REPORT_FILE=$@ REPORT_CLOCK_TREE=1 REPORT_EXTRACT=1 \
	$(LAYOUT_RUN) $(FLOW_DIR)/report.tcl > $(E12_LOGS)/report_$(1)_$(2).log 2>&1 || \
	{ tail -20 $(E12_LOGS)/report_$(1)_$(2).log; exit 1; }
	@grep "_ps" $@
endef

E12_TIMING := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(E12_REPORTS)/final_$(mode)_$(corner).rpt))

$(E12_REPORTS)/final_func_%.rpt: $(E12_FLOW)/final.odb $(PROJECT_DIR)/constraints/masirah_bpd.func.sdc $(REPORT_INPUTS)
	$(call e12_report,func,$*)
$(E12_REPORTS)/final_shift_%.rpt: $(E12_FLOW)/final.odb $(PROJECT_DIR)/constraints/masirah_bpd.shift.sdc $(REPORT_INPUTS)
	$(call e12_report,shift,$*)

.PHONY: eco-1.2 eco-1.2-route timing-1.2
eco-1.2-route: $(E12_FLOW)/8_2_route.odb
eco-1.2: $(E12_NETLIST) $(E12_FLOW)/final.odb $(E12_FLOW)/final.def $(E12_FLOW)/final.gds $(E12_FLOW)/scan_chains.txt
timing-1.2: $(E12_TIMING)

# Release 1.2's final layout as released, to which releases 1.3 and 2.0 keep
# their ports, pins, pin order and outline, built by the files of commit
# 98bea22 in a checkout of its own
E12_RELEASED := $(PROJECT_DIR)/build/release_1_2_released
$(E12_RELEASED)/final.def:
	rm -rf $(E12_RELEASED)/source
	mkdir -p $(E12_RELEASED)/source
	git -C $(PROJECT_DIR) archive 98bea22 | tar -x -C $(E12_RELEASED)/source
	$(MAKE) -C $(E12_RELEASED)/source eco-1.2
	cp $(E12_RELEASED)/source/build/release_1_2/flow/final.def $@
