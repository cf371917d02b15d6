# ============================================================================
# signoff_1_3.mk  Hand-off views, own checks and sign-off of release 1.3
# ============================================================================

# Included by the Makefile after flow/release_1_3/release_1_3.mk, whose
# folders it uses. Each target runs release 1.0's own rules in a sub-make,
# with 1.3's layout, netlist, RTL, constraints and folders given in place of
# 1.0's.

R13_HANDOFF        := $(R13_BUILD)/handoff
R13_CHECKS         := $(R13_BUILD)/checks
R13_VIEWS          := views/release_1_3
R13_PICTURE        := runs/release_1_3_layout.png
R13_SIGNOFF_CONFIG := signoff/masirah_bpd_1_3.toml
R13_SIGNOFF_REPORT := $(PROJECT_DIR)/build/signoff/masirah_bpd_1_3/report.json

# The layouts that every target below reads: 1.3's, and release 1.2's final
# layout, whose place in the row [frozen] holds 1.3 to. The
# targets depend on them, so that they are built once, before any sub-make
R13_LAYOUT := $(R13_FLOW)/3_3_place.odb $(R13_FLOW)/5_1_route.odb $(R13_FLOW)/final.odb $(R13_FLOW)/final.def $(R13_FLOW)/final.gds \
    $(R13_FLOW)/scan_chains.txt
R13_FROZEN := $(E12_RELEASED)/final.def

# ----------------------------------------------------------------------------
# Overrides of 1.0's rules
# ----------------------------------------------------------------------------

R13_HANDOFF_VARS = HANDOFF_DIR=$(R13_HANDOFF) HANDOFF_FLOW=$(R13_FLOW) HANDOFF_SDC_STEM=$(R13_SDC_STEM) \
    FUNC_SDC=$(R13_FUNC_SDC) SHIFT_SDC=$(R13_SHIFT_SDC)

