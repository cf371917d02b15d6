# ============================================================================
# signoff_1200mhz.mk  Hand-off views, own checks and sign-off of release 2.0
# ============================================================================

# Included by the Makefile after flow/grade_1200mhz/grade.mk, whose folders
# it uses. Each target runs release 1.0's own rules in a sub-make, with the
# grade's layout, netlist, RTL, constraints, clock and folders given in
# place of 1.0's.

G20_HANDOFF        := $(G20_BUILD)/handoff
G20_CHECKS         := $(G20_BUILD)/checks
G20_VIEWS          := views/grade_1200mhz
G20_PICTURE        := runs/grade_1200mhz_layout.png
G20_SIGNOFF_CONFIG := signoff/masirah_bpd_1200mhz.toml
G20_SIGNOFF_REPORT := $(PROJECT_DIR)/build/signoff/masirah_bpd_1200mhz/report.json

# The layouts that every target below reads: the grade's, and release 1.2's
# final layout, whose place in the row [frozen] holds the grade to. The
# targets depend on them, so that they are built once, before any sub-make
G20_LAYOUT := $(G20_FLOW)/3_3_place.odb $(G20_FLOW)/final.odb $(G20_FLOW)/final.def $(G20_FLOW)/final.gds \
    $(G20_FLOW)/scan_chains.txt
G20_FROZEN := $(E12_RELEASED)/final.def

# ----------------------------------------------------------------------------
# Overrides of 1.0's rules
# ----------------------------------------------------------------------------

G20_HANDOFF_VARS = HANDOFF_DIR=$(G20_HANDOFF) HANDOFF_FLOW=$(G20_FLOW) HANDOFF_SDC_STEM=$(G20_SDC_STEM) \
    FUNC_SDC=$(G20_FUNC_SDC) SHIFT_SDC=$(G20_SHIFT_SDC)

