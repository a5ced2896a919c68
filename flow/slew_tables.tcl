# ======================================================================
# slew_tables.tcl          Timing model arcs over pin slew
# ======================================================================

# Sourced by the partition's views (flow/frltx_lane/abstract.tcl) and by
# the hand-off models of both levels (flow/handoff.tcl), each after
# write_timing_model has written the model with the design, its
# parasitics and its constraints loaded, one corner a session.
#
# write_timing_model takes every arc at zero slew on the clock and data
# pins, and it sets the derates aside. At the top, a lane pin sees from
# 10 to 700 ps and the first stage inside moves by up to 100 ps with
# it, and the top derates delay arcs but not checks. The clock-to-output
# arcs are therefore measured again over the clock slew, and the setup
# and hold arcs over the clock and data slews with the 5% derates (late
# data against early clock for setup, the reverse for hold). Both are
# written over the model's values as tables.
#
# slew_tables::apply PATH measures both kinds of arc on the loaded
# design and rewrites the model at PATH with them. It takes off the constraints'
# own input delays first, so that each arc counts from the edge of its
# clock at the clock port alone, and it ends with the constraints
# changed (input transitions and delays, derates, cut crossings): the
# caller writes nothing after it.

namespace eval slew_tables {
  variable clock_slews {15 40 80}
  variable data_slews  {10 30 60 120 300 700}
}

