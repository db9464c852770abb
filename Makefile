# ============================================================================
# Makefile : implementation flow of the partition and the top
# ============================================================================

include flow/common.mk

.NOTPARALLEL:
.PHONY: part-size-check pictures all place ci ci-run ci-bench ci-early xcheck ci-flow clean-part clean-top \
        part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-final part-eco \
        part-abstract part-check bench-own bench-sizes mutant-survivors \
        top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-eco \
        top-abstract handoff signoff

all: place

place: part-place top-place

# ============================================================================
# Partition
# ============================================================================

PART        := esch_part
PART_OUT    := $(call results,$(PART))
PART_SYNTH  := flow/common.mk flow/$(PART)/synth.mk constraints/$(PART).sdc
PART_CONFIG := flow/$(PART)/config.mk
PART_RTL    := rtl/esch_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv))

part-synth:
	@$(call stage,$(PART),synth,,$(PART_SYNTH) $(PART_RTL),\
	  do-yosys-canonicalize do-yosys do-1_synth,$(PART_OUT)/1_synth.odb)
	@cp -p $(PART_OUT)/1_2_yosys.v $(PART_OUT)/1_synth.v

part-floorplan: part-synth
	@$(call stage,$(PART),floorplan,synth,$(PART_CONFIG) \
	  flow/$(PART)/floorplan.tcl flow/$(PART)/pins.tcl flow/$(PART)/pdn.tcl \
	  flow/scripts/scan_swap.tcl,\
	  do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(PART_OUT)/2_floorplan.odb)

part-gpl: part-floorplan
	@$(call stage,$(PART),gpl,floorplan,$(PART_CONFIG) flow/scripts/scan_stitch.tcl \
	  flow/scripts/global_connect.tcl,\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(PART_OUT)/3_3_place_gp.odb)

part-place: part-gpl
	@$(call stage,$(PART),place,gpl,$(PART_CONFIG) flow/$(PART)/repair.tcl,\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(PART_OUT)/3_place.odb)

PART_CTS    := $(PART_CONFIG) flow/$(PART)/cts_pre.tcl flow/$(PART)/cts_post.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
               flow/scripts/scan_reorder.tcl flow/scripts/clock_build.tcl

part-cts: part-place
	@$(call stage,$(PART),cts,place,$(PART_CTS),\
	  do-4_1_cts do-4_cts,$(PART_OUT)/4_cts.odb)

part-grt: part-cts
	@$(call stage,$(PART),grt,cts,$(PART_CONFIG) flow/scripts/scan_lockup.tcl flow/scripts/scan_lockup_grt.tcl,\
	  do-5_1_grt,$(PART_OUT)/5_1_grt.odb)

part-route: part-grt
	@$(call stage,$(PART),route,grt,$(PART_CONFIG),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(PART_OUT)/5_route.odb)

part-final: part-route
	@$(call stage,$(PART),final,route,$(PART_CONFIG),\
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(PART_OUT)/6_final.gds)

