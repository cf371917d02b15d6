# ============================================================================
# flow.mk  Synthesis and layout targets
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
TOOLS_DIR   := $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   := $(PROJECT_DIR)/build/flow
SYNTH_BUILD  := $(FLOW_BUILD)/synth
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports

RTL_SOURCES  ?= $(wildcard $(PROJECT_DIR)/rtl/bpd_pkg.sv) \
                $(filter-out %/bpd_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
FUNC_SDC     := $(PROJECT_DIR)/constraints/masirah_bpd.func.sdc
SHIFT_SDC    := $(PROJECT_DIR)/constraints/masirah_bpd.shift.sdc
NETLIST      := $(SYNTH_BUILD)/masirah_bpd.v

SETUP        := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings/common.tcl $(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Restarts by content
# ----------------------------------------------------------------------------

# A stage's stamp lists the hashes of its inputs and is rewritten only when
# they differ, so a stage reruns when the content of an input changes
.PHONY: flow-force
$(FLOW_BUILD)/%.inputs: flow-force
	@mkdir -p $(@D) $(FLOW_LOGS) $(FLOW_REPORTS)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one stage script: stage, input, constraints and, where given, the
# corners in place of both
define run_stage
	cd $(FLOW_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(if $(4),FLOW_CORNERS="$(4)") \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(2) FLOW_SDC=$(3) \
	$(LAYOUT_RUN) $(FLOW_DIR)/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/synth.inputs: $(RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(FUNC_SDC)

$(NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(SYNTH_BUILD)
	cd $(SYNTH_BUILD) && \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_OUTPUT=$(SYNTH_BUILD) SYNTH_SDC=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/2_1_floorplan.inputs: $(NETLIST) $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/settings/floorplan.tcl
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.inputs
	$(call run_stage,floorplan,$(NETLIST),$(FUNC_SDC))

$(FLOW_BUILD)/2_2_power_grid.inputs: $(FLOW_BUILD)/2_1_floorplan.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/settings/power_grid.tcl
$(FLOW_BUILD)/2_2_power_grid.odb: $(FLOW_BUILD)/2_2_power_grid.inputs
	$(call run_stage,power_grid,$(FLOW_BUILD)/2_1_floorplan.odb,$(FUNC_SDC))

$(FLOW_BUILD)/2_3_scan_insert.inputs: $(FLOW_BUILD)/2_2_power_grid.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_insert.tcl $(FLOW_DIR)/settings/scan.tcl
$(FLOW_BUILD)/2_3_scan_insert.odb: $(FLOW_BUILD)/2_3_scan_insert.inputs
	$(call run_stage,scan_insert,$(FLOW_BUILD)/2_2_power_grid.odb,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Placement and chains
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/3_1_global_place.inputs: $(FLOW_BUILD)/2_3_scan_insert.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/settings/place.tcl
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/3_1_global_place.inputs
	$(call run_stage,global_place,$(FLOW_BUILD)/2_3_scan_insert.odb,$(FUNC_SDC))

$(FLOW_BUILD)/3_2_scan_stitch.inputs: $(FLOW_BUILD)/3_1_global_place.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/settings/scan.tcl
# The stitch also writes the chain list, which the pin table reads
$(FLOW_BUILD)/3_2_scan_stitch.odb $(FLOW_BUILD)/scan_chains.txt &: $(FLOW_BUILD)/3_2_scan_stitch.inputs
	$(call run_stage,scan_stitch,$(FLOW_BUILD)/3_1_global_place.odb,$(FUNC_SDC))

$(FLOW_BUILD)/3_3_place.inputs: $(FLOW_BUILD)/3_2_scan_stitch.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/place.tcl $(FLOW_DIR)/settings/place.tcl
$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_3_place.inputs
	$(call run_stage,place,$(FLOW_BUILD)/3_2_scan_stitch.odb,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/4_1_clock_tree.inputs: $(FLOW_BUILD)/3_3_place.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/settings/clock_tree.tcl
$(FLOW_BUILD)/4_1_clock_tree.odb: $(FLOW_BUILD)/4_1_clock_tree.inputs
	$(call run_stage,clock_tree,$(FLOW_BUILD)/3_3_place.odb,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/5_1_route.inputs: $(FLOW_BUILD)/4_1_clock_tree.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/route.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl
$(FLOW_BUILD)/5_1_route.odb: $(FLOW_BUILD)/5_1_route.inputs
	$(call run_stage,route,$(FLOW_BUILD)/4_1_clock_tree.odb,$(FUNC_SDC))

$(FLOW_BUILD)/5_2_eco.inputs: $(FLOW_BUILD)/5_1_route.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl
$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/5_2_eco.inputs
	$(call run_stage,eco,$(FLOW_BUILD)/5_1_route.odb,$(FUNC_SDC))

# Hold again with the fast corner alone, whose port budgets follow its own tree
$(FLOW_BUILD)/5_3_hold.inputs: $(FLOW_BUILD)/5_2_eco.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/hold.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl
$(FLOW_BUILD)/5_3_hold.odb: $(FLOW_BUILD)/5_3_hold.inputs
	$(call run_stage,hold,$(FLOW_BUILD)/5_2_eco.odb,$(FUNC_SDC),ff)

# Hold of mode shift, with the fast corner alone
$(FLOW_BUILD)/5_3_hold_shift.inputs: $(FLOW_BUILD)/5_3_hold.odb $(SHIFT_SDC) $(SETUP) \
    $(FLOW_DIR)/hold_shift.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl
$(FLOW_BUILD)/5_3_hold_shift.odb: $(FLOW_BUILD)/5_3_hold_shift.inputs
	$(call run_stage,hold_shift,$(FLOW_BUILD)/5_3_hold.odb,$(SHIFT_SDC),ff)

# Slew and capacitance of the nets behind the ports under case analysis
$(FLOW_BUILD)/5_4_limits.inputs: $(FLOW_BUILD)/5_3_hold_shift.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/limits.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl \
    $(FLOW_DIR)/settings/place.tcl
$(FLOW_BUILD)/5_4_limits.odb: $(FLOW_BUILD)/5_4_limits.inputs
	$(call run_stage,limits,$(FLOW_BUILD)/5_3_hold_shift.odb,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/6_1_fill.inputs: $(FLOW_BUILD)/5_4_limits.odb $(FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/settings/route.tcl
$(FLOW_BUILD)/6_1_fill.odb: $(FLOW_BUILD)/6_1_fill.inputs
	$(call run_stage,fill,$(FLOW_BUILD)/5_4_limits.odb,$(FUNC_SDC))

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/6_1_fill.odb $(FUNC_SDC) $(SETUP) $(FLOW_DIR)/final.tcl
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(FLOW_BUILD)/final.inputs
	$(call run_stage,final,$(FLOW_BUILD)/6_1_fill.odb,$(FUNC_SDC))

# The kit's cells of every flavour in use; the memories have no layout and
# stay black boxes
GDS_FLAVOURS := R L SL
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS    := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BOXES    := fakeregfile_128x64 fakeram_256x128

$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.def $(FLOW_DIR)/gds.py
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	cd $(FLOW_BUILD) && \
	GDS_TOP=masirah_bpd GDS_DEF=$(FLOW_BUILD)/final.def GDS_OUTPUT=$@ \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_BLACK_BOXES="$(GDS_BOXES)" \
	$(GDS_RUN) $(FLOW_DIR)/gds.py > $(FLOW_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(FLOW_LOGS)/gds.log

# The same merge without the technology LEF, whose vias the DEF's wiring
# uses, must fail
gds-bad: $(FLOW_BUILD)/final.def $(FLOW_DIR)/gds.py
	@mkdir -p $(FLOW_BUILD)/bad
	@if cd $(FLOW_BUILD) && \
	    GDS_TOP=masirah_bpd GDS_DEF=$(FLOW_BUILD)/final.def GDS_OUTPUT=$(FLOW_BUILD)/bad/final.gds \
	    GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS))" \
	    GDS_CELLS="$(GDS_CELLS)" GDS_BLACK_BOXES="$(GDS_BOXES)" \
	    $(GDS_RUN) $(FLOW_DIR)/gds.py > $(FLOW_LOGS)/gds_bad.log 2>&1; then \
	    echo "gds.py passed a layout without its vias"; exit 1; \
	fi
	@grep "^gds: FAIL" $(FLOW_LOGS)/gds_bad.log
	@echo "gds.py failed on the missing vias, as it must"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Folder of the views and the flow folder whose final layout they come from
HANDOFF_DIR   ?= $(PROJECT_DIR)/build/handoff
HANDOFF_FLOW  ?= $(FLOW_BUILD)
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/masirah_bpd,.lef .v .pg.v) $(HANDOFF_DIR)/pin_shapes.csv
HANDOFF_SPEF  := $(HANDOFF_DIR)/masirah_bpd.spef
HANDOFF_SDCS  := $(foreach mode,func shift,$(HANDOFF_DIR)/masirah_bpd.$(mode).sdc)
HANDOFF_PINS  := $(HANDOFF_DIR)/pins.csv
SCAN_CHAINS   ?= $(HANDOFF_FLOW)/scan_chains.txt

# The project's constraints that the plain SDC of each mode comes from
HANDOFF_SDC_STEM ?= $(PROJECT_DIR)/constraints/masirah_bpd

# Wires and constraints are made in OpenROAD from the DEF, as sign-off makes
# them, so that the chip team times what sign-off timed
HANDOFF_THREADS := 4
HANDOFF_RUN      = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Abstract, netlists and pin shapes from the final database
$(HANDOFF_VIEWS) &: $(HANDOFF_FLOW)/final.odb $(FLOW_DIR)/handoff.tcl $(SETUP)
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_DIR) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(HANDOFF_FLOW) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNERS=ss \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(HANDOFF_FLOW)/final.odb FLOW_SDC=$(FUNC_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_SHAPES=$(HANDOFF_DIR)/pin_shapes.csv \
	$(LAYOUT_RUN) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_LOGS)/handoff.log 2>&1 || \
	{ rm -f $(HANDOFF_VIEWS); tail -20 $(HANDOFF_LOGS)/handoff.log; exit 1; }
	sed -i -e '1i # Generated by make handoff (flow/handoff.tcl) from the final layout; do not edit' \
	    -e '/^# generated-by:/d' \
	    $(HANDOFF_DIR)/masirah_bpd.lef

# One extraction serves every corner, since the kit has one set of rules
$(HANDOFF_SPEF): $(HANDOFF_FLOW)/final.def $(FLOW_DIR)/handoff_spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_DIR) && \
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DEF=$(HANDOFF_FLOW)/final.def HANDOFF_SPEF=$@ \
	$(HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl > $(HANDOFF_LOGS)/handoff_spef.log 2>&1 || \
	{ rm -f $@; tail -20 $(HANDOFF_LOGS)/handoff_spef.log; exit 1; }
	@grep "^handoff_spef:" $(HANDOFF_LOGS)/handoff_spef.log

# The kit's flip-flop files without the condition on the clock gates' clock
# arcs, under which OpenSTA passes no rising edge through a gate whose test
# enable is held at 1. Timing runs of the hand-off read these copies
HANDOFF_SEQ_DIR    := $(HANDOFF_DIR)/lib
HANDOFF_SEQ_COPIES := $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS TT FF,\
    $(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_SEQ_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@if cmp -s $< $@; then rm -f $@; echo "no clock gate condition in $<"; exit 1; fi

# Plain constraints of each mode, with every corner loaded
$(HANDOFF_DIR)/masirah_bpd.%.sdc: $(HANDOFF_FLOW)/final.def $(HANDOFF_SPEF) $(HANDOFF_SDC_STEM).%.sdc \
    $(HANDOFF_SEQ_COPIES) $(FLOW_DIR)/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF_DIR) && \
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR) \
	HANDOFF_PROJECT_SDC=$(HANDOFF_SDC_STEM).$*.sdc HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	HANDOFF_DEF=$(HANDOFF_FLOW)/final.def HANDOFF_SPEF=$(HANDOFF_SPEF) \
	$(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_sdc_$*.log 2>&1 || \
	{ rm -f $@; tail -20 $(HANDOFF_LOGS)/handoff_sdc_$*.log; exit 1; }
	@grep "^handoff_sdc:" $(HANDOFF_LOGS)/handoff_sdc_$*.log

# Pin table: shapes, budgets of both modes and chain lengths
$(HANDOFF_PINS): $(HANDOFF_DIR)/pin_shapes.csv $(HANDOFF_SDCS) $(SCAN_CHAINS) $(FLOW_DIR)/pin_table.tcl
	tclsh $(FLOW_DIR)/pin_table.tcl $(HANDOFF_DIR)/pin_shapes.csv $(HANDOFF_SDCS) $(SCAN_CHAINS) $@.new \
	    > $(HANDOFF_LOGS)/pin_table.log 2>&1 || { rm -f $@.new; cat $(HANDOFF_LOGS)/pin_table.log; exit 1; }
	@{ echo '# Generated by make handoff (flow/pin_table.tcl) from the final layout; do not edit'; cat $@.new; } > $@
	@rm -f $@.new
	@cat $(HANDOFF_LOGS)/pin_table.log

$(HANDOFF_DIR)/masirah_bpd.gds: $(HANDOFF_FLOW)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Timing of a stage in one mode, one session each: stage, mode, corners,
# clock tree built, extracted wires
define run_report
	cd $(FLOW_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS="$(3)" \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_INPUT=$(FLOW_BUILD)/$(1).odb FLOW_SDC=$(PROJECT_DIR)/constraints/masirah_bpd.$(2).sdc \
	REPORT_MODE=$(2) REPORT_FILE=$@ REPORT_CLOCK_TREE=$(4) REPORT_EXTRACT=$(5) \
	$(LAYOUT_RUN) $(FLOW_DIR)/report.tcl > $(FLOW_LOGS)/report_$(1)_$(2)_$(3).log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/report_$(1)_$(2)_$(3).log; exit 1; }
	@cat $@
endef

REPORT_INPUTS = $(FLOW_DIR)/report.tcl $(SETUP) $(FLOW_DIR)/settings/clock_tree.tcl

# Placed timing at the slow corner
$(FLOW_REPORTS)/place_%.rpt: $(FLOW_BUILD)/3_3_place.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,3_3_place,$*,ss,0,0)

# Timing behind the tree, slow corner for setup and fast for hold
$(FLOW_REPORTS)/clock_tree_%_ss.rpt: $(FLOW_BUILD)/4_1_clock_tree.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc \
    $(REPORT_INPUTS)
	$(call run_report,4_1_clock_tree,$*,ss,1,0)
$(FLOW_REPORTS)/clock_tree_%_ff.rpt: $(FLOW_BUILD)/4_1_clock_tree.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc \
    $(REPORT_INPUTS)
	$(call run_report,4_1_clock_tree,$*,ff,1,0)

# Routed timing on extracted wires
$(FLOW_REPORTS)/route_%_ss.rpt: $(FLOW_BUILD)/5_1_route.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,5_1_route,$*,ss,1,1)
$(FLOW_REPORTS)/route_%_ff.rpt: $(FLOW_BUILD)/5_1_route.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,5_1_route,$*,ff,1,1)
$(FLOW_REPORTS)/eco_%_ss.rpt: $(FLOW_BUILD)/5_2_eco.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,5_2_eco,$*,ss,1,1)
$(FLOW_REPORTS)/eco_%_ff.rpt: $(FLOW_BUILD)/5_2_eco.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,5_2_eco,$*,ff,1,1)
$(FLOW_REPORTS)/final_%_ss.rpt: $(FLOW_BUILD)/final.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,final,$*,ss,1,1)
$(FLOW_REPORTS)/final_%_ff.rpt: $(FLOW_BUILD)/final.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc $(REPORT_INPUTS)
	$(call run_report,final,$*,ff,1,1)

# Layout pictures of the placed and the final layout
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb $(FLOW_DIR)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/$*.def PICTURE_FILE=$@ \
	$(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/picture_$*.log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/picture_$*.log; exit 1; }

# The small picture of the final layout that runs/ keeps: units in colour,
# filler cells left out
PICTURE_LEFS := $(foreach flavour,$(GDS_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

runs/final_layout.png: $(FLOW_BUILD)/final.def $(FLOW_DIR)/picture_units.py
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_FILE=$(PROJECT_DIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MACROS="$(GDS_BOXES)" \
	python3 $(FLOW_DIR)/picture_units.py > $(FLOW_LOGS)/picture_runs.log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/picture_runs.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints, endpoints, macros and supplies once the first global placement
# has its chains, in each mode
$(FLOW_REPORTS)/ci_check_%.rpt: $(FLOW_BUILD)/3_2_scan_stitch.odb $(PROJECT_DIR)/constraints/masirah_bpd.%.sdc \
    $(FLOW_DIR)/ci_check.tcl $(SETUP)
	cd $(FLOW_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=ss \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$< FLOW_SDC=$(PROJECT_DIR)/constraints/masirah_bpd.$*.sdc \
	CHECK_REPORT=$@ \
	$(LAYOUT_RUN) $(FLOW_DIR)/ci_check.tcl > $(FLOW_LOGS)/ci_check_$*.log 2>&1 || \
	{ tail -30 $(FLOW_LOGS)/ci_check_$*.log; exit 1; }
	@cat $@

# The same check with a constraint that names a missing port must fail
flow-ci-bad: $(FLOW_BUILD)/3_2_scan_stitch.odb $(FUNC_SDC) $(FLOW_DIR)/ci_check.tcl $(SETUP)
	@mkdir -p $(FLOW_BUILD)/bad
	@cp $(FUNC_SDC) $(FLOW_BUILD)/bad/masirah_bpd.func.sdc
	@echo 'set_load 3 [get_ports {east_syn_data[0] east_parity}]' >> $(FLOW_BUILD)/bad/masirah_bpd.func.sdc
	@if cd $(FLOW_BUILD) && \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=ss \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$< FLOW_SDC=$(FLOW_BUILD)/bad/masirah_bpd.func.sdc \
	    CHECK_REPORT=$(FLOW_BUILD)/bad/ci_check.rpt \
	    $(LAYOUT_RUN) $(FLOW_DIR)/ci_check.tcl > $(FLOW_LOGS)/ci_check_bad.log 2>&1; then \
	    echo "ci_check passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -h "unmatched_names\|FAIL" $(FLOW_BUILD)/bad/ci_check.rpt $(FLOW_LOGS)/ci_check_bad.log
	@echo "ci_check failed on the bad constraints, as it must"

# Floorplan and scan targets on the placed design, or on another database
# given with its report and log
FLOORPLAN_CHECK    = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl
FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/3_3_place.odb
FLOORPLAN_REPORT   ?= $(FLOW_REPORTS)/check_floorplan.rpt
FLOORPLAN_LOG      ?= $(FLOW_LOGS)/check_floorplan.log

$(FLOORPLAN_REPORT): $(FLOORPLAN_DATABASE) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
    $(wildcard $(FLOW_DIR)/settings/*.tcl) $(wildcard $(PROJECT_DIR)/signoff/pending)
	@mkdir -p $(@D) $(dir $(FLOORPLAN_LOG))
	CHECK_INPUT=$< $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOG) 2>&1; status=$$?; \
	grep -h "^check_floorplan" $(FLOORPLAN_LOG) > $@; cat $@; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# The same check on a copy with a turned macro, a moved stream pin and a
# broken chain must fail
check-floorplan-bad: $(FLOW_BUILD)/3_3_place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) BREAK_INPUT=$< BREAK_OUTPUT=$(FLOW_BUILD)/bad/3_3_place.odb \
	$(LAYOUT_RUN) $(PROJECT_DIR)/scripts/break_floorplan.tcl > $(FLOW_LOGS)/break_floorplan.log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/break_floorplan.log; exit 1; }
	@if CHECK_INPUT=$(FLOW_BUILD)/bad/3_3_place.odb $(FLOORPLAN_CHECK) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	    grep -h "^check_floorplan" $(FLOW_LOGS)/check_floorplan_bad.log; \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -h "^check_floorplan: FAIL" $(FLOW_LOGS)/check_floorplan_bad.log
	@echo "check_floorplan failed on the broken floorplan, as it must"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place clock_tree route eco final gds gds-bad handoff flow-ci flow-ci-bad \
    check-floorplan check-floorplan-bad tool-versions

synth: $(NETLIST)

floorplan: $(FLOW_BUILD)/2_2_power_grid.odb

place: $(FLOW_BUILD)/3_3_place.odb $(FLOW_REPORTS)/place_func.rpt $(FLOW_REPORTS)/place_shift.rpt \
    $(FLOW_BUILD)/3_3_place.png

clock_tree: $(FLOW_BUILD)/4_1_clock_tree.odb \
    $(foreach mode,func shift,$(foreach corner,ss ff,$(FLOW_REPORTS)/clock_tree_$(mode)_$(corner).rpt))

route: $(FLOW_BUILD)/5_1_route.odb \
    $(foreach mode,func shift,$(foreach corner,ss ff,$(FLOW_REPORTS)/route_$(mode)_$(corner).rpt))

eco: $(FLOW_BUILD)/5_2_eco.odb \
    $(foreach mode,func shift,$(foreach corner,ss ff,$(FLOW_REPORTS)/eco_$(mode)_$(corner).rpt))

final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.png \
    $(foreach mode,func shift,$(foreach corner,ss ff,$(FLOW_REPORTS)/final_$(mode)_$(corner).rpt))

gds: $(FLOW_BUILD)/final.gds

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_DIR)/masirah_bpd.gds

flow-ci: $(FLOW_REPORTS)/ci_check_func.rpt $(FLOW_REPORTS)/ci_check_shift.rpt

check-floorplan: $(FLOORPLAN_REPORT)

tool-versions:
	@$(TOOL_VERSIONS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include $(TOOLS_DIR)/equiv.mk
