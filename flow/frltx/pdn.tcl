# ======================================================================
# pdn.tcl                  Top grid from the partitions' M5 up to M9
# ======================================================================

source flow/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# The chip's grid feeds the block on its M9 straps, which are its pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $strap_pitch(M5) -offset $strap_offset(M5)
add_pdn_stripe -grid top -layer M6 -width $strap_width(M6) -spacing $strap_spacing(M6) -pitch $strap_pitch(M6) -offset $strap_offset(M6)
add_pdn_stripe -grid top -layer M7 -width $strap_width(M7) -spacing $strap_spacing(M7) -pitch $strap_pitch(M7) -offset $strap_offset(M7)
add_pdn_stripe -grid top -layer M8 -width $strap_width(M8) -spacing $strap_spacing(M8) -pitch $strap_pitch(M8) -offset $strap_offset(M8)
add_pdn_stripe -grid top -layer M9 -width $strap_width(M9) -spacing $strap_spacing(M9) -pitch $strap_pitch(M9) -offset $strap_offset(M9)

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and pdngen would place them 34
# nm apart; the wider upper vias get an explicit pitch as well.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------

# The partitions' M5 straps are their supply pins, and the top's M6
# straps land on them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells frltx_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# The register files' supply pins run along M4. Each draws about 10 mW
# at the workload (typical-only model), and one M5 strap per macro with
# M6 only at its ends dropped 148 mV (run route-11f). Dense M5 takes the
# rails up, and M6 and M7 at half the core pitch lead to the M8 mesh.
proc add_sram_grid {name selection} {
  global macro_halo sram_strap_width sram_strap_spacing sram_strap_pitch sram_strap_offset
  define_pdn_grid -name $name -voltage_domains CORE -macro {*}$selection \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $name -layer M5 -width $sram_strap_width(M5) -spacing $sram_strap_spacing(M5) -pitch $sram_strap_pitch(M5) -offset $sram_strap_offset(M5)
  add_pdn_stripe -grid $name -layer M7 -width $sram_strap_width(M7) -spacing $sram_strap_spacing(M7) -pitch $sram_strap_pitch(M7) -offset $sram_strap_offset(M7)
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# The column grids below take over the SRAMs west of a logic column.
add_sram_grid srams -default

# ----------------------------------------------------------------------
# Logic columns between SRAMs
# ----------------------------------------------------------------------

# The cells in a logic column lie up to 3.6 um along the M1 and M2 rails
# (46 ohm/um) from the one core M5 pair that crosses it, and at the top
# of port 1's near column the clock buffers dropped 14.6 mV on VSS (run
# route-14). Each column that holds rows gets two M5 pairs of its own, a
# quarter of its width in from either side. They are straps of the west
# SRAM's grid that run east of the macro, and one that would crowd a core
# strap gives way to it.

# The grid takes glob patterns, and the instance names hold brackets.
proc glob_quote {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

# SRAMs from west to east
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]

set core_top      [[$block getCoreArea] yMax]
set halo          [expr {round($macro_halo * $dbu)}]
set pair_width    [expr {round(($strap_width(M5) + $strap_spacing(M5)) * $dbu)}]
set widest_column [expr {round(2 * $strap_pitch(M5) * $dbu)}]
set column        0
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set west     [lindex $west 1]
  set west_box [$west getBBox]
  set east_box [[lindex $east 1] getBBox]
  set x0 [expr {[$west_box xMax] + $halo}]
  set x1 [expr {[$east_box xMin] - $halo}]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]

  # The open middle of the strip keeps the core pitch
  if {$x1 - $x0 >= $widest_column} continue

  # Gaps kept free of cells have no rows
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMax] <= $core_top} {
      incr rows
    }
  }
  if {$rows == 0} continue

  # Straps placed from the west SRAM's edge
  set pitch  [expr {($x1 - $x0) / 2}]
  set offset [expr {$x0 + $pitch / 2 - $pair_width / 2 - [$west_box xMin]}]
  add_sram_grid column_$column [list -instances [list [glob_quote [$west getName]]]]
  add_pdn_stripe -grid column_$column -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) \
    -pitch [expr {double($pitch) / $dbu}] -offset [expr {double($offset) / $dbu}] -number_of_straps 2 -allow_out_of_core
  add_pdn_connect -grid column_$column -layers {M2 M5}
  puts [format "Column %d: cells at %.3f..%.3f um, M5 pairs at %.3f and %.3f um" $column \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($x0 + $pitch / 2) / $dbu}] [expr {double($x0 + $pitch / 2 + $pitch) / $dbu}]]
  incr column
}

pdngen

# Where a column's straps reach past a core pair, pdngen builds that
# pair's via stacks to the rails a second time. The copies are removed.
foreach net_name {VDD VSS} {
  set seen [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set shape [[$box getTechLayer] getName]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set shape [[$box getBlockVia] getName]
      } else {
        set shape [[$box getTechVia] getName]
      }
      set key [list $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $seen $key]} {
        odb::dbSBox_destroy $box
      } else {
        dict set seen $key 1
      }
    }
  }
}

# ----------------------------------------------------------------------
# Rows below the partitions
# ----------------------------------------------------------------------

