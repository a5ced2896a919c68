# ======================================================================
# cts.tcl                  Clock trees, then setup and hold repair
# ======================================================================

source flow/common.tcl
source flow/constraints.tcl
source flow/reports.tcl

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

source flow/$level/clock_tree.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again. The
# parasitics come first, since the SDC picks the register nearest the
# mean as its ports' reference from the wires loaded when it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
report_clock_trees $report_dir/clock_trees_cts.txt

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

report_worst_slacks "after the tree"
report_cells_by_unit $report_dir/cells_cts.txt
check_clock_buffer_loads
write_db $stage_out
