# ============================================================================
# mask_list.mk  Changed masks of the metal-only release
# ============================================================================

# The GDS paths are relative on purpose. The flow's rules name these files
# by absolute path, so make takes them as they stand and never rebuilds a
# release from here
MASK_LIST_OLD        ?= build/release_1_1/flow/final.gds
MASK_LIST_NEW        ?= build/release_1_2/flow/final.gds
MASK_LIST_REPORT     ?= build/release_1_2/flow/reports/mask_list.rpt
MASK_LIST_BAD_OLD    ?= build/flow/final.gds
MASK_LIST_BAD_NEW    ?= build/release_1_1/flow/final.gds
MASK_LIST_BAD_REPORT ?= build/mask_list_bad/mask_list.rpt
MASK_LIST_TECH       ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

MASK_LIST_RUN = $(GDS_RUN) scripts/mask_list.py --tech $(MASK_LIST_TECH)

.PHONY: mask-list-1.2 mask-list-bad

# Layers that differ between releases 1.1 and 1.2, which may be M1 to M4
# and V1 to V3 only
mask-list-1.2: $(MASK_LIST_OLD) $(MASK_LIST_NEW)
	$(MASK_LIST_RUN) $(MASK_LIST_OLD) $(MASK_LIST_NEW) $(MASK_LIST_REPORT)

# Release 1.1 changed the cells and all routing layers of release 1.0. The
# target passes only when the comparison fails on layers outside the set,
# since a read error would fail it too
mask-list-bad: $(MASK_LIST_BAD_OLD) $(MASK_LIST_BAD_NEW)
	@rm -f $(MASK_LIST_BAD_REPORT)
	@if $(MASK_LIST_RUN) $(MASK_LIST_BAD_OLD) $(MASK_LIST_BAD_NEW) $(MASK_LIST_BAD_REPORT) > /dev/null; then \
	    echo "mask-list-bad: FAIL, the comparison passed 1.0 against 1.1"; \
	    exit 1; \
	fi
	@if ! grep -q "^mask_list: FAIL .* changed layers are outside" $(MASK_LIST_BAD_REPORT); then \
	    echo "mask-list-bad: FAIL, the comparison stopped before it listed the layers"; \
	    tail -3 $(MASK_LIST_BAD_REPORT); \
	    exit 1; \
	fi
	@grep "^mask_list: FAIL" $(MASK_LIST_BAD_REPORT)
	@echo "mask-list-bad: PASS, the base layers of 1.0 against 1.1 fail as they must"
