# ============================================================================
# bench_1_1.mk  Testbench runs of release 1.1
# ============================================================================

BENCH_1_1_DESIGN := design_1_1.json
BENCH_1_1_SLAVE  := rtl_1_1/bpd_axi_slave.sv
BENCH_1_1_BAD    := build/bench_1_1_bad

.PHONY: bench-1.1 bench-1.1-bad

# Every run in both simulators, with the release define on the 1.1 RTL
bench-1.1:
	BENCH_DESIGN=$(BENCH_1_1_DESIGN) BENCH_BUILD=build/bench_1_1 BENCH_SIMULATOR="$(BENCH_SIMULATOR)" \
	    tb/run_bench.sh both

# A copy of the slave whose FAILURES counts the converged windows instead.
# The target passes only when runs fail on it in both simulators and a
# FAILURES check is among their errors, so a bench that does not build cannot
# pass it
bench-1.1-bad:
	@rm -rf $(BENCH_1_1_BAD); mkdir -p $(BENCH_1_1_BAD)
	@sed 's/if (!result_data\[5\]) begin/if (result_data[5]) begin/' $(BENCH_1_1_SLAVE) \
	    > $(BENCH_1_1_BAD)/bpd_axi_slave.sv
	@changed=$$(diff $(BENCH_1_1_SLAVE) $(BENCH_1_1_BAD)/bpd_axi_slave.sv | grep -c '^> .*if (result_data\[5\]) begin'); \
	if [ "$$changed" != 1 ]; then \
	    echo "bench-1.1-bad: the counting condition of $(BENCH_1_1_SLAVE) was not inverted ($$changed lines changed)"; \
	    exit 1; \
	fi
	@sed 's|"$(BENCH_1_1_SLAVE)"|"$(BENCH_1_1_BAD)/bpd_axi_slave.sv"|' $(BENCH_1_1_DESIGN) > $(BENCH_1_1_BAD)/design.json
	@if ! grep -q '"$(BENCH_1_1_BAD)/bpd_axi_slave.sv"' $(BENCH_1_1_BAD)/design.json; then \
	    echo "bench-1.1-bad: $(BENCH_1_1_DESIGN) does not list $(BENCH_1_1_SLAVE)"; \
	    exit 1; \
	fi
	@echo "bench-1.1-bad: FAILURES counts windows with CONVERGED = 1 in $(BENCH_1_1_BAD)/bpd_axi_slave.sv"
	@BENCH_DESIGN=$(BENCH_1_1_BAD)/design.json BENCH_BUILD=$(BENCH_1_1_BAD)/tb BENCH_SIMULATOR="$(BENCH_SIMULATOR)" \
	    tb/run_bench.sh both > $(BENCH_1_1_BAD)/bench.log 2>&1; status=$$?; \
	cat $(BENCH_1_1_BAD)/bench.log; \
	if [ $$status -eq 0 ]; then \
	    echo "bench-1.1-bad: FAIL, the bench passed on the bad copy"; \
	    exit 1; \
	fi; \
	for simulator in verilator simulator; do \
	    if ! grep -q "^$$simulator .* FAIL " $(BENCH_1_1_BAD)/bench.log; then \
	        echo "bench-1.1-bad: FAIL, no $$simulator run failed on the bad copy"; \
	        exit 1; \
	    fi; \
	    log=$$(grep -l "^ERROR.*FAILURES" $(BENCH_1_1_BAD)/tb/$$simulator/run.*.log | head -1); \
	    if [ -z "$$log" ]; then \
	        echo "bench-1.1-bad: FAIL, no $$simulator run failed on a FAILURES check"; \
	        exit 1; \
	    fi; \
	    echo "bench-1.1-bad: first FAILURES errors in $$log:"; \
	    grep -m 3 "^ERROR.*FAILURES" $$log | sed 's/^/    /'; \
	done; \
	echo "bench-1.1-bad: PASS, the bench fails on the bad copy as it must"
