# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

.PHONY: handoff handoff-case

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_LEVELS := $(PART) $(TOP)
HANDOFF_MODES  := func shift

# kit corner, the flow's name for it
HANDOFF_CORNERS := SS:slow FF:fast TT:typical

# The level above connects to the partition's M6 straps and to the top's M9
# straps under the bumps.
HANDOFF_SUPPLY_esch_part := M6
HANDOFF_SUPPLY_esch_top  := M9

# The flow's settings of the top load no typical corner.
HANDOFF_SETTINGS_esch_part :=
HANDOFF_SETTINGS_esch_top  := $(TOP_TYPICAL)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each session logs to a work folder of its own, not to the level's build,
# which it only reads.
# $(call handoff_sdc,LEVEL,MODE,CORNER,FLOW_CORNER)
handoff_sdc = $(call orfs,$(1)) run WORK_HOME=$(HANDOFF_WORK)/$(1) \
              RUN_SCRIPT=$(REPO)/flow/scripts/write_handoff_sdc.tcl \
              RUN_LOG_NAME_STEM=sdc_$(2)_$(3) CORNERS=$(4) $(HANDOFF_SETTINGS_$(1)) \
              HANDOFF_DATABASE=$(call results,$(1))/6_final.odb \
              HANDOFF_SPEF=$(BUILD)/signoff/handoff_$(1)/parasitics/$(3).spef \
              HANDOFF_LIBERTY=$(BUILD)/signoff/handoff_$(1)/liberty \
              HANDOFF_MODE=$(2) HANDOFF_SOURCE_SDC=$(REPO)/constraints/$(1).sdc \
              HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc

# $(call handoff_copy,LEVEL,RESULTS,VIEWS)
handoff_copy = mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1); \
               cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds; \
               cp constraints/$(1).sdc $(HANDOFF)/$(1)/; \
               for corner in $(HANDOFF_CORNERS); do \
                 cp $(3)/$(1)_$${corner\#*:}.lib $(HANDOFF)/$(1)/$(1)_$${corner%:*}.lib; \
               done

# every mode and corner of one level in turn, stopping at the first failure
# $(call handoff_sdcs,LEVEL)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                 $(call handoff_sdc,$(1),$(mode),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))) \
                 > /dev/null 2>&1 &&)) true

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SPEF is sign-off's own extraction, the one that its timing, the flat
# timing and the flow's threshold swaps were judged on. It sets the kit's
# via resistances, which the flow's final extraction leaves at zero.
handoff: part-abstract top-abstract
	@set -e; rm -rf $(HANDOFF) $(HANDOFF_WORK); \
	$(call handoff_copy,$(PART),$(PART_OUT),$(PART_ABSTRACT)); \
	$(call handoff_copy,$(TOP),$(TOP_OUT),$(TOP_ABSTRACT))
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  echo "handoff: $$level parasitics"; \
	  signoff run signoff/$$level.toml --only parasitics -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/handoff_$$level > $(HANDOFF_WORK)/$$level/parasitics.log || \
	    { tail -5 $(HANDOFF_WORK)/$$level/parasitics.log; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/handoff_$$level/parasitics/$${corner%:*}.spef \
	      $(HANDOFF)/$$level/$${level}_$${corner%:*}.spef; \
	  done; \
	done
	@echo "handoff: $(PART) layout views"
	@HANDOFF_DATABASE=$(PART_OUT)/6_final.odb HANDOFF_DIR=$(HANDOFF)/$(PART) \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(PART)) \
	  $(OPENROAD) -no_init -exit flow/scripts/write_handoff_layout.tcl > $(HANDOFF_WORK)/$(PART)/layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$(PART)/layout.log; exit 1; }
	@echo "handoff: $(TOP) layout views"
	@HANDOFF_DATABASE=$(TOP_OUT)/6_final.odb HANDOFF_DIR=$(HANDOFF)/$(TOP) \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(TOP)) \
	  $(OPENROAD) -no_init -exit flow/scripts/write_handoff_layout.tcl > $(HANDOFF_WORK)/$(TOP)/layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$(TOP)/layout.log; exit 1; }
	@grep -h '^write_handoff_layout:' $(HANDOFF_WORK)/*/layout.log
	@echo "handoff: resolved constraints, both levels side by side"
	@{ $(call handoff_sdcs,$(PART)) || echo "handoff: $(PART) constraints failed"; } > $(HANDOFF_WORK)/$(PART)/sdc.status & \
	{ $(call handoff_sdcs,$(TOP)) || echo "handoff: $(TOP) constraints failed"; } > $(HANDOFF_WORK)/$(TOP)/sdc.status & \
	wait; \
	if grep -h failed $(HANDOFF_WORK)/*/sdc.status; then echo "handoff: see the logs in $(HANDOFF_WORK)"; exit 1; fi
	@grep -h '^write_handoff_sdc:' $(HANDOFF_WORK)/*/logs/asap7/*/base/sdc_*.log | sort -u
	@$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF)
	@cd $(HANDOFF) && ls -l MANIFEST SHA256SUMS */*

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# An empty LEF and every other view missing must fail the manifest.
handoff-case:
	@mkdir -p $(HANDOFF_WORK)
	@$(call must_fail,handoff_empty,\
	  $(PYTHON_EXE) scripts/handoff_manifest.py tests/cases/handoff_empty > $(HANDOFF_WORK)/handoff_empty.log 2>&1,\
	  $(HANDOFF_WORK)/handoff_empty.log,FAIL esch_part/esch_part.lef empty)
