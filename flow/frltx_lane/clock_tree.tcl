# ======================================================================
# clock_tree.tcl           Lane partition clock trees
# ======================================================================

# core_clk fans out from its port to the FIFO write side and control.
# The lane clock tree starts at the clock switch's output gate, and the
# PHY clock nets ahead of it carry only the switch's own registers.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf               BUFx12f_ASAP7_75t_L \
  -buf_list               {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree builder puts two buffers between each PHY clock pin and its
# kit AND gate in the switch, the net's only sink besides the leg's own
# register tree. Each buffer's fall is about 2 ps slower than its rise at
# SS, which shortens the low phase at u_or's output by as much, so the
# pin drives the gate directly.
proc buffers_to_pin {net target} {
  set paths [list [list $net {}]]
  for {set depth 0} {$depth < 8 && [llength $paths]} {incr depth} {
    set next {}
    foreach item $paths {
      lassign $item current buffers
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
          return $buffers
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [list [[$inst findITerm Y] getNet] [concat $buffers [list [$inst getName]]]]
        }
      }
    }
    set paths $next
  }
  error "no buffer path from [$net getName] to $target"
}

set block [ord::get_db_block]
set gate_buffers {}
foreach {port gate} {phy_a_clk u_clock_switch/u_gate_a/A phy_b_clk u_clock_switch/u_gate_b/A} {
  lappend gate_buffers {*}[buffers_to_pin [[$block findBTerm $port] getNet] $gate]
}
if {[llength $gate_buffers]} {
  remove_buffers {*}$gate_buffers
}
foreach {port gate} {phy_a_clk u_clock_switch/u_gate_a/A phy_b_clk u_clock_switch/u_gate_b/A} {
  if {[llength [buffers_to_pin [[$block findBTerm $port] getNet] $gate]]} {
    error "buffers left between $port and $gate"
  }
}
puts "PHY clock pins drive the switch's gates directly: removed [llength $gate_buffers] buffers ([join $gate_buffers {, }])"
