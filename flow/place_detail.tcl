# ======================================================================
# place_detail.tcl         Detailed placement and its legality check
# ======================================================================

source flow/common.tcl
source flow/constraints.tcl

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_max_utilization

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out
