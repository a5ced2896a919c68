# ======================================================================
# check_global.tcl         Flow checks of a globally placed database
# ======================================================================

source flow/common.tcl

set mode $::env(MODE)
set report [open $stage_out w]
set failures 0

proc fail {report text} {
  upvar failures failures
  puts $report "FAIL $text"
  puts "FAIL $text"
  incr failures
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A name that matches nothing stops the stage through its log.
read_sdc constraints/$level/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, which would leave the FIFO entries unclocked in shift.
# Here the gates' test enable is held at 0 instead, so that their own
# enable decides. Sign-off times them as they are.
if {$mode eq "scan_shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
    }
  }
}

# Inputs without an input delay must be the asynchronous ones, which
# the constraints bound by set_max_delay alone. Registers behind the
# lane clock switch are not checked for several clocks: OpenSTA finds
# its clock network without case analysis, while its timing honours it.
foreach problem [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set text [lindex $problem 0]
  set items [lrange $problem 1 end]
  if {[string match "*missing set_input_delay*" $text]} {
    set items [lmap item $items {
      set known 0
      foreach pattern $asynchronous_inputs {
        if {[string match $pattern $item]} { set known 1 }
      }
      if {$known} continue
      set item
    }]
    if {![llength $items]} continue
  }
  fail $report "$mode: $text [lrange $items 0 9]"
}
puts $report "constraints of $mode checked"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail $report "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail $report "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail $report "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail $report "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts $report "[llength $macros] macros checked"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 20} {
        fail $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# Cells are not yet on rows after global placement, so the grid alone
# is checked here, and the cells' pins after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail $report "grid of $net: $message"
  }
}
puts $report "supply pins and grid checked, $open_supplies open"

close $report
if {$failures} {
  error "$failures flow checks failed in $mode"
}
