# ============================================================================
# flat_timing.mk : flat timing of the top with its partitions' netlists
# ============================================================================

.PHONY: flat-timing flat-timing-one check-flat-timing-cases

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Sign-off's own layout netlists and extracted parasitics by default. A % in
# a SPEF path stands for the kit's corner (SS, FF or TT). FLAT_SOURCE=flow
# takes the flow's final results instead, whose one SPEF then serves every
# corner.
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST  ?= $(call results,$(TOP))/6_final.v
FLAT_PART_NETLIST ?= $(call results,$(PART))/6_final.v
FLAT_TOP_SPEF     ?= $(call results,$(TOP))/6_final.spef
FLAT_PART_SPEF    ?= $(call results,$(PART))/6_final.spef
else
FLAT_TOP_NETLIST  ?= $(BUILD)/signoff/$(TOP)/layout/final.v
FLAT_PART_NETLIST ?= $(BUILD)/signoff/$(PART)/layout/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/signoff/$(TOP)/parasitics/%.spef
FLAT_PART_SPEF    ?= $(BUILD)/signoff/$(PART)/parasitics/%.spef
endif

# spef or none, propagated or ideal, top or all; anything but the first
# fails the run
FLAT_PARASITICS ?= spef
FLAT_CLOCKS     ?= propagated
FLAT_REFERENCES ?= top

FLAT_CORNERS := slow fast typical
FLAT_MODES   := func shift
FLAT_JOBS    ?= 4
FLAT_DIR      = $(BUILD)/flat_timing
STA          ?= sta

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call flat_session,CORNER,MODE,LOG,TOP_NETLIST,PART_NETLIST,TOP_SPEF,PART_SPEF)
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) \
               FLAT_TOP_NETLIST=$(4) FLAT_PART_NETLIST=$(5) \
               FLAT_TOP_SPEF=$(6) FLAT_PART_SPEF=$(7) \
               FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
               FLAT_REFERENCES=$(FLAT_REFERENCES) FLOW_HOME=$(FLOW_HOME) \
               $(STA) -no_init -exit $(REPO)/scripts/flat_timing.tcl > $(3) 2>&1

# A session passes only on its own closing PASS line and a zero exit, so a
# crash or a cut log fails.
flat_verdict = status=$$?; last=$$(grep '^flat_timing:' $(1) | tail -1); \
               [ $$status -eq 0 ] && [ "$$last" = "flat_timing: PASS" ]

# Every corner and mode, at most FLAT_JOBS sessions at a time. The Makefile
# is not parallel, so xargs runs them.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/*.result $(FLAT_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do echo $$corner $$mode; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c '\
	    $(call flat_session,$$0,$$1,$(FLAT_DIR)/$$0_$$1.log,$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF)); \
	    $(call flat_verdict,$(FLAT_DIR)/$$0_$$1.log) && echo PASS > $(FLAT_DIR)/$$0_$$1.result || echo FAIL > $(FLAT_DIR)/$$0_$$1.result'
	@result=PASS; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  session=$${corner}_$$mode; log=$(FLAT_DIR)/$$session.log; \
	  verdict=$$(cat $(FLAT_DIR)/$$session.result 2>/dev/null || echo FAIL); \
	  { echo "== $$session: $$verdict"; grep '^flat_timing:' $$log; echo; } >> $(FLAT_DIR)/summary.txt; \
	  echo "flat-timing: $$session $$verdict"; \
	  if [ "$$verdict" != PASS ]; then \
	    result=FAIL; grep '^flat_timing:.*FAIL' $$log; \
	    grep -q '^flat_timing: \(PASS\|FAIL\)' $$log || echo "flat-timing: $$session ended without a verdict, see $$log"; \
	  fi; \
	done; done; \
	echo "flat-timing: $$result" | tee -a $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: summary in $(FLAT_DIR)/summary.txt"; \
	[ $$result = PASS ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case runs one session, slow corner and func mode, and must fail on
# the item that it spoils.
FLAT_CASES_DIR = $(FLAT_DIR)/cases

check-flat-timing-cases:
	@mkdir -p $(FLAT_CASES_DIR)
	@$(call must_fail,flat_timing_part_missing,\
	  $(call flat_session,slow,func,$(FLAT_CASES_DIR)/part_missing.log,$(FLAT_TOP_NETLIST),$(REPO)/tests/cases/flat_timing_part_missing.v,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF)),\
	  $(FLAT_CASES_DIR)/part_missing.log,link: .*FAIL)
	@$(call must_fail,flat_timing_spef_swapped,\
	  $(call flat_session,slow,func,$(FLAT_CASES_DIR)/spef_swapped.log,$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_TOP_SPEF)),\
	  $(FLAT_CASES_DIR)/spef_swapped.log,parasitics: .*FAIL)
	@$(call must_fail,flat_timing_part_references,\
	  $(MAKE) --no-print-directory flat-timing-one FLAT_REFERENCES=all FLAT_ONE_LOG=$(FLAT_CASES_DIR)/part_references.log,\
	  $(FLAT_CASES_DIR)/part_references.log,budgets count from u_part.*FAIL)

# one session, slow corner and func mode, for the cases above
FLAT_ONE_LOG ?= $(FLAT_DIR)/one.log
flat-timing-one:
	@$(call flat_session,slow,func,$(FLAT_ONE_LOG),$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF)); \
	$(call flat_verdict,$(FLAT_ONE_LOG))
