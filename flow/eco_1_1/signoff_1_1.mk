# ============================================================================
# signoff_1_1.mk  Hand-off views, own checks and sign-off of release 1.1
# ============================================================================

# Included by the Makefile after flow/eco_1_1/eco_1_1.mk, whose folders it
# uses. Each target runs release 1.0's own rules in a sub-make, with the
# release's layout, netlist, RTL and folders given in place of 1.0's.

E11_HANDOFF        := $(E11_BUILD)/handoff
E11_CHECKS         := $(E11_BUILD)/checks
E11_VIEWS          := views/release_1_1
E11_PICTURE        := runs/release_1_1_layout.png
E11_SIGNOFF_CONFIG := signoff/masirah_bpd_1_1.toml
E11_SIGNOFF_REPORT := $(PROJECT_DIR)/build/signoff/masirah_bpd_1_1/report.json

# The layout that every target below reads. The targets depend on it, so
# that it is built once, before any sub-make starts
E11_LAYOUT := $(E11_FLOW)/7_5_limits.odb $(E11_FLOW)/final.odb $(E11_FLOW)/final.def $(E11_FLOW)/final.gds \
    $(E11_FLOW)/scan_chains.txt

# ----------------------------------------------------------------------------
# Overrides of 1.0's rules
# ----------------------------------------------------------------------------

E11_HANDOFF_VARS = HANDOFF_DIR=$(E11_HANDOFF) HANDOFF_FLOW=$(E11_FLOW)

# The floorplan check reads the database before fill, where utilization is
# counted without fillers. Every stage after the edit is routed
E11_CHECK_VARS = $(E11_HANDOFF_VARS) \
    FLOORPLAN_DATABASE=$(E11_FLOW)/7_5_limits.odb \
    FLOORPLAN_REPORT=$(E11_CHECKS)/check_floorplan.rpt \
    FLOORPLAN_LOG=$(E11_CHECKS)/check_floorplan.log \
    TEST_CHECKS_BUILD=$(E11_CHECKS) \
    RESET_X_NETLIST=$(E11_NETLIST) \
    RESET_X_RTL="$(E11_RTL_SOURCES)" \
    SCAN_DATABASE=$(E11_FLOW)/final.odb \
    SCAN_STITCH_LIST=$(E11_FLOW)/scan_chains.txt \
    PD_FLOW=$(E11_FLOW) \
    PD_BUILD=$(E11_CHECKS) \
    PD_HANDOFF=$(E11_HANDOFF) \
    PD_TREE_STAGES="7_5_limits final" \
    PD_ROUTED="7_2_route 7_3_repair 7_4_hold 7_5_limits 7_6_fill final" \
    PD_DESIGN=$(PROJECT_DIR)/design_1_1.json \
    PD_RTL_FILES="$(E11_RTL_SOURCES)" \
    HANDOFF_SIGNOFF_REPORT=$(E11_SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

E11_VIEWS_BUILT := $(E11_HANDOFF)/masirah_bpd.lef $(E11_HANDOFF)/pins.csv \
    $(foreach corner,ss tt ff,$(E11_HANDOFF)/masirah_bpd_$(corner).lib) \
    $(foreach mode,func shift,$(E11_HANDOFF)/masirah_bpd.$(mode).sdc)

handoff-1.1: $(E11_LAYOUT)
	$(MAKE) handoff $(E11_HANDOFF_VARS)

# The models read the abstract, wires and constraints of the hand-off, so
# the two sub-makes run one after the other
handoff-models-1.1: handoff-1.1
	$(MAKE) handoff-models $(E11_CHECK_VARS)

views-1.1: handoff-1.1 handoff-models-1.1
	mkdir -p $(E11_VIEWS)
	cp $(E11_VIEWS_BUILT) $(E11_VIEWS)/

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# 1.0's picture with the cells of the change, the new registers and the
# spares marked
E11_PICTURE_MARKS := eco11_=00ffff u_axi_slave.failures=ff00ff spare_=ffffff

$(E11_PICTURE): $(E11_FLOW)/final.def $(FLOW_DIR)/picture_units.py
	PICTURE_DEF=$(E11_FLOW)/final.def PICTURE_FILE=$(PROJECT_DIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MACROS="$(GDS_BOXES)" PICTURE_MARKS="$(E11_PICTURE_MARKS)" \
	python3 $(FLOW_DIR)/picture_units.py > $(E11_LOGS)/picture_runs.log 2>&1 || \
	{ tail -20 $(E11_LOGS)/picture_runs.log; exit 1; }
	@cat $(E11_LOGS)/picture_runs.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

# 1.0's own checks (OWN_CHECKS of the Makefile), with every result under
# build/release_1_1/checks
own-checks-1.1: $(E11_LAYOUT) $(E11_NETLIST)
	$(MAKE) -k $(OWN_CHECKS) $(E11_CHECK_VARS)

report-paths-1.1: $(E11_FLOW)/final.odb
	$(MAKE) report-paths $(E11_CHECK_VARS)

# The own checks run even where sign-off fails, and either failure fails
# the target, as for 1.0
signoff-1.1: eco-1.1 handoff-1.1 handoff-models-1.1 $(E11_PICTURE)
	signoff run $(E11_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) report-paths $(E11_CHECK_VARS) || status=1; \
	exit $$status

release-1.1:
	signoff run $(E11_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_1

.PHONY: handoff-1.1 handoff-models-1.1 views-1.1 own-checks-1.1 report-paths-1.1 signoff-1.1 release-1.1
