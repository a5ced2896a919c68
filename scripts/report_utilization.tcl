# ======================================================================
# report_utilization.tcl   Routed utilization and SLVT share of a level
# ======================================================================

set level      $::env(LEVEL)
set stage_in   $::env(STAGE_IN)
set report_dir $::env(REPORT_DIR)

read_db $stage_in
file mkdir $report_dir

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $report_dir/utilization.txt w]
set failures 0

proc result {ok text} {
  global report failures
  set line "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  puts $report $line
  puts $line
  if {!$ok} { incr failures }
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------

# Fill and decap count as free area. Taps are counted with the cells.
set logic_area 0.0
set tap_area   0.0
set macro_area 0.0
set lane_area  0.0
set counts     [dict create LVT 0 RVT 0 SLVT 0]
set logic_cells 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    if {$name eq "frltx_lane"} {
      set lane_area [expr {$lane_area + [area_of $master]}]
    } else {
      set macro_area [expr {$macro_area + [area_of $master]}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $master]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    error "cell $name of [$inst getName] has no threshold flavor in its name"
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor]
  incr logic_cells
  set logic_area [expr {$logic_area + [area_of $master]}]
}

if {$logic_cells == 0} {
  error "no logic cells in $stage_in"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

if {$level eq "frltx_lane"} {
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100 * ($logic_area + $tap_area) / $free}]
  result [expr {$utilization >= 62.0}] \
    [format "utilization %.1f%% of the core (cells and taps), starting target 62%%" $utilization]
} else {
  set die  [$block getDieArea]
  set free [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $lane_area}]
  set utilization [expr {100 * ($logic_area + $tap_area + $macro_area) / $free}]
  result [expr {$utilization >= 56.0}] \
    [format "utilization %.1f%% of the die outside the partitions (cells, taps and SRAMs), starting target 56%%" $utilization]
}

# ----------------------------------------------------------------------
# Threshold flavors
# ----------------------------------------------------------------------

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $logic_cells}]
puts $report [format "cells %d: LVT %d, RVT %d, SLVT %d" $logic_cells \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT]]
result [expr {$slvt_share <= 32.0}] [format "SLVT %.1f%% of the cells, target at most 32%%" $slvt_share]

close $report
if {$failures} {
  error "$failures utilization targets missed"
}
