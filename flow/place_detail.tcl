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

# The top's port buffers for partition 0's scan pins stand under the
# pins, in the keep-out west of the SRAMs, and the nearest free row lies
# 34 um (126 rows) below them (run route-11); the default search ends at
# 100 rows. The range is given in um, as in the repair stages; it
# changes nothing where the default range finds a site.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out
