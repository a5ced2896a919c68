# ======================================================================
# constraints.tcl          The flow's constraints, with scan_en free
# ======================================================================

read_sdc $flow_sdc

# The flow times shift paths as well, so that they get hold repair.
unset_case_analysis [get_ports $scan_enable_port]

# scan_en changes only between shift and capture, and scan_shift times
# it at the tester's pace, so the flow does not repair its setup here.
set_false_path -setup -from [get_ports $scan_enable_port]

# Test ports that the functional SDC holds by case analysis get no port
# buffer and no slew repair, so the flow frees them. At the top,
# scan_mode crossed the die unbuffered with 2.66 ns of slew at SS, and
# scan_clk met its muxes with no port buffer (run route-11f).
# The functional modes hold them constant in sign-off, so the flow
# gives them no timing.
if {[info exists free_test_ports]} {
  unset_case_analysis [get_ports $free_test_ports]
  set_false_path -from [get_ports $free_test_ports]
}

# The PHY clock muxes' shift input comes from the partition trunk at the
# top, which carries core_clk outside shift. With scan_mode free, the
# flow's timing would take core_clk through it into the PHY trees, where
# sign-off's modes block it by case analysis.
if {[info exists shift_tap_cells]} {
  set_disable_timing -from B1 -to Y [get_cells $shift_tap_cells]
}
