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

# At the top, the routed read data nets came out longer than their
# global routes, and an INVx1 driving one reached 400 ps of slew at SS
# against the library's 320 (run route-11f), so the repair keeps a margin.
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
} else {
  repair_design
}
repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_buffer_percent

global_route -start_incremental

# ----------------------------------------------------------------------
# Slow clock leaves
# ----------------------------------------------------------------------

# One leaf of the top's tree ran down the channel beside a partition,
# and its far registers saw 102 ps of clock slew at SS here and 65.7 ps
# at TT in sign-off (run route-11f). Such sinks move to a copy of their
# leaf buffer, placed among them and driven from the same net, so the
# leaf's delay is kept. The split follows -start_incremental, because
# the global router crashed on a net made before it (run route-14).
if {[info exists clock_leaf_slew_target]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach leaf [get_cells clkbuf_leaf_*] {
    set inst [$block findInst [get_full_name $leaf]]
    set leaf_net [[$inst findITerm Y] getNet]
    set slow {}
    set sinks 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] > $clock_leaf_slew_target} {
        lappend slow $iterm
      }
    }
    if {[llength $slow] == 0} continue

    # Where every sink is slow, a copy would leave the leaf buffer
    # without load (run route-14), so the buffer itself moves among them.
    if {[llength $slow] == $sinks} {
      set x 0
      set y 0
      foreach iterm $slow {
        lassign [$iterm getAvgXY] -> sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      $inst setLocation [expr {int($x / $sinks)}] [expr {int($y / $sinks)}]
      $inst setPlacementStatus PLACED
      puts "Clock leaf [$inst getName]: all $sinks sinks over $clock_leaf_slew_target ps, buffer moved among them"
      continue
    }

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set net  [odb::dbNet_create $block [$leaf_net getName]_split]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] -> sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength $slow]
    $copy setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    $copy setPlacementStatus PLACED
    puts "Clock leaf [$inst getName]: $count sinks over $clock_leaf_slew_target ps moved to [$copy getName]"
  }
}

# A repair buffer on a long net can land over a partition or SRAM, far
# from any free site, so the legalizer may look further than its default
# 500 sites and 100 rows (DPL-0036 at the top).
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
global_connect
check_clock_buffer_loads

estimate_parasitics -global_routing
report_worst_slacks "after repair"
report_clock_trees $report_dir/clock_trees_global_route.txt
write_db $stage_out
