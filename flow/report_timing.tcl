# ======================================================================
# report_timing.tcl        Placed timing of one mode, slack by clock
# ======================================================================

source flow/common.tcl

set mode $::env(MODE)
read_sdc constraints/$level/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, which would leave the FIFO entries unclocked in shift.
# The gates' test enable is scan_mode, so it is left free here.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_mode]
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
    set clock [get_property $path endpoint_clock]
    set name  [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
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
puts $report [format "%-12s %-6s %-6s %10s %12s" clock check corner wns_ps tns_ps]
foreach {side corner} {max slow min slow min fast} {
  lassign [slack_by_clock $side $corner] worst total
  foreach name [lsort [dict keys $worst]] {
    puts $report [format "%-12s %-6s %-6s %10.1f %12.1f" $name \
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
