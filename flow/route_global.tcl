# ======================================================================
# route_global.tcl         Global routing with timing repair
# ======================================================================

source flow/common.tcl
source flow/reports.tcl

# The global router takes its clock nets, and their layers, from the
# clocks, which are read alone here; the rest of the SDC follows the
# parasitics below.
read_sdc constraints/$level/clocks.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Any overflow that 30 rounds leave is written to the congestion report
# and left to the detailed router, rather than stopping the run.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Over an SRAM only M6 runs east-west. Where the global router filled it
# there, the detailed router left the shorts (runs route-8 and route-10),
# so the top derates M6 further. A region adjustment over each SRAM
# wrapped the capacity of edges that had none to 65,532 (GRT-0113, run
# route-11), so the derating covers the whole layer.
if {[info exists m6_adjustment]} {
  set_global_routing_layer_adjustment M6 $m6_adjustment
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# The constraints follow the parasitics: the SDC picks the register
# nearest the mean clock arrival as its ports' reference, and that choice
# follows the wires loaded when it is read, as in sign-off.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slacks "at global route"

repair_design
repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_buffer_percent

global_route -start_incremental
# A repair buffer on a long net can land over a partition or SRAM, far
# from any free site, so the legalizer may look further than its default
# 500 sites and 100 rows (DPL-0036 at the top).
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slacks "after repair"
report_clock_trees $report_dir/clock_trees_global_route.txt
write_db $stage_out
