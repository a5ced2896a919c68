# ======================================================================
# boundary_flat_session.tcl  Flat hold slack of listed boundary paths
# ======================================================================

# ----------------------------------------------------------------------
# Flat set-up
# ----------------------------------------------------------------------

# The design is linked, annotated and constrained by the flat session's
# own script, up to its setup and hold section, so that both checks
# time the same flat design.
set flat_script scripts/sta/flat_session.tcl
set handle [open $flat_script]
set text [read $handle]
close $handle
if {![regexp -indices {\n# -+\n# Setup and hold\n} $text section]} {
  error "$flat_script has no setup and hold section"
}
eval [string range $text 0 [lindex $section 0]]

progress "boundary paths"
set boundary_started [clock seconds]
puts $summary "session flat"

# ----------------------------------------------------------------------
# Listed paths
# ----------------------------------------------------------------------

set list_file $::env(BOUNDARY_PATH_LIST)
if {![file isfile $list_file]} {
  error "missing input $list_file"
}
puts $summary "path_list $list_file"

set handle [open $list_file]
set header [gets $handle]
if {$header ne "slack,partition_pin,endpoint,startpoint,launch_clock,capture_clock"} {
  error "$list_file: header '$header'"
}
set listed {}
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "$list_file: unparsed line '$line'"
  }
  lappend listed $fields
}
close $handle
puts $summary "listed [llength $listed]"

# Search options that end a path where the flow ends it. A partition
# input is a hierarchical pin here, and the wire from the driving
# partition to the first cell behind it crosses both partition pins on
# one timing edge, where only one -through can match. The search then
# ends at the cells that the input feeds, or passes their outputs.
proc endpoint_options {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return [list [list -to $ports]]
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return {}
  }
  if {![get_property [get_cells -of_objects $pins] is_hierarchical]} {
    return [list [list -to $pins]]
  }
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    return {}
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    return {}
  }
  set outputs [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
  return [list [list -to $loads] [list -through $outputs]]
}

# ----------------------------------------------------------------------
# Worst hold path of each pair
# ----------------------------------------------------------------------

# The design is timed in full first: a search through a pin as the
# first timing of a session is far slower.
report_worst_slack -min

set table [open $out_dir/boundary_paths.csv w]
fconfigure $table -buffering line
puts $table "partition_pin,endpoint,flat_slack,startpoint,launch_clock,capture_clock"
set found 0
set shown 0
sta::set_report_path_format full_clock_expanded
sta::redirect_file_begin $out_dir/boundary_paths.txt
foreach fields $listed {
  lassign $fields flow_slack partition_pin endpoint
  set through [get_pins -quiet $partition_pin]
  set best {}
  foreach options [expr {[llength $through] ? [endpoint_options $endpoint] : {}}] {
    foreach end [find_timing_paths -path_delay min -through $through {*}$options -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $end]
      }
    }
  }
  if {$best eq ""} {
    puts $table "$partition_pin,$endpoint,none,-,-,-"
    continue
  }
  lassign $best slack end
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $table [format "%s,%s,%.2f,%s,%s,%s" $partition_pin $endpoint $slack \
    [get_full_name [get_property $end startpoint]] \
    [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}] \
    [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}]]
  incr found
  if {$shown < 5} {
    sta::report_path_end $end
    incr shown
  }
}
sta::redirect_file_end
close $table

puts $summary "found $found"
puts $summary "boundary_runtime_s [expr {[clock seconds] - $boundary_started}]"
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