# ECO on the routed database of a level. Sign-off's own parasitics of the
# layout are timed in func mode in one session for each corner. Where any
# of them fails, one session with the failing corners loaded, and the slow
# corner always, in the flow's mode (which also holds the shift paths),
# sizes and buffers, places the
# new cells and routes what it touched once; the final stage then runs
# again on it and the checks are repeated on new parasitics. A second round
# repairs what they still find in the same way, and what is left after it
# is left to sign-off. The stage always starts from the route stage's
# result.
# The repair keeps 10 ps of hold in hand: with several corners loaded, the
# SDC counts the port budgets from a register picked over all of them, not
# from the one that sign-off picks at each corner, and the repaired layout
# moves the mean clock arrival, so a check can take another register (on
# the first routed top a 5 ps margin left one event-port register 2.9 ps
# short at FF). A round with one corner loaded picks sign-off's register:
# in run r26 a three-corner round left the top's event input ev_data[27]
# at +0.8 ps at FF. The slow corner is loaded in every round so that the
# buffers that eco.tcl puts in front of endpoints after the resizer's
# repair can read setup at SS. It does not keep the resizer's own hold
# repair from spending setup, which that judges on its placement estimate
# (runs/r29): the partition's setup at SS fell from +43.0 to +27.6 ps with
# it loaded in run r30, and from +37.8 to +26.8 ps with FF alone in r27.
# Shift mode is not checked here: sign-off times it with clock-gate arcs
# that the kit's Liberty conditions on the scan enable, so a flow session
# would count its budgets from other registers.
# A check fails below the specification's hold margin of +5 ps
# (ECO_HOLD_TARGET), and the repair then works to 10 ps.
# $(call eco,LEVEL,FINAL_STAGE_ENV,SETTINGS)
ECO_CHECKS      := slow:func fast:func typical:func
ECO_HOLD_TARGET := 5
ECO_ROUNDS      := 2
# Setup margin of the repair session, for its setup repair and as the floor
# of its hold repair. The top's is 30 ps: its routed layout loses setup
# where the repair re-routes near a path, which the resizer's estimate
# does not see (run r30: +25.6 to +23.3 ps at SS, flat setup +24.8 ps
# against the specification's +25 ps). With 30 ps the repair swaps the
# threshold of one cell on that path first (runs/r32: +31.5 ps at SS, hold
# at FF +7.7 ps). The partition keeps 10 ps.
ECO_SETUP_MARGIN_esch_part := 10
ECO_SETUP_MARGIN_esch_top  := 30
ECO_FINAL  := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
eco_checks = for step in $(ECO_CHECKS); do \
	  corner=$${step%:*}; mode=$${step\#*:}; log=$$logs/check_$(2)_$${corner}_$$mode.log; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_check_$(2)_$${corner}_$$mode \
	    CORNERS=$$corner ECO_MODE=$$mode ECO_REPAIR=0 ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_INPUT=$$out/6_final.odb \
	    ECO_SPEF=$(BUILD)/signoff/eco_$(1)_$(2)/parasitics ECO_SDC=$(REPO)/constraints/$(1).sdc $(3) \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^eco: .*\( before: \|: clean\|: fails\)' $$log; \
	done
# the corners whose checks of $(1) failed, in the order of ECO_CHECKS
eco_failing = $$(for step in $(ECO_CHECKS); do corner=$${step%:*}; mode=$${step\#*:}; \
	  if grep -q '^eco: .*: fails' $$logs/check_$(1)_$${corner}_$$mode.log; then echo $$corner; fi; \
	done | uniq | tr '\n' ' ' | sed 's/ $$//')
eco_parasitics = log=$$logs/parasitics_$(2).log; \
	signoff run signoff/$(1).toml --only parasitics -j $(NUM_CORES) --out $(BUILD)/signoff/eco_$(1)_$(2) \
	  > $$log || { tail -5 $$log; exit 1; }
eco = set -e; $(2); out=$(call results,$(1)); stamps=$(BUILD)/$(1)/stamps; logs=$(BUILD)/$(1)/eco; \
	hash=$$( (cat $$stamps/final flow/scripts/eco.tcl flow/scripts/trace_clock_tree.tcl constraints/$(1).sdc; \
	  echo $(ECO_HOLD_TARGET) $(ECO_ROUNDS) $(ECO_CHECKS) $(ECO_SETUP_MARGIN_$(1))) | sha256sum | cut -c1-32); \
	if [ "$$hash" = "$$(cat $$stamps/eco 2>/dev/null)" ]; then echo "$(1) eco: up to date"; exit 0; fi; \
	rm -f $$stamps/eco; rm -rf $$logs; mkdir -p $$logs; echo "$(1) eco: running"; start=$$(date +%s); \
	if [ "$$(sha256sum < $$out/6_final.odb)" = "$$(cat $$stamps/eco_final 2>/dev/null)" ]; then \
	  cp $$out/5_3_fillcell.odb $$out/5_route.odb; \
	  for target in $(ECO_FINAL); do $(call orfs,$(1)) $$target > /dev/null; done; \
	fi; \
	rm -f $$stamps/eco_final; \
	$(call eco_parasitics,$(1),before); \
	$(call eco_checks,$(1),before,$(3)); \
	last=before; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  corners="$(call eco_failing,$${last})"; \
	  [ -n "$$corners" ] || break; \
	  case " $$corners " in *" slow "*) ;; *) corners="slow $$corners" ;; esac; \
	  echo "$(1) eco: round $$round repairs with $$corners loaded"; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_repair$$round \
	    CORNERS="$$corners" ECO_MODE=$(FLOW_MODE) ECO_REPAIR=1 ECO_INPUT=$$out/6_final.odb \
	    ECO_SPEF=$(BUILD)/signoff/eco_$(1)_$${last}/parasitics ECO_SDC=$(REPO)/constraints/$(1).sdc \
	    ECO_OUTPUT=$$out/5_4_eco.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=10 $(3) \
	    > $$logs/repair$$round.log 2>&1 || { tail -20 $$logs/repair$$round.log; exit 1; }; \
	  grep '^eco: .*\(cells added\|routing violations\|nothing to repair\|repaired\)' $$logs/repair$$round.log; \
	  grep -q '^eco: .*: repaired' $$logs/repair$$round.log || break; \
	  cp $$out/5_4_eco.odb $$out/5_route.odb; \
	  for target in $(ECO_FINAL); do $(call orfs,$(1)) $$target > /dev/null; done; \
	  sha256sum < $$out/6_final.odb > $$stamps/eco_final; \
	  last=after$$round; \
	  $(call eco_parasitics,$(1),$${last}); \
	  $(call eco_checks,$(1),$${last},$(3)); \
	done; \
	echo $$hash > $$stamps/eco; echo "$(1) eco: done in $$(( $$(date +%s) - start )) s"

