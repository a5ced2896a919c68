# ======================================================================
# ports.sdc                Lane partition port budgets, functional modes
# ======================================================================

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

source constraints/derates.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival $lane_clock]

# ----------------------------------------------------------------------
# core_clk: FIFO write side, control and status
# ----------------------------------------------------------------------

# The top takes 60% of the period and the partition 40%.
set core_outside [expr {0.60 * $core_period}]

set core_inputs  [get_ports {core_rst_n fifo_wr_en fifo_wr_data[*] ctl_rate_sel ctl_flush ctl_train_en ctl_train_sel[*] ctl_start_req}]
set core_outputs [get_ports {fifo_space[*] ctl_lane_ready ctl_overflow ctl_underrun}]

set_input_delay  {*}$core -max $core_outside $core_inputs
set_input_delay  {*}$core -min 0.0           $core_inputs
set_output_delay {*}$core -max $core_outside $core_outputs
set_output_delay {*}$core -min 0.0           $core_outputs

# ----------------------------------------------------------------------
# core_clk: scan ports while scan is idle
# ----------------------------------------------------------------------

# Chains start and end on core_clk registers, so the scan ports take
# the same split as the other core_clk ports.
set scan_inputs  [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max $core_outside $scan_inputs
set_input_delay  {*}$core -min 0.0           $scan_inputs
set_output_delay {*}$core -max $core_outside $scan_outputs
set_output_delay {*}$core -min 0.0           $scan_outputs

# ----------------------------------------------------------------------
# Lane clock: PHY data
# ----------------------------------------------------------------------

# The PHY captures against its own clock pin, so this budget counts from
# the partition's clock pin. It is what the top's pin budget leaves after
# the top's lane clock distribution and the route to the die pin.
set top_clock_distribution 250.0
set top_data_route          60.0
set phy_data_inside [expr {$phy_data_pin_budget - $top_clock_distribution - $top_data_route}]

set_output_delay -clock $lane_clock -max [expr {$lane_period - $phy_data_inside}] [get_ports {phy_data[*]}]
set_output_delay -clock $lane_clock -min -100.0                                   [get_ports {phy_data[*]}]

# ----------------------------------------------------------------------
# Lane clock: release strobe
# ----------------------------------------------------------------------

# The strobe leaves the port's first lane and reaches all four lanes of
# the port: 30% in the sending lane, 40% at the top, 30% in the receiver.
set release_outside [expr {0.70 * $lane_period}]

set_output_delay {*}$lane -max $release_outside [get_ports rel_start_out]
set_output_delay {*}$lane -min 0.0              [get_ports rel_start_out]
set_input_delay  {*}$lane -max $release_outside [get_ports rel_start_in]
set_input_delay  {*}$lane -min 0.0              [get_ports rel_start_in]
