# ======================================================================
# check_targets.tcl        Placed design against floorplan and scan targets
# ======================================================================

source flow/common.tcl
source flow/die.tcl
source flow/scan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set report [open $report_dir/targets.txt w]
set failures 0

proc result {ok text} {
  global report failures
  set line "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  puts $report $line
  puts $line
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

set expected_layer [dict get {frltx_lane M5 frltx M7} $level]
result [expr {$max_routing_layer eq $expected_layer}] \
  "routing layers end at $max_routing_layer, target $expected_layer"

# Supply pins are left to the grid checks: the top's are its M9 straps.
set deepest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set deepest_pin [expr {max($deepest_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set top_level [[[[ord::get_db] getTech] findLayer $expected_layer] getRoutingLevel]
result [expr {$deepest_pin <= $top_level}] "no signal pin above $expected_layer"

if {$level eq "frltx_lane"} {
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq $strap_layer}] "supply pins on [join $supply_layers { }], target $strap_layer"
  result [expr {$ir_drop_share == 1.0}] "IR drop share $ir_drop_share%, target 1.0%"
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set cells 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    set cells [expr {$cells + [area_of $inst]}]
  }
}

# The floorplan of the specification, section 13.3: the partition is a
# hard block of 36.720 x 72.400 um, and the top's die of 328.32 x
# 115.83 um is built around eight of them.
set outline_width  [um [$die dx]]
set outline_height [um [$die dy]]
if {$level eq "frltx_lane"} {
  result [expr {abs($outline_width - 36.720) < 0.0005 && abs($outline_height - 72.400) < 0.0005}] \
    [format "outline %.3f x %.3f um, target 36.720 x 72.400 um" $outline_width $outline_height]
} else {
  result [expr {abs($outline_width - 328.32) < 0.005 && abs($outline_height - 115.83) < 0.005}] \
    [format "die %.2f x %.2f um, %.1f um2, target 328.32 x 115.83 um, 38,029.3 um2" \
      $outline_width $outline_height [expr {$outline_width * $outline_height}]]
}

# Placement adds port buffers and repair to the 62% that sized the core,
# up to five points.
if {$level eq "frltx_lane"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100 * $cells / $core_area}]
  result [expr {abs($core_utilization - 0.62) < 1e-6}] "floorplan sized at [expr {100 * $core_utilization}]%, target 62%"
  result [expr {$utilization >= 61.0 && $utilization <= 67.0}] \
    [format "utilization %.1f%% of the core, target 62%% at the floorplan" $utilization]
} else {
  set outside [expr {[um [$die dx]] * [um [$die dy]]}]
  set filled $cells
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "frltx_lane"} {
      set outside [expr {$outside - [area_of $inst]}]
    } else {
      set filled [expr {$filled + [area_of $inst]}]
    }
  }
  set utilization [expr {100 * $filled / $outside}]
  result [expr {$utilization >= 56.0}] \
    [format "utilization %.1f%% of the die outside the partitions, target 56%%" $utilization]
}

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result [expr {![llength $turned]}] "[llength $macros] macros in R0, MX, MY or R180 [join $turned {, }]"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr intruders
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells outside the core or over a macro"

