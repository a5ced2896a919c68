# ======================================================================
# abstract.tcl             Lane LEF and timing view for the top level
# ======================================================================

source flow/common.tcl

set views [file dirname $stage_out]
file mkdir $views

# ----------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/frltx_lane.lef

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# With several corners loaded, the fast view would take the slow
# clock-to-output, so the Makefile runs this once per corner.
read_sdc constraints/frltx_lane/views.sdc
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $stage_out]] $stage_out
