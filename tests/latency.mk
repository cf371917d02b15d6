# ============================================================================
# latency.mk  Window latency on further legal graph tables
# ============================================================================

# Release 1.3's description with the run latency_tables in place of its runs.
# The run fails on the present schedule, which this target reports as the
# listed miss that the README names
LATENCY_BUILD := build/latency

.PHONY: latency-tables
latency-tables:
	@mkdir -p $(LATENCY_BUILD)
	@python3 -c "import json; d = json.load(open('design_1_3.json')); \
	    d['bench']['plusargs'] = ['+test=latency_tables']; \
	    json.dump(d, open('$(LATENCY_BUILD)/design.json', 'w'), indent=2)"
	BENCH_DESIGN=$(LATENCY_BUILD)/design.json BENCH_BUILD=$(LATENCY_BUILD) tb/run_bench.sh verilator; \
	status=$$?; grep -h "window latency\|over 1600" $(LATENCY_BUILD)/verilator/run.*.log; exit $$status
