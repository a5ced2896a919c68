# ======================================================================
# settings.tcl             Top-level settings by flow stage
# ======================================================================

# ----------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------

set lane_views           build/frltx_lane/abstract
set sram_views           $::env(FLOW_HOME)/platforms/asap7
set macro_lefs           [list \
  $sram_views/lef/fakeregfile_128x64.lef \
  $sram_views/lef/fakeregfile_64x64.lef \
  $lane_views/frltx_lane.lef]
set macro_libs           [dict create \
  slow [list $sram_views/lib/NLDM/fakeregfile_128x64.lib $sram_views/lib/NLDM/fakeregfile_64x64.lib $lane_views/frltx_lane_slow.lib] \
  typical [list $sram_views/lib/NLDM/fakeregfile_128x64.lib $sram_views/lib/NLDM/fakeregfile_64x64.lib $lane_views/frltx_lane_typical.lib] \
  fast [list $sram_views/lib/NLDM/fakeregfile_128x64.lib $sram_views/lib/NLDM/fakeregfile_64x64.lib $lane_views/frltx_lane_fast.lib]]

# A partition view's clock-to-output follows its latest path, up to
# 25.4 ps later at SS than its earliest, so hold is timed on the early
# views (common.tcl).
set macro_early_libs     [dict create \
  slow    [list $lane_views/frltx_lane_slow_early.lib] \
  typical [list $lane_views/frltx_lane_typical_early.lib] \
  fast    [list $lane_views/frltx_lane_fast_early.lib]]
set flow_sdc             constraints/frltx/func_12g.sdc

# Bounded by set_max_delay alone, without an input delay
set asynchronous_inputs  {core_rst_n phy_rst0_n phy_rst1_n}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The SRAMs stand flush with the core's north edge, which lies two rows
# inside the die for the pins. Each pair's logic column and the gap
# between pairs are wide enough for the 64-bit 2:1 stage and its wires.
set core_margin          0.540
set sram_column_width    6.480
set sram_pair_gap        4.320
set macro_halo           0.540

# ----------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------

set pin_layer            M5
set pin_length           0.240
set min_routing_layer    M2
# Clock nets on M4 and M5 left 2,100 edges of overflow beside the SRAM
# columns at global route (scratch run from route-2's clock-tree
# database). On M6 and M7 alone, the one east-west layer over the SRAMs
# was so full that the global router took clock nets in the strip on
# detours over twice their length: at port 1's east end a 12-leaf net
# came to 42.7 fF and 63.7 ps against 18.4 fF and 9.3 ps estimated when
# the tree was built, and those registers arrived 130 ps after the rest
# (run route-14). On M4 to M7, from route-14's tree, the global route
# had no overflow and the top's registers spread over 99 ps at SS
# against 148 ps.
set clock_routing_layers M4-M7
set max_routing_layer    M7

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# M5 serves the strip and channels, M6 joins the partitions' M5 pins,
# and M7 to M9 spread the chip's feed. M8 and M9 carry no signals, so
# their mesh is dense. The SRAMs get their own M5 and M7, and the logic
# columns between them their own M5 (pdn.tcl).
set ir_drop_share        2.0
array set strap_width    {M5 0.120 M6 0.288 M7  0.544 M8 1.600 M9  1.600}
array set strap_spacing  {M5 0.072 M6 0.096 M7  0.192 M8 0.400 M9  0.400}
array set strap_pitch    {M5 5.400 M6 5.400 M7 10.800 M8 5.400 M9 10.800}
array set strap_offset   {M5 1.200 M6 0.400 M7  2.000 M8 1.000 M9  4.000}

# The M6 offset puts the first pair inside the rows below the partitions,
# at least band_edge_clearance (um) below their south edge, where the
# nets from their pins turn towards the port buffers. At 1.5 um the VSS
# strap crossed that edge and the router shorted a pin's net to it (run
# route-18). The M5 stubs in those rows stand band_pin_clearance (um)
# clear of every south pin, in steps of band_stub_step (um), and feed
# each row at most band_feed_gap (um) apart (pdn.tcl).
set band_edge_clearance  0.500
set band_pin_clearance   0.144
set band_stub_step       0.144
set band_feed_gap        6.480

