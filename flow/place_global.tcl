# ======================================================================
# place_global.tcl         Global placement, scan chains and repair
# ======================================================================

source flow/common.tcl
source flow/scan.tcl

read_sdc $flow_sdc

# The flow times shift paths as well, so that they get hold repair.
unset_case_analysis [get_ports $scan_enable_port]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ----------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------

# Lockup latches and port buffers start on the flop they follow, and
# detailed placement moves them to a legal site.
stitch_scan_chains $scan_in_ports $scan_out_ports $scan_domain_order \
  $scan_lockup_master $scan_buffer_master

# ----------------------------------------------------------------------
# Ports, slews and loads
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

write_db $stage_out
