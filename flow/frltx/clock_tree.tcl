# ======================================================================
# clock_tree.tcl           Top-level clock trunks and trees
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM and partition clock pins off the tree builder
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs and partitions on one macro tree,
# and clock the SRAMs well ahead of the registers. The SRAMs join the
# register tree's nearest leaf once it is built, and the partitions get
# a trunk of their own.
proc disconnect_clock_pins {master_pattern pin_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    foreach pin $pin_names {
      set iterm [$inst findITerm $pin]
      lappend found [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $found
}

set sram_clock_pins [disconnect_clock_pins fakeregfile* {rclk wclk}]
set lane_clock_pins [disconnect_clock_pins frltx_lane core_clk]
set phy_clock_pins  [disconnect_clock_pins frltx_lane {phy_a_clk phy_b_clk}]
set core_clock_net  [lindex $lane_clock_pins 0 1]

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -root_buf               BUFx12f_ASAP7_75t_L \
  -buf_list               {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# The builder places each branch buffer on its tree's geometric branch
# point. Where that point fell among the SRAMs or partitions, the buffer
# stood up to 46 um from the leaves that it drives, and after routing
# their 12-leaf net alone took 56 ps, putting port 1's packer registers
# 130 ps after the rest (run route-14). Each branch buffer, from the
# deepest level up, moves to the centre of the pins that it drives when
# it stands further than branch_buffer_reach from it, so that the long
# wire runs from a parent with few loads.
proc center_of_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] -> load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc centre_branch_buffers {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level]} {
      lappend branches [list $level $inst]
    }
  }
  set moved 0
  foreach item [lsort -integer -decreasing -index 0 $branches] {
    set inst [lindex $item 1]
    set center [center_of_loads $inst]
    if {![llength $center]} continue
    lassign $center x y
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($x - $inst_x) + abs($y - $inst_y)) / $dbu}]
    if {$distance > $reach} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Branch buffers: $moved moved to the centre of their loads"
}

if {[info exists branch_buffer_reach]} {
  centre_branch_buffers $branch_buffer_reach
}

# ----------------------------------------------------------------------
# Partition trunk and PHY clock trees
# ----------------------------------------------------------------------

