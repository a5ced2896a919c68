# ======================================================================
# eco.tcl                  Timing ECO on the routed database, one mode
# ======================================================================

source flow/common.tcl
source flow/reports.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}

set mode $::env(MODE)

# ECO_CHANGES: 0 changes no cell, 1 runs every repair, hold the hold
# repair alone (section Repairs below).
set eco_changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : 0}]
if {$eco_changes ni {0 1 hold}} {
  error "ECO_CHANGES must be 0, 1 or hold, not $eco_changes"
}

# Setup buffers allowed in each pass of the setup repair, once resizing
# is not enough
set eco_setup_buffers 10

# ----------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------

# The routed input must be clean: a marker is traced to its pin, cell or
# supply shape and fixed in the stage that placed it.
proc read_drc_markers {report} {
  set markers {}
  set type ""
  set sources {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> list]} {
      set sources [regexp -all -inline {net:(\S+)} $list]
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set nets {}
      foreach {match name} $sources { lappend nets $name }
      lappend markers [list $type $nets $x0 $y0 $x1 $y1 $layer]
      continue
    }
    if {[string trim $line] ne ""} {
      close $channel
      error "unread line in $report: $line"
    }
  }
  close $channel
  return $markers
}

proc require_no_markers {report} {
  set markers [read_drc_markers $report]
  foreach marker [lrange $markers 0 19] {
    lassign $marker type nets x0 y0 x1 y1 layer
    puts [format "Marker: %s on %s at %.3f %.3f (%s)" $type $layer $x0 $y0 [join $nets {, }]]
  }
  if {[llength $markers]} {
    error "[llength $markers] router markers in $report"
  }
}
require_no_markers $::env(DRC_REPORT)

# ----------------------------------------------------------------------
# Clock cells by threshold flavour
# ----------------------------------------------------------------------

# The level's ECO settings may list clock cells that take the SLVT
# flavour of their cell before any timing is read: cells by name, and
# the buffers on the clock path from a port to a pin. The flavours share
# footprint and pins, so no wire changes.
proc buffers_from_port {port target} {
  set block [ord::get_db_block]
  set paths [list [list [[$block findBTerm $port] getNet] {}]]
  for {set depth 0} {$depth < 8 && [llength $paths]} {incr depth} {
    set next {}
    foreach item $paths {
      lassign $item net buffers
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
          return $buffers
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
        }
      }
    }
    set paths $next
  }
  error "no buffer path from $port to $target"
}

if {[info exists eco_slvt_cells]} {
  set block [ord::get_db_block]
  set slvt {}
  foreach name $eco_slvt_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name for the SLVT flavour"
    }
    lappend slvt $inst
  }
  foreach {port target} $eco_slvt_paths {
    lappend slvt {*}[buffers_from_port $port $target]
  }
  foreach inst $slvt {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} faster]} {
      error "[$inst getName] ($master) has no SLVT flavour"
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "Clock flavour: [$inst getName] from $master to $faster"
  }
}

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

# Extraction rewrites every wire and drops the router's patches, so the
# parasitics of the input database come from a SPEF written in a session
# of its own. Each corner reads it, as sign-off does: extracted in this
# session, one run read 0.5 ps of hold at FF and no slew miss where
# sign-off read -3.1 ps and three pins over the limit.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# The parasitics come first: the SDC picks the register nearest the mean
# clock arrival as its ports' reference, and that choice follows the
# wires loaded when it is read, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# The input ports' hold budget counts from the register nearest the mean
# clock arrival, and sign-off, which times the registers behind the clock
# gates in shift, picks another one. On the partition in release 1.4's
# first build that put the reference 22 ps earlier in sign-off than here
# (a core_clk register at 104.4 ps at FF against a lane clock register at
# 126.6 ps), so the hold ECO gives the listed ports that much more margin
# through their minimum delay, as the top's shift repair does.
if {$eco_changes eq "hold" && [info exists eco_input_hold_extra] && $mode eq "scan_shift"} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival scan_clk] -min -$eco_input_hold_extra [get_ports $eco_input_hold_ports]
  puts "Input hold margin: $eco_input_hold_extra ps more on [llength [get_ports $eco_input_hold_ports]] ports"
  if {[info exists eco_input_hold_more]} {
    dict for {port more} $eco_input_hold_more {
      set_input_delay {*}[at_mean_arrival scan_clk] -min -[expr {$eco_input_hold_extra + $more}] [get_ports $port]
      puts "Input hold margin: [expr {$eco_input_hold_extra + $more}] ps more on $port"
    }
  }
}

