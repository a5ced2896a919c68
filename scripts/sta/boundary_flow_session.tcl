# ======================================================================
# boundary_flow_session.tcl  Hold at partition outputs, as the flow times it
# ======================================================================

# Without the early views, hold is timed from the partitions' latest
# clock-to-output, as the flow read the views before.
if {[info exists ::env(BOUNDARY_LATE_ONLY)] && $::env(BOUNDARY_LATE_ONLY)} {
  set late_views_only 1
}
source flow/common.tcl

set started    [clock seconds]
set mode       $::env(MODE)
set spef       $::env(SPEF)
set path_count $::env(BOUNDARY_PATHS)
set out_dir    [file dirname $stage_out]

file mkdir $out_dir
set summary [open $stage_out w]
fconfigure $summary -buffering line
puts $summary "session flow"
puts $summary "mode $mode"
puts $summary "corners $corners"
puts $summary "database $stage_in"
puts $summary "early_views [expr {[info exists late_views_only] ? {no} : {yes}}]"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# As in the ECO stage: each corner reads the final SPEF, and the SDC
# follows the parasitics, since it picks its ports' reference register
# from the clock arrivals.
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts $summary "spef $spef"

set ::clock_tree_built 1
set sdc constraints/$level/$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
puts $summary "sdc $sdc"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts $summary "reference_pin $clock $pin"
}

# A partition output that drives nothing has no net in the SPEF, so
# only drivers with loads are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
set unannotated 0
set unloaded 0
foreach name [string trim $names] {
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net -filter "direction != output"]] || [llength [get_ports -of_objects $net]]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $count} {
  error "report_parasitic_annotation counts $count unannotated drivers and lists [expr {$unannotated + $unloaded}]"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "unloaded_drivers $unloaded"
puts $summary "partially_annotated_drivers $partial"

# ----------------------------------------------------------------------
# Partition outputs
# ----------------------------------------------------------------------

set partitions [get_cells -filter "ref_name == frltx_lane"]
set outputs    [get_pins -of_objects $partitions -filter "direction == output"]
puts $summary "partitions [llength $partitions]"
puts $summary "partition_outputs [llength $outputs]"
if {![llength $outputs]} {
  error "no output pin of a frltx_lane instance"
}
foreach pin $outputs {
  set is_output([get_full_name $pin]) 1
}

# ----------------------------------------------------------------------
# Worst hold paths through them
# ----------------------------------------------------------------------

# One search a pin gives each endpoint's worst path through that pin,
# and the worst pairs of all pins are listed. One search through every
# pin at once took minutes for the same list.
proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
}

# A search through a pin as the first timing of the session took minutes
# where it takes well under a second once the design is timed in full.
report_worst_slack -min

foreach corner $corners {
  set rows {}
  foreach pin $outputs {
    set ends [find_timing_paths -path_delay min -scenes $corner -through $pin -sort_by_slack \
      -group_path_count $path_count -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      lappend rows [list $slack [get_full_name $pin] [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]]]
    }
  }

  # Each path group gives its own paths, so a pair can appear once for
  # each; the worst one stays.
  set worst [dict create]
  foreach row [lsort -real -index 0 $rows] {
    set key [lrange $row 1 2]
    if {![dict exists $worst $key]} {
      dict set worst $key $row
    }
  }
  set listed [lrange [dict values $worst] 0 [expr {$path_count - 1}]]

  set table [open $out_dir/paths_$corner.csv w]
  puts $table "slack,partition_pin,endpoint,startpoint,launch_clock,capture_clock"
  foreach row $listed {
    puts $table [format "%.2f,%s" [lindex $row 0] [join [lrange $row 1 end] ,]]
  }
  close $table
  puts $summary "paths $corner [llength $listed] of [dict size $worst] pairs"

  if {[llength $listed]} {
    lassign [lindex $listed 0] slack partition_pin endpoint
    report_checks -path_delay min -scenes $corner -through [get_pins $partition_pin] -to $endpoint \
      -format full_clock_expanded -fields {slew cap} -digits 1 > $out_dir/worst_path_$corner.txt
  }
}

puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
