# ======================================================================
# settings.tcl             Lane partition settings by flow stage
# ======================================================================

# ----------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------

set macro_lefs           {}
set macro_libs           {slow {} typical {} fast {}}
set flow_sdc             constraints/frltx_lane/func_12g.sdc

# Bounded by set_max_delay alone, without an input delay
set asynchronous_inputs  {phy_rst_n ctl_lane_id*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The core is inset by four rows at north and south for the pins, and
# by ten sites at west and east for the endcaps.
set core_utilization     0.62
set core_margin_x        0.540
set core_margin_y        1.080

# The outline is the plan's hard block (specification, section 13.3;
# integration notes, section 5.1), fixed here rather than solved from
# the synthesized area, so that a smaller or larger netlist never moves
# the top's die. The floorplan stage stops if the netlist and its taps
# do not fill the core to the 62% target within one point.
set partition_width      36.720
set partition_height     72.400
set utilization_tolerance 0.010

# ----------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------

set pin_layer            M5
set pin_length           0.240
set min_routing_layer    M2
set clock_routing_layers M4-M5
set max_routing_layer    M5

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The M5 straps are the supply pins that the top's M6 straps land on.
set strap_layer          M5
set strap_width          0.120
set strap_spacing        0.072
set strap_pitch          5.400
set strap_offset         1.200
set ir_drop_share        1.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each chain starts and ends on core_clk registers, so the scan ports
# are core_clk ports in the functional modes. The lane registers sit in
# the middle of each chain, between two lockup latches.
set scan_chains          2
set scan_in_ports        {scan_in[0] scan_in[1]}
set scan_out_ports       {scan_out[0] scan_out[1]}
set scan_enable_port     scan_en
set scan_domain_order    {core_clk phy_a_clk core_clk}
set scan_keep_out        {u_clock_switch/*}
set scan_lockup_master   DLLx1_ASAP7_75t_L
set scan_buffer_master   BUFx4f_ASAP7_75t_L
set synchronizer_stages  2
set synchronized_inputs  {}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density        0.70
set repair_max_utilization 70

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# Hold inside a partition reads a few picoseconds worse in flat timing
# than alone, so the flow repairs to a margin. The FIFO's write data
# reaches 27 gated entries, so most hold buffers go there.
set hold_margin          5.0
set hold_buffer_percent  30

# The shift repair's 30 ps margin fills the core to the 70% ceiling, and
# its second pass, between the core_clk and PHY clock pins, adds about a
# hundred delay cells after that.
set shift_pin_max_utilization 74

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set routing_adjustment   0.25
# Each threshold flavor has its own implant, so the gaps beside its
# cells take fill of the same flavor.
set filler_masters       {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavor
  }
}
set physical_only_masters {TAPCELL_ASAP7_75t_L DECAP* FILLER*}