# The clock trees are judged after the tree stage and on the final layout,
# the workload runs at 833 ps, and the pair is timed at the grade's clocks
G20_CHECK_VARS = $(G20_HANDOFF_VARS) \
    FLOORPLAN_DATABASE=$(G20_FLOW)/3_3_place.odb \
    FLOORPLAN_REPORT=$(G20_CHECKS)/check_floorplan.rpt \
    FLOORPLAN_LOG=$(G20_CHECKS)/check_floorplan.log \
    TEST_CHECKS_BUILD=$(G20_CHECKS) \
    RESET_X_NETLIST=$(G20_NETLIST) \
    RESET_X_RTL="$(G20_RTL_SOURCES)" \
    SCAN_DATABASE=$(G20_FLOW)/final.odb \
    SCAN_STITCH_LIST=$(G20_FLOW)/scan_chains.txt \
    PD_FLOW=$(G20_FLOW) \
    PD_BUILD=$(G20_CHECKS) \
    PD_HANDOFF=$(G20_HANDOFF) \
    PD_TREE_STAGES="4_1_clock_tree final" \
    PD_DESIGN=$(PROJECT_DIR)/design_1200mhz.json \
    PD_RTL_FILES="$(G20_RTL_SOURCES)" \
    PD_PERIOD_NS=0.833 \
    PD_PAIR_SDC=$(PROJECT_DIR)/scripts/masirah_pair_1200mhz.sdc \
    PD_SDC_STEM=$(G20_SDC_STEM) \
    HANDOFF_SIGNOFF_REPORT=$(G20_SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

G20_VIEWS_BUILT := $(G20_HANDOFF)/masirah_bpd.lef $(G20_HANDOFF)/pins.csv \
    $(foreach corner,ss tt ff,$(G20_HANDOFF)/masirah_bpd_$(corner).lib) \
    $(foreach mode,func shift,$(G20_HANDOFF)/masirah_bpd.$(mode).sdc)

handoff-1200mhz: $(G20_LAYOUT)
	$(MAKE) handoff $(G20_HANDOFF_VARS)

# The models read the abstract, wires and constraints of the hand-off, so
# the two sub-makes run one after the other
handoff-models-1200mhz: handoff-1200mhz
	$(MAKE) handoff-models $(G20_CHECK_VARS)

views-1200mhz: handoff-1200mhz handoff-models-1200mhz
	mkdir -p $(G20_VIEWS)
	cp $(G20_VIEWS_BUILT) $(G20_VIEWS)/

# ----------------------------------------------------------------------------
# Pin shapes equal to release 1.2's
# ----------------------------------------------------------------------------

# Name, direction, edge, layer and box of every pin and of the outline, the
# first eight columns of the pin table; budgets and chains are the grade's
G20_PIN_COLUMNS := 1-8

$(G20_CHECKS)/pins_1_2.result: $(G20_HANDOFF)/pins.csv views/release_1_2/pins.csv
	@mkdir -p $(@D)
	@grep -v '^#' $< | cut -d, -f$(G20_PIN_COLUMNS) > $(@:.result=.grade)
	@grep -v '^#' views/release_1_2/pins.csv | cut -d, -f$(G20_PIN_COLUMNS) > $(@:.result=.release_1_2)
	@if [ ! -s $(@:.result=.grade) ] || [ ! -s $(@:.result=.release_1_2) ]; then \
	    echo "FAIL pins-1.2 an empty pin table"; exit 1; \
	fi
	@if diff $(@:.result=.release_1_2) $(@:.result=.grade) > $(@:.result=.diff); then \
	    echo "PASS pins-1.2 $$(($$(wc -l < $(@:.result=.grade)) - 2)) pin shapes and the outline equal to release 1.2's" > $@; \
	    cat $@; \
	else \
	    echo "FAIL pins-1.2 $$(grep -c '^[<>]' $(@:.result=.diff)) lines differ from release 1.2's:"; \
	    head -10 $(@:.result=.diff); exit 1; \
	fi

# A copy of the table with one stream pin moved up by 0.144 um must fail
check-pins-1200mhz-bad: $(G20_HANDOFF)/pins.csv views/release_1_2/pins.csv
	@mkdir -p $(G20_CHECKS)/bad
	@awk -F, -v OFS=, '$$1 == "east_syn_data[5]" { $$6 = sprintf("%.3f", $$6 + 0.144) } { print }' $< \
	    > $(G20_CHECKS)/bad/pins.csv
	@if $(MAKE) --no-print-directory $(G20_CHECKS)/bad/pins_1_2.result G20_HANDOFF=$(G20_CHECKS)/bad \
	    G20_CHECKS=$(G20_CHECKS)/bad > $(G20_CHECKS)/bad/pins_1_2.log 2>&1; then \
	    cat $(G20_CHECKS)/bad/pins_1_2.log; echo "the pin comparison passed a moved pin"; exit 1; \
	fi
	@grep -h "^FAIL pins-1.2" $(G20_CHECKS)/bad/pins_1_2.log
	@echo "the pin comparison failed on a stream pin moved by 0.144 um, as it must"

check-pins-1200mhz: $(G20_CHECKS)/pins_1_2.result

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Units in colour, the spare clusters white and the SLVT cells cyan
G20_PICTURE_MARKS := spare_=ffffff

$(G20_PICTURE): $(G20_FLOW)/final.def $(FLOW_DIR)/picture_units.py
	PICTURE_DEF=$(G20_FLOW)/final.def PICTURE_FILE=$(PROJECT_DIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MACROS="$(GDS_BOXES)" PICTURE_MARKS="$(G20_PICTURE_MARKS)" \
	PICTURE_MASTER_MARKS="_ASAP7_75t_SL=00ffff" \
	python3 $(FLOW_DIR)/picture_units.py > $(G20_LOGS)/picture_runs.log 2>&1 || \
	{ tail -20 $(G20_LOGS)/picture_runs.log; exit 1; }
	@cat $(G20_LOGS)/picture_runs.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# 1.0's own checks (OWN_CHECKS of the Makefile), with every result under
# build/grade_1200mhz/checks
own-checks-1200mhz: $(G20_LAYOUT) $(G20_NETLIST)
	$(MAKE) -k $(OWN_CHECKS) $(G20_CHECK_VARS)

report-paths-1200mhz: $(G20_FLOW)/final.odb
	$(MAKE) report-paths $(G20_CHECK_VARS)

# The own checks run even where sign-off fails, and either failure fails
# the target, as for 1.0. The grade adds its failing paths by class at each
# stage, release 1.2's layout timed at its clocks, and the pin shapes
# against release 1.2's
G20_OWN_CHECKS := check-pins-1200mhz check-pins-1200mhz-bad baseline-1200mhz paths-place-1200mhz \
    paths-tree-1200mhz paths-final-1200mhz

signoff-1200mhz: final-1200mhz $(G20_FROZEN) handoff-1200mhz handoff-models-1200mhz $(G20_PICTURE)
	signoff run $(G20_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) report-paths $(G20_CHECK_VARS) || status=1; \
	$(MAKE) -k $(G20_OWN_CHECKS) || status=1; \
	exit $$status

release-1200mhz:
	signoff run $(G20_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1200mhz

.PHONY: handoff-1200mhz handoff-models-1200mhz views-1200mhz own-checks-1200mhz report-paths-1200mhz \
    signoff-1200mhz release-1200mhz check-pins-1200mhz check-pins-1200mhz-bad
