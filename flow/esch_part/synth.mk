# ============================================================================
# synth.mk : sources, libraries and synthesis of esch_part
# ============================================================================

export DESIGN_NAME      = esch_part
export DESIGN_NICKNAME  = esch_part
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

export VERILOG_FILES    = $(ESCH_ROOT)/rtl/esch_pkg.sv \
                          $(ESCH_ROOT)/rtl/lib/esch_clock_gate.sv \
                          $(ESCH_ROOT)/rtl/lib/esch_ram_1r1w.sv \
                          $(ESCH_ROOT)/rtl/lib/esch_sync.sv \
                          $(sort $(wildcard $(ESCH_ROOT)/rtl/part/*.sv))
export SDC_FILE         = $(ESCH_ROOT)/constraints/esch_part.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The kit's FA/HA map gives slow carry chains at this period.
export ADDER_MAP_FILE        =
