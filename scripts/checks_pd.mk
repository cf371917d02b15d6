# ============================================================================
# checks_pd.mk  Layout targets beyond the sign-off command
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose variables it uses

PD_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PD_THREADS  := 4

# Flow folder of the databases, folders of the results and of the hand-off
# views that the checks read
PD_FLOW     ?= $(FLOW_BUILD)
PD_BUILD    ?= $(PROJECT_DIR)/build/checks
PD_HANDOFF  ?= $(HANDOFF_DIR)
PD_SESSION  := $(PD_DIR)/checks_pd.mk $(SETUP) $(FUNC_SDC)

# ----------------------------------------------------------------------------
# Databases and limits
# ----------------------------------------------------------------------------

# The latest database, and the stages whose clock trees are judged. Routed
# stages are extracted, the others estimated from placement
PD_FINAL       ?= final
PD_TREE_STAGES ?= 4_1_clock_tree $(PD_FINAL)
PD_ROUTED      ?= 5_1_route 5_2_eco 5_4_window 6_1_fill final
PD_DATABASE    := $(PD_FLOW)/$(PD_FINAL).odb

# Limits of the specification
CLOCK_INSERTION_MIN_PS  := 280
CLOCK_INSERTION_MAX_PS  := 350
CLOCK_SKEW_MAX_PS       := 80
SLVT_MAX_PCT            := 25
IDLE_POWER_MAX_PCT      := 15
MODEL_DIFFERENCE_MAX_PS := 5

# Activity of the dump on fewer pins than this leaves the power unread
ANNOTATED_MIN_PCT       := 95

# ----------------------------------------------------------------------------
# Sessions and results
# ----------------------------------------------------------------------------

# One layout session: script, corners, further variables
define pd_session
	cd $(PD_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(PD_FLOW) FLOW_THREADS=$(PD_THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_SDC=$(FUNC_SDC) FLOW_CORNERS="$(2)" $(3) \
	$(LAYOUT_RUN) $(PD_DIR)/$(1).tcl
endef

# Follows a check's command: its PASS and FAIL lines become the result, and
# a failure, a crash or no verdict at all fails the target
define pd_judge
	status=$$?; grep -E '^(PASS|FAIL) ' $(1) > $@.new; \
	if [ $$status -ne 0 ] || [ ! -s $@.new ] || grep -q '^FAIL ' $@.new; then \
	    cat $@.new; [ -s $@.new ] || tail -20 $(1); rm -f $@.new; exit 1; \
	fi; \
	mv $@.new $@
endef

# A check on a bad input must fail: log, what was broken
define pd_must_fail
	status=$$?; grep -E '^(PASS|FAIL) ' $(1); \
	if [ $$status -eq 0 ]; then echo "the check passed $(2)"; exit 1; fi; \
	if ! grep -q '^FAIL ' $(1); then tail -20 $(1); echo "the check gave no verdict on $(2)"; exit 1; fi; \
	echo "the check failed on $(2), as it must"
endef

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

PD_CLOCK_BOUNDS = CHECK_CORNER=ss CHECK_INSERTION_MIN=$(CLOCK_INSERTION_MIN_PS) \
    CHECK_INSERTION_MAX=$(CLOCK_INSERTION_MAX_PS) CHECK_SKEW_MAX=$(CLOCK_SKEW_MAX_PS)

$(PD_BUILD)/clock_tree/%.result: $(PD_FLOW)/%.odb $(PD_DIR)/check_clock_tree.tcl \
    $(FLOW_DIR)/settings/clock_tree.tcl $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,check_clock_tree,ss tt ff,CHECK_INPUT=$< CHECK_REPORT=$(@:.result=.rpt) \
	    CHECK_EXTRACT=$(if $(filter $*,$(PD_ROUTED)),1,0) $(PD_CLOCK_BOUNDS)) > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# A skew limit of 5 ps and a window of 1 ps must fail, on the first tree
check-clock-tree-bad: $(PD_FLOW)/$(firstword $(PD_TREE_STAGES)).odb $(PD_DIR)/check_clock_tree.tcl $(PD_SESSION)
	@mkdir -p $(PD_BUILD)/bad
	@$(call pd_session,check_clock_tree,ss,CHECK_INPUT=$< CHECK_REPORT=$(PD_BUILD)/bad/clock_tree.rpt \
	    CHECK_EXTRACT=0 CHECK_CORNER=ss CHECK_INSERTION_MIN=300 CHECK_INSERTION_MAX=301 CHECK_SKEW_MAX=5) \
	    > $(PD_BUILD)/bad/clock_tree.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/clock_tree.log,a skew limit of 5 ps)

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

