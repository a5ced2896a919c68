# ======================================================================
# handoff.tcl              Hand-off LEF, SDC and timing model of a level
# ======================================================================

# The models are written from the partitions' late views, and the early
# session reads the early view below.
set late_views_only 1
source flow/common.tcl

file mkdir [file dirname $stage_out]

# ----------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------

if {[file extension $stage_out] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $stage_out
  exit
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set spef [file rootname $stage_in].spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}
if {![file exists $spef]} {
  error "handoff: missing SPEF $spef"
}
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff: report_parasitic_annotation gave no counts: $annotation"
}
# A driver whose net reaches no load has no wire to annotate: the top
# leaves six partitions' rel_start_out open (route-11). Such drivers are
# named and left out; any other unannotated driver fails.
set listed [regexp -all -inline {(?n)^ (\S+)$} $annotation]
set unloaded {}
foreach {line name} $listed {
  # A driver is an instance pin, or an input port, whose net has its name.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "handoff: unannotated driver $name is neither pin nor port"
  }
  if {$net eq ""} {
    error "handoff: unannotated driver $name has no net"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] == 0 && [llength $outputs] == 0} {
    lappend unloaded $name
  }
}
if {[llength $listed] / 2 != $unannotated} {
  error "handoff: [expr {[llength $listed] / 2}] unannotated drivers listed, $unannotated counted"
}
if {[llength $unloaded]} {
  puts "handoff: drivers with no load, so without parasitics: [join $unloaded {, }]"
}
set unannotated [expr {$unannotated - [llength $unloaded]}]
if {$unannotated || $partial} {
  error "handoff: $spef leaves $unannotated loaded drivers unannotated and $partial partly annotated"
}

# ----------------------------------------------------------------------
# Hand-off constraints of the mode
# ----------------------------------------------------------------------

set mode $::env(HANDOFF_MODE)

