# ======================================================================
# synth_canonicalize.tcl   Drops the lane parameter from the black boxes
# ======================================================================

# The partition is built from its RTL default, which no instance
# overrides, and OpenROAD reads no parameter on a black box instance.
setparam -unset LANE_FIFO_DEPTH t:frltx_lane