proc worst_path {side scene} {
  return [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
}

proc report_mode_slacks {label} {
  puts "Slack $label ($::env(MODE)):"
  set scenes {}
  foreach side {max min} {
    foreach scene $::corners { lappend scenes $scene $side }
  }
  foreach {scene side} $scenes {
    set path [worst_path $side $scene]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "  %-5s %-4s %8.1f ps  %s" $check $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts "  pins over the slew limit: [sta::max_slew_violation_count]"
  puts "  pins over the capacitance limit: [sta::max_capacitance_violation_count]"
}
report_mode_slacks "before the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 1

# A hold ECO changes the layout only for a miss. Its routing runs the
# router's passes over the whole level, and in release 1.4's second build
# it stopped twice on pins without access point (DRT-1231) and ended with
# 82 markers around the FIFO's entry clocks, for 4 buffers where no
# endpoint missed. With no hold below 0 in this view, which holds the
# ports' extra margin, the stage makes no other change.
if {$eco_changes eq "hold"} {
  set hold_misses 0
  foreach scene $corners {
    if {[get_property [worst_path min $scene] slack] < 0.0} {
      incr hold_misses
    }
  }
  if {!$hold_misses} {
    puts "No hold miss in this view: the layout passes on unchanged"
    close [open $report_dir/route_drc_eco_$mode.rpt w]
    write_db $stage_out
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file rootname $stage_out].spef
    exit
  }
}

# ----------------------------------------------------------------------
# Slew by threshold flavour
# ----------------------------------------------------------------------

# Drivers of pins over the slew limit take the SLVT flavour of their
# cell, which has the same footprint and pins, so that no wire changes
# and the GDS alone follows. Route-18's detailed route left two INVx1
# outputs of the packers at 346.5 and 323.8 ps against 320.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

set swapped 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach driver $drivers {
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts "Slew: [$inst getName] from $master to $faster for $name"
    incr swapped
  }
}
puts "Drivers swapped to SLVT for slew: $swapped"
if {$swapped} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# ----------------------------------------------------------------------
# Hold by threshold flavour
# ----------------------------------------------------------------------

# A hold ECO first slows the missing paths from input ports by giving
# their data cells the next slower flavour of the same footprint (SLVT to
# LVT, LVT to RVT), which changes no wire, as for slew above. Only a miss
# that is left after that takes buffers from the hold repair below, whose
# routing runs the router over the whole level: in release 1.5's first
# build the repair put 5 buffers on a 1.6 ps removal miss at phy_rst_n in
# shift, and the router then stopped on two pins without access point
# (DRT-1231) and ended its next routing with 160 markers. Paths from
# registers are left to the repair, since a slower cell there can cost
# setup in a mode that this session does not load; an input port's paths
# have their budgets in every mode.
proc slower_flavour {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc port_hold_misses {} {
  set misses {}
  foreach scene $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] >= 0.0} continue
      set start [get_property $path startpoint]
      if {[string first / [get_full_name $start]] < 0} {
        lappend misses $path
      }
    }
  }
  return $misses
}

# Data cells of a path that a slower flavour exists for, after its
# startpoint, with no register among them
proc slower_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set name [get_full_name [get_property $point pin]]
    if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    if {[slower_flavour [[$inst getMaster] getName]] ne ""} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

set hold_swapped 0
if {$eco_changes eq "hold"} {
  for {set round 1} {$round <= 4} {incr round} {
    set misses [port_hold_misses]
    if {![llength $misses]} break
    set swaps {}
    foreach path $misses {
      foreach inst [slower_cells $path] {
        dict set swaps [$inst getName] $inst
      }
    }
    if {![dict size $swaps]} break
    dict for {name inst} $swaps {
      set master [[$inst getMaster] getName]
      set slower [slower_flavour $master]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      puts "Hold: $name from $master to $slower"
      incr hold_swapped
    }
  }
  puts "Cells given a slower flavour for hold: $hold_swapped"
  if {$hold_swapped} {
    report_mode_slacks "after the flavour swaps"
  }
}

# ----------------------------------------------------------------------
# Netlist before the changes
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set terms_before [dict create]
foreach net [$block getNets] {
  dict set terms_before [$net getName] [$net getTermCount]
}
set antennas_before [check_antennas]

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

# The global router follows the changes from here on. In a fresh session
# on a routed database it loads no routes, so a buffer taken out would
# make it join two empty routes, which stops it where the buffer's two
# pins lie in different grid cells (GRT-0703). The repairs below
# therefore take no buffer out.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[info exists m6_adjustment]} {
  set_global_routing_layer_adjustment M6 $m6_adjustment
}
global_route -start_incremental

