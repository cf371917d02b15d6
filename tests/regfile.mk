# ============================================================================
# regfile.mk  Register file test of the AXI slave
# ============================================================================

REGFILE_SLAVE_1_1  := rtl_1_1/bpd_axi_slave.sv
REGFILE_SLAVE_1_2  := rtl_1_2/bpd_axi_slave.sv
REGFILE_DESIGN_1_2 := design_1_2.json
REGFILE_RUN         = REGFILE_BUILD=build/regfile FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tb/regfile/run.sh

.PHONY: regfile-1.1 regfile-1.2 regfile-1.2-bad regfile-1.2-mutant

regfile-1.1:
	@$(REGFILE_RUN) pass regfile_1_1 $(REGFILE_SLAVE_1_1) BPD_RELEASE_1_1

regfile-1.2:
	@$(REGFILE_RUN) pass regfile_1_2 $(REGFILE_SLAVE_1_2) BPD_RELEASE_1_2

# The 1.1 module never clears FAILURES, so the 1.2 expectation must fail on it
regfile-1.2-bad:
	@$(REGFILE_RUN) fail regfile_1_2_bad $(REGFILE_SLAVE_1_1) BPD_RELEASE_1_2

# ----------------------------------------------------------------------------
# Mutants of the 1.2 change
# ----------------------------------------------------------------------------

# Each mutant is one sed expression on the 1.2 module. saturation lets the
# count wrap at 0xFFFF, and kept_beat drops the beat counted in the cycle of
# a clearing read. The target passes only when the top-level bench passes on
# every mutant, in both simulators, and the register file test fails on it
REGFILE_MUTANTS           := saturation kept_beat
REGFILE_MUTANT_saturation := s/end else if (failed & (failures != 16'hFFFF)) begin/end else if (failed) begin/
REGFILE_MUTANT_kept_beat  := s/failures <= {15'b0, failed};/failures <= 16'b0;/
REGFILE_MUTANT_BUILD      := build/mut12

regfile-1.2-mutant: $(addprefix regfile-1.2-mutant-,$(REGFILE_MUTANTS))
	@echo "regfile-1.2-mutant: PASS, every mutant survives the bench and fails the register file test"

.PHONY: $(addprefix regfile-1.2-mutant-,$(REGFILE_MUTANTS))
$(addprefix regfile-1.2-mutant-,$(REGFILE_MUTANTS)): regfile-1.2-mutant-%:
	@folder=$(REGFILE_MUTANT_BUILD)/$*; rm -rf $$folder; mkdir -p $$folder; \
	sed "$(REGFILE_MUTANT_$*)" $(REGFILE_SLAVE_1_2) > $$folder/bpd_axi_slave.sv; \
	changed=$$(diff $(REGFILE_SLAVE_1_2) $$folder/bpd_axi_slave.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	    echo "regfile-1.2-mutant-$*: FAIL, $$changed lines of $(REGFILE_SLAVE_1_2) changed, not 1"; \
	    exit 1; \
	fi; \
	echo "regfile-1.2-mutant-$*: $$(diff $(REGFILE_SLAVE_1_2) $$folder/bpd_axi_slave.sv | grep '^>' | sed 's/^> *//')"; \
	sed 's|"$(REGFILE_SLAVE_1_2)"|"'$$folder'/bpd_axi_slave.sv"|' $(REGFILE_DESIGN_1_2) > $$folder/design.json; \
	if ! grep -q "\"$$folder/bpd_axi_slave.sv\"" $$folder/design.json; then \
	    echo "regfile-1.2-mutant-$*: FAIL, $(REGFILE_DESIGN_1_2) does not list $(REGFILE_SLAVE_1_2)"; \
	    exit 1; \
	fi; \
	BENCH_DESIGN=$$folder/design.json BENCH_BUILD=$$folder/bench BENCH_SIMULATOR="$(BENCH_SIMULATOR)" \
	    tb/run_bench.sh both > $$folder/bench.log 2>&1; bench=$$?; \
	cat $$folder/bench.log; \
	REGFILE_BUILD=$$folder FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    tb/regfile/run.sh fail regfile_$* $$folder/bpd_axi_slave.sv BPD_RELEASE_1_2; regfile=$$?; \
	if [ $$bench -ne 0 ]; then \
	    echo "regfile-1.2-mutant-$*: FAIL, the top-level bench catches the mutant, see $$folder/bench.log"; \
	    exit 1; \
	fi; \
	if [ $$regfile -ne 0 ]; then \
	    echo "regfile-1.2-mutant-$*: FAIL, the register file test does not catch the mutant"; \
	    exit 1; \
	fi; \
	echo "regfile-1.2-mutant-$*: PASS, the bench passes and the register file test fails"
