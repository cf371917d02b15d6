# ============================================================================
# grade.mk  Release 2.0: the 1.2 GHz grade, a new implementation of 1.2's RTL
# ============================================================================

# Included by the Makefile after flow/eco_1_2/eco_1_2.mk, whose RTL list it
# reads. The grade has its own constraints, netlist, stages and build
# folder. It runs release 1.0's stage scripts where they serve unchanged,
# and its own copies in this folder where the grade needs another step;
# no input of a stage of releases 1.0 to 1.2 is written or changed here.

G20_DIR     := $(FLOW_DIR)/grade_1200mhz
G20_BUILD   := $(PROJECT_DIR)/build/grade_1200mhz
G20_FLOW    := $(G20_BUILD)/flow
G20_SYNTH   := $(G20_FLOW)/synth
G20_LOGS    := $(G20_FLOW)/logs
G20_REPORTS := $(G20_FLOW)/reports
G20_NETLIST := $(G20_SYNTH)/masirah_bpd.v

G20_SDC_STEM  := $(PROJECT_DIR)/constraints/masirah_bpd_1200mhz
G20_FUNC_SDC  := $(G20_SDC_STEM).func.sdc
G20_SHIFT_SDC := $(G20_SDC_STEM).shift.sdc

# The grade's function is release 1.2's: the same RTL in the same order
G20_RTL_SOURCES := $(E12_RTL_SOURCES)