# The repairs run only with ECO_CHANGES=1. On route-18 they routed the
# touched nets into 284 router markers (closure record, section 11), so
# by default the stage changes no cell. ECO_CHANGES=hold runs the hold
# repair alone, at the level's hold margin, for the last hold and removal
# misses that the extracted layout shows.
puts "ECO repairs: [dict get {0 off 1 on hold {hold only}} $eco_changes]"
if {$eco_changes eq "1"} {
  # Port buffers and leaf clock drivers
  foreach {port cell} $eco_port_buffers {
    set pin [$block findBTerm $port]
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    insert_buffer -net $port -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    puts "Port buffer: $port through $cell"
  }
  foreach {inst cell} $eco_clock_resizes {
    replace_cell [get_cells $inst] $cell
    puts "Clock driver resized: $inst to $cell"
  }

  # Slew and capacitance, with a margin for the wires that the router adds.
  # Nets changed here have no parasitics until they are routed (EST-0027),
  # so the margins cover their wires.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin \
    -max_utilization $repair_max_utilization

  # Setup by resizing first, and by buffering only where that is not enough
  set setup_margin 5.0
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -max_utilization $repair_max_utilization
  if {[get_property [worst_path max slow] slack] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
      -max_repairs_per_pass $eco_setup_buffers -max_utilization $repair_max_utilization
  }
}
# A hold ECO whose flavour swaps left no miss adds no buffer
set hold_left 0
foreach scene $corners {
  if {[get_property [worst_path min $scene] slack] < 0.0} {
    incr hold_left
  }
}
if {$eco_changes eq "1" || ($eco_changes eq "hold" && $hold_left)} {
  # Hold at both corners
  set hold_max_utilization [expr {[info exists eco_max_utilization] ? $eco_max_utilization : $repair_max_utilization}]
  set eco_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
  repair_timing -hold -hold_margin $eco_margin -skip_buffer_removal \
    -max_utilization $hold_max_utilization -max_buffer_percent $hold_buffer_percent
}
# A port's extra repair margin is not part of the view that the stage
# checks after routing.
if {$eco_changes eq "hold" && [info exists eco_input_hold_more] && $mode eq "scan_shift"} {
  dict for {port more} $eco_input_hold_more {
    set_input_delay {*}[at_mean_arrival scan_clk] -min -$eco_input_hold_extra [get_ports $port]
  }
}
report_mode_slacks "after the repairs, before routing"

# ----------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------

# Only new and resized cells may move: the others are locked around the
# legalizer and get their own status back after it.
set changed_cells {}
set status_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    dict set status_before $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {2000 400}
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect
puts "Cells added or resized: [llength $changed_cells]"

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# A net is touched when it gained or lost a pin, or reaches a cell that
# is new, resized or moved. Only those nets lose their wires, and the
# other nets keep their wires and guides. The detailed router still
# moves some neighbours: in run route-16e it routed 39 other nets again,
# the core_clk trunk among them.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] != [$net getTermCount]} {
    dict set touched $name $net
  }
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "Touched nets: [dict size $touched], wires taken out: [destroy_wires [dict values $touched]]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_$mode.rpt

# The router can stop on a pin without an access point on a net that
# nothing here touched (DRT-1231). The error that reaches this script
# carries only its code, so the router's report is read for the pin; that
# pin's net loses its wires as well, and the router runs again, up to
# three times. (Route-18's first run stopped on the scan enable pin of a
# register beside an inserted buffer.)
proc pins_without_access {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set drc_report $report_dir/route_drc_eco_$mode.rpt
close [open $drc_report w]
if {[dict size $touched]} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set stuck [pins_without_access $output]
    if {![string match *DRT-1231* $message] || ![llength $stuck] || $attempt == 3} {
      error $message
    }
    puts "Wires taken out after DRT-1231: [destroy_wires $stuck] ([join [lmap net $stuck {$net getName}] {, }])"
  }
}
puts "Router markers after the ECO: [llength [read_drc_markers $drc_report]]"

set unrouted {}
foreach net [dict values $touched] {
  if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antennas_after [check_antennas]
puts "Antenna violations: $antennas_before before, $antennas_after after"
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}
if {$antennas_after > $antennas_before} {
  error "the ECO added [expr {$antennas_after - $antennas_before}] antenna violations"
}

write_db $stage_out
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $stage_out].spef
}
report_mode_slacks "after the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 1

# A hold ECO that leaves a miss stops here rather than at sign-off.
if {$eco_changes eq "hold"} {
  foreach scene $corners {
    set slack [get_property [worst_path min $scene] slack]
    if {$slack < 0.0} {
      error [format "hold misses remain after the ECO: %.1f ps at %s" $slack $scene]
    }
  }
}

require_no_markers $drc_report
