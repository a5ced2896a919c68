# ======================================================================
# hold_trim.tcl            Hold buffers taken out of setup misses
# ======================================================================

# Hold repair in scan_shift puts buffers on paths that start at input
# ports and end on scan inputs. func_12g times the same paths for setup,
# and where the clock reaches the capturing register late at the fast
# corner and early at the slow one, the buffers that shift hold asked
# for can cost more setup than func_12g has. A session holds one mode,
# so the shift session writes the hold slack through every hold buffer,
# and the func_12g session takes out buffers on its setup misses while
# that slack and its own stay above a margin.

# Writes each hold buffer with the worst hold slack through its output
proc write_hold_buffer_slack {file_name} {
  set report [open $file_name w]
  puts $report "# hold buffer, worst hold slack through its output (ps)"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    puts $report [format "%s %.2f" $name [get_property [get_pins $name/Y] slack_min]]
    incr count
  }
  close $report
  if {$count == 0} {
    error "write_hold_buffer_slack: no hold buffer found"
  }
  puts "Hold slack written for $count hold buffers"
}

proc read_hold_buffer_slack {file_name} {
  set slack [dict create]
  set file [open $file_name r]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      close $file
      error "read_hold_buffer_slack: unreadable line in $file_name: $line"
    }
    dict set slack {*}$line
  }
  close $file
  if {![dict size $slack]} {
    error "read_hold_buffer_slack: $file_name lists no hold buffer"
  }
  return $slack
}

# Arrival time at each pin of a path. They are copied out at once,
# since a later path search frees the paths of an earlier one.
proc path_arrivals {path} {
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# The cell delay of each hold buffer on a path, in path order
proc hold_buffer_delays {arrivals} {
  set delays {}
  dict for {pin arrival} $arrivals {
    if {![regexp {^(hold[0-9]+)/Y$} $pin -> inst]} continue
    if {![dict exists $arrivals $inst/A]} continue
    lappend delays $inst [expr {$arrival - [dict get $arrivals $inst/A]}]
  }
  return $delays
}

# Chooses the hold buffers to take out. For each path within
# setup_margin of a setup miss at the slow corner, the buffers with the
# most delay go first, as long as the fast corner's delay that they take
# away leaves every hold buffer on the path hold_margin above a miss in
# this mode and in the other's list. The cut is counted against the
# worst of those buffers, so endpoints that share them stay covered.
# Returns the names of the buffers.
proc choose_hold_buffers {other_slack setup_margin hold_margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack] \
      [hold_buffer_delays [path_arrivals $path]]]
  }
  puts "Paths within $setup_margin ps of a setup miss: [llength $misses]"

  set removed [dict create]
  foreach miss $misses {
    lassign $miss endpoint slack slow_delays
    if {![llength $slow_delays]} continue
    set name [get_full_name $endpoint]
    set fast_path [find_timing_paths -path_delay min -corner fast -to $endpoint]
    set fast_delays [dict create {*}[hold_buffer_delays [path_arrivals $fast_path]]]

    set budget {}
    foreach {inst delay} $slow_delays {
      if {![dict exists $other_slack $inst]} {
        error "choose_hold_buffers: $inst has no slack in the other mode's list"
      }
      set own [get_property [get_pins $inst/Y] slack_min]
      lappend budget [expr {min($own, [dict get $other_slack $inst])}]
    }
    set budget [expr {[tcl::mathfunc::min {*}$budget] - $hold_margin}]

    set need [expr {$setup_margin - $slack}]
    set gain 0.0
    set cut  0.0
    set count 0
    foreach {inst delay} [lsort -real -decreasing -stride 2 -index 1 $slow_delays] {
      if {$gain >= $need} break
      if {[dict exists $removed $inst] || ![dict exists $fast_delays $inst]} continue
      set fast [dict get $fast_delays $inst]
      if {$cut + $fast > $budget} continue
      dict set removed $inst $name
      set gain [expr {$gain + $delay}]
      set cut  [expr {$cut + $fast}]
      incr count
    }
    puts [format "%-60s slack %7.1f  hold buffers out %2d  setup gain %6.1f  hold cut %6.1f of %6.1f" \
      $name $slack $count $gain $cut $budget]
  }
  return [dict keys $removed]
}

# Takes the buffers out; remove_buffers with no name would take out
# every buffer, so an empty list does nothing.
proc remove_hold_buffers {names} {
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "Hold buffers taken out: [llength $names]"
}
