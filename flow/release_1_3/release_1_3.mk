# ============================================================================
# release_1_3.mk  Release 1.3: power recovery, a new implementation of
#                 release 1.2's function at 1.0 GHz
# ============================================================================

# Included by the Makefile after flow/eco_1_2/eco_1_2.mk, whose RTL list it
# reads. Release 1.3 has its own RTL modules (rtl_1_3/), constraints,
# netlist, stages and build folder. It runs release 1.0's stage scripts where
# they serve unchanged, and its own copies in this folder where 1.3 needs
# another step; no input of a stage of releases 1.0 to 1.2 or 2.0 is written
# or changed here.

R13_DIR     := $(FLOW_DIR)/release_1_3
R13_BUILD   := $(PROJECT_DIR)/build/release_1_3
R13_FLOW    := $(R13_BUILD)/flow
R13_SYNTH   := $(R13_FLOW)/synth
R13_LOGS    := $(R13_FLOW)/logs
R13_REPORTS := $(R13_FLOW)/reports
R13_NETLIST := $(R13_SYNTH)/masirah_bpd.v

R13_SDC_STEM  := $(PROJECT_DIR)/constraints/masirah_bpd_1_3
R13_FUNC_SDC  := $(R13_SDC_STEM).func.sdc
R13_SHIFT_SDC := $(R13_SDC_STEM).shift.sdc

