# ======================================================================
# eco_settings.tcl         Lane partition settings of the hold ECO
# ======================================================================

# Read by flow/eco.tcl alone, so that the earlier stages keep their
# inputs.

# The hold ECO on the routed partition (ECO_CHANGES=hold) gives the input
# ports in shift 26 ps more hold margin, for sign-off's other reference
# register, and may fill the core to the shift pass's ceiling.
# ctl_lane_id has no hold, and scan_mode is held by the mode.
set eco_input_hold_extra 26.0
set eco_input_hold_ports {core_rst_n fifo_wr_en fifo_wr_data[*] ctl_rate_sel ctl_flush ctl_train_en
                          ctl_train_sel[*] ctl_start_req rel_start_in phy_rst_n scan_en scan_in[*]}
set eco_max_utilization  $shift_pin_max_utilization

# The routing of the ECO's buffers took 7 to 9 ps of removal from the
# estimate before routing at the reset synchronizers behind phy_rst_n
# (runs rel-13 and rel-16), so the repair gives phy_rst_n 5 ps more; the
# check after routing reads it with the other ports' margin. A 10 ps margin
# everywhere (rel-16) put a third buffer on core_rst_n, and func_12g
# setup then missed by 6.0 ps at SS.
set eco_input_hold_more  {phy_rst_n 5.0}

# The lane clock's low phase at the clock switch's output is shorter than
# phy_a's by the difference between the fall and rise delays of the
# cells from the PHY clock pin to u_or's output. The kit's tables give the
# regular OR2x2 a fall 3 to 9 ps slower than its rise at the edges it
# sees there, and the SLVT one 0 to 3 ps, so u_or takes the SLVT flavour.
set eco_slvt_cells {u_clock_switch/u_or}
set eco_slvt_paths {}
