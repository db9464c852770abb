# ============================================================================
# config.mk : ORFS settings of the top level esch_top
# ============================================================================

export ESCH_TOP_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ESCH_ROOT            ?= $(abspath $(ESCH_TOP_DIR)/../..)
export ESCH_SCRIPTS   := $(ESCH_ROOT)/flow/scripts

export DESIGN_NAME     = esch_top
export DESIGN_NICKNAME = esch_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

PART_VIEWS      ?= $(ESCH_ROOT)/build/esch_part/abstract
export PART_LEF        = $(PART_VIEWS)/esch_part.lef
export PART_SLOW_LIB   = $(PART_VIEWS)/esch_part_slow.lib

# mean clock arrival of the partition's registers from its pin at SS (ps),
# written with its views; the top's tree is balanced to it
export ESCH_PART_INSERTION := $(shell cat $(PART_VIEWS)/esch_part_slow.insertion 2>/dev/null)
export PART_FAST_LIB   = $(PART_VIEWS)/esch_part_fast.lib

SRAM_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# esch_part enters as the cell of its Liberty view. Read from its sources as
# well, slang hands the partition's inner parameters to the black box and
# the link fails.
ESCH_TOP_RTL    ?= $(ESCH_ROOT)/rtl/esch_pkg.sv \
                   $(sort $(wildcard $(ESCH_ROOT)/rtl/lib/*.sv)) \
                   $(sort $(wildcard $(ESCH_ROOT)/rtl/top/*.sv))
export VERILOG_FILES   = $(ESCH_TOP_RTL)
export SDC_FILE        = $(ESCH_ROOT)/constraints/esch_top.sdc

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = esch_part
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The kit's FA/HA map gives slow carry chains at these periods.
export ADDER_MAP_FILE         =

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PART_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PART_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from the partition outline: two columns around the spine and two rows
# around the channel. Every length is in um. The spine carries the bus, the
# north partitions' configuration wires and the pick's wiring north and
# south past the FIFO macros, which block M1 to M4; at 60 um global routing
# overflowed there (runs/r12), so it is 96 um wide.
export SPINE_WIDTH     = 96
export CHANNEL_HEIGHT  = 11.34
export EDGE_MARGIN     = 0.54
PART_SIZE       := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_LEF) 2>/dev/null)
PART_WIDTH      := $(word 1,$(PART_SIZE))
PART_HEIGHT     := $(word 2,$(PART_SIZE))
DIE_WIDTH       := $(shell awk 'BEGIN {printf "%.3f", int((2 * $(PART_WIDTH) + $(SPINE_WIDTH) + 2 * $(EDGE_MARGIN)) / 0.432 + 0.999) * 0.432}')
DIE_HEIGHT      := $(shell awk 'BEGIN {printf "%.3f", int((2 * $(PART_HEIGHT) + $(CHANNEL_HEIGHT) + 2 * $(EDGE_MARGIN)) / 0.27 + 0.999) * 0.27}')
CORE_RIGHT      := $(shell awk 'BEGIN {printf "%.3f", $(DIE_WIDTH) - $(EDGE_MARGIN)}')
CORE_TOP        := $(shell awk 'BEGIN {printf "%.3f", $(DIE_HEIGHT) - $(EDGE_MARGIN)}')
export DIE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA       = $(EDGE_MARGIN) $(EDGE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)

# partitions, SRAMs and pins by script; rows cut around every block
export FOOTPRINT_TCL      = $(ESCH_TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1.62
export MACRO_ROWS_HALO_Y  = 1.08

# scan flops replace the plain flops before placement
export POST_FLOORPLAN_TCL = $(ESCH_SCRIPTS)/scan_swap.tcl

# grid up to the bumps
export PDN_TCL            = $(ESCH_TOP_DIR)/pdn.tcl
export BUMP_PITCH         = 50
export BUMP_PAD           = 16
export TOP_STRAP_WIDTH    = 1.6

# M7 straps over the whole die, VDD centre then VSS 1.344 um east of it; the
# floorplan puts each pool macro under one such pair
export TOP_M7_PITCH       = 10.8
export TOP_M7_OFFSET      = 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PLACE_DENSITY         = 0.55
export TNS_END_PERCENT       = 100

# A 186 um wire along the spine, driven by a BUFx3, reached 0.42 ns of slew
# at SS once routed, against Liberty's 0.32 ns, where the global route had
# read it below the limit. Repair keeps a fifth of the slew and load limits
# in hand.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Top chains by domain on scan_in and scan_out [23:16]. Every pin is placed
# in the floorplan, so the flow skips the placement without pins, and the
# chains are stitched after the global placement instead.
export SCAN_CHAINS           = clk_core {16 17 18 19 20} clk_fabric {21 22} clk_apb {23}
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(ESCH_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# port budgets count from the built tree, so the SDC is read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ESCH_TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(ESCH_TOP_DIR)/cts_post.tcl

# The partitions and the clock gates are the sinks of each clock's macro
# tree. By default the tree builder groups them by fours within 238 um, so
# that one leaf fed two partitions 130 um apart; groups of up to four within
# 40 um keep each partition on a branch of its own. (A group size of one
# stops the tree builder with a crash in this version.) The tree builder's
# dummy loads (249 inverters beside the leaf buffers) are left out. They drew
# current at the worst drop spots of the first routed top, and without them
# clk_core's registers spread over 68 ps on the global route, against 97.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
                                -dont_use_dummy_load
export ESCH_SDC               = $(SDC_FILE)

# An input's hold check counts from its reference register's early arrival
# and gets no credit for the tree that both share, so each bus bit already
# needs about 38 ps from its port to its register at FF. The routed top is
# repaired again on the sign-off parasitics (eco), so the flow keeps 8 ps in
# hand, not 15: the first routed top took 5,649 hold buffers at 15.
export HOLD_SLACK_MARGIN      = 8

# Setup is repaired to 25 ps, the margin flat timing must keep at SS. With
# none, the worst interface path of run r21 kept +2.3 ps with a NAND2x1
# driving 16.5 fF (216 ps of slew) towards a partition's group-flag pin.
export SETUP_SLACK_MARGIN     = 25

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The top has no supply pins: its drop is analysed from the bump feed points
# (make top-ir-estimate, and sign-off's power sources), not by the flow's
# final report, which needs pins.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