$(PD_BUILD)/vt_share/%.result: $(PD_FLOW)/%.odb $(PD_DIR)/check_vt_share.tcl $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,check_vt_share,ss,CHECK_INPUT=$< CHECK_REPORT=$(@:.result=.rpt) \
	    CHECK_SLVT_MAX_PCT=$(SLVT_MAX_PCT)) > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# An SLVT limit of 1% must fail
check-vt-share-bad: $(PD_DATABASE) $(PD_DIR)/check_vt_share.tcl $(PD_SESSION)
	@mkdir -p $(PD_BUILD)/bad
	@$(call pd_session,check_vt_share,ss,CHECK_INPUT=$< CHECK_REPORT=$(PD_BUILD)/bad/vt_share.rpt \
	    CHECK_SLVT_MAX_PCT=1) > $(PD_BUILD)/bad/vt_share.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/vt_share.log,an SLVT limit of 1%)

# ----------------------------------------------------------------------------
# Netlist, wires and the abutted pair of the latest database
# ----------------------------------------------------------------------------

PD_EXPORT := $(PD_BUILD)/export/$(PD_FINAL)

$(PD_EXPORT)/masirah_bpd.v $(PD_EXPORT)/masirah_bpd.spef $(PD_EXPORT)/masirah_pair.v &: $(PD_DATABASE) \
    $(PD_DIR)/export_block.tcl $(PD_SESSION)
	@mkdir -p $(PD_EXPORT)
	@$(call pd_session,export_block,ss,CHECK_INPUT=$< EXPORT_NETLIST=$(PD_EXPORT)/masirah_bpd.v \
	    EXPORT_SPEF=$(PD_EXPORT)/masirah_bpd.spef EXPORT_PAIR=$(PD_EXPORT)/masirah_pair.v) \
	    > $(PD_EXPORT)/export.log 2>&1 || { tail -20 $(PD_EXPORT)/export.log; exit 1; }

# ----------------------------------------------------------------------------
# Workload activity on the netlist
# ----------------------------------------------------------------------------

PD_SIM       := $(PD_BUILD)/sim
PD_VERILATOR ?= verilator
PD_CELLS     := $(PD_SIM)/cells.v

# Design description, whose bench files and defines the runs take, and the
# RTL that it lists
PD_DESIGN    ?= $(PROJECT_DIR)/design.json
PD_RTL_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)

# Typical Liberty of every flavour, for the cell models
PD_CELL_LIBERTY := $(foreach flavour,RVT LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_TT_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_TT_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_TT_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib)

