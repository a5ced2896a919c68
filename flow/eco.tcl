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
trim_stripes_at_markers $report_dir/route_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches from the wires, so the database
# is written before it, and written again only if the router runs below.
write_db $stage_out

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

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set masters_before [instance_masters]
set instances_before [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------
# Test ports and slew
# ----------------------------------------------------------------------

# The SDC holds scan_mode and scan_clk by case analysis in func_12g, so
# no repair stage buffered them: scan_mode crossed the die unbuffered to
# the five clock muxes and eight partitions with a slew of 2.66 ns at
# the slow corner, and scan_clk met its muxes with no port buffer (run
# route-11's sign-off). scan_clk gets a port buffer here, and scan_mode
# is freed for the design repair below.
foreach {port cell} $eco_port_buffers {
  set pin [[ord::get_db_block] findBTerm $port]
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 2.0}]
  insert_buffer -net $port -buffer_cell $cell -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  puts "Port buffer: $port through $cell"
}
# Slew and capacitance on extracted wires, with a margin for the
# typical and fast corners' limits and for the wires the router adds.
if {$eco_repair_design} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin \
    -max_utilization $repair_max_utilization
}

# Leaf clock drivers whose sinks' slew sign-off found over the limit
foreach {inst cell} $eco_clock_resizes {
  replace_cell [get_cells $inst] $cell
  puts "Clock driver resized: $inst to $cell"
}

# ----------------------------------------------------------------------
# Hold buffers to take out
# ----------------------------------------------------------------------

# A changed netlist is routed anew below, from fresh guides. In run
# route-16 this stage took out 16 hold buffers for -45.5 ps of setup,
# and the database routed anew came back with 339 hold misses
# (-193.4 ps) and 164 pins over the slew limit; routing only the touched
# nets stopped when the incremental global route was started on the
# routed database (GRT-0703). Until the stage routes incrementally it
# changes no cell.
set eco_setup_changes 0

set shift_slack [read_hold_buffer_slack $::env(SHIFT_SLACK)]
set removed {}
if {$eco_setup_changes} {
  set removed [choose_hold_buffers $shift_slack $setup_margin $hold_margin]
}

# ----------------------------------------------------------------------
# Netlist changes and routing
# ----------------------------------------------------------------------

remove_hold_buffers $removed

# What still misses setup is resized; no buffer goes in or out here.
if {$eco_setup_changes} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -max_utilization $repair_max_utilization
}

set changed 0
dict for {name master} [instance_masters] {
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
    incr changed
  }
}
set changed [expr {$changed + abs([llength [[ord::get_db_block] getInsts]] - $instances_before)}]
puts "Cells added, removed or resized: $changed"

# The router runs only when something changed. New nets have no guides,
# so the global router runs again over the whole database with the
# settings of the global-route stage, and the detailed router then
# routes it anew.
if {$changed} {
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
  global_connect
  # With the old wires kept, the router stopped on a pin that the
  # placement had not touched (DRT-1231, run route-11), so every signal
  # wire is taken out and the database is routed from new guides.
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Signal wires taken out: $destroyed"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  if {[info exists m6_adjustment]} {
    set_global_routing_layer_adjustment M6 $m6_adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion_eco.rpt
  detailed_route \
    -output_drc $report_dir/route_drc_eco.rpt \
    -droute_end_iter 64 \
    -verbose 1
  trim_stripes_at_markers $report_dir/route_drc_eco.rpt
  check_power_grid -net VDD
  check_power_grid -net VSS
  write_db $stage_out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
# The mode's SDC is read again, so that scan_mode is held as in
# func_12g: with it free, the report after run route-11's ECO gave
# -14.8 ps of setup and -15.2 ps of hold on paths that the mode does not
# have, where a session of its own read +46.8 ps and +2.5 ps.
read_sdc constraints/$level/func_12g.sdc
set_propagated_clock [all_clocks]
report_worst_slacks "after the ECO"
