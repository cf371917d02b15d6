# ============================================================================
# Makefile  Build, test and sign-off of masirah_bpd
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk
-include tests/checks.mk
-include scripts/checks_pd.mk

SIGNOFF_CONFIG := signoff/masirah_bpd.toml
SIGNOFF_JOBS   := 4

.PHONY: all cases bench model-check ci ci-signoff ci-early signoff clean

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

signoff: final gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff build/tb build/cases build/checks
