# ============================================================================
# signoff_1_2.mk  Hand-off views, own checks and sign-off of release 1.2
# ============================================================================

# Included by the Makefile after flow/eco_1_2/eco_1_2.mk, whose folders it
# uses. Each target runs release 1.0's own rules in a sub-make, with the
# release's layout, netlist, RTL and folders given in place of 1.0's.

E12_HANDOFF        := $(E12_BUILD)/handoff
E12_CHECKS         := $(E12_BUILD)/checks
E12_VIEWS          := views/release_1_2
E12_PICTURE        := runs/release_1_2_layout.png
E12_SIGNOFF_CONFIG := signoff/masirah_bpd_1_2.toml
E12_SIGNOFF_REPORT := $(PROJECT_DIR)/build/signoff/masirah_bpd_1_2/report.json

# The layout that every target below reads. The targets depend on it, so
# that it is built once, before any sub-make starts
E12_LAYOUT := $(E12_FLOW)/8_2_route.odb $(E12_FLOW)/final.odb $(E12_FLOW)/final.def $(E12_FLOW)/final.gds \
    $(E12_FLOW)/scan_chains.txt

# ----------------------------------------------------------------------------
# Overrides of 1.0's rules
# ----------------------------------------------------------------------------

E12_HANDOFF_VARS = HANDOFF_DIR=$(E12_HANDOFF) HANDOFF_FLOW=$(E12_FLOW)

# The metal-only change keeps 1.1's fillers, which the floorplan check
# leaves out of utilization. Both stages after the trim are routed
E12_CHECK_VARS = $(E12_HANDOFF_VARS) \
    FLOORPLAN_DATABASE=$(E12_FLOW)/8_2_route.odb \
    FLOORPLAN_REPORT=$(E12_CHECKS)/check_floorplan.rpt \
    FLOORPLAN_LOG=$(E12_CHECKS)/check_floorplan.log \
    TEST_CHECKS_BUILD=$(E12_CHECKS) \
    RESET_X_NETLIST=$(E12_NETLIST) \
    RESET_X_RTL="$(E12_RTL_SOURCES)" \
    SCAN_DATABASE=$(E12_FLOW)/final.odb \
    SCAN_STITCH_LIST=$(E12_FLOW)/scan_chains.txt \
    PD_FLOW=$(E12_FLOW) \
    PD_BUILD=$(E12_CHECKS) \
    PD_HANDOFF=$(E12_HANDOFF) \
    PD_TREE_STAGES="8_2_route final" \
    PD_ROUTED="8_2_route final" \
    PD_DESIGN=$(PROJECT_DIR)/design_1_2.json \
    PD_RTL_FILES="$(E12_RTL_SOURCES)" \
    HANDOFF_SIGNOFF_REPORT=$(E12_SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

E12_VIEWS_BUILT := $(E12_HANDOFF)/masirah_bpd.lef $(E12_HANDOFF)/pins.csv \
    $(foreach corner,ss tt ff,$(E12_HANDOFF)/masirah_bpd_$(corner).lib) \
    $(foreach mode,func shift,$(E12_HANDOFF)/masirah_bpd.$(mode).sdc)

handoff-1.2: $(E12_LAYOUT)
	$(MAKE) handoff $(E12_HANDOFF_VARS)

# The models read the abstract, wires and constraints of the hand-off, so
# the two sub-makes run one after the other
handoff-models-1.2: handoff-1.2
	$(MAKE) handoff-models $(E12_CHECK_VARS)

views-1.2: handoff-1.2 handoff-models-1.2
	mkdir -p $(E12_VIEWS)
	cp $(E12_VIEWS_BUILT) $(E12_VIEWS)/

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# 1.0's picture with the spares that the change uses, the other spares and
# the cells of release 1.1's change marked
E12_SPARES_USED   := $(shell awk '$$1 == "spare" { print $$3 }' $(E12_DIR)/change_list.txt)
E12_PICTURE_MARKS := $(foreach spare,$(E12_SPARES_USED),$(spare)=ff2020) spare_=ffffff eco11_=00ffff \
    u_axi_slave.failures=00ffff

$(E12_PICTURE): $(E12_FLOW)/final.def $(FLOW_DIR)/picture_units.py
	PICTURE_DEF=$(E12_FLOW)/final.def PICTURE_FILE=$(PROJECT_DIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MACROS="$(GDS_BOXES)" PICTURE_MARKS="$(E12_PICTURE_MARKS)" \
	python3 $(FLOW_DIR)/picture_units.py > $(E12_LOGS)/picture_runs.log 2>&1 || \
	{ tail -20 $(E12_LOGS)/picture_runs.log; exit 1; }
	@cat $(E12_LOGS)/picture_runs.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# 1.0's own checks (OWN_CHECKS of the Makefile), with every result under
# build/release_1_2/checks
own-checks-1.2: $(E12_LAYOUT) $(E12_NETLIST)
	$(MAKE) -k $(OWN_CHECKS) $(E12_CHECK_VARS)

report-paths-1.2: $(E12_FLOW)/final.odb
	$(MAKE) report-paths $(E12_CHECK_VARS)

# The own checks run even where sign-off fails, and either failure fails
# the target, as for 1.0
# The metal-only stage adds its timing on extracted wires, the mask list
# and the register-file test to them
E12_OWN_CHECKS := timing-1.2 mask-list-1.2 regfile-1.1 regfile-1.2 regfile-1.2-bad

signoff-1.2: eco-1.2 handoff-1.2 handoff-models-1.2 $(E12_PICTURE)
	signoff run $(E12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) report-paths $(E12_CHECK_VARS) || status=1; \
	$(MAKE) -k $(E12_OWN_CHECKS) || status=1; \
	exit $$status

release-1.2:
	signoff run $(E12_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_2

.PHONY: handoff-1.2 handoff-models-1.2 views-1.2 own-checks-1.2 report-paths-1.2 signoff-1.2 release-1.2
