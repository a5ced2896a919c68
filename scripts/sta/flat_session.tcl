# ======================================================================
# flat_session.tcl         Both levels flat, one mode at one corner
# ======================================================================

set started   [clock seconds]
set mode      $::env(STA_MODE)
set corner    $::env(STA_CORNER)
set out_dir   $::env(STA_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lanes     {0 1 2 3 4 5 6 7}

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
fconfigure $summary -buffering line
puts $summary "mode $mode"
puts $summary "corner $corner"

proc progress {step} {
  puts "flat_session: $step at [expr {[clock seconds] - $::started}] s"
}

sta::set_thread_count $::env(STA_THREADS)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set top_netlist  $::env(STA_TOP_NETLIST)
set lane_netlist $::env(STA_LANE_NETLIST)
set top_spef     $::env(STA_TOP_SPEF)
set lane_spefs   $::env(STA_LANE_SPEFS)
set sdc          $::env(STA_SDC)

if {[llength $lane_spefs] != [llength $lanes]} {
  error "STA_LANE_SPEFS names [llength $lane_spefs] files, one per lane is needed"
}
foreach file [list $top_netlist $lane_netlist $top_spef {*}$lane_spefs $sdc] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

puts $summary "netlist frltx $top_netlist"
puts $summary "netlist frltx_lane $lane_netlist"
puts $summary "sdc $sdc"

# ----------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------

progress "liberty of the corner"

set process [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The register files have a typical view only, at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

progress "netlists"

# The lane is linked as its netlist, so no partition view is read.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design frltx

foreach lane $lanes {
  set instance [get_cells u_lane$lane]
  if {[get_property $instance ref_name] ne "frltx_lane" || ![get_property $instance is_hierarchical]} {
    error "u_lane$lane is not linked to the frltx_lane netlist"
  }
}

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
    lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts $summary "leaf_instances [sta::network_leaf_instance_count]"
puts $summary "black_boxes [llength $black_boxes] [lrange $black_boxes 0 9]"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

progress "parasitics"

read_spef $top_spef
puts $summary "spef frltx $top_spef"
foreach lane $lanes file $lane_spefs {
  read_spef -path u_lane$lane $file
  puts $summary "spef u_lane$lane $file"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"

# ----------------------------------------------------------------------
# Partition constraints for flat timing
# ----------------------------------------------------------------------

progress "partition constraints for flat timing"

# The top's SDC sees each lane through one view in which both PHY clocks
# reach the lane registers. Flat, the clock switch is visible, so its
# idle leg is cut here as in the lane's own SDC of the mode.
set idle_gate [dict get {func_12g u_gate_b func_8g u_gate_a scan_shift {}} $mode]
if {$idle_gate ne ""} {
  foreach lane $lanes {
    set_case_analysis 0 [get_pins u_lane$lane/u_clock_switch/$idle_gate/B]
  }
}

# In shift, scan_mode holds every clock gate's test enable at 1, and
# OpenSTA then passes no rising edge through the gate. The test enable is
# held at 0 instead, so the FIFO entries stay clocked through each
# gate's own enable.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts $summary "clock_gates [llength $clock_gates]"
if {$mode eq "scan_shift"} {
  foreach gate $clock_gates {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

# ----------------------------------------------------------------------
# Slew limits on clock paths
# ----------------------------------------------------------------------

# Every limit that the SDC puts on a clock path is recorded on its way
# in, because OpenSTA has no query for it.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_builtin
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_slew_limits [list [get_name $clock] $rise_fall [sta::time_sta_ui $slew]]
  }
  ::sta::set_slew_limit_clk_builtin $clock $rise_fall $path_type $min_max $slew
}

# ----------------------------------------------------------------------
# Top constraints of the mode
# ----------------------------------------------------------------------

progress "top constraints of the mode"

# The SDC's port budgets count from the mean clock arrival, which here
# takes in the lanes' registers as well as the top's own.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts $summary "reference_pin $clock $pin"
}

# The lane FIFO and its status cross between core_clk and the lane
# clocks inside the partition, whose own SDC bounds them. The top's SDC
# has no such paths of its own, so the same bounds are applied here.
if {$mode ne "scan_shift"} {
  set core_period [get_property [get_clocks core_clk] period]
  set phy_clocks  [get_clocks {phy_a_clk0 phy_a_clk1 phy_b_clk0 phy_b_clk1}]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $phy_clocks
  set_false_path -hold -from [get_clocks core_clk] -to $phy_clocks
  set_max_delay $core_period -ignore_clock_latency -from $phy_clocks -to [get_clocks core_clk]
  set_false_path -hold -from $phy_clocks -to [get_clocks core_clk]
}

foreach limit $clock_slew_limits {
  puts $summary "clock_slew_limit $limit"
}

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

progress "setup and hold"

proc is_sram {pin} {
  return [string match fakeregfile* [get_property [$pin instance] ref_name]]
}

set ui 1e12
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * $ui}]
  set total [expr {[sta::total_negative_slack_cmd $side] * $ui}]
  set count [sta::endpoint_violation_count $side]

  set listed 0
  set at_sram 0
  set list [open $out_dir/violations_$check.txt w]
  set ends [find_timing_paths -path_delay $side -slack_max 0.0 -sort_by_slack \
    -group_path_count 20000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0.0} {
      continue
    }
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    set sram [expr {[is_sram $from] || [is_sram $to]}]
    incr listed
    incr at_sram $sram
    puts $list [format "%10.1f %-6s %s -> %s" $slack [expr {$sram ? "sram" : ""}] \
      [get_full_name $from] [get_full_name $to]]
  }
  close $list

  set worst_at_sram 0
  set first [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$first ne ""} {
    set from [get_property $first startpoint]
    set to   [get_property $first endpoint]
    set worst_at_sram [expr {[is_sram $from] || [is_sram $to]}]
    puts $summary [format "worst_path %s %.1f %s %s" $check [get_property $first slack] \
      [get_full_name $from] [get_full_name $to]]
  }
  puts $summary [format "%s wns %.1f tns %.1f violations %d listed %d at_sram %d worst_at_sram %d" \
    $check $worst $total $count $listed $at_sram $worst_at_sram]

  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_$check.txt
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

