# ============================================================================
# common.mk : make settings shared by both levels
# ============================================================================

REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(REPO)/build
NUM_CORES ?= 4
OPENROAD  ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS with '=', so the whole list is given on the
# command line. DFFHQx4 has no scan twin. SDFH stays free so that the resizer
# can size the scan flops after the swap.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The flow times func and shift in one mode, with scan_en and test_mode free,
# so that shift paths get hold repair as well.
FLOW_MODE := flow

orfs    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(REPO)/flow/$(1)/config.mk \
          WORK_HOME=$(BUILD)/$(1) \
          NUM_CORES=$(NUM_CORES) \
          ESCH_MODE=$(FLOW_MODE) \
          PART_VIEWS=$(PART_ABSTRACT) \
          'DONT_USE_CELLS=$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs, the flow settings and the stamp
# of the stage before it differs from the one stored at its last good run.
# $(call stage,LEVEL,STAGE,PREVIOUS,INPUTS,ORFS_TARGETS,RESULT)
stage   = set -e; \
          stamps=$(BUILD)/$(1)/stamps; \
          mkdir -p $$stamps; \
          hash=$$( { echo '$(DONT_USE) $(FLOW_MODE) $(FLOW_HOME)'; \
                     cat $(4) $(if $(3),$$stamps/$(3)) /dev/null; } | sha256sum | cut -c1-32); \
          if [ -f $(6) ] && [ "$$hash" = "$$(cat $$stamps/$(2) 2>/dev/null)" ]; then \
            echo "$(1) $(2): up to date"; \
          else \
            rm -f $$stamps/$(2); \
            echo "$(1) $(2): running"; \
            start=$$(date +%s); \
            for target in $(5); do $(call orfs,$(1)) $$target; done; \
            echo $$hash > $$stamps/$(2); \
            echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
          fi
