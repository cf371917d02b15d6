# ============================================================================
# Makefile  Build, test and sign-off of masirah_bpd
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk
-include tests/checks.mk
-include tests/bench_1_1.mk
-include tests/bench_1_2.mk
-include tests/regfile.mk
-include tests/mask_list.mk
-include tests/latency.mk
-include scripts/checks_pd.mk
include flow/eco_1_1/eco_1_1.mk
include flow/eco_1_1/signoff_1_1.mk
include flow/eco_1_2/eco_1_2.mk
include flow/eco_1_2/signoff_1_2.mk
include flow/grade_1200mhz/grade.mk
include flow/grade_1200mhz/signoff_1200mhz.mk
include flow/release_1_3/release_1_3.mk
include flow/release_1_3/signoff_1_3.mk
-include scripts/power_groups.mk
-include tests/mutants_1_3/mutants_1_3.mk

SIGNOFF_CONFIG := signoff/masirah_bpd.toml
SIGNOFF_JOBS   ?= 6
SIGNOFF_FLAGS  ?= --record

.PHONY: all cases bench model-check ci ci-signoff ci-signoff-1.1 ci-early signoff signoff-1.0 release views clean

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

# Cores of the 15-core CI machine. The checks of the RTL and the bench need no
# layout and run beside the flow, one run for each release. For their first
# minutes the sign-off runs build their simulations on two or three cores,
# while the flow takes 8 and the early run times its six modes and corners at
# once; their mutant runs then share the cores. The runs of the four
# releases and the 1.2 GHz grade take five of make's jobs, and the three
# flows and the short checks share the rest
CI_SIGNOFF_JOBS ?= 8
CI_EARLY_JOBS   ?= 6
CI_MAKE_JOBS    ?= 9

# Longest first, so that the sign-off run and synthesis start at once
CI_PARTS := ci-signoff ci-signoff-1.1 ci-signoff-1.2 ci-signoff-1200mhz ci-signoff-1.3 ci-early ci-early-1200mhz \
    ci-early-1.3 flow-ci flow-ci-1200mhz flow-ci-1.3 equiv equiv-1200mhz equiv-1.3 check-floorplan \
    check-floorplan-bad flow-ci-bad cases model-check regfile-1.1 regfile-1.2 regfile-1.2-bad regfile-1.3 \
    mutants-1.3 mutants-1.3-bad
CI_TIMES := build/ci_times.txt

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci -j $(CI_SIGNOFF_JOBS)

# Release 1.1's RTL and bench, checked as 1.0's are
ci-signoff-1.1:
	signoff run signoff/masirah_bpd_1_1.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_1_1 -j $(CI_SIGNOFF_JOBS)

# Release 1.2's, likewise
.PHONY: ci-signoff-1.2
ci-signoff-1.2:
	signoff run signoff/masirah_bpd_1_2.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_1_2 -j $(CI_SIGNOFF_JOBS)

ci-early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_place.def \
	    --out build/signoff/early -j $(CI_EARLY_JOBS)

# One make runs every part, so the stages they share are built once. With -k
# the other parts go on after a failure, which still fails ci, and the output
# of each target is printed in one piece when it ends
ci:
	@mkdir -p build; rm -f $(CI_TIMES); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_MAKE_JOBS) --output-sync=target CI_START=$$start \
	    $(addprefix ci-timed-,$(CI_PARTS)); status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	for part in $(CI_PARTS); do \
	    grep -h "^ci: $$part done" $(CI_TIMES) 2>/dev/null || echo "ci: $$part FAILED"; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL after $$((elapsed / 60)) min $$((elapsed % 60)) s"; exit 1; fi; \
	echo "ci: PASS in $$((elapsed / 60)) min $$((elapsed % 60)) s"

.PHONY: $(addprefix ci-timed-,$(CI_PARTS))
$(addprefix ci-timed-,$(CI_PARTS)): ci-timed-%: %
	@elapsed=$$(( $$(date +%s) - $(or $(CI_START),$$(date +%s)) )); \
	echo "ci: $* done $$((elapsed / 60)) min $$((elapsed % 60)) s after the start" | tee -a $(CI_TIMES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The hand-off views that are committed under views/, rebuilt from the final
# layout; sign-off holds the committed ones equal to these ([[rebuilt]])
VIEWS_BUILT := build/handoff/masirah_bpd.lef build/handoff/pins.csv \
    $(foreach corner,ss tt ff,build/handoff/masirah_bpd_$(corner).lib) \
    $(foreach mode,func shift,build/handoff/masirah_bpd.$(mode).sdc)

views: handoff handoff-models
	mkdir -p views
	cp $(VIEWS_BUILT) views/

# Every result from a clean checkout, for every design whose figures
# runs/signoff.csv records: its layout and picture, its hand-off views, its
# whole sign-off run with its figures recorded, and the project's own checks
# with the scan shift on its final netlist. The own checks run even where
# sign-off fails, and either failure fails the target
OWN_CHECKS := check-floorplan reset-x scan-shift checks-pd

signoff-1.0: final gds handoff handoff-models runs/final_layout.png
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) report-paths SCAN_DATABASE=$(FLOW_BUILD)/final.odb || status=1; \
	exit $$status

# One whole sign-off at a time, since the RTL check's unoptimised reading of
# the RTL is cut off when a second run shares the cores. Release 1.1 starts
# from 1.0's final layout and 1.2 from 1.1's, so they follow 1.0. A failure
# stops none of the later runs
SIGNOFF_TARGETS := signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1200mhz

signoff:
	status=0; \
	for target in $(SIGNOFF_TARGETS); do \
	    $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# The release bars on the signed-off layout, held to the recorded figures
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

clean:
	rm -rf build/flow build/signoff build/tb build/cases build/checks
