# ======================================================================
# scan.tcl                 Scan flop swap and chain stitching by odb
# ======================================================================

# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

proc scan_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc scan_net_of {inst name} {
  return [[scan_iterm $inst $name] getNet]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_is_flop {inst} {
  return [regexp {^(DFFHQN|SDFH|DFFLQN|DFFHQ|DFFLQ|DFFASRHQN)} [[$inst getMaster] getName]]
}

# Walk back through buffers and inverters to the cell that sources a net.
proc scan_source {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    set inst [scan_driver $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [scan_net_of $inst A]
  }
  return ""
}

# The flop that a net feeds alone, through buffers and inverters.
proc scan_sole_flop {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    if {$net eq "NULL"} { return "" }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {[scan_is_flop $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [scan_net_of $inst Y]
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------
# Clock domains from the timer
# ----------------------------------------------------------------------

# Clocks are read at each register's clock pin, where case analysis
# has taken effect; all_registers -clock does not apply it.
proc scan_domains {} {
  set domain {}
  foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    foreach clock [get_property $pin clocks] {
      dict lappend domain $name [get_name $clock]
    }
  }
  return $domain
}

proc scan_domain_of {domains inst} {
  set name [$inst getName]
  if {![dict exists $domains $name]} {
    return ""
  }
  set clocks [lsort -unique [dict get $domains $name]]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [lindex $clocks 0]
}

# ----------------------------------------------------------------------
# Registers kept out of the chains
# ----------------------------------------------------------------------

# A synchronizer's first stage takes its D from a register of another
# clock, or from one of the synchronized input ports. Its later stages
# follow while each stage feeds one flop alone, up to the synchronizers'
# depth.
proc scan_from_port {net ports} {
  for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      foreach pattern $ports {
        if {[string match $pattern [$bterm getName]]} { return 1 }
      }
    }
    set inst [scan_driver $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [scan_net_of $inst A]
  }
  return 0
}

proc scan_synchronizer_stages {domains depth_limit synchronized_ports} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set d_net [scan_net_of $inst D]
    if {$d_net eq "NULL"} continue
    if {![scan_from_port $d_net $synchronized_ports]} {
      set source [scan_source $d_net]
      if {$source eq "" || ![scan_is_flop $source]} continue
      set own     [scan_domain_of $domains $inst]
      set foreign [scan_domain_of $domains $source]
      if {$own eq "" || $foreign eq "" || $own eq $foreign} continue
    }

    set stage $inst
    for {set depth 1} {$depth <= $depth_limit} {incr depth} {
      dict set stages [$stage getName] $depth
      set stage [scan_sole_flop [scan_net_of $stage QN]]
      if {$stage eq ""} break
    }
  }
  return $stages
}

proc scan_excluded {domains keep_out_patterns} {
  global synchronizer_stages synchronized_inputs
  set excluded [scan_synchronizer_stages $domains $synchronizer_stages $synchronized_inputs]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    foreach pattern $keep_out_patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set excluded [$inst getName] 0
      }
    }
  }
  return $excluded
}

# ----------------------------------------------------------------------
# Swap plain flops for scan flops
# ----------------------------------------------------------------------

# ASAP7 has no scan twin of DFFHQx4, and SDFH has no reset, so only
# DFFHQN flops are taken. Both keep QN as !D in functional mode.
proc swap_scan_flops {scan_enable_port keep_out_patterns} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set domains  [scan_domains]
  set excluded [scan_excluded $domains $keep_out_patterns]

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $old_master -> drive vt]} continue
    set name [$inst getName]
    if {[dict exists $excluded $name]} continue

    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [scan_net_of $inst $pin]
    }
    $inst rename "${name}_swapped"
    set scan [odb::dbInst_create $block $master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      [scan_iterm $scan $pin] connect $net
    }
    [scan_iterm $scan SE] connect $enable
    incr swapped
  }

  set kept 0
  dict for {name stage} $excluded {
    incr kept
  }
  puts "Scan: $swapped flops swapped, $kept kept out (synchronizers and named keep-outs)"
  return $swapped
}

# ----------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows are walked in a serpentine so each link spans one or two cells.
proc scan_serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops behind one clock gate are kept together, so that a shift link
# rarely spans two gated branches of the tree. Groups follow each
# other in the order of their first flop along the serpentine.
proc scan_gate_of {inst} {
  set net [scan_net_of $inst CLK]
  set driver [scan_driver $net]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  return ""
}

proc scan_group_by_gate {ordered} {
  set groups [dict create]
  foreach inst $ordered {
    dict lappend groups [scan_gate_of $inst] $inst
  }
  set grouped {}
  dict for {gate members} $groups {
    lappend grouped {*}$members
  }
  return $grouped
}

