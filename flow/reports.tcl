# ======================================================================
# reports.tcl              Cell counts by unit and timing by clock
# ======================================================================

# Cells of each first-level instance; the level's own cells go under its
# name. Taps and fill are not counted.
proc report_cells_by_unit {file_name} {
  set block [ord::get_db_block]
  set counts [dict create]
  set areas  [dict create]
  set dbu    [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "([$block getName] own)"}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $unit
    if {[dict exists $areas $unit]} {
      set area [expr {$area + [dict get $areas $unit]}]
    }
    dict set areas $unit $area
  }
  set report [open $file_name w]
  puts $report [format "%-40s %8s %10s" unit cells area_um2]
  set total 0
  set total_area 0.0
  foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-40s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
  }
  puts $report [format "%-40s %8d %10.1f" total $total $total_area]
  close $report
  puts "Cells: $total in [dict size $counts] units, [format %.1f $total_area] um2"
}

# Clock latency and skew per clock
proc report_clock_trees {file_name} {
  report_clock_skew -setup -digits 1 > $file_name
  report_clock_skew -hold -digits 1 >> $file_name
  report_clock_latency -digits 1 >> $file_name
}

proc report_worst_slacks {label} {
  puts "Slack $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Stops the stage on a clock buffer or inverter whose output drives no
# pin: its net would have no parasitics, and sign-off's and the project's
# timing runs fail on it (the leaf split of run route-14 left one). A
# clock cell is one that the tree builder named, or one fed by a clock
# net.
proc check_clock_buffer_loads {} {
  set block [ord::get_db_block]
  set idle {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
    set clock_cell [string match clkbuf_* [$inst getName]]
    set output {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {!$clock_cell} continue
    set loads 0
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} { lappend idle [$inst getName] }
  }
  if {[llength $idle]} {
    error "[llength $idle] clock buffers drive no pin: [lrange $idle 0 9]"
  }
  puts "Clock buffers: every one drives at least one pin"
}