# Verilator options, and the plusargs of the workload run
PD_VERILATOR_OPTIONS := --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module masirah_bpd_tb -j $(PD_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
PD_PERIOD_NS         ?= 1
PD_RUN_OPTIONS       := +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=$(PD_PERIOD_NS)

$(PD_CELLS): $(PD_DIR)/liberty_models.tcl $(PD_CELL_LIBERTY)
	@mkdir -p $(@D)
	tclsh $< $@ $(PD_CELL_LIBERTY)

# The RTL run marks the intervals, so that the netlist run dumps only them
$(PD_SIM)/rtl/workload.log: $(PD_CELLS) $(PD_DIR)/bench_files.tcl $(PD_DIR)/checks_pd.mk $(PD_DESIGN) \
    $(PD_RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/model/*)
	@mkdir -p $(@D)
	tclsh $(PD_DIR)/bench_files.tcl $(PD_DESIGN) $(PD_CELLS) > $(@D)/files.f
	rm -rf $(@D)/obj
	$(PD_VERILATOR) --binary $(PD_VERILATOR_OPTIONS) --Mdir $(@D)/obj -o bench -f $(@D)/files.f \
	    > $(@D)/build.log 2>&1 || { grep -m 5 %Error $(@D)/build.log; exit 1; }
	cd $(PROJECT_DIR) && $(@D)/obj/bench $(PD_RUN_OPTIONS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; echo "the RTL workload did not pass"; exit 1; }
	@mv $@.new $@

# Gate-level build with tracing; the bench writes no file, the main dumps.
# Netlist names begin with an underscore, which Verilator leaves out of the
# dump unless told. The bench reads its cases from the project's root
$(PD_SIM)/netlist/obj/bench: $(PD_CELLS) $(PD_EXPORT)/masirah_bpd.v $(PD_DIR)/netlist_trace.cpp $(PD_DIR)/checks_pd.mk \
    $(PD_DIR)/bench_files.tcl $(PD_DESIGN) $(PROJECT_DIR)/tb/masirah_bpd_tb.sv \
    $(wildcard $(PROJECT_DIR)/model/*)
	@mkdir -p $(PD_SIM)/netlist
	tclsh $(PD_DIR)/bench_files.tcl $(PD_DESIGN) $(PD_CELLS) $(PD_EXPORT)/masirah_bpd.v \
	    > $(PD_SIM)/netlist/files.f
	rm -rf $(PD_SIM)/netlist/obj
	$(PD_VERILATOR) --cc --exe --build --trace --trace-depth 3 --trace-underscore --prefix Vbench \
	    $(PD_VERILATOR_OPTIONS) \
	    --Mdir $(PD_SIM)/netlist/obj -o bench -f $(PD_SIM)/netlist/files.f $(PD_DIR)/netlist_trace.cpp \
	    > $(PD_SIM)/netlist/build.log 2>&1 || { grep -m 5 -i error $(PD_SIM)/netlist/build.log; exit 1; }

# Netlist run, dumped from the start of full load to the end of idle
pd_figure = $(shell sed -n 's/^FIGURE $(1) //p' $(PD_SIM)/rtl/workload.log)

$(PD_SIM)/netlist/workload.vcd $(PD_SIM)/netlist/workload.log &: $(PD_SIM)/netlist/obj/bench \
    $(PD_SIM)/rtl/workload.log
	cd $(PROJECT_DIR) && $(PD_SIM)/netlist/obj/bench $(PD_RUN_OPTIONS) +trace_file=$(PD_SIM)/netlist/workload.vcd \
	    +trace_from_ns=$(call pd_figure,full_load_start_ns) +trace_to_ns=$(call pd_figure,idle_end_ns) \
	    > $(PD_SIM)/netlist/workload.log 2>&1 || { tail -20 $(PD_SIM)/netlist/workload.log; exit 1; }

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

PD_POWER_INPUTS = CHECK_INPUT=$(PD_DATABASE) POWER_SPEF=$(PD_EXPORT)/masirah_bpd.spef \
    POWER_VCD=$(PD_SIM)/netlist/workload.vcd POWER_SCOPE=TOP/masirah_bpd_tb/dut \
    POWER_LOG=$(PD_SIM)/netlist/workload.log POWER_RTL_LOG=$(PD_SIM)/rtl/workload.log \
    CHECK_ANNOTATED_MIN_PCT=$(ANNOTATED_MIN_PCT)

$(PD_BUILD)/idle_power/$(PD_FINAL).result: $(PD_DATABASE) $(PD_EXPORT)/masirah_bpd.spef \
    $(PD_SIM)/netlist/workload.vcd $(PD_DIR)/check_idle_power.tcl $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,check_idle_power,tt,$(PD_POWER_INPUTS) CHECK_REPORT=$(@:.result=.rpt) \
	    CHECK_IDLE_MAX_PCT=$(IDLE_POWER_MAX_PCT)) > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# An idle limit of 1% must fail
check-idle-power-bad: $(PD_DATABASE) $(PD_EXPORT)/masirah_bpd.spef $(PD_SIM)/netlist/workload.vcd \
    $(PD_DIR)/check_idle_power.tcl $(PD_SESSION)
	@mkdir -p $(PD_BUILD)/bad
	@$(call pd_session,check_idle_power,tt,$(PD_POWER_INPUTS) CHECK_REPORT=$(PD_BUILD)/bad/idle_power.rpt \
	    CHECK_IDLE_MAX_PCT=1) > $(PD_BUILD)/bad/idle_power.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/idle_power.log,an idle limit of 1%)

# ----------------------------------------------------------------------------
# Liberty models and flat timing of two abutted instances
# ----------------------------------------------------------------------------

PD_MODELS := $(PD_BUILD)/models/$(PD_FINAL)
PD_PAIR   := $(PD_BUILD)/pair/$(PD_FINAL)
PD_CORNERS := ss tt ff

# The hand-off constraints of the functional mode without their driving
# cells, and the hand-off wires, which sign-off also times
PD_MODEL_SDC  := $(PD_MODELS)/masirah_bpd.func.sdc
PD_MODEL_SPEF := $(PD_HANDOFF)/masirah_bpd.spef

$(PD_MODEL_SDC): $(PD_HANDOFF)/masirah_bpd.func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# Each view in a session with its one corner loaded
$(PD_MODELS)/masirah_bpd_%.lib: $(PD_DATABASE) $(PD_MODEL_SPEF) $(PD_MODEL_SDC) $(PD_DIR)/write_models.tcl \
    $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,write_models,$*,CHECK_INPUT=$< EXPORT_SPEF=$(PD_MODEL_SPEF) FLOW_SDC=$(PD_MODEL_SDC) \
	    MODEL_LIB=$@) > $(@:.lib=.log) 2>&1 || { tail -20 $(@:.lib=.log); rm -f $@; exit 1; }

# The abstract is the flow's hand-off view, so the check links what the
# chip team gets
PD_LEF := $(PD_HANDOFF)/masirah_bpd.lef

# Constraints of the abutted pair, at the clock of the layout
PD_PAIR_SDC ?= $(PD_DIR)/masirah_pair.sdc

PD_PAIR_COMMON = PAIR_NETLIST=$(PD_EXPORT)/masirah_pair.v PAIR_SDC=$(PD_PAIR_SDC)

# Stream nets across the abutment, each joined into one network
$(PD_PAIR)/masirah_pair.spef: $(PD_MODEL_SPEF) $(PD_DIR)/join_spef.tcl
	@mkdir -p $(@D)
	tclsh $(PD_DIR)/join_spef.tcl $< $@ > $(@:.spef=_spef.log) 2>&1 || { cat $(@:.spef=_spef.log); rm -f $@; exit 1; }

$(PD_PAIR)/flat_%.txt: $(PD_EXPORT)/masirah_bpd.v $(PD_MODEL_SPEF) $(PD_EXPORT)/masirah_pair.v \
    $(PD_PAIR)/masirah_pair.spef $(PD_DIR)/time_pair.tcl $(PD_PAIR_SDC) $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,time_pair,$*,$(PD_PAIR_COMMON) PAIR_VIEW=flat PAIR_BLOCK=$(PD_EXPORT)/masirah_bpd.v \
	    PAIR_SPEF=$(PD_MODEL_SPEF) PAIR_JOINT=$(PD_PAIR)/masirah_pair.spef PAIR_RESULTS=$@) \
	    > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(PD_PAIR)/liberty_%.txt: $(PD_MODELS)/masirah_bpd_%.lib $(PD_LEF) $(PD_EXPORT)/masirah_pair.v \
    $(PD_DIR)/time_pair.tcl $(PD_PAIR_SDC) $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,time_pair,$*,$(PD_PAIR_COMMON) PAIR_VIEW=liberty PAIR_MODEL=$< \
	    PAIR_LEF=$(PD_LEF) PAIR_RESULTS=$@) \
	    > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(PD_PAIR)/%.result: $(PD_PAIR)/flat_%.txt $(PD_PAIR)/liberty_%.txt $(PD_MODELS)/masirah_bpd_%.lib \
    $(PD_DIR)/compare_pair.tcl
	@tclsh $(PD_DIR)/compare_pair.tcl $* $< $(PD_PAIR)/liberty_$*.txt $(@:.result=.rpt) \
	    $(MODEL_DIFFERENCE_MAX_PS) $(PD_MODELS)/masirah_bpd_$*.lib > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# The fast model timed against the slow flat netlist must fail
check-models-bad: $(PD_PAIR)/flat_ss.txt $(PD_PAIR)/liberty_ff.txt $(PD_MODELS)/masirah_bpd_ff.lib \
    $(PD_DIR)/compare_pair.tcl
	@mkdir -p $(PD_BUILD)/bad
	@tclsh $(PD_DIR)/compare_pair.tcl ss $< $(PD_PAIR)/liberty_ff.txt $(PD_BUILD)/bad/models.rpt \
	    $(MODEL_DIFFERENCE_MAX_PS) $(PD_MODELS)/masirah_bpd_ff.lib > $(PD_BUILD)/bad/models.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/models.log,the fast model at the slow corner)

# Hold inside each instance of the flat pair at FF, a report beside the
# models' check: the block's own hold margin with its clock pin driven as in
# a row
$(PD_PAIR)/hold_%.rpt: $(PD_EXPORT)/masirah_bpd.v $(PD_MODEL_SPEF) $(PD_EXPORT)/masirah_pair.v \
    $(PD_PAIR)/masirah_pair.spef $(PD_DIR)/time_pair.tcl $(PD_DIR)/report_pair_hold.tcl $(PD_PAIR_SDC) \
    $(PD_SESSION)
	@mkdir -p $(@D)
	@$(call pd_session,report_pair_hold,$*,$(PD_PAIR_COMMON) PAIR_VIEW=flat PAIR_BLOCK=$(PD_EXPORT)/masirah_bpd.v \
	    PAIR_SPEF=$(PD_MODEL_SPEF) PAIR_JOINT=$(PD_PAIR)/masirah_pair.spef PAIR_RESULTS=$(@D)/hold_$*.txt \
	    PAIR_HOLD_REPORT=$@.new) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

report-pair-hold: $(PD_PAIR)/hold_ff.rpt

.PHONY: report-pair-hold

# Hand-off views beside the flow's abstract
$(PD_HANDOFF)/masirah_bpd_%.lib: $(PD_MODELS)/masirah_bpd_%.lib
	@mkdir -p $(@D)
	{ echo '/* Generated by make handoff-models (scripts/write_models.tcl) from the final layout; do not edit */'; \
	  grep -v '^/\* generated-by:' $<; } > $@

# Timing results and views stay once made
.SECONDARY: $(foreach corner,$(PD_CORNERS),$(PD_MODELS)/masirah_bpd_$(corner).lib \
    $(PD_PAIR)/flat_$(corner).txt $(PD_PAIR)/liberty_$(corner).txt)

# ----------------------------------------------------------------------------
# Pin table against the LEF and the GDS
# ----------------------------------------------------------------------------

# KLayout's Python module reads the GDS; the platform's technology file
# gives the pin and label datatypes
PD_PINS_INPUTS = CHECK_LEF=$(PD_LEF) CHECK_GDS=$(PD_HANDOFF)/masirah_bpd.gds \
    CHECK_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt CHECK_TOP=masirah_bpd

$(PD_BUILD)/pins/$(PD_FINAL).result: $(PD_HANDOFF)/pins.csv $(PD_LEF) $(PD_HANDOFF)/masirah_bpd.gds \
    $(PD_DIR)/check_pins.py
	@mkdir -p $(@D)
	@$(PD_PINS_INPUTS) CHECK_PINS=$< $(GDS_RUN) $(PD_DIR)/check_pins.py > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# A copy of the table with one stream pin moved up by 0.144 um must fail
check-pins-bad: $(PD_HANDOFF)/pins.csv $(PD_LEF) $(PD_HANDOFF)/masirah_bpd.gds $(PD_DIR)/check_pins.py
	@mkdir -p $(PD_BUILD)/bad
	@awk -F, -v OFS=, '$$1 == "east_syn_data[5]" { $$6 = sprintf("%.3f", $$6 + 0.144) } { print }' $< \
	    > $(PD_BUILD)/bad/pins.csv
	@$(PD_PINS_INPUTS) CHECK_PINS=$(PD_BUILD)/bad/pins.csv $(GDS_RUN) $(PD_DIR)/check_pins.py \
	    > $(PD_BUILD)/bad/pins.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/pins.log,a stream pin moved by 0.144 um)

# ----------------------------------------------------------------------------
# Hand-off constraints timed alone
# ----------------------------------------------------------------------------

# A fresh timer with the kit's Liberty, the hand-off netlist, SPEF and SDC
# and nothing else, at the slow and the fast corner of each mode, against
# the figures of a sign-off run
PD_TIMER_RUN            = sta -no_splash -exit
HANDOFF_SIGNOFF_REPORT ?= $(PROJECT_DIR)/build/signoff/masirah_bpd/report.json
HANDOFF_SLACK_MAX_PS   := 2
PD_SDC_RESULTS         := $(foreach mode,func shift,$(foreach corner,ss ff,\
    $(PD_BUILD)/handoff_sdc/$(mode)_$(corner).result))

# Mode and corner of a result's stem, such as func_ss
pd_mode   = $(word 1,$(subst _, ,$(1)))
pd_corner = $(word 2,$(subst _, ,$(1)))

define pd_timer
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) \
	CHECK_NETLIST=$(PD_HANDOFF)/masirah_bpd.v CHECK_SPEF=$(PD_HANDOFF)/masirah_bpd.spef \
	CHECK_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) CHECK_LIMIT_PS=$(HANDOFF_SLACK_MAX_PS) \
	CHECK_SEQ_DIR=$(HANDOFF_SEQ_DIR) \
	$(PD_TIMER_RUN) $(PD_DIR)/check_sdc_alone.tcl
