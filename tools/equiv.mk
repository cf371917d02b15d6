# ============================================================================
# equiv.mk  eqcheck of the stitched netlist against the RTL
# ============================================================================

# The last netlist of the CI flow, with its scan chains
EQUIV_STAGE   ?= 3_2_scan_stitch
EQUIV_DIR     := $(FLOW_BUILD)/equiv
EQUIV_THREADS := 8
EQUIV_WALL_S  := 3600

# eqcheck refuses paths through a symbolic link (build is one) and inputs in
# its working folder, so it runs in the real build folder on inputs below it
EQUIV_ROOT     = $(realpath $(FLOW_BUILD))

EQUIV_LIBS    := $(foreach flavour,RVT LVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
EQUIV_MACROS  := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The job lists the libraries with commas
EQUIV_NOTHING :=
EQUIV_SPACE   := $(EQUIV_NOTHING) $(EQUIV_NOTHING)
EQUIV_COMMA   := ,
EQUIV_QUOTE   := '
EQUIV_LIST    := $(EQUIV_QUOTE)$(subst $(EQUIV_SPACE),$(EQUIV_QUOTE)$(EQUIV_COMMA)$(EQUIV_SPACE)$(EQUIV_QUOTE),$(strip $(EQUIV_LIBS) $(EQUIV_MACROS)))$(EQUIV_QUOTE)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs low, so they leave the reference and a copy
# of the netlist; the chains are proved harmless with scan_en held at 0
$(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/compared.v $(EQUIV_DIR)/mutant.v &: $(FLOW_BUILD)/$(EQUIV_STAGE).odb \
    $(FLOW_DIR)/equiv_netlist.tcl $(SETUP)
	@mkdir -p $(EQUIV_DIR)
	cd $(FLOW_BUILD) && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_CORNERS=ss \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_INPUT=$< FLOW_SDC=$(FUNC_SDC) \
	EQUIV_NETLIST=$(EQUIV_DIR)/netlist.v EQUIV_COMPARED=$(EQUIV_DIR)/compared.v EQUIV_REMOVED_PORTS='scan_out*' \
	EQUIV_MUTANT=$(EQUIV_DIR)/mutant.v EQUIV_MUTANT_PORT='s_axi_bresp[0]' \
	$(LAYOUT_RUN) $(FLOW_DIR)/equiv_netlist.tcl > $(FLOW_LOGS)/equiv_netlist.log 2>&1 || \
	{ tail -20 $(FLOW_LOGS)/equiv_netlist.log; exit 1; }

$(EQUIV_DIR)/reference.v: $(NETLIST) $(RTL_SOURCES) $(TOOLS_DIR)/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	gatesyn ref --top masirah_bpd $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_SOURCES) \
	    > $(FLOW_LOGS)/equiv_reference.log 2>&1 || { tail -20 $(FLOW_LOGS)/equiv_reference.log; exit 1; }

# Hints from the stages of the same synthesis
$(EQUIV_DIR)/job.yaml: $(TOOLS_DIR)/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	@{ \
	echo "input_paths:"; \
	echo "  - ['equiv/reference.v', 'equiv/reference.v.boxes']"; \
	echo "  - ['equiv/compared.v', 'equiv/reference.v.boxes']"; \
	echo "verilog_design1_top: masirah_bpd"; \
	echo "verilog_design2_top: masirah_bpd"; \
	echo "liberty_files: [$(EQUIV_LIST)]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk', 'axi_clk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0, test_mode: 0}"; \
	echo "hints: ['synth/stages']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "report_json: 'equiv/report.json'"; \
	echo "log_file: 'equiv/eqcheck.log'"; \
	} > $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof; 2 (no answer) fails as 1 does
$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/compared.v $(EQUIV_DIR)/job.yaml
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config equiv/job.yaml > equiv/run.log 2>&1; status=$$?; \
	tail -5 equiv/run.log; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, eqcheck exit $$status"; exit 1; fi
	@echo "equiv: PASS, $(EQUIV_STAGE) equals the RTL" | tee $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/result.txt

# The same job on the copy whose s_axi_bresp[0], held at 0 by the RTL, is
# tied high must end in a difference (exit 1)
.PHONY: equiv-bad
equiv-bad: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/mutant.v $(EQUIV_DIR)/job.yaml
	sed -e 's|equiv/compared.v|equiv/mutant.v|' -e 's|equiv/report.json|equiv/mutant.json|' \
	    -e 's|equiv/eqcheck.log|equiv/mutant.log|' $(EQUIV_DIR)/job.yaml > $(EQUIV_DIR)/mutant.yaml
	cd $(EQUIV_ROOT) && eqcheck --config equiv/mutant.yaml > equiv/mutant_run.log 2>&1; status=$$?; \
	tail -3 equiv/mutant_run.log; \
	if [ $$status -ne 1 ]; then echo "equiv-bad: eqcheck exit $$status on the mutant, not 1"; exit 1; fi
	@echo "equiv-bad: the mutant differs from the RTL, as it must"