# Each partition pin on its south edge, and each die pin below it, is
# reached on its own M5 track from the port buffers in these rows. The
# core M5 stubs here fall at the grid's pitch, and in runs route-11 to
# rel-4 those beside a pin left the router shorts and spacing errors
# against the pin's net. Each stub pair therefore moves, with its vias,
# to the nearest step that keeps it clear of every pin.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frltx_lane"} {
    lappend lanes $inst
  }
}
set band_top [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set band_bottom [[$block getCoreArea] yMin]
set m5 [[[ord::get_db] getTech] findLayer M5]

# South pins on M5, as x intervals
set pin_spans {}
foreach lane $lanes {
  set edge [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [$shape getTechLayer]
      }
    }
    set box [$iterm getBBox]
    if {$m5 in $layers && [$box yMin] == $edge} {
      lappend pin_spans [list [$box xMin] [$box xMax] [$lane getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] == [[$block getDieArea] yMin]} {
        lappend pin_spans [list [$box xMin] [$box xMax] [$bterm getName]]
      }
    }
  }
}

# Supply shapes on M5 in the band: stubs end inside it, stripes cross it
set stubs {}
set stripes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
      if {[$box yMax] <= $band_top} {
        lappend stubs [list [$box xMin] [$box xMax] $swire $box]
      } else {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Stubs less than a pair's spacing apart move together
set pair_gap [expr {round(2 * $strap_spacing(M5) * $dbu)}]
set groups {}
set group {}
foreach stub [lsort -integer -index 0 $stubs] {
  if {[llength $group] && [lindex $stub 0] - [lindex $group end 1] > $pair_gap} {
    lappend groups $group
    set group {}
  }
  lappend group $stub
}
if {[llength $group]} {
  lappend groups $group
}

proc span_is_clear {x0 x1 spans clearance} {
  foreach span $spans {
    if {$x0 - $clearance < [lindex $span 1] && $x1 + $clearance > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set clearance [expr {round($band_pin_clearance * $dbu)}]
set step      [expr {round($band_stub_step * $dbu)}]
set spacing   [expr {round($strap_spacing(M5) * $dbu)}]
set core_x0   [[$block getCoreArea] xMin]
set core_x1   [[$block getCoreArea] xMax]
set moved     0
set placed    {}
foreach group $groups {
  set x0 [tcl::mathfunc::min {*}[lmap stub $group {lindex $stub 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap stub $group {lindex $stub 1}]]
  set shift ""
  for {set k 0} {$k <= 20 && $shift eq ""} {incr k} {
    foreach candidate [lsort -unique [list [expr {$k * $step}] [expr {-$k * $step}]]] {
      set a [expr {$x0 + $candidate}]
      set b [expr {$x1 + $candidate}]
      if {$a < $core_x0 || $b > $core_x1} continue
      if {![span_is_clear $a $b $pin_spans $clearance]} continue
      if {![span_is_clear $a $b [concat $stripes $placed] [expr {4 * $spacing}]]} continue
      set shift $candidate
      break
    }
  }
  if {$shift eq ""} {
    error [format "pdn: no place clear of the south pins for the stubs at %.3f um" [expr {double($x0) / $dbu}]]
  }
  lappend placed [list [expr {$x0 + $shift}] [expr {$x1 + $shift}]]
  if {$shift == 0} continue

  # The stub and every via and pad within its outline move as one
  foreach stub $group {
    lassign $stub sx0 sx1 stub_wire stripe
    set shapes {}
    foreach swire [[$stub_wire getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1 &&
            [$box yMin] >= [$stripe yMin] && [$box yMax] <= [$stripe yMax]} {
          lappend shapes [list $swire $box]
        }
      }
    }
    foreach item $shapes {
      lassign $item swire box
      set type [$box getWireShapeType]
      if {![$box isVia]} {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] $type
      } else {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        odb::dbSBox_create $swire $via [expr {$vx + $shift}] $vy $type
      }
      odb::dbSBox_destroy $box
    }
  }
  incr moved
}
puts [format "Band below the partitions: %d south pins, %d stub groups, %d moved" \
  [llength $pin_spans] [llength $groups] $moved]

# Feed of the band's rows along each net
foreach net_name {VDD VSS} {
  set feeds {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      if {[$box yMin] < $band_top && [$box yMax] > $band_bottom} {
        lappend feeds [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set feeds [lsort -integer [concat $core_x0 $feeds $core_x1]]
  set widest 0
  foreach a [lrange $feeds 0 end-1] b [lrange $feeds 1 end] {
    set widest [expr {max($widest, $b - $a)}]
  }
  puts [format "Band feed on %s: M5 at most %.3f um apart" $net_name [expr {double($widest) / $dbu}]]
  if {$widest > round($band_feed_gap * $dbu)} {
    error [format "pdn: band rows fed %.3f um apart on %s, over %.3f" [expr {double($widest) / $dbu}] $net_name $band_feed_gap]
  }
}

# No M6 strap near the partitions' south edge, and no stub beside a pin
set edge_clearance [expr {round($band_edge_clearance * $dbu)}]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m6 && [$box yMax] > $band_top - $edge_clearance && [$box yMin] < $band_top} {
        error [format "pdn: %s M6 at y %.3f..%.3f um, within %.3f um of the partitions' south edge" $net_name \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $band_edge_clearance]
      }
      if {[$box getTechLayer] ne $m5 || [$box yMin] >= $band_top || [$box yMax] <= $band_bottom} continue
      set near {}
      foreach span $pin_spans {
        if {![span_is_clear [$box xMin] [$box xMax] [list $span] $clearance]} {
          lappend near [lindex $span 2]
        }
      }
      if {![llength $near]} continue
      # The stripes in the channels stand beside the PHY clock and reset
      # pins, whose nets run north along the channel and not through the rows.
      set message [format "%s M5 at x %.3f um beside %s" $net_name [expr {double([$box xMin]) / $dbu}] [join $near {, }]]
      if {[$box yMax] <= $band_top || [llength [lsearch -all -inline -glob $near u_lane*]]} {
        error "pdn: $message"
      }
      puts "Channel stripe: $message"
    }
  }
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out
