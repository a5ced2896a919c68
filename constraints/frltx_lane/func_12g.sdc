# ======================================================================
# func_12g.sdc             Lane partition in the 12 Gb/s mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

source constraints/frltx_lane/clocks.sdc

set lane_clock          phy_a_clk
set lane_period         $phy_a_period
set phy_data_pin_budget 1500.0

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Only phy_a reaches the lane registers. phy_b still clocks the switch's
# own synchronizers.
set_case_analysis 0 [get_pins u_clock_switch/u_gate_b/B]

# Scan is idle in the functional modes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------

source constraints/frltx_lane/ports.sdc
source constraints/frltx_lane/crossings.sdc
