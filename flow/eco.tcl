# ======================================================================
# eco.tcl                  Setup ECO on the routed database, func_12g
# ======================================================================

# Hold repair at global route puts buffers on paths that start at input
# ports, and on some of them the extracted layout then misses setup in
# func_12g while hold keeps more slack than it needs at the fast corner.
# This stage first takes out the supply stripe pieces that the detailed
# router's last markers name (flow/trim_stripes.tcl). It then takes those
# hold buffers out while the hold slack through
# them, in func_12g and in scan_shift (eco_shift_slack.tcl), stays above
# the margin, resizes what still misses setup, and routes the database
# again.

source flow/common.tcl
source flow/reports.tcl
source flow/hold_trim.tcl
source flow/trim_stripes.tcl

# ----------------------------------------------------------------------
# Supply stripes at the router's last markers
# ----------------------------------------------------------------------

# Markers between signal nets are left to the router below, or to
# sign-off's deck when nothing else changes here.
set signal_markers [trim_stripes_at_markers $report_dir/route_drc.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# The parasitics come first: the SDC picks the register nearest the mean
# clock arrival as its ports' reference, and that choice follows the
# wires loaded when it is read, as in sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/$level/func_12g.sdc
set_propagated_clock [all_clocks]
report_worst_slacks "before the ECO"

set setup_margin 5.0
set hold_margin  5.0

# ----------------------------------------------------------------------
# Hold buffers to take out
# ----------------------------------------------------------------------

set shift_slack [read_hold_buffer_slack $::env(SHIFT_SLACK)]
set removed [choose_hold_buffers $shift_slack $setup_margin $hold_margin]

# ----------------------------------------------------------------------
# Netlist changes and routing
# ----------------------------------------------------------------------

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set masters_before [instance_masters]

remove_hold_buffers $removed

# What still misses setup is resized; no buffer goes in or out here.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_utilization $repair_max_utilization

set resized 0
dict for {name master} [instance_masters] {
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    incr resized
  }
}
puts "Cells resized: $resized"

# The detailed router routes the whole database again from its guides,
# so it runs only when something changed.
if {[llength $removed] || $resized} {
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $report_dir/route_drc_eco.rpt \
    -droute_end_iter 64 \
    -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_worst_slacks "after the ECO"
write_db $stage_out
