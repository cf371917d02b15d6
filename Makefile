# ============================================================================
# Makefile  Build, test and sign-off of masirah_bpd
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk
-include tests/checks.mk
-include scripts/checks_pd.mk

SIGNOFF_CONFIG := signoff/masirah_bpd.toml
SIGNOFF_JOBS   := 4

.PHONY: all cases bench model-check ci ci-signoff ci-early signoff views clean

all: place

# ----------------------------------------------------------------------------
# Test cases and model
# ----------------------------------------------------------------------------

# The committed cases must equal what the generator writes
cases:
	tclsh tests/gen/make_cases.tcl build/cases > /dev/null
	diff -r build/cases tests/cases

model-check:
	tests/model_check/run.sh

bench:
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" tb/run_bench.sh both

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci -j $(SIGNOFF_JOBS)

ci-early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_place.def \
	    --out build/signoff/early -j $(SIGNOFF_JOBS)

ci: cases model-check ci-signoff flow-ci flow-ci-bad place check-floorplan check-floorplan-bad equiv ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The hand-off views that are committed under views/, rebuilt from the final
# layout; sign-off holds the committed ones equal to these ([[rebuilt]])
VIEWS_BUILT := build/handoff/masirah_bpd.lef build/handoff/pins.csv \
    $(foreach corner,ss tt ff,build/handoff/masirah_bpd_$(corner).lib)

views: handoff handoff-models
	mkdir -p views
	cp $(VIEWS_BUILT) views/

# Every result from a clean checkout: the layout, the hand-off views, the
# whole sign-off run and the project's own checks, the scan shift on the
# final netlist
OWN_CHECKS := check-floorplan reset-x scan-shift checks-pd

signoff: final gds handoff handoff-models
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) $(OWN_CHECKS) SCAN_DATABASE=$(FLOW_BUILD)/final.odb

clean:
	rm -rf build/flow build/signoff build/tb build/cases build/checks