# The tree builder's second pass fails in one session (CTS-0065), so
# the partitions' clock pins get binary trees of buffers by hand. Each
# buffer stands midway between the two it drives, and the partitions
# stand in one row at equal pitch, so the branches match.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the tree over the pins of one row, with each level of buffers
# y_offset um from the pins, and returns the input of its first buffer
proc binary_clock_tree {pin_items prefix y_offset} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set sinks  {}
  foreach item $pin_items {
    set iterm [lindex $item 0]
    lappend sinks [list $iterm {*}[pin_center $iterm]]
  }
  set sinks [lsort -integer -index 1 $sinks]

  set level 0
  while {[llength $sinks] > 1} {
    set next {}
    for {set k 0} {$k < [llength $sinks]} {incr k 2} {
      lassign [lindex $sinks $k] west_iterm west_x west_y
      lassign [lindex $sinks [expr {$k + 1}]] east_iterm east_x east_y
      set name ${prefix}_${level}_[expr {$k / 2}]
      set inst [odb::dbInst_create $block $buffer $name]
      set net  [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      $west_iterm connect $net
      $east_iterm connect $net
      set x [expr {($west_x + $east_x) / 2}]
      set y [expr {($y_offset > 0 ? max($west_y, $east_y) : min($west_y, $east_y)) + $y_offset * $dbu}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
    }
    set sinks $next
    incr level
  }
  return [lindex $sinks 0 0]
}

set block    [ord::get_db_block]
set buffer   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_net [$core_clock_net getName]

# Each port's PHY clocks enter at a south pin in the channel at the
# middle of its four partitions, and the test mux beside the pin drives
# the tree's first buffer, midway between the two middle partitions.
set phy_trees {}
foreach item $phy_clock_pins {
  lassign $item iterm net
  regexp {u_lane([0-9]+)} [[$iterm getInst] getName] -> lane
  dict lappend phy_trees [list [[$iterm getMTerm] getName] [expr {$lane / 4}] $net] $item
}
dict for {key items} $phy_trees {
  lassign $key pin_name port net
  if {[llength $items] != 4} {
    error "[$net getName] drives [llength $items] partitions, not four"
  }
  set tree_input [binary_clock_tree $items ${pin_name}${port}_tree -1.0]
  $tree_input connect $net

  # The placer leaves the mux nearer the scan clock's north pin
  set mux [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [[$tree_input getInst] getLocation] tree_x tree_y
  $mux setLocation $tree_x [expr {$tree_y + 2 * [[$mux getMaster] getHeight]}]
  $mux setPlacementStatus PLACED
}

set lane_root_iterm [binary_clock_tree $lane_clock_pins lane_trunk 2.0]

# The root's own driver is the clock mux, so each branch starts with a
# buffer beside it.
set root_driver [[lindex [lmap iterm [$core_clock_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
lassign [$root_driver getLocation] root_x root_y
set lane_branch [odb::dbNet_create $block lane_trunk_branch]
$lane_branch setSigType CLOCK
$lane_root_iterm connect $lane_branch
set lane_root_inst [odb::dbInst_create $block $buffer lane_trunk_root]
[$lane_root_inst findITerm A] connect $core_clock_net
[$lane_root_inst findITerm Y] connect $lane_branch
$lane_root_inst setLocation $root_x $root_y
$lane_root_inst setPlacementStatus PLACED
set lane_root_name lane_trunk_root/A

# ----------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------

# On the register tree's leaves the SRAMs were clocked 90 ps after the
# registers that write them, and their 50 ps input hold then took 3,600
# buffers, which crowded the SRAM columns until global routing could not
# converge. A branch of their own from the root, ahead of the register
# trunk, clocks them early instead: one buffer beside the root, one
# per port, then one per SRAM beside its clock pins.
proc clock_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set ports {}
foreach item $sram_clock_pins {
  lassign $item iterm net
  set inst [$iterm getInst]
  if {![regexp {g_port\\?\[([0-9]+)} [$inst getName] -> port]} {
    error "SRAM [$inst getName] belongs to no port"
  }
  lassign [pin_center $iterm] x y
  dict set ports $port [$inst getName] [list $x $y]
}

set sram_root_net [clock_buffer sram_clock_root $core_clock_net $root_x $root_y]

dict for {port srams} $ports {
  set xs {}
  set ys {}
  dict for {name place} $srams {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set port_x   [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set port_y   [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set port_net [clock_buffer sram_clock_port$port $sram_root_net $port_x $port_y]
  set index 0
  dict for {name place} $srams {
    lassign $place x y
    set sram_net [clock_buffer sram_clock_port${port}_$index $port_net $x $y]
    foreach pin {rclk wclk} {
      [[$block findInst $name] findITerm $pin] connect $sram_net
    }
    incr index
  }
}

# ----------------------------------------------------------------------
# Trunks against the partitions' internal latency
# ----------------------------------------------------------------------

# Latest arrival of a rising clock edge at a pin, at any loaded corner
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

proc mean_arrival {pins} {
  # Arrivals are searched on demand, so a slack query comes first.
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The partitions' core_clk latency, midway between the rise of the
# slow view's early and late clock tree paths
proc lane_internal_latency {} {
  global macro_libs
  set lib [lsearch -inline [dict get $macro_libs slow] *frltx_lane_slow.lib]
  set text [read [set channel [open $lib]]]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {pin\("core_clk"\).*?timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no $kind rise on core_clk in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Puts one buffer ahead of a pin, on its own net
proc delay_pin {pin name} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name $name -net_name ${name}_net
}

set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set lane_pins     [get_pins u_lane*/core_clk]
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_lane* $name] && ![string match */u_macro/* $name]} {
    lappend register_pins $pin
  }
}
set internal      [lane_internal_latency]
set register_root {}
foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {$name ne $lane_root_name && $name ne "sram_clock_root/A"} {
    lappend register_root $name
  }
}
set lane_root     [get_pins $lane_root_name]
puts "Trunk: [llength $lane_pins] partitions with [format %.1f $internal] ps inside, [llength $register_pins] top registers"

# Each round puts one more buffer ahead of the earlier branch, until the
# top's registers and the partitions' registers are within 10 ps.
for {set round 0} {$round < 40} {incr round} {
  set lane_registers [expr {[mean_arrival $lane_pins] + $internal}]
  set top_registers  [mean_arrival $register_pins]
  puts [format "Trunk round %d: partition registers %.1f ps, top registers %.1f ps" $round $lane_registers $top_registers]
  if {abs($top_registers - $lane_registers) <= 10.0} break
  if {$top_registers < $lane_registers} {
    delay_pin [get_pins $register_root] trunk_delay_$round
  } else {
    delay_pin $lane_root trunk_delay_$round
  }
  estimate_parasitics -placement
}
