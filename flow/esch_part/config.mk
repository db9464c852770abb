# ============================================================================
# config.mk : flow settings of the partition esch_part
# ============================================================================

ESCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PART_DIR  := $(ESCH_ROOT)/flow/esch_part
export ESCH_SCRIPTS := $(ESCH_ROOT)/flow/scripts

include $(PART_DIR)/synth.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed so that the top can rely on it. The scan swap and
# placement repair grow the first synthesized netlist (4,103 um2 of cells and
# banks at 192 consumers) to 4,335 um2 with taps, so the core is sized for
# that at 48%. The die is 1:1.5 portrait (1,471 sites by 441 rows) with
# 1.08 um (four rows) all round.
export DIE_AREA              = 0 0 79.434 119.070
export CORE_AREA             = 1.080 1.080 78.354 117.990

export MACRO_PLACEMENT_TCL   = $(PART_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export IO_CONSTRAINTS        = $(PART_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PDN_TCL               = $(PART_DIR)/pdn.tcl

# No setup repair before placement: without wires it swaps Vt on guesses.
# The flow's remove_buffers runs instead, and repair follows placement.
export REMOVE_ABC_BUFFERS    = 1

# scan flops replace the plain flops before placement
export POST_FLOORPLAN_TCL    = $(ESCH_SCRIPTS)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PLACE_DENSITY         = 0.62

# four chains on scan_in[3:0] and scan_out[3:0], stitched by location
export SCAN_CHAINS           = clk_core {0 1 2 3}
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ESCH_SCRIPTS)/scan_stitch.tcl

# supply pins of the cells that each placement step adds
export POST_GLOBAL_PLACE_TCL = $(ESCH_SCRIPTS)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(ESCH_SCRIPTS)/global_connect.tcl

# setup repair once the design is buffered, ahead of legalization
export POST_RESIZE_TCL       = $(PART_DIR)/repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Memory clock pins come off the clock net before the tree and go onto leaf
# buffers of their own after it. Port budgets count from the built tree, so
# the SDC is read again after it and timing is repaired only then.
export PRE_CTS_TCL            = $(PART_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(PART_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ESCH_SDC               = $(SDC_FILE)

# The tree builder's dummy loads only pad its own balance, which the hook
# redoes after moving the gates.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Flat timing reads hold inside a block 4 to 6 ps worse than alone. The
# first routed partition lost 37 ps of setup from global to detailed routing
# on the reset's fanout (runs/r09), so repair keeps 40 ps in hand, and slew
# and capacitance 20% below their limits.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 40
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1

# After the global-route stage's repair, a shift path between flops on
# different clock leaves that carries more than two hold buffers in series
# gets a lockup latch in their place (flow/scripts/scan_lockup.tcl). Run r27's
# partition had three such paths with three buffers each (runs r24, r27).
export POST_GLOBAL_ROUTE_TCL  = $(ESCH_SCRIPTS)/scan_lockup_grt.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# Drop is analysed by sign-off from the block pins at virus power, not by the
# flow's final report.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