endef

$(PD_BUILD)/handoff_sdc/%.result: $(PD_HANDOFF)/masirah_bpd.v $(PD_HANDOFF)/masirah_bpd.spef \
    $(PD_HANDOFF)/masirah_bpd.func.sdc $(PD_HANDOFF)/masirah_bpd.shift.sdc $(HANDOFF_SIGNOFF_REPORT) \
    $(HANDOFF_SEQ_COPIES) $(PD_DIR)/check_sdc_alone.tcl
	@mkdir -p $(@D)
	@cd $(@D) && $(call pd_timer,$(call pd_mode,$*),$(call pd_corner,$*),$(PD_HANDOFF)/masirah_bpd.$(call pd_mode,$*).sdc) \
	    > $(@:.result=.log) 2>&1; \
	$(call pd_judge,$(@:.result=.log))

# The functional constraints with one stream input's budget raised from 350
# to 1350 ps must fail at the slow corner
check-handoff-sdc-bad: $(PD_HANDOFF)/masirah_bpd.v $(PD_HANDOFF)/masirah_bpd.spef \
    $(PD_HANDOFF)/masirah_bpd.func.sdc $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_SEQ_COPIES) $(PD_DIR)/check_sdc_alone.tcl
	@mkdir -p $(PD_BUILD)/bad
	@sed -e '/-max .*get_ports {west_syn_data\[0\]}/s/^set_input_delay 350\.000 /set_input_delay 1350.000 /' \
	    $(PD_HANDOFF)/masirah_bpd.func.sdc > $(PD_BUILD)/bad/masirah_bpd.func.sdc
	@if cmp -s $(PD_HANDOFF)/masirah_bpd.func.sdc $(PD_BUILD)/bad/masirah_bpd.func.sdc; then \
	    echo "no budget of west_syn_data[0] was changed"; exit 1; \
	fi
	@cd $(PD_BUILD)/bad && $(call pd_timer,func,ss,$(PD_BUILD)/bad/masirah_bpd.func.sdc) \
	    > $(PD_BUILD)/bad/handoff_sdc.log 2>&1; \
	$(call pd_must_fail,$(PD_BUILD)/bad/handoff_sdc.log,a stream input budget of 1350 ps)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PD_CLOCK_RESULTS := $(foreach stage,$(PD_TREE_STAGES),$(PD_BUILD)/clock_tree/$(stage).result)
