# ======================================================================
# func_12g.sdc             Top level in the 12 Gb/s mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

source constraints/frltx/clocks.sdc

set lane_clock          phy_a_clk
set idle_lane_clock     phy_b_clk
set phy_data_pin_budget 1500.0

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan is idle and the tester holds scan_clk low, so every test mux
# passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------

source constraints/frltx/ports.sdc
source constraints/frltx/crossings.sdc
