# ============================================================================
# mutants_1_3.mk  Clock gate test of release 1.3 and its mutants
# ============================================================================

MUTANTS_1_3_DESIGN := design_1_3.json
MUTANTS_1_3_BUILD  := build/mutants_1_3
MUTANTS_1_3_RUN     = MUTANTS_DESIGN=$(MUTANTS_1_3_DESIGN) MUTANTS_BUILD=$(MUTANTS_1_3_BUILD) \
    FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/mutants_1_3/run.sh

.PHONY: mutants-1.3 mutants-1.3-bad

# Every bench run of 1.3 with the gate checks bound in, on the real RTL
mutants-1.3:
	@$(MUTANTS_1_3_RUN) pass mutants_1_3

# ----------------------------------------------------------------------------
# Mutants of the 1.3 clock gates
# ----------------------------------------------------------------------------

# Each mutant is a file of design_1_3.json and one sed expression on a copy
# of it. write_test_enable is survivor 9 of the sign-off mutant check, at the
# regfile write gate. datapath_test_enable is release 1.2's survivor 11,
# which the 1.3 draw does not take
MUTANTS_1_3 := write_test_enable read_enable_held ram_enable_dropped entry_decode entry_fold_valid \
    datapath_test_enable

MUTANT_1_3_FILE_write_test_enable    := rtl_1_3/bpd_regfile_128x64.sv
MUTANT_1_3_EDIT_write_test_enable    := /u_write_gate (/,/);/s/(test_enable)/(1'b1)/
MUTANT_1_3_FILE_read_enable_held     := rtl_1_3/bpd_regfile_128x64.sv
MUTANT_1_3_EDIT_read_enable_held     := s/(datapath_enable & read_enable)/(1'b1)/
MUTANT_1_3_FILE_ram_enable_dropped   := rtl_1_3/bpd_ram_256x128.sv
MUTANT_1_3_EDIT_ram_enable_dropped   := s/(datapath_enable & enable)/(datapath_enable)/
MUTANT_1_3_FILE_entry_decode         := rtl_1_3/masirah_bpd.sv
MUTANT_1_3_EDIT_entry_decode         := s/== 4'(entry))/== 4'(entry + 1))/
MUTANT_1_3_FILE_entry_fold_valid     := rtl_1_3/masirah_bpd.sv
MUTANT_1_3_EDIT_entry_fold_valid     := s/(datapath_gate_enable & fold_valid & (/(datapath_gate_enable \& (/
MUTANT_1_3_FILE_datapath_test_enable := rtl_1_3/masirah_bpd.sv
MUTANT_1_3_EDIT_datapath_test_enable := /u_datapath_gate (/,/);/s/(scan_en)/(1'b1)/

# Passes only when the gate checks fail on every mutant
mutants-1.3-bad: $(addprefix mutants-1.3-bad-,$(MUTANTS_1_3))
	@echo "mutants-1.3-bad: PASS, the gate checks fail on all $(words $(MUTANTS_1_3)) mutants"

.PHONY: $(addprefix mutants-1.3-bad-,$(MUTANTS_1_3))
$(addprefix mutants-1.3-bad-,$(MUTANTS_1_3)): mutants-1.3-bad-%:
	@$(MUTANTS_1_3_RUN) fail mutant_$* $(MUTANT_1_3_FILE_$*) "$(MUTANT_1_3_EDIT_$*)"
