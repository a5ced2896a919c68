# ======================================================================
# scan_shift.sdc           Lane partition in scan shift
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The top's test muxes put scan_clk on every clock root, so the
# partition receives it on all three clock ports.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports {core_clk phy_a_clk phy_b_clk}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan_mode forces the clock switch to its phy_a leg. scan_en stays
# free, so shift, capture and the enable itself are all timed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

source constraints/derates.sdc
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The tester takes 4.0 ns at the die pins. The top then has 1.0 ns
# between a die pin or top register and this partition's pin.
set scan_outside 5000.0

# ctl_lane_id is static and bounded below, so it has no budget.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {ctl_lane_id*} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}

set_input_delay  {*}$scan -max $scan_outside $data_inputs
set_input_delay  {*}$scan -min 0.0           $data_inputs
set_output_delay {*}$scan -max $scan_outside [all_outputs]
set_output_delay {*}$scan -min 0.0           [all_outputs]

# ctl_lane_id is tied at the top in shift as in the functional modes, so
# it never changes and has no hold to meet. Its delay is bounded by the
# core period, as in the functional modes.
set_max_delay 943.0 -ignore_clock_latency -from [get_ports {ctl_lane_id[*]}]
set_false_path -hold -from [get_ports {ctl_lane_id[*]}]