# {port clock_port timing_type transition}: latest (or, for side min,
# earliest) arrival after the clock edge, in ps
proc slew_tables::output_arrivals {{side max}} {
  sta::worst_slack_cmd $side
  set arrivals {}
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock)?} [$path tag] -> clock mark clock_path]
            || $clock_path ne "" || [sta::find_clock $clock] eq "NULL"} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        foreach source [get_property [get_clocks $clock] sources] {
          set key [list [get_full_name $port] [get_full_name $source] $type $transition]
          if {![dict exists $arrivals $key]
              || ($side eq "max" && $delay > [dict get $arrivals $key])
              || ($side eq "min" && $delay < [dict get $arrivals $key])} {
            dict set arrivals $key $delay
          }
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# {port clock_port timing_type transition}: largest margin in ps
proc slew_tables::check_margins {data_ports} {
  set margins {}
  foreach port $data_ports {
    foreach transition {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check]} {
            continue
          }
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set type [expr {$side eq "max" ? "setup_$edge" : "hold_$edge"}]
          set latency [$end target_clk_delay]
          set arrival [$end data_arrival_time]
          if {$side eq "max"} {
            set margin [expr {($arrival - $latency + [$end margin]) * 1e12}]
          } else {
            set margin [expr {($latency - $arrival + [$end margin]) * 1e12}]
          }
          foreach source [get_property [$end target_clk] sources] {
            set key [list [get_full_name $port] [get_full_name $source] $type $transition]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
  }
  return $margins
}

proc slew_tables::table_rows {values width indent} {
  set rows {}
  for {set first 0} {$first < [llength $values]} {incr first $width} {
    set row [lrange $values $first [expr {$first + $width - 1}]]
    lappend rows "\"[join [lmap value $row {format %.5f $value}] {, }]\""
  }
  return "${indent}values([join $rows ", \\\n${indent}       "]);"
}

proc slew_tables::apply {path} {
  variable clock_slews
  variable data_slews

  set data_ports  [all_inputs -no_clocks]
  set clock_names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_names [get_full_name $pin]
    }
  }
  set clock_ports [get_ports $clock_names]
  unset_input_delay $data_ports

  set_input_transition 0.0 $clock_ports
  set zero_slew [slew_tables::output_arrivals]
  set shifts {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict for {key arrival} [slew_tables::output_arrivals] {
      if {[dict exists $zero_slew $key]} {
        dict lappend shifts $key [expr {$arrival - [dict get $zero_slew $key]}]
      }
    }
  }

  # Each input is launched by every clock, and crossings are cut, so each
  # check counts from an edge of its own clock. The cut pairs still get
  # a common-period warning each, which is silenced.
  source constraints/derates.sdc
  suppress_message STA 1010
  foreach clock [all_clocks] {
    set_input_delay 0.0 -clock $clock -add_delay $data_ports
    foreach other [all_clocks] {
      if {$other ne $clock} {
        set_false_path -from $clock -to $other
      }
    }
  }

  set checks {}
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      set_input_transition $clock_slew $clock_ports
      set_input_transition $data_slew  $data_ports
      dict for {key margin} [check_margins $data_ports] {
        dict lappend checks $key $margin
      }
    }
  }

  set file [open $path]
  set text [read $file]
  close $file
  set model [split $text \n]

  # The clock-to-output tables keep the model's load axis
  regexp {lu_table_template\(template_1\) \{[^\}]*index_1\("([^"]+)"\)} $text -> axis
  set output_loads [lmap value [split $axis ,] {string trim $value}]

  set check_grid [expr {[llength $clock_slews] * [llength $data_slews]}]
  set lines {}
  set checks_written 0
  set outputs_written 0
  set kept {}
  for {set index 0} {$index < [llength $model]} {incr index} {
    set line [lindex $model $index]
    if {[regexp {^\s*cell \(} $line]} {
      lappend lines "  lu_table_template(check_by_slew) \{"
      lappend lines "    variable_1 : related_pin_transition;"
      lappend lines "    variable_2 : constrained_pin_transition;"
      lappend lines "    index_1(\"[join $clock_slews {, }]\");"
      lappend lines "    index_2(\"[join $data_slews {, }]\");"
      lappend lines "  \}"
      lappend lines "  lu_table_template(output_by_slew) \{"
      lappend lines "    variable_1 : input_net_transition;"
      lappend lines "    variable_2 : total_output_net_capacitance;"
      lappend lines "    index_1(\"[join $clock_slews {, }]\");"
      lappend lines "    index_2(\"[join $output_loads {, }]\");"
      lappend lines "  \}"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related_pin
    regexp {timing_type : (\w+);} $line -> timing_type

    # Setup and hold: scalar to clock slew by data slew
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
      set key [list $pin $related_pin $timing_type $transition]
      if {[dict exists $checks $key] && [llength [dict get $checks $key]] == $check_grid} {
        lappend lines "${indent}${transition}_constraint(check_by_slew) \{"
        lappend lines [table_rows [dict get $checks $key] [llength $data_slews] "$indent  "]
        incr index
        incr checks_written
        continue
      }
      lappend kept "$pin/$related_pin/$timing_type/$transition"
    }

    # Clock to output: load to clock slew by load
    if {[regexp {^(\s*)cell_(rise|fall)\(\w+\) \{} $line -> indent transition]
        && [regexp {_edge$} $timing_type]} {
      set key [list $pin $related_pin $timing_type $transition]
      if {[dict exists $shifts $key]} {
        # A scalar arc (the typical view gives one) takes the same value at
        # every load.
        if {[regexp {values\("([^"]+)"\)} [lindex $model [expr {$index + 1}]] -> value]} {
          set axis [join $output_loads {, }]
          set row  [lrepeat [llength $output_loads] [string trim $value]]
          set skip 1
        } elseif {[regexp {index_1\("([^"]+)"\)} [lindex $model [expr {$index + 1}]] -> axis]
                  && [regexp {values\("([^"]+)"\)} [lindex $model [expr {$index + 2}]] -> row]} {
          set row  [lmap value [split $row ,] {string trim $value}]
          set skip 2
        } else {
          error "slew_tables: no table after line [expr {$index + 1}] of the model"
        }
        set values {}
        foreach shift [dict get $shifts $key] {
          lappend values {*}[lmap value $row {expr {$value + $shift}}]
        }
        lappend lines "${indent}cell_${transition}(output_by_slew) \{"
        lappend lines "${indent}  index_1(\"[join $clock_slews {, }]\");"
        lappend lines "${indent}  index_2(\"$axis\");"
        lappend lines [table_rows $values [llength $row] "$indent  "]
        incr index $skip
        incr outputs_written
        continue
      }
    }
    lappend lines $line
  }

  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file

  puts "slew_tables: [dict size $checks] checks measured, $checks_written written"
  puts "slew_tables: [dict size $shifts] clock-to-output arcs measured, $outputs_written written"
  # An arc that no path check gives (a port under set_max_delay, for
  # one) keeps the model's single value, and is named.
  puts "slew_tables: [llength $kept] check arcs keep the model's single value: [join $kept {, }]"
  if {$checks_written != [dict size $checks] || $outputs_written != [dict size $shifts]} {
    error "slew_tables: the model and the measured arcs differ"
  }
}

# ----------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------

# {port clock_port timing_type transition}: for each clock slew, the
# earliest less the latest arrival at the output, without derates. The
# caller measures them before apply where apply would change the paths.
proc slew_tables::early_spreads {} {
  variable clock_slews

  set clock_names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_names [get_full_name $pin]
    }
  }
  set clock_ports [get_ports $clock_names]
  unset_timing_derate

  set spreads {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set latest [slew_tables::output_arrivals max]
    dict for {key arrival} [slew_tables::output_arrivals min] {
      if {[dict exists $latest $key]} {
        dict lappend spreads $key [expr {$arrival - [dict get $latest $key]}]
      }
    }
  }
  return $spreads
}

# A Liberty arc has one delay for both analyses, and the model's
# clock-to-output arcs follow the latest path, which makes hold at the
# outputs optimistic by the spread between the latest and the earliest
# path (up to 25 ps at the lane's outputs at SS).
# slew_tables::write_early LATE EARLY ?SPREADS? copies the model at
# LATE, which apply has written, to EARLY with each clock-to-output
# table moved, for each clock slew, by the earliest less the latest
# arrival. An integrator reads EARLY for the early analysis
# (read_liberty -min). Without SPREADS it measures them on the design as
# loaded, which must then have no input delays on the data ports.
proc slew_tables::write_early {late early {spreads ""}} {
  variable clock_slews

  if {$spreads eq ""} {
    set spreads [slew_tables::early_spreads]
  }

  set file [open $late]
  set model [split [read $file] \n]
  close $file

  set name [file rootname [file tail $early]]
  set lines {}
  set written 0
  for {set index 0} {$index < [llength $model]} {incr index} {
    set line [lindex $model $index]
    if {[regexp {^(\s*)library \(} $line -> indent]} {
      set line "${indent}library ($name) \{"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related_pin
    regexp {timing_type : (\w+);} $line -> timing_type

    # Clock to output: one row of the table for each clock slew
    if {[regexp {^(\s*)cell_(rise|fall)\(output_by_slew\) \{} $line -> indent transition]} {
      set key [list $pin $related_pin $timing_type $transition]
      if {![dict exists $spreads $key]} {
        error "slew_tables: no earliest arrival for $key"
      }
      if {![regexp {index_2\("([^"]+)"\)} [lindex $model [expr {$index + 2}]] -> axis]} {
        error "slew_tables: no load axis after line [expr {$index + 1}] of $late"
      }
      set width [llength [split $axis ,]]
      set values {}
      set last [expr {$index + 3}]
      while {![regexp {\);\s*$} [lindex $model $last]]} {
        incr last
      }
      set text [join [lrange $model [expr {$index + 3}] $last] " "]
      regsub -all {values\(|\);|\\|"} $text " " text
      set old [lmap value [split $text ,] {string trim $value}]
      if {[llength $old] != $width * [llength $clock_slews]} {
        error "slew_tables: the table after line [expr {$index + 1}] of $late has [llength $old] values"
      }
      set row 0
      foreach spread [dict get $spreads $key] {
        foreach value [lrange $old [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] {
          lappend values [expr {$value + $spread}]
        }
        incr row
      }
      lappend lines $line [lindex $model [expr {$index + 1}]] [lindex $model [expr {$index + 2}]]
      lappend lines [table_rows $values $width "$indent  "]
      set index $last
      incr written
      continue
    }
    lappend lines $line
  }

  if {$written != [dict size $spreads]} {
    error "slew_tables: $written clock-to-output tables written for [dict size $spreads] measured arcs"
  }
  set file [open $early w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "slew_tables: $written clock-to-output arcs moved to the earliest path in $early"
}
