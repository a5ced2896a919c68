# ======================================================================
# func_8g.sdc              Lane partition in the 8 Gb/s mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

source constraints/frltx_lane/clocks.sdc

set lane_clock          phy_b_clk
set lane_period         $phy_b_period
set phy_data_pin_budget 2250.0

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Only phy_b reaches the lane registers. phy_a still clocks the switch's
# own synchronizers.
set_case_analysis 0 [get_pins u_clock_switch/u_gate_a/B]

# Scan is idle in the functional modes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------

source constraints/frltx_lane/ports.sdc
source constraints/frltx_lane/crossings.sdc
