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
# Port registers on a branch of their own
# ----------------------------------------------------------------------

# Sign-off wants every register on a tunnel, register or scan port path
# within 5% of the period of core_clk's mean arrival, and the design
# target is 30 ps. On the builder's one tree these 216 registers spread
# from 25.9 ps before to 58.3 ps after the mean (route-16, extracted,
# SS): port 0's ingress hung on the latest leaves. They move to a net of
# their own, driven by a buffer from the root, so that the builder gives
# them a tree of their own; the buffer is then balanced to the mean of
# the other registers below.
proc port_register_clock_pins {inputs outputs} {
  set names {}
  # Each search frees the paths of the one before, so each is read
  # before the next.
  foreach {side ports end} [list -from $inputs endpoint -to $outputs startpoint] {
    foreach path [find_timing_paths $side $ports -group_path_count 10000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
      set pin [get_property $path $end]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        dict set names [$inst getName] $clock
      }
    }
  }
  return [dict values $names]
}

set port_clock_pins [port_register_clock_pins \
  [get_ports -filter "direction == input" $port_register_inputs] \
  [get_ports -filter "direction == output" $port_register_outputs]]
set port_root_net [[lindex $port_clock_pins 0] getNet]
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] port_clock_root]
set port_net  [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
[$port_root findITerm A] connect $port_root_net
[$port_root findITerm Y] connect $port_net
foreach iterm $port_clock_pins {
  $iterm disconnect
  $iterm connect $port_net
}
set root_driver [[lindex [lmap iterm [$port_root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
$port_root setLocation {*}[$root_driver getLocation]
$port_root setPlacementStatus PLACED
puts "Port registers: [llength $port_clock_pins] on their own branch"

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

# Leaves by group: the builder's clusters can take sinks on both sides
# of an SRAM. In route-16 one leaf drove five registers in one logic
# column and two in another, 25 um away; the two saw 145.5 ps of clock
# slew at TT in sign-off. Sinks of a leaf further apart than
# clock_leaf_group_gap form groups (single linkage, Manhattan distance);
# the buffer moves to the centre of the group nearest it, and each other
# group gets a copy of it at its own centre, driven from the same net.
proc sink_groups {iterms gap} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    set joined [list [list $iterm $x $y]]
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list $joined]]
  }
  return $groups
}

proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach member $group {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]]
}

proc split_leaves_by_group {gap} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [sink_groups $sinks [expr {$gap * $dbu}]]
    if {[llength $groups] < 2} continue
    lassign [$inst getLocation] inst_x inst_y
    set distances [lmap group $groups {
      lassign [group_centre $group] x y
      expr {abs($x - $inst_x) + abs($y - $inst_y)}
    }]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set index 0
    foreach group $groups {
      if {$index == $nearest} {
        $inst setLocation {*}[group_centre $group]
      } else {
        set copy     [odb::dbInst_create $block [$inst getMaster] [$inst getName]_group$index]
        set copy_net [odb::dbNet_create $block [$net getName]_group$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach member $group {
          [lindex $member 0] disconnect
          [lindex $member 0] connect $copy_net
        }
        $copy setLocation {*}[group_centre $group]
        $copy setPlacementStatus PLACED
        incr split
      }
      incr index
    }
  }
  puts "Clock leaves: $split groups of sinks moved to leaf copies of their own"
}