if {$level eq "frltx"} {
  set lanes {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "frltx_lane"} {
      regexp {([0-9]+)$} [$inst getName] -> index
      lappend lanes [list $index [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]]]
    } else {
      lappend srams $inst
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set row_ok 1
  set widest 0.0
  for {set i 0} {$i < [llength $lanes]} {incr i} {
    lassign [lindex $lanes $i] index west east south
    if {abs($south - $edge_margin_south) > 0.01} { set row_ok 0 }
    if {$i > 0} {
      set gap [expr {$west - [lindex $lanes [expr {$i - 1}] 2]}]
      if {$gap <= 0} { set row_ok 0 }
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {[llength $lanes] == 8 && $row_ok}] "[llength $lanes] partitions in lane order along the south edge"
  result [expr {$widest <= 10.0}] [format "channels up to %.2f um, target at most 10 um" $widest]

  set flush 0
  foreach inst $srams {
    if {[[$inst getBBox] yMax] == [$core yMax]} { incr flush }
  }
  result [expr {$flush == [llength $srams] && [llength $srams] == 10}] "$flush of [llength $srams] SRAMs flush with the core's north edge"

  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {$ratio > 2.7 && $ratio < 3.3}] [format "die %.1f x %.1f um, %.2f : 1, target about 3 : 1" [um [$die dx]] [um [$die dy]] $ratio]
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

set sides [dict get {
  frltx_lane {
    north {core_clk core_rst_n fifo_* ctl_* rel_start_* scan_*}
    south {phy_data* phy_a_clk phy_b_clk phy_rst_n}
  }
  frltx {
    north {core_clk core_rst_n tun* reg_* scan_*}
    south {phy_data* phy_a_clk* phy_b_clk* phy_rst*}
  }
} $level]

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_center $bterm] x y
  set side [expr {$y >= [$die yMax] - 1000 ? "north" : ($y <= [$die yMin] + 1000 ? "south" : "side")}]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, not $wanted)"
  }
}
result [expr {![llength $misplaced]}] "pins on their edges [join [lrange $misplaced 0 9] {, }]"

proc pin_x {name} {
  return [lindex [pin_center [[ord::get_db_block] findBTerm $name]] 0]
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
result [expr {abs([pin_x core_clk] - $middle) < 0.05 * [$die dx]}] "core_clk at the north centre"
if {$level eq "frltx"} {
  set in_order 1
  for {set lane 1} {$lane < 8} {incr lane} {
    if {[pin_x "phy_data$lane\[0\]"] <= [pin_x "phy_data[expr {$lane - 1}]\[35\]"]} { set in_order 0 }
  }
  result $in_order "PHY data pins in lane order, port 0 west"
  result [expr {[pin_x tun0_valid] < $middle && [pin_x tun1_valid] > $middle}] "tunnel 0 west, tunnel 1 east"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

read_sdc $flow_sdc

# Each chain is followed from its scan input through SI pins to its
# scan output, across lockup latches and the buffers that repair added.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set hops 0} {$hops < 6 && [llength $nets]} {incr hops} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list $inst QN]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend found [list $inst Q]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
    }
    if {[llength $found]} { return $found }
    set nets $next_nets
  }
  return {}
}

set lengths {}
set chain_problems {}
set domains [scan_domains]
set sync_stages [scan_synchronizer_stages $domains $synchronizer_stages $synchronized_inputs]
foreach in_port $scan_in_ports out_port $scan_out_ports {
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set last ""
  set reached ""
  while {$length < 100000} {
    set steps [chain_loads $net]
    set step [lsearch -inline -index 0 -not $steps port]
    if {![llength $step]} {
      set reached [lindex [lsearch -inline -index 0 $steps port] 1]
      break
    }
    lassign $step inst pin
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set last $inst
      if {[dict exists $sync_stages [$inst getName]]} {
        lappend chain_problems "$in_port passes synchronizer stage [$inst getName]"
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$reached ne $out_port} {
    lappend chain_problems "$in_port does not reach $out_port"
  }
  lappend lengths $length
}

set scanned 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scanned }
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]

result [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains, target $scan_chains"
result [expr {$total == $scanned}] "chains hold $total of $scanned scan flops"
result [expr {$spread <= 2}] "chain lengths [join $lengths {, }]"
if {$level eq "frltx"} {
  result [expr {[tcl::mathfunc::max {*}$lengths] <= 2000}] "top chains of at most 2000 registers"
}
result [expr {![llength $chain_problems]}] "chains reach their outputs, no synchronizer stage on a chain [join $chain_problems {, }]"

close $report
if {$failures} {
  error "$failures floorplan or scan targets missed, see $report_dir/targets.txt"
}
set passed [open $stage_out w]
puts $passed "every floorplan and scan target met, see targets.txt"
close $passed
