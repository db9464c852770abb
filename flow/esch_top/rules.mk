# ============================================================================
# rules.mk : top-level grid and floorplan checks
# ============================================================================

TOP_DIR     := flow/esch_top
top_setting  = $(shell awk '$$2 == "$(1)" && $$3 == "=" {print $$4; exit}' $(TOP_DIR)/config.mk)
IR_DIR      := $(BUILD)/$(TOP)/ir
IR_LIBS     := $(filter-out %FAKE.lib,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*)))
CASES_DIR   := $(BUILD)/$(TOP)/cases

.PHONY: top-ir-estimate top-timing check-floorplan check-floorplan-part check-floorplan-top \
        check-floorplan-cases check-chains-cts check-chains-cts-part check-chains-cts-top \
        check-chains-cts-cases check-chains-cts-cases-part check-chains-cts-cases-top

# ----------------------------------------------------------------------------
# Static drop of the top grid at the estimated virus power
# ----------------------------------------------------------------------------

# $(call top_ir,ODB,OUTPUT_DIR)
top_ir = mkdir -p $(2); \
         ESCH_IR_ODB=$(1) ESCH_IR_DIR=$(2) ESCH_IR_LIBS='$(IR_LIBS)' \
         ESCH_TOP_DIR=$(REPO)/$(TOP_DIR) ESCH_PKG=$(REPO)/rtl/esch_pkg.sv \
         BUMP_PITCH=$(call top_setting,BUMP_PITCH) BUMP_PAD=$(call top_setting,BUMP_PAD) \
         $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/top_ir_estimate.tcl \
           > $(2)/top_ir_estimate.log 2>&1; \
         status=$$?; grep '^top_ir_estimate:' $(2)/top_ir_estimate.log; exit $$status

# The feed points also stand in signoff/esch_top.sources.toml, which must
# equal the ones written here.
top-ir-estimate: top-floorplan
	@$(call top_ir,$(TOP_OUT)/2_floorplan.odb,$(IR_DIR))
	@grep -v '^#' $(IR_DIR)/sources.toml > $(IR_DIR)/sources.body
	@if grep -v '^#' signoff/$(TOP).sources.toml | diff -q $(IR_DIR)/sources.body - > /dev/null; then \
	  echo "top-ir-estimate: signoff/$(TOP).sources.toml is current"; \
	else \
	  echo "top-ir-estimate: signoff/$(TOP).sources.toml differs from $(IR_DIR)/sources.toml"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Slack of each clock on the placed top, slow and fast corners, func mode
# ----------------------------------------------------------------------------

top-timing: top-place
	@for corner in slow fast; do \
	  $(call orfs,$(TOP)) run RUN_SCRIPT=$(REPO)/flow/scripts/top_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$$corner CORNERS=$$corner ESCH_MODE=func \
	    TIMING_DATABASE=$(TOP_OUT)/3_place.odb | grep '^top_timing:'; \
	done

# ----------------------------------------------------------------------------
# Floorplan and scan targets of both placed levels
# ----------------------------------------------------------------------------

# $(call floorplan_check,LEVEL,ODB,CONFIG,STAGE,LOG)
floorplan_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_CONFIG=$(3) CHECK_STAGE=$(4) \
                  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(5) 2>&1; \
                  status=$$?; grep '^check_floorplan:' $(5); exit $$status

# The partition is held to them from its global placement on, so that the
# continuous integration run can include it.
check-floorplan-part: part-gpl
	@$(call floorplan_check,$(PART),$(PART_OUT)/3_3_place_gp.odb,flow/$(PART)/config.mk,placed,$(BUILD)/$(PART)/check_floorplan.log)

check-floorplan-top: top-place
	@$(call floorplan_check,$(TOP),$(TOP_OUT)/3_place.odb,$(TOP_DIR)/config.mk,placed,$(BUILD)/$(TOP)/check_floorplan.log)

check-floorplan: check-floorplan-part check-floorplan-top

# The clock-tree stage re-orders the chains, so both levels are held to the
# same items again on its database.
check-chains-cts-part: part-cts
	@$(call floorplan_check,$(PART),$(PART_OUT)/4_cts.odb,flow/$(PART)/config.mk,placed,$(BUILD)/$(PART)/check_chains_cts.log)

check-chains-cts-top: top-cts
	@$(call floorplan_check,$(TOP),$(TOP_OUT)/4_cts.odb,$(TOP_DIR)/config.mk,placed,$(BUILD)/$(TOP)/check_chains_cts.log)

check-chains-cts: check-chains-cts-part check-chains-cts-top

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail on them
# ----------------------------------------------------------------------------