split_leaves_by_group $clock_leaf_group_gap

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
# y_offset um from the pins, and returns the input of its first buffer.
# With a segment length, each branch longer than it gets repeaters at
# equal steps, so that no wire of the tree is longer than the segment,
# and every buffer of the tree stands in the first level's row. The
# partitions stand at equal pitch, so every branch of one level gets the
# same number of repeaters. (With each level one row further out, the
# trunk's second level stood in the logic columns between SRAMs, where
# the column straps' via stacks take the lower metals; the net from
# lane_trunk_1_1 there reached its repeaters with 220 ps of slew at
# global route.)
proc binary_clock_tree {pin_items prefix y_offset {segment 0.0}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set sinks  {}
  set pin_ys {}
  foreach item $pin_items {
    set iterm [lindex $item 0]
    lassign [pin_center $iterm] pin_x pin_y
    lappend sinks [list $iterm $pin_x $pin_y]
    lappend pin_ys $pin_y
  }
  set sinks [lsort -integer -index 1 $sinks]
  set edge_y [expr {$y_offset > 0 ? [tcl::mathfunc::max {*}$pin_ys] : [tcl::mathfunc::min {*}$pin_ys]}]
  set repeater_y [expr {int($edge_y + $y_offset * $dbu)}]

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
      set x [expr {($west_x + $east_x) / 2}]
      if {$segment > 0} {
        set y $repeater_y
      } else {
        set y [expr {($y_offset > 0 ? max($west_y, $east_y) : min($west_y, $east_y)) + $y_offset * $dbu}]
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      foreach side {w e} sink_iterm [list $west_iterm $east_iterm] sink_x [list $west_x $east_x] {
        set driver_net $net
        set length [expr {abs($sink_x - $x) / double($dbu)}]
        set repeaters [expr {$segment > 0 ? max(0, int(ceil($length / $segment)) - 1) : 0}]
        for {set r 1} {$r <= $repeaters} {incr r} {
          set repeater [odb::dbInst_create $block $buffer ${name}_${side}$r]
          set repeater_net [odb::dbNet_create $block ${name}_${side}${r}_net]
          $repeater_net setSigType CLOCK
          [$repeater findITerm A] connect $driver_net
          [$repeater findITerm Y] connect $repeater_net
          $repeater setLocation [expr {int($x + ($sink_x - $x) * $r / ($repeaters + 1))}] $repeater_y
          $repeater setPlacementStatus PLACED
          set driver_net $repeater_net
        }
        $sink_iterm connect $driver_net
      }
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

# The partition trunk runs in the rows south of the partitions. North
# of them, between the partitions and the SRAMs, the packers' lane-write
# nets fill the east-west tracks: there the global router took the
# trunk's branches down a channel, along the south edge and back up,
# 150 um out of their way, and clocked partitions 4 to 7 up to 80 ps
# late (runs route-16, and trials of this stage with repeaters and
# with every level in one row). South of the partitions only the PHY
# clock trees need those tracks. Each partition's clock pin, on its
# north edge, gets a buffer of its own straight below it, whose wire
# runs north over the partition on M6 and M7; the eight are equal. A
# binary tree with repeaters joins those buffers, and a feed down the
# centre channel joins the tree to the clock mux.
proc clock_buffer_at {name x y {input_net NULL}} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set dbu       [$block getDbUnitsPerMicron]
set lane_low  [tcl::mathfunc::min {*}[lmap item $lane_clock_pins {[[[lindex $item 0] getInst] getBBox] yMin}]]
set south_y   [expr {([[$block getCoreArea] yMin] + $lane_low) / 2}]
set drivers   {}
foreach item $lane_clock_pins {
  set iterm [lindex $item 0]
  regexp {u_lane([0-9]+)} [[$iterm getInst] getName] -> lane
  lassign [pin_center $iterm] pin_x pin_y
  set driver [clock_buffer_at lane_drive_$lane $pin_x $south_y]
  $iterm connect [[$driver findITerm Y] getNet]
  lappend drivers [list [$driver findITerm A]]
}
set tree_root [binary_clock_tree $drivers lane_trunk 0.0 $lane_trunk_segment]

# The feed: a buffer beside the mux, and repeaters down the channel at
# equal steps no longer than the segment
set root_driver [[lindex [lmap iterm [$core_clock_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
lassign [$root_driver getLocation] root_x root_y
lassign [pin_center $tree_root] feed_x tree_y
set feed [clock_buffer_at lane_feed_0 $root_x $root_y $core_clock_net]
set lane_root_name lane_feed_0/A
set steps [expr {int(ceil(($root_y - $tree_y) / double($dbu) / $lane_trunk_segment))}]
for {set step 1} {$step < $steps} {incr step} {
  set y [expr {$root_y - ($root_y - $tree_y) * $step / $steps}]
  set feed [clock_buffer_at lane_feed_$step $feed_x $y [[$feed findITerm Y] getNet]]
}
$tree_root connect [[$feed findITerm Y] getNet]
puts "Partition trunk: [llength $drivers] partition buffers, [expr {$steps - 1}] feed repeaters"

# In shift, each port's PHY clock muxes take scan_clk from the partition
# trunk, at the input of the trunk buffer over the port's four
# partitions, instead of from the scan_clk pin. The mux stands beside
# that buffer, and the PHY tree below it has the trunk's shape, so a
# partition's three clock pins share the clock path down to there. On
# route-18 the two paths parted 52 ps from the pin, and the 5% derates
# on about 300 ps of separate path each put the PHY pins' late arrival
# 78 to 85 ps (SS) and 51 to 56 ps (FF) after core_clk's early one, so
# that flat timing missed shift hold inside the partitions by 32.8 ps
# (design review DF-20). With the tap (trial sh-1) it passed, by
# 4.0 ps at SS. In shift the core clock mux passes scan_clk, so the muxes
# see the same clock; in the functional modes their select blocks this
# input, and the flow disables its arcs (shift_tap_cells).
foreach {mux port} {u_phy_a_clock_mux0 0 u_phy_b_clock_mux0 0 u_phy_a_clock_mux1 1 u_phy_b_clock_mux1 1} {
  set tap_buffer [$block findInst lane_trunk_1_$port]
  if {$tap_buffer eq "NULL"} {
    error "no trunk buffer lane_trunk_1_$port over port $port's partitions"
  }
  set tap_net [[$tap_buffer findITerm A] getNet]
  set scan_input [[$block findInst $mux/u_mux] findITerm B1]
  set old_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $tap_net
  puts "Shift tap: $mux/u_mux/B1 from [$old_net getName] to [$tap_net getName]"
  # Buffers that drove only this input go, from the mux up
  set net $old_net
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"
        || ![[$driver getMaster] isCoreAutoPlaceable] || [$driver findITerm A] eq "NULL"} break
    set parent_net [[$driver findITerm A] getNet]
    puts "Shift tap: [$driver getName] drove only the old scan_clk input and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent_net
  }
}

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
# The builder hung the port branch's buffer on a leaf of the register
# tree; it moves to the root net, and buffers ahead of it bring the port
# registers' mean to the other registers' mean within half a step.
# A branch of the register tree left without load goes, from its leaf
# up (route-14's parasitics checks failed on such a buffer).
set port_leaf_net [[$port_root findITerm A] getNet]
[$port_root findITerm A] disconnect
[$port_root findITerm A] connect [$block findNet $root_net]
set net $port_leaf_net
while {$net ne "NULL" && [$net getName] ne $root_net} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} break
  set parent_net [[$driver findITerm A] getNet]
  puts "Port branch: [$driver getName] drove only the port branch and goes"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $parent_net
}
estimate_parasitics -placement
# The database escapes the brackets of instance names; the timer's names
# do not.
set port_names [lmap iterm $port_clock_pins {string cat [string map {\\ {}} [[$iterm getInst] getName]]/CLK}]
set port_pins  [get_pins $port_names]
set other_pins {}
foreach pin $register_pins {
  if {[lsearch -exact $port_names [get_full_name $pin]] < 0} {
    lappend other_pins $pin
  }
}
for {set round 0} {$round < 30} {incr round} {
  set port_mean  [mean_arrival $port_pins]
  set other_mean [mean_arrival $other_pins]
  puts [format "Port round %d: port registers %.1f ps, other registers %.1f ps" $round $port_mean $other_mean]
  if {$other_mean - $port_mean <= 8.0} break
  delay_pin [get_pins port_clock_root/A] port_delay_$round
  estimate_parasitics -placement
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

# ----------------------------------------------------------------------
# PHY clock pins against core_clk in shift
# ----------------------------------------------------------------------

# In shift, scan_clk reaches each partition's core_clk pin through the
# core clock mux and the partition trunk, and its two PHY clock pins
# through the trunk tap above, the port's PHY clock muxes and their
# trees. The partition's shift constraints clock all three pins with one
# clock, so they must arrive together. Where a PHY tree comes before the
# port's mean core_clk arrival by more than half a step, buffers on its
# mux's shift input, which only shift uses, bring it there (route-16,
# before the tap: the PHY pins 40 to 90 ps before core_clk at SS). With
# the tap the PHY trees came 3.9 to 5.2 ps after core_clk on placement
# parasitics, and none was needed. A clock on scan_clk is made for the
# measurement only and deleted after it, and the muxes' shift arcs are
# enabled for it.
proc scan_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " shift_balance " [$path tag]] < 0} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no scan_clk arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

proc mean_scan_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [scan_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

unset_disable_timing -from B1 -to Y [get_cells $shift_tap_cells]
create_clock -name shift_balance -period 10000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set inserted 0
  foreach {mux pin port} {u_phy_a_clock_mux0 phy_a_clk 0 u_phy_a_clock_mux1 phy_a_clk 1
                          u_phy_b_clock_mux0 phy_b_clk 0 u_phy_b_clock_mux1 phy_b_clk 1} {
    set lanes [lmap k {0 1 2 3} {expr {4 * $port + $k}}]
    set core [mean_scan_arrival [get_pins [lmap k $lanes {string cat u_lane$k/core_clk}]]]
    set phy  [mean_scan_arrival [get_pins [lmap k $lanes {string cat u_lane$k/$pin}]]]
    puts [format "Shift round %d: %s core_clk %.1f ps, %s %.1f ps" $round $mux $core $pin $phy]
    if {$core - $phy > $shift_balance_step / 2} {
      set input [get_pins $mux/u_mux/B1]
      insert_buffer -buffer_cell $shift_balance_cell -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name shift_delay_${mux}_$round -net_name shift_delay_${mux}_${round}_net
      incr inserted
    }
  }
  if {$inserted == 0} break
}
delete_clock [get_clocks shift_balance]
set_disable_timing -from B1 -to Y [get_cells $shift_tap_cells]