# Over each SRAM, five M5 pairs keep off its pin edge, and the M7 pairs
# fall between the core's.
array set sram_strap_width   {M5 0.312 M7 0.544}
array set sram_strap_spacing {M5 0.216 M7 0.192}
array set sram_strap_pitch   {M5 1.620 M7 5.400}
array set sram_strap_offset  {M5 0.900 M7 1.000}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The top's own registers form chains 16 to 19; the lanes' chains pass
# straight from their scan ports to the top's.
set scan_chains          4
set scan_in_ports        {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports       {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_enable_port     scan_en
set free_test_ports      {scan_mode scan_clk}
set scan_domain_order    {core_clk}
set scan_keep_out        {}
set scan_lockup_master   DLLx1_ASAP7_75t_L
set scan_buffer_master   BUFx4f_ASAP7_75t_L
set synchronizer_stages  2
set synchronized_inputs  {core_rst_n}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The resizer counts the partitions and SRAMs into its utilization,
# and they fill about 70% of the core.
set place_density        0.60
set repair_max_utilization 85

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The SRAMs' inputs need about 50 ps of hold at every corner, and flat
# timing reads hold a few picoseconds worse than this level alone.
set hold_margin          5.0
set hold_buffer_percent  30
set repair_slew_margin   25

# A branch buffer further than this from the centre of the pins that it
# drives moves there once the tree is built (clock_tree.tcl).
set branch_buffer_reach  15.0

# Sinks of one leaf further apart than this, in um, form groups with a
# leaf buffer each once the tree is built (clock_tree.tcl).
set clock_leaf_group_gap 10.0

# The partition trunk's wires south of the partitions and in the feed
# are at most this long, with repeaters between (clock_tree.tcl). In
# route-16 its 82 um branch to partitions 4 to 7 took 285 ps of slew at
# global route.
set lane_trunk_segment   42.0

# Rows between the partitions and the SRAMs (floorplan.tcl)
set top_strip_rows       24

# Registers on paths from or to these ports hang on a clock branch of
# their own (clock_tree.tcl): the ingress and register-port registers
# near their pins. The scan ports' six top registers stand anywhere in
# the chains; on that branch one of them, 112 um from its parent, came
# 127.6 ps after the mean at global route, so they stay on the register
# tree.
set port_register_inputs  {tun* reg_*}
set port_register_outputs {tun* reg_*}

# Buffers on the PHY muxes' scan_clk inputs bring the PHY clock pins to
# the partitions' core_clk in shift, in steps of about this many ps at
# SS (clock_tree.tcl).
set shift_balance_cell   BUFx4f_ASAP7_75t_L
# The PHY clock muxes whose shift input the partition trunk drives
# (flow/frltx/clock_tree.tcl). With scan_mode free, the flow's own
# timing would carry core_clk through that input into the PHY trees.
set shift_tap_cells {u_phy_a_clock_mux0/u_mux u_phy_a_clock_mux1/u_mux u_phy_b_clock_mux0/u_mux u_phy_b_clock_mux1/u_mux}
set shift_balance_step   18.0

# Worst clock-pin slew at SS on global-route wires. Sign-off's limit is
# 60 ps at TT, which read 65.7 ps where this read 102 ps (run route-11f).
set clock_leaf_slew_target 50.0

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

# Over the SRAMs and partitions only M6 runs east-west, and the read
# data crosses the SRAM columns there. At the partition's 25% the global
# router overflowed by 2,700 edges, mostly beside the near SRAM pairs.
set routing_adjustment   0.10
# With M6 over the far banks filled to 213 of about 225 free tracks in
# their lower half, the detailed router left over 200 shorts there (run
# route-8); this derating keeps the global router's M6 demand below that.
# M6 carried 16% of its resource in route-8, so the rest of the die has
# room for it.
set m6_adjustment        0.30
# Each threshold flavor has its own implant, so the gaps beside its
# cells take fill of the same flavor.
set filler_masters       {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavor
  }
}
set physical_only_masters {TAPCELL_ASAP7_75t_L DECAP* FILLER*}

# ----------------------------------------------------------------------
# ECO on the routed database (flow/eco.tcl)
# ----------------------------------------------------------------------

# The ECO stage changes cells only with ECO_CHANGES=1 (flow/eco.tcl);
# by default it swaps slew violators to SLVT alone. With the changes on,
# it adds the port buffers and
# clock driver sizes below, repairs slew and capacitance with
# eco_slew_margin percent of margin, and then setup and hold. Run
# route-11e, which routed the whole database anew after such changes,
# lost 209 ps of setup on the packers' select nets, so both lists stay
# empty.
set eco_port_buffers     {}
set eco_slew_margin      20
set eco_clock_resizes    {}
