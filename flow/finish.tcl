# ======================================================================
# finish.tcl               Fill, final database, netlist and parasitics
# ======================================================================

source flow/common.tcl
source flow/reports.tcl

set final [file rootname $stage_out]

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $filler_masters
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_clock_buffer_loads

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $physical_only_masters $final.v
report_cells_by_unit $report_dir/cells_final.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
