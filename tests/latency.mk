# ============================================================================
# latency.mk  Window latency on further legal graph tables
# ============================================================================

# The run latency_tables alone, in Verilator with release 1.3's description,
# for a quick check of the schedule. Every design description lists the run,
# so the bench targets and CI make it as well
LATENCY_BUILD := build/latency

.PHONY: latency-tables
latency-tables:
	@mkdir -p $(LATENCY_BUILD)
	@python3 -c "import json; d = json.load(open('design_1_3.json')); \
	    d['bench']['plusargs'] = ['+test=latency_tables']; \
	    json.dump(d, open('$(LATENCY_BUILD)/design.json', 'w'), indent=2)"
	BENCH_DESIGN=$(LATENCY_BUILD)/design.json BENCH_BUILD=$(LATENCY_BUILD) tb/run_bench.sh verilator; \
	status=$$?; grep -h "window latency\|over 1600" $(LATENCY_BUILD)/verilator/run.*.log; exit $$status