proc scan_slices {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [scan_center $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set total  [llength $sorted]
  set slices {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $total) / $count}]
    set last  [expr {(($k + 1) * $total) / $count - 1}]
    set slice {}
    foreach item [lrange $sorted $first $last] {
      lappend slice [lindex $item 1]
    }
    lappend slices $slice
  }
  return $slices
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# The RTL ties each scan output low, through a buffer or straight from a
# tie cell. The chain's last flop takes over that buffer, or a new one.
proc scan_drive_port {port_name source_net buffer_master} {
  set block    [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set driver   [scan_driver $port_net]

  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [scan_iterm $driver A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source_net
    scan_remove_tie $tie_net
    return
  }

  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $port_net} { $iterm disconnect }
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      scan_remove_tie_cell $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_[llength [$block getInsts]]"]
  [scan_iterm $buffer A] connect $source_net
  [scan_iterm $buffer Y] connect $port_net
  set source [scan_driver $source_net]
  set box [$source getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc scan_remove_tie_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [scan_loads $net]] > 0} return
  }
  odb::dbInst_destroy $inst
}

proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0} return
  set driver [scan_driver $net]
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    scan_remove_tie_cell $driver
  }
  odb::dbNet_destroy $net
}

# Each chain takes its share of every clock domain, in domain_order, so
# a chain crosses domains only between domain groups. A lockup latch,
# open while the launching clock is low, sits at each such crossing.
# The domain order may name a domain twice, so that chains start and
# end in the same domain.
proc stitch_scan_chains {scan_in_ports scan_out_ports domain_order lockup_master buffer_master} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set chains  [llength $scan_in_ports]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set domains [scan_domains]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_domain_of $domains $inst]
    if {$domain eq ""} {
      error "scan flop [$inst getName] has no single clock"
    }
    if {[lsearch -exact $domain_order $domain] < 0} {
      error "scan flop [$inst getName] is on $domain, which the domain order leaves out"
    }
    dict lappend flops $domain $inst
  }

  # A domain named twice in the order is split in two parts per chain.
  set orders {}
  set pieces {}
  for {set k 0} {$k < $chains} {incr k} {
    dict set orders $k {}
  }
  foreach domain [lsort -unique $domain_order] {
    if {![dict exists $flops $domain]} continue
    set parts [llength [lsearch -all -exact $domain_order $domain]]
    set k 0
    foreach slice [scan_slices [dict get $flops $domain] $chains] {
      set ordered [scan_group_by_gate [scan_serpentine $slice $row_height]]
      set total [llength $ordered]
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr {($part * $total) / $parts}]
        set last  [expr {(($part + 1) * $total) / $parts - 1}]
        dict set pieces $k $domain $part [lrange $ordered $first $last]
      }
      incr k
    }
  }
  for {set k 0} {$k < $chains} {incr k} {
    set seen {}
    foreach domain $domain_order {
      set part [llength [lsearch -all -exact $seen $domain]]
      lappend seen $domain
      if {[dict exists $pieces $k $domain $part]} {
        dict lappend orders $k [list $domain [dict get $pieces $k $domain $part]]
      }
    }
  }

  set lockups 0
  set report {}
  for {set k 0} {$k < $chains} {incr k} {
    set scan_in_net [[$block findBTerm [lindex $scan_in_ports $k]] getNet]
    set previous_net $scan_in_net
    set previous_flop ""
    set previous_domain ""
    set length 0
    foreach group [dict get $orders $k] {
      lassign $group domain members
      if {![llength $members]} continue
      if {$previous_flop ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${k}_$lockups"]
        [scan_iterm $latch D]   connect $previous_net
        [scan_iterm $latch CLK] connect [scan_net_of $previous_flop CLK]
        set previous_net [scan_new_net "scan_lockup_${k}_${lockups}_q"]
        [scan_iterm $latch Q] connect $previous_net
        set box [$previous_flop getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      foreach flop $members {
        [scan_iterm $flop SI] connect $previous_net
        set previous_net [scan_net_of $flop QN]
        if {$previous_net eq "NULL"} {
          set previous_net [scan_new_net "scan_link_[$flop getId]"]
          [scan_iterm $flop QN] connect $previous_net
        }
        set previous_flop $flop
        incr length
      }
      set previous_domain $domain
    }
    scan_drive_port [lindex $scan_out_ports $k] $previous_net $buffer_master
    lappend report $length
  }
  puts "Scan: [llength $report] chains of [join $report {, }] flops, $lockups lockup latches"
  return $report
}
