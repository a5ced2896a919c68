# ======================================================================
# eco.tcl                  Hold repair on the routed database, one mode
# ======================================================================

source flow/common.tcl
source flow/reports.tcl

# Sign-off's view of the mode, with extracted parasitics. The flow's own
# stages time func_12g alone, so shift and the other modes reach here.
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slacks "before the $::env(MODE) repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# The flow's estimates read hold a few picoseconds better than the
# extracted layout, so the routed database is repaired to a margin.
set eco_hold_margin 5.0

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_buffer_percent
detailed_placement

# Nets of new or moved cells are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets removed for routing"
global_route -end_incremental
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $report_dir/eco_$::env(MODE)_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $stage_out
