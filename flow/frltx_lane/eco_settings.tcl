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
