# ======================================================================
# config.mk                Top-level synthesis settings for ORFS
# ======================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = frltx
export DESIGN_NICKNAME  = frltx

# VERILOG_FILES comes from designs/frltx.json through the project Makefile.
export SDC_FILE               = $(PROJECT_ROOT)/constraints/frltx/func_12g.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The lane partition is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES       = frltx_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/frltx/synth_canonicalize.tcl
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
# With SLVT offered as well, synthesis made 33% of the top's cells SLVT,
# over the specification's 32%, while setup had 100 ps to spare.
export ASAP7_USE_VT            = LVT RVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