# Settings of the grade, read by its own stage scripts after 1.0's
G20_SETTINGS := $(G20_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# Restarts by content
# ----------------------------------------------------------------------------

$(G20_FLOW)/%.inputs: flow-force
	@mkdir -p $(@D) $(G20_LOGS) $(G20_REPORTS)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage: script, input database, constraints, log name and, where
# given, the corners in place of both
define g20_stage
	cd $(G20_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(G20_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(if $(5),FLOW_CORNERS="$(5)") \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(2) FLOW_SDC=$(3) \
	G20_SETTINGS=$(G20_SETTINGS) G20_SHIFT_SDC=$(G20_SHIFT_SDC) \
	TRIM_SETTINGS=$(G20_SETTINGS) TRIM_STAGE=5_4_window FLOORPLAN_SETTINGS=$(G20_DIR)/floorplan_settings.tcl \
	$(LAYOUT_RUN) $(1) > $(G20_LOGS)/$(4).log 2>&1 || \
	{ tail -20 $(G20_LOGS)/$(4).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis at 833 ps
# ----------------------------------------------------------------------------

$(G20_FLOW)/synth.inputs: $(G20_RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(G20_FUNC_SDC)

$(G20_NETLIST): $(G20_FLOW)/synth.inputs
	@mkdir -p $(G20_SYNTH)
	cd $(G20_SYNTH) && \
	SYNTH_SOURCES="$(G20_RTL_SOURCES)" SYNTH_OUTPUT=$(G20_SYNTH) SYNTH_SDC=$(G20_FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(G20_LOGS)/synth.log 2>&1 || { tail -20 $(G20_LOGS)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops: 1.0's stages, 1.2's outline and pins
# ----------------------------------------------------------------------------

$(G20_FLOW)/2_1_floorplan.inputs: $(G20_NETLIST) $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/settings/floorplan.tcl $(G20_DIR)/floorplan_settings.tcl
$(G20_FLOW)/2_1_floorplan.odb: $(G20_FLOW)/2_1_floorplan.inputs
	$(call g20_stage,$(FLOW_DIR)/floorplan.tcl,$(G20_NETLIST),$(G20_FUNC_SDC),floorplan)

$(G20_FLOW)/2_2_power_grid.inputs: $(G20_FLOW)/2_1_floorplan.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/settings/power_grid.tcl
$(G20_FLOW)/2_2_power_grid.odb: $(G20_FLOW)/2_2_power_grid.inputs
	$(call g20_stage,$(FLOW_DIR)/power_grid.tcl,$(G20_FLOW)/2_1_floorplan.odb,$(G20_FUNC_SDC),power_grid)

$(G20_FLOW)/2_3_scan_insert.inputs: $(G20_FLOW)/2_2_power_grid.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_insert.tcl $(FLOW_DIR)/settings/scan.tcl
$(G20_FLOW)/2_3_scan_insert.odb: $(G20_FLOW)/2_3_scan_insert.inputs
	$(call g20_stage,$(FLOW_DIR)/scan_insert.tcl,$(G20_FLOW)/2_2_power_grid.odb,$(G20_FUNC_SDC),scan_insert)

# ----------------------------------------------------------------------------
# Placement, chains and spare cells
# ----------------------------------------------------------------------------

$(G20_FLOW)/3_1_global_place.inputs: $(G20_FLOW)/2_3_scan_insert.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/settings/place.tcl
$(G20_FLOW)/3_1_global_place.odb: $(G20_FLOW)/3_1_global_place.inputs
	$(call g20_stage,$(FLOW_DIR)/global_place.tcl,$(G20_FLOW)/2_3_scan_insert.odb,$(G20_FUNC_SDC),global_place)

$(G20_FLOW)/3_2_scan_stitch.inputs: $(G20_FLOW)/3_1_global_place.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/settings/scan.tcl
$(G20_FLOW)/3_2_scan_stitch.odb $(G20_FLOW)/scan_chains.txt &: $(G20_FLOW)/3_2_scan_stitch.inputs
	$(call g20_stage,$(FLOW_DIR)/scan_stitch.tcl,$(G20_FLOW)/3_1_global_place.odb,$(G20_FUNC_SDC),scan_stitch)

# Spare clusters, port buffers, design repair and legal placement
$(G20_FLOW)/3_3_place.inputs: $(G20_FLOW)/3_2_scan_stitch.odb $(G20_FUNC_SDC) $(SETUP) \
    $(G20_DIR)/place.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/eco_1_1/eco_settings.tcl $(G20_SETTINGS)
$(G20_FLOW)/3_3_place.odb: $(G20_FLOW)/3_3_place.inputs
	$(call g20_stage,$(G20_DIR)/place.tcl,$(G20_FLOW)/3_2_scan_stitch.odb,$(G20_FUNC_SDC),place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(G20_FLOW)/4_1_clock_tree.inputs: $(G20_FLOW)/3_3_place.odb $(G20_FUNC_SDC) $(SETUP) \
    $(G20_DIR)/clock_tree.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(G20_SETTINGS)
$(G20_FLOW)/4_1_clock_tree.odb: $(G20_FLOW)/4_1_clock_tree.inputs
	$(call g20_stage,$(G20_DIR)/clock_tree.tcl,$(G20_FLOW)/3_3_place.odb,$(G20_FUNC_SDC),clock_tree)

# ----------------------------------------------------------------------------
# Routing and repair on extracted wires
# ----------------------------------------------------------------------------

G20_ROUTE_SETTINGS := $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl

$(G20_FLOW)/5_1_route.inputs: $(G20_FLOW)/4_1_clock_tree.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/route.tcl $(G20_ROUTE_SETTINGS)
$(G20_FLOW)/5_1_route.odb: $(G20_FLOW)/5_1_route.inputs
	$(call g20_stage,$(FLOW_DIR)/route.tcl,$(G20_FLOW)/4_1_clock_tree.odb,$(G20_FUNC_SDC),route)

$(G20_FLOW)/5_2_eco.inputs: $(G20_FLOW)/5_1_route.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/eco.tcl $(G20_ROUTE_SETTINGS)
$(G20_FLOW)/5_2_eco.odb: $(G20_FLOW)/5_2_eco.inputs
	$(call g20_stage,$(FLOW_DIR)/eco.tcl,$(G20_FLOW)/5_1_route.odb,$(G20_FUNC_SDC),eco)

# Hold with the fast corner alone in mode func, then in mode shift, where
# the scan enable is live
$(G20_FLOW)/5_3_hold.inputs: $(G20_FLOW)/5_2_eco.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/hold.tcl $(G20_ROUTE_SETTINGS)
$(G20_FLOW)/5_3_hold.odb: $(G20_FLOW)/5_3_hold.inputs
	$(call g20_stage,$(FLOW_DIR)/hold.tcl,$(G20_FLOW)/5_2_eco.odb,$(G20_FUNC_SDC),hold,ff)

$(G20_FLOW)/5_3_hold_shift.inputs: $(G20_FLOW)/5_3_hold.odb $(G20_SHIFT_SDC) $(SETUP) \
    $(G20_DIR)/hold_shift.tcl $(G20_ROUTE_SETTINGS)
$(G20_FLOW)/5_3_hold_shift.odb: $(G20_FLOW)/5_3_hold_shift.inputs
	$(call g20_stage,$(G20_DIR)/hold_shift.tcl,$(G20_FLOW)/5_3_hold.odb,$(G20_SHIFT_SDC),hold_shift,ff)

$(G20_FLOW)/5_4_limits.inputs: $(G20_FLOW)/5_3_hold_shift.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/limits.tcl $(G20_ROUTE_SETTINGS) $(FLOW_DIR)/settings/place.tcl
$(G20_FLOW)/5_4_limits.odb: $(G20_FLOW)/5_4_limits.inputs
	$(call g20_stage,$(FLOW_DIR)/limits.tcl,$(G20_FLOW)/5_3_hold_shift.odb,$(G20_FUNC_SDC),limits)

# Early clock branches turned to a slower flavour, SS and FF loaded
$(G20_FLOW)/5_4_window.inputs: $(G20_FLOW)/5_4_limits.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/window_trim.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(G20_SETTINGS)
$(G20_FLOW)/5_4_window.odb: $(G20_FLOW)/5_4_window.inputs
	$(call g20_stage,$(FLOW_DIR)/window_trim.tcl,$(G20_FLOW)/5_4_limits.odb,$(G20_FUNC_SDC),window,ss ff)

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(G20_FLOW)/6_1_fill.inputs: $(G20_FLOW)/5_4_window.odb $(G20_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/settings/route.tcl
$(G20_FLOW)/6_1_fill.odb: $(G20_FLOW)/6_1_fill.inputs
	$(call g20_stage,$(FLOW_DIR)/fill.tcl,$(G20_FLOW)/5_4_window.odb,$(G20_FUNC_SDC),fill)

$(G20_FLOW)/final.inputs: $(G20_FLOW)/6_1_fill.odb $(G20_FUNC_SDC) $(SETUP) $(FLOW_DIR)/final.tcl
$(G20_FLOW)/final.odb $(G20_FLOW)/final.def &: $(G20_FLOW)/final.inputs
	$(call g20_stage,$(FLOW_DIR)/final.tcl,$(G20_FLOW)/6_1_fill.odb,$(G20_FUNC_SDC),final)

$(G20_FLOW)/gds.inputs: $(G20_FLOW)/final.def $(FLOW_DIR)/gds.py
$(G20_FLOW)/final.gds: $(G20_FLOW)/gds.inputs
	cd $(G20_FLOW) && \
	GDS_TOP=masirah_bpd GDS_DEF=$(G20_FLOW)/final.def GDS_OUTPUT=$@ \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_BLACK_BOXES="$(GDS_BOXES)" \
	$(GDS_RUN) $(FLOW_DIR)/gds.py > $(G20_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(G20_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(G20_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Failing paths by class, one mode and corner a session
# ----------------------------------------------------------------------------

# Stage, mode, corner, kind, clock tree built, extracted wires
define g20_paths
	@mkdir -p $(@D)
	cd $(@D) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=$(3) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) REPORT_INPUT=$(1) FLOW_SDC=$(G20_SDC_STEM).$(2).sdc \
	REPORT_KIND=$(4) REPORT_TREE=$(5) REPORT_EXTRACT=$(6) REPORT_OUTPUT=$@ \
	$(LAYOUT_RUN) $(PROJECT_DIR)/scripts/grade_paths.tcl > $(@:.rpt=.log) 2>&1 || \
	{ tail -20 $(@:.rpt=.log); exit 1; }
	@sed -n '1,/^$$/p' $@
endef

G20_PATH_INPUTS := $(PROJECT_DIR)/scripts/grade_paths.tcl $(SETUP) $(FLOW_DIR)/settings/clock_tree.tcl

# Release 1.2's final layout as released timed at the grade's clocks, before any change
G20_BASELINE := $(foreach check,func_ss_setup func_ff_hold shift_ss_setup shift_ff_hold,\
    $(G20_BUILD)/baseline/release_1_2_$(check).rpt)
$(E12_RELEASED)/source/build/release_1_2/flow/final.odb: $(E12_RELEASED)/final.def
	@test -f $@
$(G20_BUILD)/baseline/release_1_2_%.rpt: $(E12_RELEASED)/source/build/release_1_2/flow/final.odb \
    $(G20_SDC_STEM).func.sdc $(G20_SDC_STEM).shift.sdc \
    $(G20_PATH_INPUTS)
	$(call g20_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,1)

# The grade's placed, clock tree and final layouts
G20_PATHS = $(foreach check,func_ss_setup func_ff_hold shift_ss_setup shift_ff_hold,\
    $(G20_REPORTS)/paths_$(1)_$(check).rpt)
$(G20_REPORTS)/paths_place_%.rpt: $(G20_FLOW)/3_3_place.odb $(G20_SDC_STEM).func.sdc $(G20_SDC_STEM).shift.sdc \
    $(G20_PATH_INPUTS)
	$(call g20_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),0,0)
$(G20_REPORTS)/paths_tree_%.rpt: $(G20_FLOW)/4_1_clock_tree.odb $(G20_SDC_STEM).func.sdc $(G20_SDC_STEM).shift.sdc \
    $(G20_PATH_INPUTS)
	$(call g20_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,0)
$(G20_REPORTS)/paths_route_%.rpt: $(G20_FLOW)/5_1_route.odb $(G20_SDC_STEM).func.sdc $(G20_SDC_STEM).shift.sdc \
    $(G20_PATH_INPUTS)
	$(call g20_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,1)
$(G20_REPORTS)/paths_final_%.rpt: $(G20_FLOW)/final.odb $(G20_SDC_STEM).func.sdc $(G20_SDC_STEM).shift.sdc \
    $(G20_PATH_INPUTS)
	$(call g20_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth-1200mhz place-1200mhz clock-tree-1200mhz route-1200mhz final-1200mhz baseline-1200mhz \
    paths-place-1200mhz paths-tree-1200mhz paths-route-1200mhz paths-final-1200mhz

synth-1200mhz: $(G20_NETLIST)
place-1200mhz: $(G20_FLOW)/3_3_place.odb
clock-tree-1200mhz: $(G20_FLOW)/4_1_clock_tree.odb
route-1200mhz: $(G20_FLOW)/5_1_route.odb
final-1200mhz: $(G20_FLOW)/final.odb $(G20_FLOW)/final.def $(G20_FLOW)/final.gds $(G20_FLOW)/scan_chains.txt
baseline-1200mhz: $(G20_BASELINE)
paths-place-1200mhz: $(call G20_PATHS,place)
paths-tree-1200mhz: $(call G20_PATHS,tree)
paths-route-1200mhz: $(call G20_PATHS,route)
paths-final-1200mhz: $(call G20_PATHS,final)

# ----------------------------------------------------------------------------
# Checks of continuous integration
# ----------------------------------------------------------------------------

# Constraints, endpoints, macros and supplies once the first global placement
# has its chains, in each mode, as for 1.0
$(G20_REPORTS)/ci_check_%.rpt: $(G20_FLOW)/3_2_scan_stitch.odb $(G20_SDC_STEM).%.sdc \
    $(FLOW_DIR)/ci_check.tcl $(SETUP)
	cd $(G20_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(G20_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=ss \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$< FLOW_SDC=$(G20_SDC_STEM).$*.sdc \
	CHECK_REPORT=$@ \
	$(LAYOUT_RUN) $(FLOW_DIR)/ci_check.tcl > $(G20_LOGS)/ci_check_$*.log 2>&1 || \
	{ tail -30 $(G20_LOGS)/ci_check_$*.log; exit 1; }
	@cat $@

# The equivalence proof of 1.0's rules on the grade's stitched netlist, in a
# sub-make given the grade's folder, netlist and RTL. The grade's stages
# are made here first, and the sub-make takes them as they are (-o)
equiv-1200mhz: $(G20_FLOW)/3_2_scan_stitch.odb $(G20_NETLIST)
	$(MAKE) equiv FLOW_BUILD=$(G20_FLOW) NETLIST=$(G20_NETLIST) RTL_SOURCES="$(G20_RTL_SOURCES)" \
	    FUNC_SDC=$(G20_FUNC_SDC) -o $(G20_FLOW)/3_2_scan_stitch.odb -o $(G20_NETLIST) \
	    -o $(G20_FLOW)/3_2_scan_stitch.inputs -o $(G20_FLOW)/synth.inputs

# Sign-off's constraint and tap checks on the grade's placed layout
ci-early-1200mhz: $(G20_FLOW)/3_3_place.odb
	signoff run signoff/masirah_bpd_1200mhz.toml --early $(G20_FLOW)/3_3_place.def \
	    --out build/signoff/early_1200mhz -j $(CI_EARLY_JOBS)

# The grade's RTL, defines and bench at its clocks
ci-signoff-1200mhz:
	signoff run signoff/masirah_bpd_1200mhz.toml --only lock,design,bench \
	    --out build/signoff/ci_1200mhz -j $(CI_SIGNOFF_JOBS)

.PHONY: flow-ci-1200mhz equiv-1200mhz ci-early-1200mhz ci-signoff-1200mhz
flow-ci-1200mhz: $(G20_REPORTS)/ci_check_func.rpt $(G20_REPORTS)/ci_check_shift.rpt