# A bad input passes this only if the check fails on the item it spoils.
# $(call must_fail,NAME,COMMAND,LOG,PATTERN)
must_fail = if ( $(2) ) > /dev/null; then echo "$(1): the check passed a bad input"; exit 1; \
            elif grep -q '$(4)' $(3); then echo "$(1): failed as it must"; grep '$(4)' $(3); \
            else echo "$(1): failed for another reason, see $(3)"; exit 1; fi

check-floorplan-cases: top-place
	@mkdir -p $(CASES_DIR)
	@$(call must_fail,floorplan_top_layer,\
	  $(call floorplan_check,$(TOP),$(TOP_OUT)/2_floorplan.odb,tests/cases/floorplan_top_layer.mk,floorplan,$(CASES_DIR)/floorplan_top_layer.log),\
	  $(CASES_DIR)/floorplan_top_layer.log,routing_layer: FAIL)
	@CASE_INPUT=$(TOP_OUT)/2_floorplan.odb CASE_OUTPUT=$(CASES_DIR)/floorplan_pin_moved.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_pin_moved.tcl > $(CASES_DIR)/floorplan_pin_moved_make.log 2>&1
	@$(call must_fail,floorplan_pin_moved,\
	  $(call floorplan_check,$(TOP),$(CASES_DIR)/floorplan_pin_moved.odb,$(TOP_DIR)/config.mk,floorplan,$(CASES_DIR)/floorplan_pin_moved.log),\
	  $(CASES_DIR)/floorplan_pin_moved.log,pin_sides: FAIL.*ev_valid)
	@CASE_INPUT=$(TOP_OUT)/2_floorplan.odb CASE_OUTPUT=$(CASES_DIR)/floorplan_ir_sparse_straps.odb \
	  BUMP_PITCH=$(call top_setting,BUMP_PITCH) BUMP_PAD=$(call top_setting,BUMP_PAD) ESCH_TOP_DIR=$(REPO)/$(TOP_DIR) \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_ir_sparse_straps.tcl > $(CASES_DIR)/floorplan_ir_sparse_straps_make.log 2>&1
	@$(call must_fail,floorplan_ir_sparse_straps,\
	  $(call top_ir,$(CASES_DIR)/floorplan_ir_sparse_straps.odb,$(CASES_DIR)/ir_sparse_straps),\
	  $(CASES_DIR)/ir_sparse_straps/top_ir_estimate.log,static drop .*: FAIL)
	@CASE_INPUT=$(TOP_OUT)/3_place.odb CASE_OUTPUT=$(CASES_DIR)/floorplan_chain_mixed.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_chain_mixed.tcl > $(CASES_DIR)/floorplan_chain_mixed_make.log 2>&1
	@$(call must_fail,floorplan_chain_mixed,\
	  $(call floorplan_check,$(TOP),$(CASES_DIR)/floorplan_chain_mixed.odb,$(TOP_DIR)/config.mk,placed,$(CASES_DIR)/floorplan_chain_mixed.log),\
	  $(CASES_DIR)/floorplan_chain_mixed.log,scan_chains: FAIL.*mixes)

# The same checks on the databases after the clock tree: the partition with
# one chain over the length limit, the top with two chains crossing domains.
check-chains-cts-cases-part: part-cts
	@mkdir -p $(BUILD)/$(PART)/cases
	@CASE_INPUT=$(PART_OUT)/4_cts.odb CASE_OUTPUT=$(BUILD)/$(PART)/cases/floorplan_chain_long.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_chain_long.tcl > $(BUILD)/$(PART)/cases/floorplan_chain_long_make.log 2>&1
	@$(call must_fail,floorplan_chain_long,\
	  $(call floorplan_check,$(PART),$(BUILD)/$(PART)/cases/floorplan_chain_long.odb,flow/$(PART)/config.mk,placed,$(BUILD)/$(PART)/cases/floorplan_chain_long.log),\
	  $(BUILD)/$(PART)/cases/floorplan_chain_long.log,scan_chains: FAIL.*holds [0-9]* flops)

check-chains-cts-cases-top: top-cts
	@mkdir -p $(CASES_DIR)
	@CASE_INPUT=$(TOP_OUT)/4_cts.odb CASE_OUTPUT=$(CASES_DIR)/chain_mixed_cts.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_chain_mixed.tcl > $(CASES_DIR)/chain_mixed_cts_make.log 2>&1
	@$(call must_fail,floorplan_chain_mixed on 4_cts,\
	  $(call floorplan_check,$(TOP),$(CASES_DIR)/chain_mixed_cts.odb,$(TOP_DIR)/config.mk,placed,$(CASES_DIR)/chain_mixed_cts.log),\
	  $(CASES_DIR)/chain_mixed_cts.log,scan_chains: FAIL.*mixes)

check-chains-cts-cases: check-chains-cts-cases-part check-chains-cts-cases-top
