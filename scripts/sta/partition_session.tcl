# ======================================================================
# partition_session.tcl    The partition alone in shift, one corner
# ======================================================================

# The partition's shift repair takes scan_clk at its three clock pins,
# each with the driving cell of its SDC, and times its own wiring from
# each pin to the cells behind it. This session gives that wiring's
# arrival at each such cell, without derates, so that the clock report
# can take it off the flat arrival and judge the top's part alone.

set started   [clock seconds]
set corner    $::env(STA_CORNER)
set out_dir   $::env(STA_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set netlist   $::env(STA_LANE_NETLIST)
set spef      $::env(STA_LANE_SPEF)
set sdc       $::env(STA_SDC)

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
fconfigure $summary -buffering line
puts $summary "mode scan_shift"
puts $summary "corner $corner"

sta::set_thread_count $::env(STA_THREADS)

foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

read_verilog $netlist
link_design frltx_lane
puts $summary "netlist frltx_lane $netlist"
puts $summary "sdc $sdc"

set black_boxes {}
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq ""} {
    lappend black_boxes [get_full_name $instance]
  }
}
puts $summary "leaf_instances [sta::network_leaf_instance_count]"
puts $summary "black_boxes [llength $black_boxes] [lrange $black_boxes 0 9]"

read_spef $spef
puts $summary "spef frltx_lane $spef"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"

# The partition's own shift constraints, as its repair and sign-off read
# them, without derates, as the clock report's arrivals are taken.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# {clock {early late}}: arrival of a rising clock edge at a pin
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]
          || [sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      }
      lassign [dict get $found $clock] early late
      dict set found $clock [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    }
    $paths finish
  }
  return $found
}

set table [open $out_dir/partition_clock_loads.csv w]
puts $table "clock,pin,load,early,late"
foreach port {core_clk phy_a_clk phy_b_clk} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if {![llength $loads]} {
    error "$port drives no cell"
  }
  foreach pin $loads {
    set times [clock_arrivals $pin]
    if {![dict size $times]} {
      error "no clock reaches [get_full_name $pin]"
    }
    dict for {clock pair} $times {
      puts $table [format "%s,%s,%s,%.2f,%.2f" $clock $port [get_full_name $pin] {*}$pair]
    }
  }
}
close $table

puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
