# ======================================================================
# boundary_pins.tcl        Slack, slew and load at each boundary pin
# ======================================================================

# Sourced by the model and reference sessions of the hand-off model
# check, so that both measure their pins the same way. Times are in ps
# and loads in fF.

namespace eval boundary_pins {
  variable path_count 100
}

# {slack from to clock} of the worst path to an output, or "none"
proc boundary_pins::worst_to {port side} {
  set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  if {$worst eq ""} {
    return none
  }
  lassign $worst slack end
  set clock [get_property $end endpoint_clock]
  return [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}

# {slack - - -} at an input, or "none". The slack is read at the port's
# vertex, which is the worst over the paths from it, so no input needs a
# search of its own. A constant input has a vertex slack without any
# path, and a search from it does not end.
proc boundary_pins::worst_from {port side} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return none
  }
  set slack [get_property $port [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [list $slack - - -]
}

proc boundary_pins::clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# ----------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------

proc boundary_pins::write_pins {path} {
  set clock_ports [clock_ports]
  set table [open $path w]
  puts $table "pin,direction,kind,setup,hold,setup_from,setup_to,setup_clock,hold_from,hold_to,hold_clock,slew_rise,slew_fall,load"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set kind data
    if {$name in $clock_ports} {
      set kind clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set kind constant
    }

    set row [list $name $direction $kind]
    foreach side {max min} {
      if {$kind ne "data"} {
        set worst none
      } elseif {$direction eq "input"} {
        set worst [worst_from $port $side]
      } else {
        set worst [worst_to $port $side]
      }
      if {$worst eq "none"} {
        lappend row none
      } else {
        lappend row [format %.2f [lindex $worst 0]]
      }
      set ends($side) [expr {$worst eq "none" ? {- - -} : [lrange $worst 1 3]}]
    }
    lappend row {*}$ends(max) {*}$ends(min)
    lappend row [format %.2f [get_property $pin slew_max_rise]] [format %.2f [get_property $pin slew_max_fall]]
    lappend row [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    puts $table [join $row ,]
    incr count
  }
  close $table
  return $count
}

# ----------------------------------------------------------------------
# Worst boundary paths
# ----------------------------------------------------------------------

proc boundary_pins::path_row {end} {
  set clock [get_property $end endpoint_clock]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}

# The worst paths from the data inputs and to the outputs, of both
# checks: the worst of both sets as a table, and each set as a full
# report. Each of the worst inputs by slack gets a search of its own for
# its worst path, so the inputs' paths start from as many pins. A path
# end lives only until the next search, so each is read at once.
proc boundary_pins::write_paths {out_dir} {
  variable path_count
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  set table [open $out_dir/paths.csv w]
  puts $table "check,slack,startpoint,endpoint,clock"
  foreach {check side} {setup max hold min} {
    set rows {}

    set inputs {}
    foreach port [all_inputs -no_clocks] {
      set worst [worst_from $port $side]
      if {$worst ne "none"} {
        lappend inputs [list [lindex $worst 0] $port]
      }
    }
    sta::redirect_file_begin $out_dir/paths_${check}_inputs.txt
    foreach entry [lrange [lsort -real -index 0 $inputs] 0 [expr {$path_count - 1}]] {
      set ends [find_timing_paths -from [lindex $entry 1] -path_delay $side -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      set end [lindex $ends 0]
      if {$end ne ""} {
        lappend rows [path_row $end]
        sta::report_path_end $end
      }
    }
    sta::redirect_file_end

    set ends [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack \
      -group_path_count $path_count -endpoint_path_count 1]
    sta::redirect_file_begin $out_dir/paths_${check}_outputs.txt
    foreach end $ends {
      set slack [get_property $end slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend rows [path_row $end]
        sta::report_path_end $end
      }
    }
    sta::redirect_file_end

    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
      lassign $row slack from to clock
      puts $table [format "%s,%.2f,%s,%s,%s" $check $slack $from $to $clock]
    }
  }
  close $table
}
