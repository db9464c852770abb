# ============================================================================
# measure.mk : clock tree, level summary and drop of both levels
# ============================================================================

MEASURE_DIR      ?= $(BUILD)/measure
MEASURE_CASES    := $(MEASURE_DIR)/cases
MEASURE_PART_OUT := $(call results,esch_part)
MEASURE_TOP_OUT  := $(call results,esch_top)

# The top reads the partition views that it was built on.
MEASURE_VIEWS     = $(if $(PART_ABSTRACT),$(PART_ABSTRACT),$(BUILD)/esch_part/abstract)

# The clock tree is measured on placement wires unless parasitics are given
# (6_final.odb with 6_final.spef, for example).
CLOCK_PART_ODB   ?= $(MEASURE_PART_OUT)/4_cts.odb
CLOCK_TOP_ODB    ?= $(MEASURE_TOP_OUT)/4_cts.odb
CLOCK_PART_SPEF  ?=
CLOCK_TOP_SPEF   ?=
SUMMARY_PART_ODB ?= $(MEASURE_PART_OUT)/6_final.odb
SUMMARY_TOP_ODB  ?= $(MEASURE_TOP_OUT)/6_final.odb
IR_PART_REPORT   ?= $(BUILD)/signoff/esch_part/report.json
IR_TOP_REPORT    ?= $(BUILD)/signoff/esch_top/report.json

.PHONY: measure measure-clock measure-clock-part measure-clock-top measure-summary \
        measure-summary-part measure-summary-top measure-ir measure-cases measure-clock-power \
        measure-bus-hold

measure: measure-clock measure-summary measure-ir measure-clock-power measure-bus-hold

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

