# ======================================================================
# pins.tcl                 Pin rows on the die edges, on routing tracks
# ======================================================================

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc track_of {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set origins [[$block findTrackGrid $layer] getGridX]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([lindex $origins 0]) / $dbu}] [expr {double([lindex $origins 1] - [lindex $origins 0]) / $dbu}]]
}

# Maps a length along a row that skips the reserved intervals (each
# {from to} in um along the edge, sorted) to its place on the edge
proc skip_reserved {along from reserved} {
  set x $from
  foreach interval $reserved {
    lassign $interval low high
    if {$high <= $x} continue
    if {$x + $along < $low} break
    set along [expr {$along - max(0.0, $low - $x)}]
    set x [expr {max($x, $high)}]
  }
  return [expr {$x + $along}]
}

# Pins are spread evenly between from and to (um along the edge), each
# on the nearest track of the pin layer, in the order given. Reserved
# intervals inside the row hold other pins and are stepped over.
proc place_pin_row {edge pins from to {reserved {}}} {
  global pin_layer pin_length
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count [llength $pins]
  if {$count == 0} return

  if {$edge ni {north south}} {
    error "pin rows stand on the north or south edge only"
  }
  lassign [track_of $pin_layer] origin pitch
  set length [expr {$to - $from}]
  set inside {}
  foreach interval [lsort -real -index 0 $reserved] {
    lassign $interval low high
    if {$high <= $from || $low >= $to} continue
    set low  [expr {max($low, $from)}]
    set high [expr {min($high, $to)}]
    lappend inside [list $low $high]
    set length [expr {$length - ($high - $low)}]
  }
  set step [expr {$length / $count}]
  if {$step < 2 * $pitch} {
    error "[llength $pins] pins do not fit on the $edge edge between $from and $to um"
  }

  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set i 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    set along [skip_reserved [expr {($i + 0.5) * $step}] $from $inside]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] }
      south { set location [list $along [expr {$pin_length / 2}]] }
    }
    place_pin -pin_name $pin -layer $pin_layer -location $location -pin_size [list $width $pin_length] -placed_status
    incr i
  }
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} {
    error "pins without a place: [join $missing { }]"
  }
}
