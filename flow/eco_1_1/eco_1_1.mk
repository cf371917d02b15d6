# ============================================================================
# eco_1_1.mk  Release 1.1: a functional ECO on the routed layout of 1.0
# ============================================================================

# Included by the Makefile after flow/flow.mk, whose variables it uses. The
# release has its own RTL list, netlist, stages and build folder, and reads
# release 1.0's final database without writing it. 1.0's RTL, its ECO
# stage, setup and settings are not inputs of any rule here that writes.

E11_DIR     := $(FLOW_DIR)/eco_1_1
E11_BUILD   := $(PROJECT_DIR)/build/release_1_1
E11_SYNTH   := $(E11_BUILD)/synth
E11_FLOW    := $(E11_BUILD)/flow
E11_LOGS    := $(E11_FLOW)/logs
E11_REPORTS := $(E11_FLOW)/reports
E11_NETLIST := $(E11_SYNTH)/masirah_bpd.v

# Release 1.0's final database and chain list, read only
E11_START        := $(FLOW_BUILD)/final.odb
E11_START_CHAINS := $(FLOW_BUILD)/scan_chains.txt

# The RTL of release 1.1: 1.0's, in its order, with each module of rtl_1_1/
# in place of its 1.0 version
E11_CHANGED     := $(notdir $(wildcard $(PROJECT_DIR)/rtl_1_1/*.sv))
E11_RTL_SOURCES := $(foreach file,$(RTL_SOURCES),\
    $(if $(filter $(notdir $(file)),$(E11_CHANGED)),$(PROJECT_DIR)/rtl_1_1/$(notdir $(file)),$(file)))

# ----------------------------------------------------------------------------
# Restarts by content
# ----------------------------------------------------------------------------

$(E11_FLOW)/%.inputs: flow-force
	@mkdir -p $(@D) $(E11_LOGS) $(E11_REPORTS)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage script of the release: script, input database, corners, stage
define e11_stage
	cd $(E11_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(E11_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(if $(3),FLOW_CORNERS="$(3)") \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(2) FLOW_SDC=$(FUNC_SDC) \
	E11_CHANGES=$(E11_FLOW)/change.txt E11_START_CHAINS=$(E11_START_CHAINS) E11_STAGE=$(4) \
	$(LAYOUT_RUN) $(E11_DIR)/$(1).tcl > $(E11_LOGS)/$(1).log 2>&1 || \
	{ tail -20 $(E11_LOGS)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis of the 1.1 RTL with 1.0's settings
# ----------------------------------------------------------------------------

$(E11_FLOW)/synth.inputs: $(E11_RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC)

$(E11_NETLIST): $(E11_FLOW)/synth.inputs
	@mkdir -p $(E11_SYNTH)
	cd $(E11_SYNTH) && \
	SYNTH_SOURCES="$(E11_RTL_SOURCES)" SYNTH_OUTPUT=$(E11_SYNTH) SYNTH_SDC=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(E11_LOGS)/synth.log 2>&1 || { tail -20 $(E11_LOGS)/synth.log; exit 1; }

.PHONY: synth-1.1
synth-1.1: $(E11_NETLIST)

# ----------------------------------------------------------------------------
# Change list and stage 7_1: edits, spares and locked placement
# ----------------------------------------------------------------------------

E11_SETTINGS := $(E11_DIR)/eco_settings.tcl $(SETUP) $(FUNC_SDC) $(FLOW_DIR)/settings/clock_tree.tcl \
    $(FLOW_DIR)/settings/route.tcl

# The change as cells and connections, written by hand in the generator
$(E11_FLOW)/change.txt: $(E11_DIR)/change_list.py
	@mkdir -p $(E11_LOGS)
	python3 $< $@

$(E11_FLOW)/7_1_edit.inputs: $(E11_START) $(E11_START_CHAINS) $(E11_FLOW)/change.txt \
    $(E11_DIR)/edit.tcl $(E11_DIR)/splice_chain.tcl $(E11_SETTINGS)
$(E11_FLOW)/7_1_edit.odb $(E11_FLOW)/scan_chains.txt &: $(E11_FLOW)/7_1_edit.inputs
	$(call e11_stage,edit,$(E11_START))

# ----------------------------------------------------------------------------
# Stages 7_2 to 7_6 and the final database, in 1.0's order of repairs
# ----------------------------------------------------------------------------

E11_COMMON := $(E11_DIR)/common.tcl $(E11_SETTINGS)

$(E11_FLOW)/7_2_route.inputs: $(E11_FLOW)/7_1_edit.odb $(E11_DIR)/route.tcl $(E11_COMMON)
$(E11_FLOW)/7_2_route.odb: $(E11_FLOW)/7_2_route.inputs
	$(call e11_stage,route,$(E11_FLOW)/7_1_edit.odb)

$(E11_FLOW)/7_3_repair.inputs: $(E11_FLOW)/7_2_route.odb $(E11_DIR)/repair.tcl $(E11_COMMON)
$(E11_FLOW)/7_3_repair.odb: $(E11_FLOW)/7_3_repair.inputs
	$(call e11_stage,repair,$(E11_FLOW)/7_2_route.odb,,7_3_repair)
	@mv $(E11_LOGS)/repair.log $(E11_LOGS)/7_3_repair.log

# Hold with the fast corner alone
$(E11_FLOW)/7_4_hold.inputs: $(E11_FLOW)/7_3_repair.odb $(E11_DIR)/repair.tcl $(E11_COMMON)
$(E11_FLOW)/7_4_hold.odb: $(E11_FLOW)/7_4_hold.inputs
	$(call e11_stage,repair,$(E11_FLOW)/7_3_repair.odb,ff,7_4_hold)
	@mv $(E11_LOGS)/repair.log $(E11_LOGS)/7_4_hold.log

$(E11_FLOW)/7_5_limits.inputs: $(E11_FLOW)/7_4_hold.odb $(E11_DIR)/limits.tcl $(E11_COMMON) \
    $(FLOW_DIR)/settings/place.tcl
$(E11_FLOW)/7_5_limits.odb: $(E11_FLOW)/7_5_limits.inputs
	$(call e11_stage,limits,$(E11_FLOW)/7_4_hold.odb)

$(E11_FLOW)/7_6_fill.inputs: $(E11_FLOW)/7_5_limits.odb $(E11_DIR)/fill.tcl $(E11_COMMON)
$(E11_FLOW)/7_6_fill.odb: $(E11_FLOW)/7_6_fill.inputs
	$(call e11_stage,fill,$(E11_FLOW)/7_5_limits.odb)

$(E11_FLOW)/final.inputs: $(E11_FLOW)/7_6_fill.odb $(E11_DIR)/final.tcl $(E11_COMMON)
$(E11_FLOW)/final.odb $(E11_FLOW)/final.def &: $(E11_FLOW)/final.inputs
	$(call e11_stage,final,$(E11_FLOW)/7_6_fill.odb)

$(E11_FLOW)/gds.inputs: $(E11_FLOW)/final.def $(FLOW_DIR)/gds.py
$(E11_FLOW)/final.gds: $(E11_FLOW)/gds.inputs
	cd $(E11_FLOW) && \
	GDS_TOP=masirah_bpd GDS_DEF=$(E11_FLOW)/final.def GDS_OUTPUT=$@ \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_BLACK_BOXES="$(GDS_BOXES)" \
	$(GDS_RUN) $(FLOW_DIR)/gds.py > $(E11_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(E11_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(E11_LOGS)/gds.log

.PHONY: eco-1.1 eco-1.1-edit eco-1.1-route
eco-1.1-edit: $(E11_FLOW)/7_1_edit.odb
eco-1.1-route: $(E11_FLOW)/7_2_route.odb
eco-1.1: $(E11_NETLIST) $(E11_FLOW)/final.odb $(E11_FLOW)/final.def $(E11_FLOW)/final.gds

# The spare cells' share of leakage at TT, a figure of the design specification
$(E11_REPORTS)/spare_leakage.rpt: $(E11_FLOW)/final.odb $(PROJECT_DIR)/scripts/spare_leakage.tcl $(E11_SETTINGS)
	@mkdir -p $(@D)
	cd $(E11_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=4 FLOW_CORNERS=tt LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_SDC=$(FUNC_SDC) \
	CHECK_INPUT=$< CHECK_REPORT=$@ SPARE_PREFIX=spare_ \
	$(LAYOUT_RUN) $(PROJECT_DIR)/scripts/spare_leakage.tcl > $(E11_LOGS)/spare_leakage.log 2>&1 || \
	{ tail -5 $(E11_LOGS)/spare_leakage.log; exit 1; }
	@cat $@

.PHONY: spare-leakage-1.1
spare-leakage-1.1: $(E11_REPORTS)/spare_leakage.rpt
