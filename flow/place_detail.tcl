# ======================================================================
# place_detail.tcl         Detailed placement and its legality check
# ======================================================================

source flow/common.tcl

read_sdc $flow_sdc
unset_case_analysis [get_ports $scan_enable_port]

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