MEASURE_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_SRAMS    := $(MEASURE_LIB_DIR)/fakeregfile_64x64.lib $(MEASURE_LIB_DIR)/fakeram_256x128.lib
measure_corner    = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
measure_libs      = $(filter-out %FAKE.lib %_250407.lib.gz,$(sort $(foreach vt,R L SL,\
                      $(wildcard $(MEASURE_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_$(call measure_corner,$(1))_nldm_*)))) \
                    $(MEASURE_SRAMS)

# ----------------------------------------------------------------------------
# Clock arrival and skew after the tree, each corner in its own session
# ----------------------------------------------------------------------------

# $(call measure_clock,LEVEL,ODB,CORNER,EXTRA_LIBS,PART_FIGURES,LOG,SPEF)
measure_clock = MEASURE_LEVEL=$(1) MEASURE_ODB=$(strip $(2)) MEASURE_CORNER=$(3) MEASURE_SPEF=$(strip $(7)) \
                MEASURE_SDC=$(REPO)/constraints/$(1).sdc MEASURE_LIBS='$(call measure_libs,$(3)) $(4)' \
                MEASURE_FIGURES=$(basename $(6)).txt MEASURE_PART_FIGURES=$(strip $(5)) \
                MEASURE_PART_LIB=$(strip $(4)) FLOW_HOME=$(FLOW_HOME) \
                $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/measure_clock_tree.tcl > $(6) 2>&1; \
                status=$$?; grep '^clock_tree:' $(6); exit $$status

measure-clock-part:
	@mkdir -p $(MEASURE_DIR)/esch_part; status=0; \
	$(foreach corner,slow fast,( $(call measure_clock,esch_part,$(CLOCK_PART_ODB),$(corner),,,\
	  $(MEASURE_DIR)/esch_part/clock_tree_$(corner).log,$(CLOCK_PART_SPEF)) ) || status=1;) \
	exit $$status

# The partition's own insertion delay comes from its measurement above.
measure-clock-top: measure-clock-part
	@mkdir -p $(MEASURE_DIR)/esch_top; status=0; \
	$(foreach corner,slow fast,( $(call measure_clock,esch_top,$(CLOCK_TOP_ODB),$(corner),\
	  $(MEASURE_VIEWS)/esch_part_$(corner).lib,$(MEASURE_DIR)/esch_part/clock_tree_$(corner).txt,\
	  $(MEASURE_DIR)/esch_top/clock_tree_$(corner).log,$(CLOCK_TOP_SPEF)) ) || status=1;) \
	exit $$status

measure-clock: measure-clock-top

# ----------------------------------------------------------------------------
# Level summary on the final databases
# ----------------------------------------------------------------------------

# $(call measure_summary,LEVEL,ODB,PART_FIGURES,LOG)
measure_summary = SUMMARY_LEVEL=$(1) SUMMARY_ODB=$(strip $(2)) SUMMARY_PART_FIGURES=$(strip $(3)) \
                  SUMMARY_SPINE=$(call top_setting,SPINE_WIDTH) \
                  SUMMARY_FIGURES=$(basename $(4)).txt \
                  $(OPENROAD) -no_init -exit scripts/measure_summary.tcl > $(4) 2>&1; \
                  status=$$?; grep '^summary:' $(4); exit $$status

# Utilization, outline, pin sides and the channel come from the floorplan
# check, run here on the same database.
measure-summary-part:
	@mkdir -p $(MEASURE_DIR)/esch_part; status=0; \
	( $(call floorplan_check,esch_part,$(SUMMARY_PART_ODB),flow/esch_part/config.mk,placed,\
	  $(MEASURE_DIR)/esch_part/check_floorplan.log) ) || status=1; \
	( $(call measure_summary,esch_part,$(SUMMARY_PART_ODB),,$(MEASURE_DIR)/esch_part/summary.log) ) || status=1; \
	exit $$status

measure-summary-top: measure-summary-part
	@mkdir -p $(MEASURE_DIR)/esch_top; status=0; \
	( $(call floorplan_check,esch_top,$(SUMMARY_TOP_ODB),flow/esch_top/config.mk,placed,\
	  $(MEASURE_DIR)/esch_top/check_floorplan.log) ) || status=1; \
	( $(call measure_summary,esch_top,$(SUMMARY_TOP_ODB),$(MEASURE_DIR)/esch_part/summary.txt,\
	  $(MEASURE_DIR)/esch_top/summary.log) ) || status=1; \
	exit $$status

measure-summary: measure-summary-top

# ----------------------------------------------------------------------------
# Static drop of both levels against the whole limit
# ----------------------------------------------------------------------------

measure-ir:
	@$(PYTHON_EXE) scripts/measure_ir.py $(IR_PART_REPORT) $(IR_TOP_REPORT)

# ----------------------------------------------------------------------------
# Clock network power at TT on the final databases
# ----------------------------------------------------------------------------

POWER_PART_SPEF ?= $(MEASURE_PART_OUT)/6_final.spef
POWER_TOP_SPEF  ?= $(MEASURE_TOP_OUT)/6_final.spef

# $(call clock_power,LEVEL,ODB,SPEF,EXTRA_LIBS,LOG)
clock_power = POWER_LEVEL=$(1) POWER_ODB=$(strip $(2)) POWER_SPEF=$(strip $(3)) \
              POWER_SDC=$(REPO)/constraints/$(1).sdc POWER_LIBS='$(call measure_libs,typical) $(4)' \
              $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/clock_power.tcl > $(5) 2>&1; \
              status=$$?; grep '^clock_power:' $(5); exit $$status

measure-clock-power:
	@mkdir -p $(MEASURE_DIR); status=0; \
	( $(call clock_power,esch_part,$(SUMMARY_PART_ODB),$(POWER_PART_SPEF),,$(MEASURE_DIR)/clock_power_part.log) ) || status=1; \
	( $(call clock_power,esch_top,$(SUMMARY_TOP_ODB),$(POWER_TOP_SPEF),$(MEASURE_VIEWS)/esch_part_typical.lib,$(MEASURE_DIR)/clock_power_top.log) ) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold need of the packet bus inputs at FF, on sign-off's extraction
# ----------------------------------------------------------------------------

BUS_HOLD_SPEF ?= $(BUILD)/signoff/esch_top/parasitics/FF.spef

# $(call bus_hold,ODB,LOG)
bus_hold = BUS_ODB=$(strip $(1)) BUS_SPEF=$(BUS_HOLD_SPEF) BUS_SDC=$(REPO)/constraints/esch_top.sdc \
           BUS_LIBS='$(call measure_libs,fast) $(MEASURE_VIEWS)/esch_part_fast.lib' \
           $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/measure_bus_hold.tcl > $(2) 2>&1; \
           status=$$?; grep '^bus_hold:' $(2); exit $$status

measure-bus-hold:
	@mkdir -p $(MEASURE_DIR); $(call bus_hold,$(SUMMARY_TOP_ODB),$(MEASURE_DIR)/bus_hold.log)

# ----------------------------------------------------------------------------
# Bad inputs: each measurement must fail on them
# ----------------------------------------------------------------------------

# $(call measure_case,SCRIPT,INPUT,OUTPUT)
measure_case = mkdir -p $(MEASURE_CASES); \
               CASE_INPUT=$(2) CASE_OUTPUT=$(3) $(OPENROAD) -no_init -exit tests/cases/$(1) \
                 > $(3:.odb=_make.log) 2>&1 || { echo "$(1): the bad input was not written"; exit 1; }

# The clock trees are traced from the ports by the summary, the ECO check
# and the views, on the partition's final database and the flow's own
# parasitics of it. A renamed tree must give the lines and exit status of
# the original.
TRACE_SPEF ?= $(MEASURE_PART_OUT)/6_final.spef

# $(call trace_eco,ODB,LOG[,SETTINGS])
trace_eco = mkdir -p $(MEASURE_CASES)/parasitics; ln -sf $(TRACE_SPEF) $(MEASURE_CASES)/parasitics/SS.spef; \
            $(call orfs,$(PART)) run RUN_SCRIPT=$(REPO)/flow/scripts/eco.tcl \
              RUN_LOG_NAME_STEM=case_$(notdir $(basename $(2))) CORNERS=slow ECO_MODE=func ECO_REPAIR=0 \
              ECO_INPUT=$(1) ECO_SPEF=$(MEASURE_CASES)/parasitics ECO_SDC=$(REPO)/constraints/$(PART).sdc $(3) \
              > $(2) 2>&1

# $(call trace_views,STAGE,ODB,LOG)
trace_views = $(call orfs,$(PART)) run RUN_SCRIPT=$(REPO)/flow/scripts/write_abstract.tcl \
                RUN_LOG_NAME_STEM=case_$(notdir $(basename $(3))) CORNERS=slow ABSTRACT_STAGE=$(1) \
                ABSTRACT_DATABASE=$(2) ABSTRACT_SPEF=$(TRACE_SPEF) ABSTRACT_DIR=$(basename $(3)) \
                > $(3) 2>&1

# $(call must_match,NAME,PATTERN,ORIGINAL_COMMAND,ORIGINAL_LOG,CASE_COMMAND,CASE_LOG)
must_match = ( $(3) ) > /dev/null; original=$$?; ( $(5) ) > /dev/null; renamed=$$?; \
             grep '$(2)' $(4) > $(4:.log=.lines); grep '$(2)' $(6) > $(6:.log=.lines); \
             if [ $$original -eq $$renamed ] && [ -s $(4:.log=.lines) ] && cmp -s $(4:.log=.lines) $(6:.log=.lines); then \
               echo "$(1): as on the original"; cat $(6:.log=.lines); \
             else \
               echo "$(1): differs from the original (exit $$original and $$renamed), see $(6)"; \
               diff $(4:.log=.lines) $(6:.log=.lines); exit 1; \
             fi

measure-cases:
	@$(call measure_case,clock_tree_flat.tcl,$(CLOCK_PART_ODB),$(MEASURE_CASES)/clock_tree_flat.odb)
	@$(call must_fail,clock_tree_flat,\
	  $(call measure_clock,esch_part,$(MEASURE_CASES)/clock_tree_flat.odb,slow,,,$(MEASURE_CASES)/clock_tree_flat.log),\
	  $(MEASURE_CASES)/clock_tree_flat.log,FAIL .no clock tree:)
	@$(call must_fail,clock_tree_no_partition,\
	  $(call measure_clock,esch_top,$(CLOCK_TOP_ODB),slow,$(MEASURE_VIEWS)/esch_part_slow.lib,\
	    $(MEASURE_CASES)/no_partition_figures.txt,$(MEASURE_CASES)/clock_tree_no_partition.log),\
	  $(MEASURE_CASES)/clock_tree_no_partition.log,FAIL .no partition figures for)
	@$(call measure_case,summary_slvt.tcl,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/summary_slvt.odb)
	@$(call must_fail,summary_slvt,\
	  $(call measure_summary,esch_part,$(MEASURE_CASES)/summary_slvt.odb,,$(MEASURE_CASES)/summary_slvt.log),\
	  $(MEASURE_CASES)/summary_slvt.log,slvt_share: FAIL)
	@$(call must_fail,summary_part_small,\
	  $(call measure_summary,esch_top,$(SUMMARY_TOP_ODB),tests/cases/summary_part_small.txt,$(MEASURE_CASES)/summary_part_small.log),\
	  $(MEASURE_CASES)/summary_part_small.log,all_levels_cells: FAIL)
	@$(call measure_case,summary_spine_wide.tcl,$(SUMMARY_TOP_ODB),$(MEASURE_CASES)/summary_spine_wide.odb)
	@$(call must_fail,summary_spine_wide,\
	  $(call measure_summary,esch_top,$(MEASURE_CASES)/summary_spine_wide.odb,tests/cases/summary_part_small.txt,\
	    $(MEASURE_CASES)/summary_spine_wide.log),\
	  $(MEASURE_CASES)/summary_spine_wide.log,spine: FAIL)
	@$(call measure_case,clock_tree_removed.tcl,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/clock_tree_removed.odb)
	@$(call must_fail,summary_tree_removed,\
	  $(call measure_summary,esch_part,$(MEASURE_CASES)/clock_tree_removed.odb,,$(MEASURE_CASES)/summary_tree_removed.log),\
	  $(MEASURE_CASES)/summary_tree_removed.log,clock_tree: FAIL .no clock tree from clk_core)
	@$(call must_fail,eco_tree_removed,\
	  $(call trace_eco,$(MEASURE_CASES)/clock_tree_removed.odb,$(MEASURE_CASES)/eco_tree_removed.log),\
	  $(MEASURE_CASES)/eco_tree_removed.log,eco: no clock tree from clk_core)
	@$(call must_fail,views_tree_removed,\
	  $(call trace_views,eco,$(MEASURE_CASES)/clock_tree_removed.odb,$(MEASURE_CASES)/views_tree_removed.log),\
	  $(MEASURE_CASES)/views_tree_removed.log,write_abstract: no clock tree from clk_core)
	@$(call must_fail,clock_power_tree_removed,\
	  $(call clock_power,esch_part,$(MEASURE_CASES)/clock_tree_removed.odb,$(POWER_PART_SPEF),,$(MEASURE_CASES)/clock_power_tree_removed.log),\
	  $(MEASURE_CASES)/clock_power_tree_removed.log,FAIL .no clock tree from clk_core)
	@$(call must_fail,views_tree_unexpected,\
	  $(call trace_views,place,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/views_tree_unexpected.log),\
	  $(MEASURE_CASES)/views_tree_unexpected.log,write_abstract: the place database has a clock tree from clk_core)
	@$(call measure_case,clock_tree_renamed.tcl,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/clock_tree_renamed.odb)
	@$(call must_match,summary_tree_renamed,^summary:,\
	  $(call measure_summary,esch_part,$(SUMMARY_PART_ODB),,$(MEASURE_CASES)/summary_tree_original.log),\
	  $(MEASURE_CASES)/summary_tree_original.log,\
	  $(call measure_summary,esch_part,$(MEASURE_CASES)/clock_tree_renamed.odb,,$(MEASURE_CASES)/summary_tree_renamed.log),\
	  $(MEASURE_CASES)/summary_tree_renamed.log)
	@$(call must_match,eco_tree_renamed,^eco: .*\( tree \| on a branch \),\
	  $(call trace_eco,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/eco_tree_original.log),\
	  $(MEASURE_CASES)/eco_tree_original.log,\
	  $(call trace_eco,$(MEASURE_CASES)/clock_tree_renamed.odb,$(MEASURE_CASES)/eco_tree_renamed.log),\
	  $(MEASURE_CASES)/eco_tree_renamed.log)
	@$(call measure_case,floorplan_latch_renamed.tcl,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/floorplan_latch_renamed.odb)
	@$(call must_fail,floorplan_latch_renamed,\
	  $(call floorplan_check,esch_part,$(MEASURE_CASES)/floorplan_latch_renamed.odb,flow/esch_part/config.mk,placed,\
	    $(MEASURE_CASES)/floorplan_latch_renamed.log),\
	  $(MEASURE_CASES)/floorplan_latch_renamed.log,scan_flops: FAIL)
	@$(call must_fail,bus_hold_no_bus,\
	  $(call bus_hold,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/bus_hold_no_bus.log),\
	  $(MEASURE_CASES)/bus_hold_no_bus.log,bus_hold: FAIL .no bus_in port)
	@$(call must_fail,eco_hold_target,\
	  $(call trace_eco,$(SUMMARY_PART_ODB),$(MEASURE_CASES)/eco_hold_target.log,ECO_HOLD_TARGET=1000) \
	    && ! grep -q '^eco: SS func: fails' $(MEASURE_CASES)/eco_hold_target.log,\
	  $(MEASURE_CASES)/eco_hold_target.log,hold .* below the target of 1000 ps)
	@$(call must_fail,ir_levels_part_over,\
	  $(PYTHON_EXE) scripts/measure_ir.py tests/cases/ir_levels_part_over.json tests/cases/ir_levels_top.json \
	    > $(MEASURE_CASES)/ir_levels_part_over.log 2>&1,\
	  $(MEASURE_CASES)/ir_levels_part_over.log,sum: FAIL)
	@$(call must_fail,ir_levels_top_not_run,\
	  $(PYTHON_EXE) scripts/measure_ir.py tests/cases/ir_levels_part_over.json tests/cases/ir_levels_top_not_run.json \
	    > $(MEASURE_CASES)/ir_levels_top_not_run.log 2>&1,\
	  $(MEASURE_CASES)/ir_levels_top_not_run.log,no figure ir_drop_pct)
