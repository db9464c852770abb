# ============================================================================
# size_check.mk : partition floorplan at another consumer count
# ============================================================================

# The partition's settings with the package of another size and an outline
# sized from that size's synthesis at 48% and 1:1.5, so that the bank columns
# can be checked where the build size would change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SIZE_PKG              ?= $(WORK_HOME)/src/esch_pkg.sv
export VERILOG_FILES  := $(SIZE_PKG) $(filter-out %/esch_pkg.sv,$(VERILOG_FILES))

export DIE_AREA          =
export CORE_AREA         =
export CORE_UTILIZATION  = 48
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 1.08
