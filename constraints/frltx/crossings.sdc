# ======================================================================
# crossings.sdc            Top-level asynchronous inputs and PHY clocks
# ======================================================================

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# core_rst_n enters the core reset synchronizer, and phy_rst0_n and
# phy_rst1_n go straight to the lanes' reset synchronizers, so only
# their delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n phy_rst0_n phy_rst1_n}]
set_false_path -hold -from [get_ports {core_rst_n phy_rst0_n phy_rst1_n}]

# ----------------------------------------------------------------------
# PHY clocks of one port
# ----------------------------------------------------------------------

# The lane's timing view holds the arcs of both PHY clocks, which meet
# only behind its clock switch, so the release strobe seems to pass from
# one to the other. Those paths are bounded like a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {phy_a_clk0 phy_a_clk1}] -to [get_clocks {phy_b_clk0 phy_b_clk1}]
set_false_path -hold -from [get_clocks {phy_a_clk0 phy_a_clk1}] -to [get_clocks {phy_b_clk0 phy_b_clk1}]

# The same paths the other way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {phy_b_clk0 phy_b_clk1}] -to [get_clocks {phy_a_clk0 phy_a_clk1}]
set_false_path -hold -from [get_clocks {phy_b_clk0 phy_b_clk1}] -to [get_clocks {phy_a_clk0 phy_a_clk1}]