part-eco: part-final
	@$(call eco,$(PART),true)

# Timing views and LEF of the partition, one session for each corner, the
# three side by side. The top is built on the views of the routed
# partition; continuous integration takes them from the placed one
# (PART_VIEW_STAGE=place) to stay short.
PART_VIEW_STAGE ?= final
ifeq ($(PART_VIEW_STAGE),place)
PART_ABSTRACT := $(BUILD)/$(PART)/abstract_place
PART_VIEW_ODB := $(PART_OUT)/3_place.odb
PART_VIEW_SPEF :=
else ifeq ($(PART_VIEW_STAGE),cts)
PART_ABSTRACT := $(BUILD)/$(PART)/abstract_cts
PART_VIEW_ODB := $(PART_OUT)/4_cts.odb
PART_VIEW_SPEF :=
else
PART_VIEW_STAGE := eco
PART_ABSTRACT := $(BUILD)/$(PART)/abstract
PART_VIEW_ODB := $(PART_OUT)/6_final.odb
PART_VIEW_SPEF := $(PART_OUT)/6_final.spef
endif

# $(call views,LEVEL,STAGE,ODB,SPEF,DIR,EXTRA_SETTINGS)
views = set -e; \
	hash=$$(cat $(BUILD)/$(1)/stamps/$(2) constraints/$(1).sdc \
	  flow/scripts/write_abstract.tcl flow/scripts/trace_clock_tree.tcl | sha256sum | cut -c1-32); \
	if [ -f $(5)/$(1).lef ] && [ "$$hash" = "$$(cat $(5)/stamp 2>/dev/null)" ]; then \
	  echo "$(1) views: up to date"; \
	else \
	  rm -f $(5)/stamp; mkdir -p $(5); \
	  for corner in slow fast typical; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(REPO)/flow/scripts/write_abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_$(2)_$$corner CORNERS=$$corner ABSTRACT_STAGE=$(2) \
	      ABSTRACT_DATABASE=$(3) ABSTRACT_SPEF=$(4) ABSTRACT_DIR=$(5) $(6) \
	      > $(5)/$$corner.log 2>&1 || touch $(5)/$$corner.failed & \
	  done; \
	  wait; \
	  if ls $(5)/*.failed > /dev/null 2>&1; then tail -20 $(5)/*.log; rm -f $(5)/*.failed; exit 1; fi; \
	  grep -h '^write_abstract:' $(5)/*.log; \
	  echo $$hash > $(5)/stamp; \
	fi; \
	ls $(5)

part-abstract: part-$(PART_VIEW_STAGE)
	@$(call views,$(PART),$(PART_VIEW_STAGE),$(PART_VIEW_ODB),$(PART_VIEW_SPEF),$(PART_ABSTRACT))

# flow checks held at global placement: OpenSTA only warns of a name that
# matches nothing, so its log is searched for such warnings as well
part-check: part-gpl
	@set -e; for mode in func shift flow; do \
	  log=$(BUILD)/$(PART)/logs/asap7/$(PART)/base/check_$$mode.log; \
	  $(call orfs,$(PART)) run RUN_SCRIPT=$(REPO)/scripts/flow_check.tcl \
	    RUN_LOG_NAME_STEM=check_$$mode ESCH_MODE=$$mode \
	    CHECK_DATABASE=$(PART_OUT)/3_3_place_gp.odb CHECK_SDC=$(REPO)/constraints/$(PART).sdc \
	    > /dev/null 2>&1 || { grep "FAIL\|Error" $$log; exit 1; }; \
	  if grep "WARNING STA.*not found" $$log; then echo "part-check: $$mode: a name matches nothing"; exit 1; fi; \
	  grep "^flow_check:" $$log; \
	done

clean-part:
	rm -rf $(BUILD)/$(PART)

# ============================================================================
# Top
# ============================================================================

TOP         := esch_top
TOP_OUT     := $(call results,$(TOP))
TOP_CONFIG  := flow/common.mk flow/$(TOP)/config.mk
TOP_RTL     := rtl/esch_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv))
TOP_CTS     := $(TOP_CONFIG) constraints/$(TOP).sdc flow/$(TOP)/cts_pre.tcl flow/scripts/cts_pre.tcl \
               flow/scripts/cts_post.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_build.tcl \
               flow/$(TOP)/cts_post.tcl flow/scripts/trace_clock_tree.tcl

# The top reads the partition as a cell of its Liberty view from synthesis on.
TOP_VIEWS   := $(PART_ABSTRACT)/$(PART).lef $(PART_ABSTRACT)/$(PART)_slow.lib \
               $(PART_ABSTRACT)/$(PART)_fast.lib $(PART_ABSTRACT)/$(PART)_typical.lib \
               $(PART_ABSTRACT)/$(PART)_slow.insertion

top-synth: part-abstract
	@$(call stage,$(TOP),synth,,$(TOP_CONFIG) constraints/$(TOP).sdc $(TOP_RTL) $(TOP_VIEWS),\
	  do-yosys-canonicalize do-yosys do-1_synth,$(TOP_OUT)/1_synth.odb)
	@cp -p $(TOP_OUT)/1_2_yosys.v $(TOP_OUT)/1_synth.v

top-floorplan: top-synth
	@$(call stage,$(TOP),floorplan,synth,$(TOP_CONFIG) flow/$(TOP)/floorplan.tcl \
	  flow/$(TOP)/pdn.tcl flow/$(TOP)/bumps.tcl flow/scripts/scan_swap.tcl,\
	  do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(TOP_OUT)/2_floorplan.odb)

top-gpl: top-floorplan
	@$(call stage,$(TOP),gpl,floorplan,$(TOP_CONFIG) flow/scripts/scan_stitch.tcl,\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TOP_OUT)/3_3_place_gp.odb)

top-place: top-gpl
	@$(call stage,$(TOP),place,gpl,$(TOP_CONFIG),\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(TOP_OUT)/3_place.odb)

top-cts: top-place
	@$(call stage,$(TOP),cts,place,$(TOP_CTS),\
	  do-4_1_cts do-4_cts,$(TOP_OUT)/4_cts.odb)

top-grt: top-cts
	@$(call stage,$(TOP),grt,cts,$(TOP_CONFIG),\
	  do-5_1_grt,$(TOP_OUT)/5_1_grt.odb)

top-route: top-grt
	@$(call stage,$(TOP),route,grt,$(TOP_CONFIG),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_OUT)/5_route.odb)

# The top's GDS takes in the routed partition's, the layout behind its views.
PART_GDS    := $(PART_OUT)/6_final.gds

top-final: top-route
	@export ADDITIONAL_GDS=$(PART_GDS); \
	$(call stage,$(TOP),final,route,$(TOP_CONFIG) $(PART_GDS),\
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_OUT)/6_final.gds)

top-eco: top-final
	@$(call eco,$(TOP),export ADDITIONAL_GDS=$(PART_GDS),$(TOP_TYPICAL))

# LEF and timing views of the routed top, for the chip above it
TOP_ABSTRACT := $(BUILD)/$(TOP)/abstract
# The top's flow loads only the slow and fast corners; its typical view
# takes the kit's typical Liberty and the partition's typical view.
TOP_TYPICAL := 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(PART_VIEWS)/$(PART)_typical.lib'

top-abstract: top-eco
	@$(call views,$(TOP),eco,$(TOP_OUT)/6_final.odb,$(TOP_OUT)/6_final.spef,$(TOP_ABSTRACT),$(TOP_TYPICAL))

clean-top:
	rm -rf $(BUILD)/$(TOP)

# grid, timing and floorplan checks of the top, and the floorplan check of
# the partition
include flow/$(TOP)/rules.mk

# scan shift simulation, own measurements of both levels
include flow/scan_shift.mk
include flow/measure.mk
include flow/flat_timing.mk

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, Liberty, SPEF, netlists and SDC of both levels in build/handoff
include flow/handoff.mk

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS and their hand-off views, then the sign-off command on
# each level and the project's own checks on the final databases. Every
# step runs; the target fails if any of them failed. The partition's run
# starts once its views are written and goes on beside the top's build,
# with PART_SIGNOFF_JOBS of the cores.
FINAL_CHECKS := scan-shift scan-shift-case measure measure-cases flat-timing \
                check-flat-timing-cases check-floorplan check-chains-cts \
                check-chains-cts-cases handoff-case
PART_SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv with the figures of the run
SIGNOFF_ARGS ?=
signoff:
	@$(MAKE) --no-print-directory part-abstract
	@status=0; mkdir -p $(BUILD)/signoff; part_log=$(BUILD)/signoff/$(PART).log; \
	signoff run signoff/$(PART).toml -j $(PART_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $$part_log 2>&1 & part_run=$$!; \
	$(MAKE) --no-print-directory handoff || build=failed; \
	wait $$part_run || status=1; \
	cat $$part_log; \
	[ -z "$$build" ] || { echo "signoff: the top's build or the hand-off failed"; exit 1; }; \
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	for target in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target SCAN_SHIFT_STAGE=6_final \
	    CLOCK_PART_ODB=$(PART_OUT)/6_final.odb CLOCK_PART_SPEF=$(PART_OUT)/6_final.spef \
	    CLOCK_TOP_ODB=$(TOP_OUT)/6_final.odb CLOCK_TOP_SPEF=$(TOP_OUT)/6_final.spef \
	    || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# the partition from synthesis through global placement, held to its checks
ci-flow: part-gpl part-check

# The top is synthesized on the views of the placed partition here.
ci:
	@$(MAKE) --no-print-directory ci-run PART_VIEW_STAGE=place

ci-run: ci-bench bench-own bench-sizes xcheck mutant-survivors ci-flow check-floorplan-part ci-early

# sign-off checks that need only the sources, at both levels (coverage
# from RTL freeze on)
SIGNOFF_ONLY := lock,design,bench,coverage,mutants
ci-bench:
	signoff run signoff/$(PART).toml --only $(SIGNOFF_ONLY) -j $(NUM_CORES) --out $(BUILD)/signoff/ci_$(PART)
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_ONLY) -j $(NUM_CORES) --out $(BUILD)/signoff/ci_$(TOP)

# clock-gate runs and the bench's bad inputs, outside the sign-off benches
bench-own:
	bash scripts/bench_own.sh

# partition bench and the top bench's runs outside the sign-off list, at 192
# and 320 consumers
BENCH_SIZES_TOP := held_class one_subtree pool_halves one_part_cpl reset_core_resp reset_core_short reset_apb_twice full_rate_sets tie_rotation reset_apb_first

bench-sizes:
	bash scripts/bench_sizes.sh $(BENCH_SIZES_TOP)

# four-state reset check in Icarus
xcheck:
	bash scripts/xcheck.sh

# survivors of the top's mutant check beside the original units
mutant-survivors:
	python3 scripts/mutant_survivors.py

# constraints and taps of the placed partition and the synthesized top
ci-early: part-gpl top-synth
	signoff run signoff/$(PART).toml --early $(PART_OUT)/3_3_place_gp.odb -j $(NUM_CORES)
	signoff run signoff/$(TOP).toml --early $(TOP_OUT)/1_synth.v -j $(NUM_CORES)

# ============================================================================
# Pictures of the placed levels for the documents
# ============================================================================

# $(call picture,ODB,PNG,WIDTH,HEIGHT)
picture = mkdir -p $(BUILD)/pictures; \
          LAYOUT_ODB=$(1) LAYOUT_BOXES=$(BUILD)/pictures/$(notdir $(2)).boxes \
          $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > /dev/null; \
          $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$(notdir $(2)).boxes $(2) $(3) $(4); \
          rm -f $(2).gds

pictures: part-place top-place
	@$(call picture,$(PART_OUT)/3_place.odb,runs/img/esch_part_place.png,400,600)
	@$(call picture,$(TOP_OUT)/3_place.odb,runs/img/esch_top_place.png,640,620)

# ============================================================================
# Partition floorplan at the largest accepted size
# ============================================================================

# Design review R9: five banks must fit two facing columns at 320 consumers.
SIZE_CHECK     := 320
SIZE_CHECK_DIR := $(BUILD)/$(PART)_$(SIZE_CHECK)

part-size-check:
	@mkdir -p $(SIZE_CHECK_DIR)/src
	@sed 's/\(CONSUMERS *= *\)[0-9]*/\1$(SIZE_CHECK)/' rtl/esch_pkg.sv > $(SIZE_CHECK_DIR)/src/esch_pkg.sv
	@grep -q 'CONSUMERS *= *$(SIZE_CHECK);' $(SIZE_CHECK_DIR)/src/esch_pkg.sv
	@for target in do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(REPO)/flow/$(PART)/size_check.mk WORK_HOME=$(SIZE_CHECK_DIR) \
	    NUM_CORES=$(NUM_CORES) ESCH_MODE=$(FLOW_MODE) 'DONT_USE_CELLS=$(DONT_USE)' $$target || exit 1; \
	done
	@CHECK_LEVEL=$(PART) CHECK_ODB=$(SIZE_CHECK_DIR)/results/asap7/$(PART)/base/2_2_floorplan_macro.odb \
	  CHECK_CONFIG=flow/$(PART)/size_check.mk CHECK_STAGE=floorplan \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(SIZE_CHECK_DIR)/check_floorplan.log 2>&1 || true
	@grep '^check_floorplan:' $(SIZE_CHECK_DIR)/check_floorplan.log
	@# rows, pins and layers are judged on the build size; this run judges the outline and banks
	@for item in utilization outline bank_columns; do \
	  grep -q "^check_floorplan: $$item: pass" $(SIZE_CHECK_DIR)/check_floorplan.log || \
	    { echo "part-size-check: $$item fails at $(SIZE_CHECK) consumers"; exit 1; }; \
	done
	@echo "part-size-check: $(SIZE_CHECK) consumers fit the outline with the banks in two facing columns"
