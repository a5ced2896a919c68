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
# clock-to-output, so the Makefile runs this once per corner. The view
# SDC has no driving cell on the clock ports, which would otherwise be
# counted into every arc.
read_sdc constraints/frltx_lane/views.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $stage_in].spef
write_timing_model -library_name [file rootname [file tail $stage_out]] $stage_out

# ----------------------------------------------------------------------
# Arcs by pin slew
# ----------------------------------------------------------------------

# The setup, hold and clock-to-output arcs are measured again over the
# clock and data slews, with the derates, and written over the model's
# (flow/slew_tables.tcl). The early view beside it takes each
# clock-to-output arc from the earliest path, for the top's hand-off
# models.
source flow/slew_tables.tcl
set spreads [slew_tables::early_spreads]
slew_tables::apply $stage_out
slew_tables::write_early $stage_out [file rootname $stage_out]_early.lib $spreads