PD_VT_RESULT     := $(PD_BUILD)/vt_share/$(PD_FINAL).result
PD_POWER_RESULT  := $(PD_BUILD)/idle_power/$(PD_FINAL).result
PD_MODEL_RESULTS := $(foreach corner,$(PD_CORNERS),$(PD_PAIR)/$(corner).result)
PD_PINS_RESULT   := $(PD_BUILD)/pins/$(PD_FINAL).result
PD_HANDOFF_VIEWS := $(foreach corner,$(PD_CORNERS),$(PD_HANDOFF)/masirah_bpd_$(corner).lib) $(PD_LEF)

.PHONY: check-clock-tree check-clock-tree-bad check-vt-share check-vt-share-bad check-idle-power \
    check-idle-power-bad check-models check-models-bad handoff-models checks-pd checks-pd-bad \
    check-pins check-pins-bad check-handoff-sdc check-handoff-sdc-bad

check-clock-tree: $(PD_CLOCK_RESULTS)
	@cat $^

check-vt-share: $(PD_VT_RESULT)
	@cat $^

check-idle-power: $(PD_POWER_RESULT)
	@cat $^

check-models: $(PD_MODEL_RESULTS)
	@cat $^

check-pins: $(PD_PINS_RESULT)
	@cat $^

check-handoff-sdc: $(PD_SDC_RESULTS)
	@cat $^

