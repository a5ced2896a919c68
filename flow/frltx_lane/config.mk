# ======================================================================
# config.mk                Lane partition synthesis settings for ORFS
# ======================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = frltx_lane
export DESIGN_NICKNAME  = frltx_lane

# VERILOG_FILES comes from designs/frltx_lane.json through the project Makefile.
export SDC_FILE               = $(PROJECT_ROOT)/constraints/frltx_lane/func_12g.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
