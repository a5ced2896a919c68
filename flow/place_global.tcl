# ======================================================================
# place_global.tcl         Global placement, scan chains and repair
# ======================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/constraints.tcl

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ----------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------

# Lockup latches and port buffers start on the flop they follow. A
# second pass from the first one's places lets the chain links and the
# scan output buffers pull their cells together.
stitch_scan_chains $scan_in_ports $scan_out_ports $scan_domain_order \
  $scan_lockup_master $scan_buffer_master
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -skip_io

# ----------------------------------------------------------------------
# Ports, slews and loads
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

write_db $stage_out
