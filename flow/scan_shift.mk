# ============================================================================
# scan_shift.mk : scan shift simulation of both levels
# ============================================================================

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-case

# Netlists are written from the database of this stage (6_final once routed),
# or given directly as a .v file.
SCAN_SHIFT_STAGE        ?= 3_place
SCAN_SHIFT_PART_NETLIST ?= $(PART_OUT)/$(SCAN_SHIFT_STAGE).odb
SCAN_SHIFT_TOP_NETLIST  ?= $(TOP_OUT)/$(SCAN_SHIFT_STAGE).odb
SCAN_SHIFT_OUT          ?= $(BUILD)/scan_shift

scan_shift = python3 $(REPO)/scripts/scan_shift.py

scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	$(scan_shift) --level $(PART) --netlist $(SCAN_SHIFT_PART_NETLIST) \
	  --chains $(BUILD)/$(PART)/scan_chains.txt --out $(SCAN_SHIFT_OUT)/$(PART)

# the partition's chains are shifted through the top's ports as well
scan-shift-top:
	$(scan_shift) --level $(TOP) --netlist $(SCAN_SHIFT_TOP_NETLIST) \
	  --chains $(BUILD)/$(TOP)/scan_chains.txt \
	  --block $(PART) $(SCAN_SHIFT_PART_NETLIST) $(BUILD)/$(PART)/scan_chains.txt \
	  --out $(SCAN_SHIFT_OUT)/$(TOP)

# The partition with chain 2 one flop short must fail on chain 2 alone.
SCAN_SHIFT_CASE  = $(SCAN_SHIFT_OUT)/case_chain_skip

scan-shift-case:
	@set -e; log=$(SCAN_SHIFT_CASE).log; mkdir -p $(SCAN_SHIFT_OUT); \
	if $(scan_shift) --level $(PART) --netlist $(PART_OUT)/$(SCAN_SHIFT_STAGE).odb \
	  --edit $(REPO)/tests/cases/scan_chain_skip.tcl \
	  --chains $(BUILD)/$(PART)/scan_chains.txt --out $(SCAN_SHIFT_CASE) > $$log; then \
	  cat $$log; echo "scan-shift-case: a chain one flop short passed"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "^scan_shift: chain  2 .* FAIL" $$log; \
	grep -q "^SCAN SHIFT FAIL: 1 of " $$log; \
	grep -q "^scan_shift: $(PART) FAIL" $$log; \
	echo "scan-shift-case: the short chain fails as expected"
