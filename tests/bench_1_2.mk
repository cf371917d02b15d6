# ============================================================================
# bench_1_2.mk  Testbench runs of release 1.2
# ============================================================================

BENCH_1_2_DESIGN := design_1_2.json
BENCH_1_2_SLAVE  := rtl_1_2/bpd_axi_slave.sv
BENCH_1_2_OLD    := rtl_1_1/bpd_axi_slave.sv
BENCH_1_2_BAD    := build/bench_1_2_bad

.PHONY: bench-1.2 bench-1.2-bad

# Every run in both simulators, with the release define on the 1.2 RTL
bench-1.2:
	BENCH_DESIGN=$(BENCH_1_2_DESIGN) BENCH_BUILD=build/bench_1_2 BENCH_SIMULATOR="$(BENCH_SIMULATOR)" \
	    tb/run_bench.sh both

# The 1.1 slave, whose FAILURES neither saturates nor clears and whose ID is
# 1.1's, under the 1.2 define. The target passes only when runs fail on it in
# both simulators and a FAILURES or ID check is among their errors, so a
# bench that does not build cannot pass it
bench-1.2-bad:
	@rm -rf $(BENCH_1_2_BAD); mkdir -p $(BENCH_1_2_BAD)
	@sed 's|"$(BENCH_1_2_SLAVE)"|"$(BENCH_1_2_OLD)"|' $(BENCH_1_2_DESIGN) > $(BENCH_1_2_BAD)/design.json
	@if ! grep -q '"$(BENCH_1_2_OLD)"' $(BENCH_1_2_BAD)/design.json || ! grep -q '"BPD_RELEASE_1_2"' $(BENCH_1_2_BAD)/design.json; then \
	    echo "bench-1.2-bad: $(BENCH_1_2_DESIGN) does not list $(BENCH_1_2_SLAVE) and the define BPD_RELEASE_1_2"; \
	    exit 1; \
	fi
	@echo "bench-1.2-bad: $(BENCH_1_2_OLD) under the define BPD_RELEASE_1_2"
	@BENCH_DESIGN=$(BENCH_1_2_BAD)/design.json BENCH_BUILD=$(BENCH_1_2_BAD)/tb BENCH_SIMULATOR="$(BENCH_SIMULATOR)" \
	    tb/run_bench.sh both > $(BENCH_1_2_BAD)/bench.log 2>&1; status=$$?; \
	cat $(BENCH_1_2_BAD)/bench.log; \
	if [ $$status -eq 0 ]; then \
	    echo "bench-1.2-bad: FAIL, the bench passed on the 1.1 slave"; \
	    exit 1; \
	fi; \
	for simulator in verilator simulator; do \
	    if ! grep -q "^$$simulator .* FAIL " $(BENCH_1_2_BAD)/bench.log; then \
	        echo "bench-1.2-bad: FAIL, no $$simulator run failed on the 1.1 slave"; \
	        exit 1; \
	    fi; \
	    found=0; \
	    for check in FAILURES ID; do \
	        log=$$(grep -l "^ERROR.*$$check[: ]" $(BENCH_1_2_BAD)/tb/$$simulator/run.*.log | head -1); \
	        if [ -n "$$log" ]; then \
	            found=1; \
	            echo "bench-1.2-bad: first $$check errors in $$log:"; \
	            grep -m 2 "^ERROR.*$$check[: ]" $$log | sed 's/^/    /'; \
	        fi; \
	    done; \
	    if [ $$found -eq 0 ]; then \
	        echo "bench-1.2-bad: FAIL, no $$simulator run failed on a FAILURES or ID check"; \
	        exit 1; \
	    fi; \
	done; \
	echo "bench-1.2-bad: PASS, the bench fails on the 1.1 slave as it must"
