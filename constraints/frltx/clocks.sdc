# ======================================================================
# clocks.sdc               Top-level clocks of the functional modes
# ======================================================================

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------

set core_period 943.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  10.0 [get_clocks core_clk]

# ----------------------------------------------------------------------
# phy_a_clk0 and phy_a_clk1, 12 Gb/s
# ----------------------------------------------------------------------

set phy_a_period 3000.0

create_clock -name phy_a_clk0 -period $phy_a_period [get_ports phy_a_clk0]
create_clock -name phy_a_clk1 -period $phy_a_period [get_ports phy_a_clk1]
set_clock_uncertainty -setup [expr {0.03 * $phy_a_period}] [get_clocks {phy_a_clk0 phy_a_clk1}]
set_clock_uncertainty -hold  10.0 [get_clocks {phy_a_clk0 phy_a_clk1}]

# ----------------------------------------------------------------------
# phy_b_clk0 and phy_b_clk1, 8 Gb/s
# ----------------------------------------------------------------------

set phy_b_period 4500.0

create_clock -name phy_b_clk0 -period $phy_b_period [get_ports phy_b_clk0]
create_clock -name phy_b_clk1 -period $phy_b_period [get_ports phy_b_clk1]
set_clock_uncertainty -setup [expr {0.03 * $phy_b_period}] [get_clocks {phy_b_clk0 phy_b_clk1}]
set_clock_uncertainty -hold  10.0 [get_clocks {phy_b_clk0 phy_b_clk1}]