# The clock trees are judged on extracted wires once the tree is routed and
# on the final layout: in 1.3 the tree stage's estimate of clk's leaves runs
# 9 to 15 ps later than their routed arrivals (design specification, section
# 14.6). The workload and the pair run at 1.0's clocks
R13_CHECK_VARS = $(R13_HANDOFF_VARS) \
    FLOORPLAN_DATABASE=$(R13_FLOW)/3_3_place.odb \
    FLOORPLAN_REPORT=$(R13_CHECKS)/check_floorplan.rpt \
    FLOORPLAN_LOG=$(R13_CHECKS)/check_floorplan.log \
    TEST_CHECKS_BUILD=$(R13_CHECKS) \
    RESET_X_NETLIST=$(R13_NETLIST) \
    RESET_X_RTL="$(R13_RTL_SOURCES)" \
    SCAN_DATABASE=$(R13_FLOW)/final.odb \
    SCAN_STITCH_LIST=$(R13_FLOW)/scan_chains.txt \
    PD_FLOW=$(R13_FLOW) \
    PD_BUILD=$(R13_CHECKS) \
    PD_HANDOFF=$(R13_HANDOFF) \
    PD_TREE_STAGES="5_4_window final" \
    PD_DESIGN=$(PROJECT_DIR)/design_1_3.json \
    PD_RTL_FILES="$(R13_RTL_SOURCES)" \
    PD_SDC_STEM=$(R13_SDC_STEM) \
    HANDOFF_SIGNOFF_REPORT=$(R13_SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

R13_VIEWS_BUILT := $(R13_HANDOFF)/masirah_bpd.lef $(R13_HANDOFF)/pins.csv \
    $(foreach corner,ss tt ff,$(R13_HANDOFF)/masirah_bpd_$(corner).lib) \
    $(foreach mode,func shift,$(R13_HANDOFF)/masirah_bpd.$(mode).sdc)

handoff-1.3: $(R13_LAYOUT)
	$(MAKE) handoff $(R13_HANDOFF_VARS)

# The models read the abstract, wires and constraints of the hand-off, so
# the two sub-makes run one after the other
handoff-models-1.3: handoff-1.3
	$(MAKE) handoff-models $(R13_CHECK_VARS)

views-1.3: handoff-1.3 handoff-models-1.3
	mkdir -p $(R13_VIEWS)
	cp $(R13_VIEWS_BUILT) $(R13_VIEWS)/

# ----------------------------------------------------------------------------
# Pin shapes equal to release 1.2's
# ----------------------------------------------------------------------------

# Name, direction, edge, layer and box of every pin and of the outline, the
# first eight columns of the pin table; budgets and chains are 1.3's
R13_PIN_COLUMNS := 1-8

$(R13_CHECKS)/pins_1_2.result: $(R13_HANDOFF)/pins.csv views/release_1_2/pins.csv
	@mkdir -p $(@D)
	@grep -v '^#' $< | cut -d, -f$(R13_PIN_COLUMNS) > $(@:.result=.release_1_3)
	@grep -v '^#' views/release_1_2/pins.csv | cut -d, -f$(R13_PIN_COLUMNS) > $(@:.result=.release_1_2)
	@if [ ! -s $(@:.result=.release_1_3) ] || [ ! -s $(@:.result=.release_1_2) ]; then \
	    echo "FAIL pins-1.2 an empty pin table"; exit 1; \
	fi
	@if diff $(@:.result=.release_1_2) $(@:.result=.release_1_3) > $(@:.result=.diff); then \
	    echo "PASS pins-1.2 $$(($$(wc -l < $(@:.result=.release_1_3)) - 2)) pin shapes and the outline equal to release 1.2's" > $@; \
	    cat $@; \
	else \
	    echo "FAIL pins-1.2 $$(grep -c '^[<>]' $(@:.result=.diff)) lines differ from release 1.2's:"; \
	    head -10 $(@:.result=.diff); exit 1; \
	fi

# A copy of the table with one stream pin moved up by 0.144 um must fail
check-pins-1.3-bad: $(R13_HANDOFF)/pins.csv views/release_1_2/pins.csv
	@mkdir -p $(R13_CHECKS)/bad
	@awk -F, -v OFS=, '$$1 == "east_syn_data[5]" { $$6 = sprintf("%.3f", $$6 + 0.144) } { print }' $< \
	    > $(R13_CHECKS)/bad/pins.csv
	@if $(MAKE) --no-print-directory $(R13_CHECKS)/bad/pins_1_2.result R13_HANDOFF=$(R13_CHECKS)/bad \
	    R13_CHECKS=$(R13_CHECKS)/bad > $(R13_CHECKS)/bad/pins_1_2.log 2>&1; then \
	    cat $(R13_CHECKS)/bad/pins_1_2.log; echo "the pin comparison passed a moved pin"; exit 1; \
	fi
	@grep -h "^FAIL pins-1.2" $(R13_CHECKS)/bad/pins_1_2.log
	@echo "the pin comparison failed on a stream pin moved by 0.144 um, as it must"

check-pins-1.3: $(R13_CHECKS)/pins_1_2.result

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Units in colour, the spare clusters white, the SLVT cells cyan and the 33
# new clock gates bright green: the 16 edge-store entry gates and the gate
# of each macro clock pin
R13_NEW_GATES := entry_gate $(foreach unit,posterior_0 posterior_1 posterior_2 posterior_3 message_0 message_1 \
    message_2,u_$(unit).u_read_gate u_$(unit).u_write_gate) $(foreach unit,weight_0 weight_1 weight_2,u_$(unit).u_macro_gate)
R13_PICTURE_MARKS := spare_=ffffff $(foreach gate,$(R13_NEW_GATES),$(gate)=00ff00)

$(R13_PICTURE): $(R13_FLOW)/final.def $(FLOW_DIR)/picture_units.py
	PICTURE_DEF=$(R13_FLOW)/final.def PICTURE_FILE=$(PROJECT_DIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MACROS="$(GDS_BOXES)" PICTURE_MARKS="$(R13_PICTURE_MARKS)" \
	PICTURE_MASTER_MARKS="_ASAP7_75t_SL=00ffff" \
	python3 $(FLOW_DIR)/picture_units.py > $(R13_LOGS)/picture_runs.log 2>&1 || \
	{ tail -20 $(R13_LOGS)/picture_runs.log; exit 1; }
	@cat $(R13_LOGS)/picture_runs.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# 1.0's own checks (OWN_CHECKS of the Makefile), with every result under
# build/release_1_3/checks
own-checks-1.3: $(R13_LAYOUT) $(R13_NETLIST)
	$(MAKE) -k $(OWN_CHECKS) $(R13_CHECK_VARS)

report-paths-1.3: $(R13_FLOW)/final.odb
	$(MAKE) report-paths $(R13_CHECK_VARS)

# The register file test of the AXI slave, whose module 1.3 keeps from 1.2
regfile-1.3:
	@$(REGFILE_RUN) pass regfile_1_3 $(REGFILE_SLAVE_1_2) BPD_RELEASE_1_2

# The trial tree's window, judged by the clock window check on its estimate
# in a sub-make given the trial's folder and stage. The trial stands on
# 1.2's placement and runs with 1.0's constraints (the clocks are 1.3's),
# so the sub-make keeps 1.0's FUNC_SDC: given 1.3's, it would take 1.0's
# synthesis, on which the trial's placement rests, for stale
trial-tree-check-1.3: $(R13_TRIAL)/4_1_clock_tree.odb
	$(MAKE) check-clock-tree PD_FLOW=$(R13_TRIAL) PD_BUILD=$(R13_TRIAL)/checks \
	    PD_TREE_STAGES=4_1_clock_tree
	@cat $(R13_TRIAL)/checks/clock_tree/4_1_clock_tree.result

.PHONY: regfile-1.3 trial-tree-check-1.3

# The own checks run even where sign-off fails, and either failure fails
# the target, as for 1.0. Release 1.3 adds the pin shapes against release
# 1.2's, the register file test, the trial tree's window, the test of the
# new gates and its mutants, its failing paths by class at each stage, and
# the power by group with the macro ports' duty
R13_OWN_CHECKS := check-pins-1.3 check-pins-1.3-bad regfile-1.3 trial-tree-check-1.3 mutants-1.3 \
    mutants-1.3-bad paths-place-1.3 paths-tree-1.3 paths-final-1.3 power-final-1.3

signoff-1.3: final-1.3 $(R13_FROZEN) handoff-1.3 handoff-models-1.3 $(R13_PICTURE)
	signoff run $(R13_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) report-paths $(R13_CHECK_VARS) || status=1; \
	$(MAKE) -k $(R13_OWN_CHECKS) || status=1; \
	exit $$status

release-1.3:
	signoff run $(R13_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_3

.PHONY: handoff-1.3 handoff-models-1.3 views-1.3 own-checks-1.3 report-paths-1.3 \
    signoff-1.3 release-1.3 check-pins-1.3 check-pins-1.3-bad

# The checks that judge an attempt: the clock window after the tree and on
# the final layout, the flavour shares and the power at full load and idle
attempt-checks-1.3: $(R13_LAYOUT) $(R13_NETLIST)
	$(MAKE) -k check-clock-tree check-vt-share check-idle-power $(R13_CHECK_VARS)

.PHONY: attempt-checks-1.3

# The clock window alone, on the routed tree and the final layout
window-1.3: $(R13_LAYOUT)
	$(MAKE) check-clock-tree $(R13_CHECK_VARS)

.PHONY: window-1.3

# Hold inside each instance of two abutted 1.3 instances at FF
pair-hold-1.3: $(R13_LAYOUT)
	$(MAKE) report-pair-hold $(R13_CHECK_VARS)

.PHONY: pair-hold-1.3
