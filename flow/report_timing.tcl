# ======================================================================
# report_timing.tcl        Placed timing of one mode, slack by clock
# ======================================================================

source flow/common.tcl

set mode $::env(MODE)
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
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------

proc slack_by_clock {side corner} {
  set worst {}
  set total {}
  set paths [find_timing_paths -path_delay $side -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set clock  [get_property $path endpoint_clock]
    set launch [get_property $path startpoint_clock]
    set name   [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {$launch ni {"" NULL} && $clock ni {"" NULL} && [get_name $launch] ne $name} {
      set name "[get_name $launch]>$name"
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {![dict exists $total $name]} {
      dict set total $name 0.0
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  return [list $worst $total]
}

set report [open $stage_out w]
puts $report "mode $mode, placed, clocks ideal, parasitics from placement"
puts $report "crossings are named launch>capture"
puts $report [format "%-22s %-6s %-6s %10s %12s" clock check corner wns_ps tns_ps]
foreach {side corner} {max slow min slow min fast} {
  lassign [slack_by_clock $side $corner] worst total
  foreach name [lsort [dict keys $worst]] {
    puts $report [format "%-22s %-6s %-6s %10.1f %12.1f" $name \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner [dict get $worst $name] [dict get $total $name]]
  }
}
close $report

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report_dir/paths_${mode}.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_${mode}.txt
