# ======================================================================
# crossings.sdc            Top-level asynchronous inputs
# ======================================================================

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# core_rst_n enters the core reset synchronizer, and phy_rst0_n and
# phy_rst1_n go straight to the lanes' reset synchronizers, so only
# their delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n phy_rst0_n phy_rst1_n}]
set_false_path -hold -from [get_ports {core_rst_n phy_rst0_n phy_rst1_n}]
