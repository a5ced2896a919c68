# ======================================================================
# model_session.tcl        A hand-off model in a wrapper at its pins
# ======================================================================

set started   [clock seconds]
set level     $::env(STA_LEVEL)
set mode      $::env(STA_MODE)
set corner    $::env(STA_CORNER)
set out_dir   $::env(STA_OUT)
set sdc       $::env(STA_SDC)
set model     $::env(STA_MODEL)
set early     $::env(STA_EARLY_MODEL)
set arrivals  $::env(STA_REFERENCE_PINS)
set platform  $::env(FLOW_HOME)/platforms/asap7

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
fconfigure $summary -buffering line
puts $summary "session model"
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"

sta::set_thread_count $::env(STA_THREADS)

foreach file [list $model $sdc $arrivals] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
puts $summary "model $model"
puts $summary "sdc $sdc"

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# The kit's cells give the SDC its driving cell, and the register files
# the cells that its derates name.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The late model times the late paths and the early model the early
# ones, as an integrator reads them.
foreach file [list $model $early] {
  if {![file isfile $file]} {
    error "missing model $file"
  }
}
read_liberty -max $model
read_liberty -min $early
puts $summary "early_model $early"
set cell [sta::find_liberty_cell $level]
if {$cell eq "NULL" || $cell eq ""} {
  error "$model has no cell $level"
}

# ----------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------

# One instance of the model, each of its ports passed straight through
# to a port of the same name.
set declarations {}
set connections {}
set names {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    error "$model: port $name is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

set wrapper ${level}_model
set netlist $out_dir/$wrapper.v
set channel [open $netlist w]
puts $channel "// Wrapper of the model $model, written by scripts/sta/model_session.tcl"
puts $channel "module $wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_model (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design $wrapper
puts $summary "wrapper $netlist"

# ----------------------------------------------------------------------
# Hand-off constraints against the wrapper
# ----------------------------------------------------------------------

# The port budgets count from registers inside the level, which the
# model does not hold. Each budget takes the clock arrival at its
# register from the reference session instead: the late one for -max
# and the early one for -min, as OpenSTA takes a reference pin's
# arrival for input and output delays alike.
set reference_arrival {}
set channel [open $arrivals]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] clock pin early late
  dict set reference_arrival $pin [dict create early $early late $late]
  puts $summary "reference_pin $clock $pin $early $late"
}
close $channel

proc port_delay {command arguments} {
  set pin ""
  set side ""
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -reference_register {
        set pin [lindex $arguments [incr index]]
        continue
      }
      -max - -min {
        set side $argument
      }
    }
    lappend kept $argument
  }
  if {$pin ne ""} {
    if {![dict exists $::reference_arrival $pin]} {
      error "$command: no reference arrival for $pin"
    }
    if {$side eq ""} {
      error "$command: a reference pin needs -max or -min, for $pin"
    }
    set arrival [dict get $::reference_arrival $pin [expr {$side eq "-max" ? "late" : "early"}]]
    # The delay value is the argument before the ports. An output delay
    # counts back from the reference arrival, so the arrival comes off it.
    set value [lindex $kept end-1]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lset kept end-1 $value
  }
  ::sta::$command {*}$kept
}

rename ::set_input_delay {}
rename ::set_output_delay {}
proc ::set_input_delay {args} {
  port_delay set_input_delay $args
}
proc ::set_output_delay {args} {
  port_delay set_output_delay $args
}

set channel [open $sdc]
set text [read $channel]
close $channel

set text [regsub -all {\-reference_pin \[get_pins \[dict get \$mean_arrival_pins ([^\]]+)\]\]} $text \
  {-reference_register [dict get $mean_arrival_pins \1]}]

# Any other command that names a pin inside the level is left out, since
# the model was written with it in force.
set lines {}
set left_out 0
foreach line [split $text \n] {
  if {[regexp {^\s*[^#].*\[get_pins\s} $line]} {
    if {[regexp {\\\s*$} $line]} {
      error "$sdc: '[string trim $line]' spans lines, and names a pin inside the level"
    }
    puts $summary "sdc_left_out [string trim $line]"
    set line "# (left out against the model) [string trim $line]"
    incr left_out
  }
  lappend lines $line
}
puts $summary "sdc_lines_left_out $left_out"

set model_sdc $out_dir/model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $lines \n]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Boundary pins and paths
# ----------------------------------------------------------------------

source scripts/sta/boundary_pins.tcl

puts $summary "pins [boundary_pins::write_pins $out_dir/pins.csv]"
boundary_pins::write_paths $out_dir

puts $summary "runtime_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