# Files under constraints/ are inlined, and the sign-off tool's library
# is dropped. Every file loses its banner, since the generated file has
# its own.
proc inline_sdc {path} {
  if {![file exists $path]} {
    error "handoff: missing SDC $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
    set lines [lrange $lines 3 end]
  }

  set text ""
  foreach line $lines {
    if {![regexp {^\s*source\M} $line]} {
      append text $line \n
      continue
    }
    if {![regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
      error "handoff: $path: can't inline '$line'"
    }
    if {$file eq "/opt/signoff/sdc.tcl"} {
      continue
    }
    if {![string match constraints/* $file]} {
      error "handoff: $path sources $file, which lies outside constraints/"
    }
    if {$text ne "" && ![string match *\n\n $text]} {
      append text \n
    }
    append text "# Inlined from $file\n\n" [string trim [inline_sdc $file] \n] \n\n
  }
  return [regsub -all {\n{3,}} $text \n\n]
}

if {[file extension $stage_out] eq ".sdc"} {
  set mode_sdc constraints/$level/$mode.sdc
  if {[info exists ::env(HANDOFF_SDC)]} {
    set mode_sdc $::env(HANDOFF_SDC)
  }
  set text [inline_sdc $mode_sdc]

  # The port budgets count from the register nearest the mean clock
  # arrival, which the sign-off tool's at_mean_arrival finds once the
  # tree is built. Its choices on this layout are written into a table,
  # and each call reads the table instead.
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]

  set references {}
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    if {[dict exists $references $clock]} {
      error "handoff: at_mean_arrival chose two pins for $clock"
    }
    if {[regexp {[{}\\]} $pin]} {
      error "handoff: reference pin $pin can't be written in braces"
    }
    dict set references $clock $pin
  }
  set calls [regsub -all {\[at_mean_arrival (\S+)\]} $text \
    {[list -clock \1 -reference_pin [get_pins [dict get $mean_arrival_pins \1]]]} text]
  if {$calls && ![dict size $references]} {
    error "handoff: at_mean_arrival found no register on $stage_in"
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::\w+} $text word]} {
    error "handoff: $mode_sdc calls $word, which has no inline form"
  }

  # Driving cells on data inputs only
  regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text
  foreach line [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $text] {
    if {![string match {*\[all_inputs -no_clocks\]} $line]} {
      error "handoff: $mode_sdc: can't keep '[string trim $line]' off the clock ports"
    }
  }
  set first_driver [regexp -indices -line {^\s*set_driving_cell\s} $text driver]
  set last_clock [regexp -all -indices -line {^\s*create_(generated_)?clock\s} $text clock]
  if {$first_driver && $last_clock && [lindex $clock 0] > [lindex $driver 0]} {
    error "handoff: $mode_sdc creates a clock after its driving cells are set"
  }

  # The models' clock arcs are tables over an ideal ramp at the clock pin
  # (15 to 80 ps), and one pin capacitance can't follow how a driving
  # cell shares its delay with the wiring behind the pin. The clock ports
  # therefore take a ramp and no driving cell. 40 ps lies on the tables'
  # axis, near what BUFx4_ASAP7_75t_R gives at the lane's PHY clock pins
  # at SS.
  set clock_ramp 40.0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] eq ""} {
        error "handoff: clock [get_name $clock] has its source [get_full_name $source] inside the level"
      }
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_ports [lsort -unique -dictionary $clock_ports]
  if {![llength $clock_ports]} {
    error "handoff: $mode_sdc has no clock port"
  }

  set name [file tail $stage_out]
  set channel [open $stage_out w]
  puts $channel "# [string repeat = 70]"
  puts $channel [format "# %-24s %s" $name "Hand-off constraints, mode $mode"]
  puts $channel "# [string repeat = 70]"
  puts $channel ""
  puts $channel "# Generated by $::env(HANDOFF_TARGET) (flow/handoff.tcl) from the mode's SDC"
  puts $channel "# and the files that it sources. Edit those, not this file."
  puts $channel "#   Source  $mode_sdc"
  puts $channel "#   Layout  $stage_in"
  puts $channel ""
  if {$calls} {
    puts $channel "# [string repeat - 70]"
    puts $channel "# Registers at the mean clock arrival"
    puts $channel "# [string repeat - 70]"
    puts $channel ""
    puts $channel "set mean_arrival_pins \[dict create \\"
    set width [tcl::mathfunc::max {*}[lmap clock [dict keys $references] {string length $clock}]]
    dict for {clock pin} $references {
      puts $channel [format "  %-*s {%s} \\" $width $clock $pin]
    }
    puts $channel "\]"
    puts $channel ""
  }
  puts $channel [string trim $text \n]
  puts $channel ""
  puts $channel "# [string repeat - 70]"
  puts $channel "# Clock ports"
  puts $channel "# [string repeat - 70]"
  puts $channel ""
  puts $channel "# The timing models hold for an ideal ramp at each clock pin, so the"
  puts $channel "# clock ports take one instead of a driving cell (integration notes,"
  puts $channel "# section 2.2)."
  puts $channel "set_input_transition $clock_ramp \[get_ports {$clock_ports}\]"
  puts $channel ""
  puts $channel "# [string repeat - 70]"
  puts $channel "# Built clock trees"
  puts $channel "# [string repeat - 70]"
  puts $channel ""
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set sdc [file dirname $stage_out]/${level}_$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc $::env(HANDOFF_SDC)
}
if {![file exists $sdc]} {
  error "handoff: missing SDC $sdc"
}
set channel [open $sdc]
set text [read $channel]
close $channel

# write_timing_model counts a clock port's driving cell into every arc,
# so the view keeps the mode's driving cells on data inputs only. That
# holds only where every clock exists before the driving cells are set.
regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text
foreach line [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $text] {
  if {![string match {*\[all_inputs -no_clocks\]} $line]} {
    error "handoff: $sdc: can't keep '[string trim $line]' off the clock ports"
  }
}
set first_driver [regexp -indices -line {^\s*set_driving_cell\s} $text driver]
set last_clock [regexp -all -indices -line {^\s*create_(generated_)?clock\s} $text clock]
if {$first_driver && $last_clock && [lindex $clock 0] > [lindex $driver 0]} {
  error "handoff: $sdc creates a clock after its driving cells are set"
}

# The hand-off SDC's ramp at the clock ports is left out as well, since
# the model is written at zero clock slew and the arcs over slew add the
# slew of each table row to it.
regsub -all -line {^\s*set_input_transition\s.*$} $text {# (set_input_transition left out for the model)} text

# The arcs over pin slew (below) are measured in a second session, with
# set_input_transition on every input, which a driving cell overrides,
# and with each arc counted from its clock port alone, so that session
# reads the SDC without driving cells and without input delays.
set early  [info exists ::env(HANDOFF_EARLY)]
set tables [expr {[info exists ::env(HANDOFF_TABLES)] || $early}]
if {$tables} {
  set lines {}
  set previous ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay)\s} $line -> command]} {
      if {[regexp {\\\s*$} $previous] || [regexp {\\\s*$} $line]} {
        error "handoff: $sdc: '[string trim $line]' spans lines, which the arcs over slew can't leave out"
      }
      set line "# ($command left out for the arcs over slew)"
    }
    lappend lines $line
    set previous $line
  }
  set text [join $lines \n]
}

set view_sdc $report_dir/[file rootname [file tail $stage_out]][expr {$tables ? "_tables" : "_view"}].sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# A lane's view holds the arcs of both PHY clocks, because its clock
# switch lies inside it. The top's SDC makes the idle clock's paths to
# the PHY data false, which write_timing_model does not follow, so those
# arcs are disabled in the lanes for the model.
if {$level eq "frltx" && $mode ne "scan_shift"} {
  set idle_clock [dict get {func_12g phy_b_clk func_8g phy_a_clk} $mode]
  set lanes [get_cells -filter "ref_name == frltx_lane" u_lane*]
  foreach pin [get_lib_pins */frltx_lane/phy_data*] {
    if {[string match {phy_data\[*\]} [get_name $pin]]} {
      set_disable_timing -from $idle_clock -to [get_name $pin] $lanes
    }
  }
}

# In shift, scan_mode holds every clock gate's test enable at 1, and
# OpenSTA then passes no rising edge through the gate. The view holds
# the test enable at 0 instead, or the FIFO entries behind the gates,
# which end both scan chains, would give no arc.
if {$mode eq "scan_shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

if {!$tables} {
  # With several corners loaded, every view would take the slow corner's
  # clock-to-output, so each corner has a session of its own.
  write_timing_model -library_name [file rootname [file tail $stage_out]] $stage_out
} elseif {$early} {
  # The early model is the late one with its clock-to-output arcs taken
  # from the earliest paths, for the early analysis of an integrator.
  set late [regsub {_early\.lib$} $stage_out .lib]
  if {$late eq $stage_out || ![file exists $late]} {
    error "handoff: no late model $late for the early model $stage_out"
  }

  # At the top the lanes' early views time the early paths
  if {$level eq "frltx"} {
    set corner [lindex $corners 0]
    set lane_early $lane_views/frltx_lane_${corner}_early.lib
    if {[llength $corners] != 1 || ![file exists $lane_early]} {
      error "handoff: no lane early view $lane_early for corners $corners"
    }
    read_liberty -corner $corner -min $lane_early
  }
  source flow/slew_tables.tcl
  slew_tables::write_early $late $stage_out
} else {
  # write_timing_model takes every arc at zero slew on the clock pins
  # and sets the derates aside, so the setup, hold and clock-to-output
  # arcs of the model that the first session wrote are measured again
  # over the pin slews, with the derates, and written over the model's,
  # as in the partition's views for the top (flow/slew_tables.tcl).
  if {![file exists $stage_out]} {
    error "handoff: no model $stage_out to write the arcs over slew into"
  }
  source flow/slew_tables.tcl
  slew_tables::apply $stage_out
}

# ----------------------------------------------------------------------
# Arcs of every clock
# ----------------------------------------------------------------------

# Each timing group is counted for its related pin, and a clock tree
# path for the clock pin that holds it.
set arcs {}
set pin ""
set channel [open $stage_out]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict incr arcs $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
    dict incr arcs $pin
  }
}
close $channel

if {![dict size $arcs]} {
  file delete $stage_out
  error "handoff: $stage_out has no timing arcs"
}
foreach clock [all_clocks] {
  set count 0
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[dict exists $arcs $port]} {
      incr count [dict get $arcs $port]
    }
  }
  if {!$count} {
    file delete $stage_out
    error "handoff: $stage_out has no arc of clock [get_name $clock]"
  }
  puts "handoff: [get_name $clock] has $count arcs in $stage_out"
}