# Release 1.2's RTL in its order, with each module of rtl_1_3/ in place of
# its 1.2 version
R13_CHANGED     := $(notdir $(wildcard $(PROJECT_DIR)/rtl_1_3/*.sv))
R13_RTL_SOURCES := $(foreach file,$(E12_RTL_SOURCES),\
    $(if $(filter $(notdir $(file)),$(R13_CHANGED)),$(PROJECT_DIR)/rtl_1_3/$(notdir $(file)),$(file)))

# Settings of release 1.3, read by its own stage scripts after 1.0's
R13_SETTINGS := $(R13_DIR)/settings.tcl

# ----------------------------------------------------------------------------
# Restarts by content
# ----------------------------------------------------------------------------

$(R13_FLOW)/%.inputs: flow-force
	@mkdir -p $(@D) $(R13_LOGS) $(R13_REPORTS)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage: script, input database, constraints, log name and, where
# given, the corners in place of both
define r13_stage
	cd $(R13_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(R13_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(if $(5),FLOW_CORNERS="$(5)") \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(2) FLOW_SDC=$(3) \
	R13_SETTINGS=$(R13_SETTINGS) R13_SHIFT_SDC=$(R13_SHIFT_SDC) \
	TRIM_SETTINGS=$(R13_SETTINGS) TRIM_STAGE=5_4_window FLOORPLAN_SETTINGS=$(R13_DIR)/floorplan_settings.tcl \
	$(LAYOUT_RUN) $(1) > $(R13_LOGS)/$(4).log 2>&1 || \
	{ tail -20 $(R13_LOGS)/$(4).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis at 1.0 ns, 1.0's script
# ----------------------------------------------------------------------------

$(R13_FLOW)/synth.inputs: $(R13_RTL_SOURCES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(R13_FUNC_SDC)

$(R13_NETLIST): $(R13_FLOW)/synth.inputs
	@mkdir -p $(R13_SYNTH)
	cd $(R13_SYNTH) && \
	SYNTH_SOURCES="$(R13_RTL_SOURCES)" SYNTH_OUTPUT=$(R13_SYNTH) SYNTH_SDC=$(R13_FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(R13_LOGS)/synth.log 2>&1 || { tail -20 $(R13_LOGS)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops: 1.0's stages, 1.2's outline and pins
# ----------------------------------------------------------------------------

$(R13_FLOW)/2_1_floorplan.inputs: $(R13_NETLIST) $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/settings/floorplan.tcl $(R13_DIR)/floorplan_settings.tcl
$(R13_FLOW)/2_1_floorplan.odb: $(R13_FLOW)/2_1_floorplan.inputs
	$(call r13_stage,$(FLOW_DIR)/floorplan.tcl,$(R13_NETLIST),$(R13_FUNC_SDC),floorplan)

$(R13_FLOW)/2_2_power_grid.inputs: $(R13_FLOW)/2_1_floorplan.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/settings/power_grid.tcl
$(R13_FLOW)/2_2_power_grid.odb: $(R13_FLOW)/2_2_power_grid.inputs
	$(call r13_stage,$(FLOW_DIR)/power_grid.tcl,$(R13_FLOW)/2_1_floorplan.odb,$(R13_FUNC_SDC),power_grid)

$(R13_FLOW)/2_3_scan_insert.inputs: $(R13_FLOW)/2_2_power_grid.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_insert.tcl $(FLOW_DIR)/settings/scan.tcl
$(R13_FLOW)/2_3_scan_insert.odb: $(R13_FLOW)/2_3_scan_insert.inputs
	$(call r13_stage,$(FLOW_DIR)/scan_insert.tcl,$(R13_FLOW)/2_2_power_grid.odb,$(R13_FUNC_SDC),scan_insert)

# ----------------------------------------------------------------------------
# Placement, chains and spare cells
# ----------------------------------------------------------------------------

$(R13_FLOW)/3_1_global_place.inputs: $(R13_FLOW)/2_3_scan_insert.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/settings/place.tcl
$(R13_FLOW)/3_1_global_place.odb: $(R13_FLOW)/3_1_global_place.inputs
	$(call r13_stage,$(FLOW_DIR)/global_place.tcl,$(R13_FLOW)/2_3_scan_insert.odb,$(R13_FUNC_SDC),global_place)

$(R13_FLOW)/3_2_scan_stitch.inputs: $(R13_FLOW)/3_1_global_place.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/settings/scan.tcl
$(R13_FLOW)/3_2_scan_stitch.odb $(R13_FLOW)/scan_chains.txt &: $(R13_FLOW)/3_2_scan_stitch.inputs
	$(call r13_stage,$(FLOW_DIR)/scan_stitch.tcl,$(R13_FLOW)/3_1_global_place.odb,$(R13_FUNC_SDC),scan_stitch)

# Spare clusters, clock gates at the root, port buffers, design repair and
# legal placement
$(R13_FLOW)/3_3_place.inputs: $(R13_FLOW)/3_2_scan_stitch.odb $(R13_FUNC_SDC) $(SETUP) \
    $(R13_DIR)/place.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/eco_1_1/eco_settings.tcl $(R13_SETTINGS)
$(R13_FLOW)/3_3_place.odb: $(R13_FLOW)/3_3_place.inputs
	$(call r13_stage,$(R13_DIR)/place.tcl,$(R13_FLOW)/3_2_scan_stitch.odb,$(R13_FUNC_SDC),place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(R13_FLOW)/4_1_clock_tree.inputs: $(R13_FLOW)/3_3_place.odb $(R13_FUNC_SDC) $(SETUP) \
    $(R13_DIR)/clock_tree.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(R13_SETTINGS)
$(R13_FLOW)/4_1_clock_tree.odb: $(R13_FLOW)/4_1_clock_tree.inputs
	$(call r13_stage,$(R13_DIR)/clock_tree.tcl,$(R13_FLOW)/3_3_place.odb,$(R13_FUNC_SDC),clock_tree)

# Hold behind the tree with the fast corner alone
$(R13_FLOW)/4_2_tree_hold.inputs: $(R13_FLOW)/4_1_clock_tree.odb $(R13_FUNC_SDC) $(SETUP) \
    $(R13_DIR)/tree_hold.tcl $(FLOW_DIR)/settings/clock_tree.tcl
$(R13_FLOW)/4_2_tree_hold.odb: $(R13_FLOW)/4_2_tree_hold.inputs
	$(call r13_stage,$(R13_DIR)/tree_hold.tcl,$(R13_FLOW)/4_1_clock_tree.odb,$(R13_FUNC_SDC),tree_hold,ff)

# ----------------------------------------------------------------------------
# Routing and repair on extracted wires
# ----------------------------------------------------------------------------

R13_ROUTE_SETTINGS := $(FLOW_DIR)/settings/clock_tree.tcl $(FLOW_DIR)/settings/route.tcl

$(R13_FLOW)/5_1_route.inputs: $(R13_FLOW)/4_2_tree_hold.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/route.tcl $(R13_ROUTE_SETTINGS)
$(R13_FLOW)/5_1_route.odb: $(R13_FLOW)/5_1_route.inputs
	$(call r13_stage,$(FLOW_DIR)/route.tcl,$(R13_FLOW)/4_2_tree_hold.odb,$(R13_FUNC_SDC),route)

$(R13_FLOW)/5_2_eco.inputs: $(R13_FLOW)/5_1_route.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/eco.tcl $(R13_ROUTE_SETTINGS)
$(R13_FLOW)/5_2_eco.odb: $(R13_FLOW)/5_2_eco.inputs
	$(call r13_stage,$(FLOW_DIR)/eco.tcl,$(R13_FLOW)/5_1_route.odb,$(R13_FUNC_SDC),eco)

# Hold with the fast corner alone in mode func, then in mode shift, where
# the scan enable is live, as in the 1.2 GHz grade
$(R13_FLOW)/5_3_hold.inputs: $(R13_FLOW)/5_2_eco.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/hold.tcl $(R13_ROUTE_SETTINGS)
$(R13_FLOW)/5_3_hold.odb: $(R13_FLOW)/5_3_hold.inputs
	$(call r13_stage,$(FLOW_DIR)/hold.tcl,$(R13_FLOW)/5_2_eco.odb,$(R13_FUNC_SDC),hold,ff)

$(R13_FLOW)/5_3_hold_shift.inputs: $(R13_FLOW)/5_3_hold.odb $(R13_SHIFT_SDC) $(SETUP) \
    $(R13_DIR)/hold_shift.tcl $(R13_ROUTE_SETTINGS)
$(R13_FLOW)/5_3_hold_shift.odb: $(R13_FLOW)/5_3_hold_shift.inputs
	$(call r13_stage,$(R13_DIR)/hold_shift.tcl,$(R13_FLOW)/5_3_hold.odb,$(R13_SHIFT_SDC),hold_shift,ff)

$(R13_FLOW)/5_4_limits.inputs: $(R13_FLOW)/5_3_hold_shift.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/limits.tcl $(R13_ROUTE_SETTINGS) $(FLOW_DIR)/settings/place.tcl
$(R13_FLOW)/5_4_limits.odb: $(R13_FLOW)/5_4_limits.inputs
	$(call r13_stage,$(FLOW_DIR)/limits.tcl,$(R13_FLOW)/5_3_hold_shift.odb,$(R13_FUNC_SDC),limits)

# Early clock branches turned to a slower flavour, SS and FF loaded
$(R13_FLOW)/5_4_window.inputs: $(R13_FLOW)/5_4_limits.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/window_trim.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(R13_SETTINGS)
$(R13_FLOW)/5_4_window.odb: $(R13_FLOW)/5_4_window.inputs
	$(call r13_stage,$(FLOW_DIR)/window_trim.tcl,$(R13_FLOW)/5_4_limits.odb,$(R13_FUNC_SDC),window,ss ff)

# Hold mended by delay cells at FF after the window trim
$(R13_FLOW)/5_5_hold_eco.inputs: $(R13_FLOW)/5_4_window.odb $(R13_FUNC_SDC) $(SETUP) \
    $(R13_DIR)/hold_eco.tcl $(R13_ROUTE_SETTINGS) $(R13_SETTINGS)
$(R13_FLOW)/5_5_hold_eco.odb: $(R13_FLOW)/5_5_hold_eco.inputs
	$(call r13_stage,$(R13_DIR)/hold_eco.tcl,$(R13_FLOW)/5_4_window.odb,$(R13_FUNC_SDC),hold_eco,ff)

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(R13_FLOW)/6_1_fill.inputs: $(R13_FLOW)/5_5_hold_eco.odb $(R13_FUNC_SDC) $(SETUP) \
    $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/settings/route.tcl
$(R13_FLOW)/6_1_fill.odb: $(R13_FLOW)/6_1_fill.inputs
	$(call r13_stage,$(FLOW_DIR)/fill.tcl,$(R13_FLOW)/5_5_hold_eco.odb,$(R13_FUNC_SDC),fill)

$(R13_FLOW)/final.inputs: $(R13_FLOW)/6_1_fill.odb $(R13_FUNC_SDC) $(SETUP) $(FLOW_DIR)/final.tcl
$(R13_FLOW)/final.odb $(R13_FLOW)/final.def &: $(R13_FLOW)/final.inputs
	$(call r13_stage,$(FLOW_DIR)/final.tcl,$(R13_FLOW)/6_1_fill.odb,$(R13_FUNC_SDC),final)

$(R13_FLOW)/gds.inputs: $(R13_FLOW)/final.def $(FLOW_DIR)/gds.py
$(R13_FLOW)/final.gds: $(R13_FLOW)/gds.inputs
	cd $(R13_FLOW) && \
	GDS_TOP=masirah_bpd GDS_DEF=$(R13_FLOW)/final.def GDS_OUTPUT=$@ \
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_BLACK_BOXES="$(GDS_BOXES)" \
	$(GDS_RUN) $(FLOW_DIR)/gds.py > $(R13_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(R13_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(R13_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Failing paths by class, one mode and corner a session
# ----------------------------------------------------------------------------

# Stage, mode, corner, kind, clock tree built, extracted wires
define r13_paths
	@mkdir -p $(@D)
	cd $(@D) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=$(3) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) REPORT_INPUT=$(1) FLOW_SDC=$(R13_SDC_STEM).$(2).sdc \
	REPORT_KIND=$(4) REPORT_TREE=$(5) REPORT_EXTRACT=$(6) REPORT_OUTPUT=$@ \
	$(LAYOUT_RUN) $(PROJECT_DIR)/scripts/grade_paths.tcl > $(@:.rpt=.log) 2>&1 || \
	{ tail -20 $(@:.rpt=.log); exit 1; }
	@sed -n '1,/^$$/p' $@
endef

R13_PATH_INPUTS := $(PROJECT_DIR)/scripts/grade_paths.tcl $(SETUP) $(FLOW_DIR)/settings/clock_tree.tcl

# Release 1.3's placed, clock tree, routed and final layouts
R13_PATHS = $(foreach check,func_ss_setup func_ff_hold shift_ss_setup shift_ff_hold,\
    $(R13_REPORTS)/paths_$(1)_$(check).rpt)
$(R13_REPORTS)/paths_place_%.rpt: $(R13_FLOW)/3_3_place.odb $(R13_SDC_STEM).func.sdc $(R13_SDC_STEM).shift.sdc \
    $(R13_PATH_INPUTS)
	$(call r13_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),0,0)
$(R13_REPORTS)/paths_tree_%.rpt: $(R13_FLOW)/4_1_clock_tree.odb $(R13_SDC_STEM).func.sdc $(R13_SDC_STEM).shift.sdc \
    $(R13_PATH_INPUTS)
	$(call r13_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,0)
$(R13_REPORTS)/paths_route_%.rpt: $(R13_FLOW)/5_1_route.odb $(R13_SDC_STEM).func.sdc $(R13_SDC_STEM).shift.sdc \
    $(R13_PATH_INPUTS)
	$(call r13_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,1)
$(R13_REPORTS)/paths_final_%.rpt: $(R13_FLOW)/final.odb $(R13_SDC_STEM).func.sdc $(R13_SDC_STEM).shift.sdc \
    $(R13_PATH_INPUTS)
	$(call r13_paths,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),1,1)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth-1.3 place-1.3 clock-tree-1.3 route-1.3 final-1.3 \
    paths-place-1.3 paths-tree-1.3 paths-route-1.3 paths-final-1.3

synth-1.3: $(R13_NETLIST)
place-1.3: $(R13_FLOW)/3_3_place.odb
clock-tree-1.3: $(R13_FLOW)/4_1_clock_tree.odb
route-1.3: $(R13_FLOW)/5_1_route.odb
final-1.3: $(R13_FLOW)/final.odb $(R13_FLOW)/final.def $(R13_FLOW)/final.gds $(R13_FLOW)/scan_chains.txt
paths-place-1.3: $(call R13_PATHS,place)
paths-tree-1.3: $(call R13_PATHS,tree)
paths-route-1.3: $(call R13_PATHS,route)
paths-final-1.3: $(call R13_PATHS,final)

# ----------------------------------------------------------------------------
# Checks of continuous integration
# ----------------------------------------------------------------------------

# Constraints, endpoints, macros and supplies once the first global placement
# has its chains, in each mode, as for 1.0
$(R13_REPORTS)/ci_check_%.rpt: $(R13_FLOW)/3_2_scan_stitch.odb $(R13_SDC_STEM).%.sdc \
    $(FLOW_DIR)/ci_check.tcl $(SETUP)
	cd $(R13_FLOW) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(R13_FLOW) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=ss \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$< FLOW_SDC=$(R13_SDC_STEM).$*.sdc \
	CHECK_REPORT=$@ \
	$(LAYOUT_RUN) $(FLOW_DIR)/ci_check.tcl > $(R13_LOGS)/ci_check_$*.log 2>&1 || \
	{ tail -30 $(R13_LOGS)/ci_check_$*.log; exit 1; }
	@cat $@

# The equivalence proof of 1.0's rules on 1.3's stitched netlist, in a
# sub-make given 1.3's folder, netlist and RTL. 1.3's stages are made here
# first, and the sub-make takes them as they are (-o)
equiv-1.3: $(R13_FLOW)/3_2_scan_stitch.odb $(R13_NETLIST)
	$(MAKE) equiv FLOW_BUILD=$(R13_FLOW) NETLIST=$(R13_NETLIST) RTL_SOURCES="$(R13_RTL_SOURCES)" \
	    FUNC_SDC=$(R13_FUNC_SDC) -o $(R13_FLOW)/3_2_scan_stitch.odb -o $(R13_NETLIST) \
	    -o $(R13_FLOW)/3_2_scan_stitch.inputs -o $(R13_FLOW)/synth.inputs

# Sign-off's constraint and tap checks on 1.3's placed layout
ci-early-1.3: $(R13_FLOW)/3_3_place.odb
	signoff run signoff/masirah_bpd_1_3.toml --early $(R13_FLOW)/3_3_place.def \
	    --out build/signoff/early_1_3 -j $(CI_EARLY_JOBS)

# 1.3's RTL, defines and bench
ci-signoff-1.3:
	signoff run signoff/masirah_bpd_1_3.toml --only lock,design,bench \
	    --out build/signoff/ci_1_3 -j $(CI_SIGNOFF_JOBS)

.PHONY: flow-ci-1.3 equiv-1.3 ci-early-1.3 ci-signoff-1.3
flow-ci-1.3: $(R13_REPORTS)/ci_check_func.rpt $(R13_REPORTS)/ci_check_shift.rpt

# ----------------------------------------------------------------------------
# Trial tree on release 1.2's placement
# ----------------------------------------------------------------------------

# Release 1.2's placed database with 1.3's planned gates put in by script,
# and the tree that 1.3's clock tree stage builds on it, judged by the
# clock window check before any other lever is pulled (design
# specification, section 14.4)
R13_TRIAL := $(R13_BUILD)/trial
R13_TRIAL_SETTINGS := $(R13_DIR)/trial_settings.tcl

$(R13_TRIAL)/3_3_place.inputs: $(FLOW_BUILD)/3_3_place.odb $(FUNC_SDC) $(SETUP) \
    $(R13_DIR)/trial_gates.tcl $(FLOW_DIR)/settings/place.tcl $(R13_SETTINGS) $(R13_TRIAL_SETTINGS)
	@mkdir -p $(@D)/logs
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R13_TRIAL)/3_3_place.odb: $(R13_TRIAL)/3_3_place.inputs
	cd $(R13_TRIAL) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(R13_TRIAL) FLOW_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(FLOW_BUILD)/3_3_place.odb FLOW_SDC=$(FUNC_SDC) \
	R13_SETTINGS=$(R13_TRIAL_SETTINGS) \
	$(LAYOUT_RUN) $(R13_DIR)/trial_gates.tcl > $(R13_TRIAL)/logs/trial_gates.log 2>&1 || \
	{ tail -20 $(R13_TRIAL)/logs/trial_gates.log; exit 1; }
	@grep "^trial_gates:" $(R13_TRIAL)/logs/trial_gates.log

$(R13_TRIAL)/4_1_clock_tree.inputs: $(R13_TRIAL)/3_3_place.odb $(FUNC_SDC) $(SETUP) \
    $(R13_DIR)/clock_tree.tcl $(FLOW_DIR)/settings/clock_tree.tcl $(R13_SETTINGS) $(R13_TRIAL_SETTINGS)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R13_TRIAL)/4_1_clock_tree.odb: $(R13_TRIAL)/4_1_clock_tree.inputs
	cd $(R13_TRIAL) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(R13_TRIAL) FLOW_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$(R13_TRIAL)/3_3_place.odb FLOW_SDC=$(FUNC_SDC) \
	R13_SETTINGS=$(R13_TRIAL_SETTINGS) \
	$(LAYOUT_RUN) $(R13_DIR)/clock_tree.tcl > $(R13_TRIAL)/logs/clock_tree.log 2>&1 || \
	{ tail -20 $(R13_TRIAL)/logs/clock_tree.log; exit 1; }
	@grep "^clock_tree:" $(R13_TRIAL)/logs/clock_tree.log

.PHONY: trial-tree-1.3
trial-tree-1.3: $(R13_TRIAL)/4_1_clock_tree.odb
