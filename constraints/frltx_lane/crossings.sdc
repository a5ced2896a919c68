# ======================================================================
# crossings.sdc            Lane partition clock crossings, functional modes
# ======================================================================

# ----------------------------------------------------------------------
# core_clk and the PHY clocks
# ----------------------------------------------------------------------

# FIFO words, Gray pointers, control and status cross only through
# synchronizers or as words that a synchronized pointer qualifies. Each
# path is bounded to one core_clk period, without hold across it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {phy_a_clk phy_b_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {phy_a_clk phy_b_clk}]

# Pointers and status back to core_clk, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {phy_a_clk phy_b_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {phy_a_clk phy_b_clk}] -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# phy_a_clk and phy_b_clk
# ----------------------------------------------------------------------

# The clock switch hands over between the PHY clocks through its own
# synchronizers, bounded like the crossings above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_a_clk] -to [get_clocks phy_b_clk]
set_false_path -hold -from [get_clocks phy_a_clk] -to [get_clocks phy_b_clk]

# The hand-over back to phy_a, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_b_clk] -to [get_clocks phy_a_clk]
set_false_path -hold -from [get_clocks phy_b_clk] -to [get_clocks phy_a_clk]

# ----------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------

# phy_rst_n is asserted asynchronously and released through the lane
# reset synchronizer, so only its delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports phy_rst_n]
set_false_path -hold -from [get_ports phy_rst_n]

# ctl_lane_id is tied at the top, so only its value matters.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {ctl_lane_id[*]}]
set_false_path -hold -from [get_ports {ctl_lane_id[*]}]