handoff-models: $(PD_HANDOFF_VIEWS)

checks-pd: check-clock-tree check-vt-share check-idle-power check-models check-pins check-handoff-sdc

checks-pd-bad: check-clock-tree-bad check-vt-share-bad check-idle-power-bad check-models-bad check-pins-bad \
    check-handoff-sdc-bad

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------

# Ten worst setup paths at SS and hold paths at FF of each mode, one corner a
# session, for the run record
PD_SDC_STEM     ?= $(PROJECT_DIR)/constraints/masirah_bpd
PD_PATH_REPORTS := $(foreach mode,func shift,$(PD_BUILD)/paths/setup_ss_$(mode).rpt $(PD_BUILD)/paths/hold_ff_$(mode).rpt)

$(PD_BUILD)/paths/%.rpt: $(PD_DATABASE) $(PD_DIR)/report_paths.tcl $(PD_SESSION)
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	cd $(PD_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(PD_FLOW) FLOW_THREADS=$(PD_THREADS) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_SDC=$(PD_SDC_STEM).$$3.sdc FLOW_CORNERS=$$2 \
	REPORT_INPUT=$(PD_DATABASE) REPORT_OUTPUT=$@ REPORT_KIND=$$1 REPORT_COUNT=10 \
	$(LAYOUT_RUN) $(PD_DIR)/report_paths.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

.PHONY: report-paths
report-paths: $(PD_PATH_REPORTS)
	@cat $^