progress "clock arrivals"

# {clock {early late}}: arrival of one transition at a pin after the
# clock's source edge, over every clock path (or data path) reaching it.
proc latencies {pin transition {kind clock}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock)?} [$path tag] -> clock mark clock_path]
          || ($clock_path ne "") != ($kind eq "clock") || [sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * $::ui}]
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

# The transition at the clock pin that fires the register, or "" for a
# clock gate, whose output is a clock again.
proc active_transition {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    } elseif {[$edge role] eq "combinational"} {
      set active ""
      break
    }
  }
  $edges finish
  return $active
}

proc site {pin} {
  if {[regexp {^u_lane(\d)/} [get_full_name $pin] -> lane]} {
    return lane$lane
  }
  return top
}

proc register_clock_pins {pin} {
  set found {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      lappend found $other
    }
  }
  return $found
}

# Output registers of each lane, and the registers on the core_clk port
# paths of the top.
set output_registers {}
set port_registers {}
if {$mode ne "scan_shift"} {
  foreach end [find_timing_paths -to [get_ports {phy_data*}] -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [register_clock_pins [get_property $end startpoint]] {
      dict set output_registers [get_full_name $pin] 1
    }
  }

  set port_inputs  [get_ports {tun0_valid tun0_data[*] tun1_valid tun1_data[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set port_outputs [get_ports {tun0_ready tun1_ready reg_ack reg_rdata[*] reg_irq}]
  foreach end [find_timing_paths -from $port_inputs -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [register_clock_pins [get_property $end endpoint]] {
      dict set port_registers [get_full_name $pin] 1
    }
  }
  foreach end [find_timing_paths -to $port_outputs -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [register_clock_pins [get_property $end startpoint]] {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
puts $summary "output_registers [dict size $output_registers]"
puts $summary "port_registers [dict size $port_registers]"

proc register_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach pin [all_registers -clock_pins] {
    set transition [active_transition $pin]
    if {$transition ne ""} {
      dict set found [get_full_name $pin] [list $pin [latencies $pin $transition]]
    }
  }
  return $found
}

# Derated first, as timed above, then without derates, as the clock
# targets are set.
set derated [register_arrivals]
unset_timing_derate
set nominal [register_arrivals]

set unclocked {}
set table [open $out_dir/clock_arrivals.csv w]
puts $table "clock,site,kind,pin,early,late,derated_early,derated_late"
dict for {name entry} $nominal {
  lassign $entry pin times
  if {![dict size $times]} {
    lappend unclocked $name
  }
  if {[is_sram $pin]} {
    set kind sram
  } elseif {[dict exists $output_registers $name]} {
    set kind output
  } elseif {[dict exists $port_registers $name]} {
    set kind port
  } else {
    set kind register
  }
  dict for {clock pair} $times {
    lassign $pair early late
    lassign [dict get [lindex [dict get $derated $name] 1] $clock] derated_early derated_late
    puts $table [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $clock [site $pin] $kind $name \
      $early $late $derated_early $derated_late]
  }
}
close $table
puts $summary "unclocked_registers [llength $unclocked] [lrange $unclocked 0 9]"

# ----------------------------------------------------------------------
# Partition clock pins in shift
# ----------------------------------------------------------------------

# scan_clk arrival, without derates, at each cell that a partition's
# three clock pins drive. The partition takes the three pins as
# arriving within its shift budget; the report takes off each cell's
# arrival in the partition's own session, which holds the partition's
# wiring from the pin to the cell, and judges what remains.
if {$mode eq "scan_shift"} {
  set table [open $out_dir/partition_clock_loads.csv w]
  puts $table "clock,lane,pin,load,early,late"
  foreach lane $lanes {
    foreach port {core_clk phy_a_clk phy_b_clk} {
      set loads [get_pins -of_objects [get_nets u_lane$lane/$port] -filter "direction == input"]
      if {![llength $loads]} {
        error "u_lane$lane/$port drives no cell"
      }
      foreach pin $loads {
        set name [get_full_name $pin]
        if {![string match "u_lane$lane/*" $name]} {
          error "$name on u_lane$lane/$port lies outside the partition"
        }
        set times [latencies $pin rise]
        if {![dict size $times]} {
          error "no clock reaches $name"
        }
        dict for {clock pair} $times {
          puts $table [format "%s,%d,%s,%s,%.2f,%.2f" $clock $lane $port \
            [string range $name [string length "u_lane$lane/"] end] {*}$pair]
        }
      }
    }
  }
  close $table
}

# ----------------------------------------------------------------------
# PHY data arrivals
# ----------------------------------------------------------------------

progress "phy data arrivals"

# Arrival of each transition at each die pin after the lane clock's
# edge, without derates.
if {$mode ne "scan_shift"} {
  set table [open $out_dir/phy_data.csv w]
  puts $table "clock,lane,bit,transition,early,late"
  foreach lane $lanes {
    foreach port [get_ports phy_data$lane\[*\]] {
      regexp {\[(\d+)\]$} [get_full_name $port] -> bit
      set pin [sta::get_port_pin $port]
      foreach transition {rise fall} {
        set times [latencies $pin $transition data]
        if {![dict size $times]} {
          error "[get_full_name $port] has no $transition arrival"
        }
        dict for {clock pair} $times {
          puts $table [format "%s,%d,%d,%s,%.2f,%.2f" $clock $lane $bit $transition {*}$pair]
        }
      }
    }
  }
  close $table
}

# ----------------------------------------------------------------------
# Clock tree slews
# ----------------------------------------------------------------------

progress "clock tree slews"

# Every pin that a clock reaches through wires and cells, from its
# source port to the register clock pins.
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}
set visited {}
while {[llength $pending]} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $pin]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name $pin
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend pending [$edge to_pin]
      }
    }
    $edges finish
  }
}

set table [open $out_dir/clock_slews.csv w]
puts $table "clock,site,pin,rise,fall"
set tree_pins 0
dict for {name pin} $visited {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  incr tree_pins
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  foreach clock $clocks {
    puts $table [format "%s,%s,%s,%.2f,%.2f" [get_name $clock] [site $pin] $name $rise $fall]
  }
}
close $table
puts $summary "clock_tree_pins $tree_pins"

puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
