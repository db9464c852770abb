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

# Each flat session also times the worst interface paths that a view
# session of its corner and mode lists: the top's netlist and parasitics
# with each partition as the cell of its Liberty view, as at sign-off.
FLAT_PART_VIEWS ?= $(PART_ABSTRACT)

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

# $(call view_session,CORNER,MODE,LOG,PATH_LIST,VIEW_DIR)
view_session = FLAT_SESSION=view FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) \
               FLAT_VIEW_PATHS=$(4) FLAT_PART_VIEWS=$(5) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
               FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLOW_HOME=$(FLOW_HOME) \
               $(STA) -no_init -exit $(REPO)/scripts/flat_timing.tcl > $(3) 2>&1

# $(call flat_session,CORNER,MODE,LOG,TOP_NETLIST,PART_NETLIST,TOP_SPEF,PART_SPEF,PATH_LIST)
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) \
               FLAT_TOP_NETLIST=$(4) FLAT_PART_NETLIST=$(5) \
               FLAT_TOP_SPEF=$(6) FLAT_PART_SPEF=$(7) FLAT_VIEW_PATHS=$(8) \
               FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
               FLAT_REFERENCES=$(FLAT_REFERENCES) FLOW_HOME=$(FLOW_HOME) \
               $(STA) -no_init -exit $(REPO)/scripts/flat_timing.tcl > $(3) 2>&1

# A session passes only on its own closing PASS line and a zero exit, so a
# crash or a cut log fails.
flat_verdict = status=$$?; last=$$(grep '^flat_timing:' $(1) | tail -1); \
               [ $$status -eq 0 ] && [ "$$last" = "flat_timing: PASS" ]

# Every corner and mode, at most FLAT_JOBS jobs at a time, each a view
# session and then the flat session that reads its path list. The Makefile
# is not parallel, so xargs runs them.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/*.result $(FLAT_DIR)/*.paths $(FLAT_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do echo $$corner $$mode; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c '\
	    $(call view_session,$$0,$$1,$(FLAT_DIR)/$$0_$$1_view.log,$(FLAT_DIR)/$$0_$$1.paths,$(FLAT_PART_VIEWS)); \
	    $(call flat_verdict,$(FLAT_DIR)/$$0_$$1_view.log) && echo PASS > $(FLAT_DIR)/$$0_$$1_view.result || echo FAIL > $(FLAT_DIR)/$$0_$$1_view.result; \
	    $(call flat_session,$$0,$$1,$(FLAT_DIR)/$$0_$$1.log,$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_DIR)/$$0_$$1.paths); \
	    $(call flat_verdict,$(FLAT_DIR)/$$0_$$1.log) && echo PASS > $(FLAT_DIR)/$$0_$$1.result || echo FAIL > $(FLAT_DIR)/$$0_$$1.result'
	@result=PASS; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for kind in _view ""; do \
	  session=$${corner}_$$mode$$kind; log=$(FLAT_DIR)/$$session.log; \
	  verdict=$$(cat $(FLAT_DIR)/$$session.result 2>/dev/null || echo FAIL); \
	  { echo "== $$session: $$verdict"; grep '^flat_timing:' $$log; echo; } >> $(FLAT_DIR)/summary.txt; \
	  echo "flat-timing: $$session $$verdict"; \
	  if [ "$$verdict" != PASS ]; then \
	    result=FAIL; grep '^flat_timing:.*FAIL' $$log; \
	    grep -q '^flat_timing: \(PASS\|FAIL\)' $$log || echo "flat-timing: $$session ended without a verdict, see $$log"; \
	  fi; \
	done; done; done; \
	echo "flat-timing: $$result" | tee -a $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: summary in $(FLAT_DIR)/summary.txt"; \
	[ $$result = PASS ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case runs one session, slow corner and func mode, and must fail on
# the item that it spoils. The first three give no path list, so their
# comparison fails as well.
FLAT_CASES_DIR = $(FLAT_DIR)/cases

# A copy of the slow view with the setup arc of one input lowered, well
# beyond the view's own pessimism on that pin, against which the flat
# session must find the paths into the pin optimistic
FLAT_CASE_PIN   := grp_open[4]
FLAT_CASE_LOWER := 60
FLAT_CASE_VIEWS  = $(FLAT_CASES_DIR)/view_optimistic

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
	@CASE_INPUT=$(FLAT_PART_VIEWS)/$(PART)_slow.lib CASE_OUTPUT=$(FLAT_CASE_VIEWS)/$(PART)_slow.lib \
	  CASE_PIN='$(FLAT_CASE_PIN)' CASE_LOWER=$(FLAT_CASE_LOWER) \
	  $(STA) -no_init -exit $(REPO)/tests/cases/flat_timing_view_optimistic.tcl > $(FLAT_CASES_DIR)/view_copy.log 2>&1 || \
	  { cat $(FLAT_CASES_DIR)/view_copy.log; exit 1; }
	@grep '^flat_timing_view_optimistic:' $(FLAT_CASES_DIR)/view_copy.log
	@$(call view_session,slow,func,$(FLAT_CASES_DIR)/view_optimistic_view.log,$(FLAT_CASES_DIR)/view_optimistic.paths,$(FLAT_CASE_VIEWS)) || \
	  echo "flat_timing_view_optimistic: the view session failed, see $(FLAT_CASES_DIR)/view_optimistic_view.log"
	@$(call must_fail,flat_timing_view_optimistic,\
	  $(call flat_session,slow,func,$(FLAT_CASES_DIR)/view_optimistic.log,$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_CASES_DIR)/view_optimistic.paths),\
	  $(FLAT_CASES_DIR)/view_optimistic.log,setup in  u_part./$(subst [,.,$(subst ],.,$(FLAT_CASE_PIN))) .*: FAIL)

# one session, slow corner and func mode, for the cases above; FLAT_ONE_PATHS
# may name the path list of a view session
FLAT_ONE_LOG   ?= $(FLAT_DIR)/one.log
FLAT_ONE_PATHS ?=
flat-timing-one:
	@$(call flat_session,slow,func,$(FLAT_ONE_LOG),$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_ONE_PATHS)); \
	$(call flat_verdict,$(FLAT_ONE_LOG))
