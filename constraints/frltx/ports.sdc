# ======================================================================
# ports.sdc                Top-level port budgets, functional modes
# ======================================================================

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

source constraints/derates.sdc

# The register files have only a typical view, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ----------------------------------------------------------------------
# Tunnel ingress, north edge
# ----------------------------------------------------------------------

set tunnel_inputs [get_ports {tun0_valid tun0_data[*] tun1_valid tun1_data[*]}]

set_input_delay  {*}$core -max 425.0 $tunnel_inputs
set_input_delay  {*}$core -min 0.0   $tunnel_inputs
set_output_delay {*}$core -max 380.0 [get_ports {tun0_ready tun1_ready}]
set_output_delay {*}$core -min 0.0   [get_ports {tun0_ready tun1_ready}]

# ----------------------------------------------------------------------
# Register port, north centre
# ----------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]

set_input_delay  {*}$core -max 520.0 $register_inputs
set_input_delay  {*}$core -min 0.0   $register_inputs
set_output_delay {*}$core -max 520.0 $register_outputs
set_output_delay {*}$core -min 0.0   $register_outputs

# ----------------------------------------------------------------------
# Scan ports while scan is idle
# ----------------------------------------------------------------------

# Every chain starts and ends on core_clk registers. The tester sits as
# far away as the management logic, so the scan ports take the register
# port's budget.
set_input_delay  {*}$core -max 520.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0.0   [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 520.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# PHY lanes, south edge
# ----------------------------------------------------------------------

# The PHY captures with its own copy of the lane clock, so these budgets
# count from the clock pin. Lanes 0 to 3 belong to port 0.
set port0_lanes [get_ports {phy_data0[*] phy_data1[*] phy_data2[*] phy_data3[*]}]
set port1_lanes [get_ports {phy_data4[*] phy_data5[*] phy_data6[*] phy_data7[*]}]

set_output_delay -clock ${lane_clock}0 -max $phy_data_pin_budget $port0_lanes
set_output_delay -clock ${lane_clock}0 -min -100.0               $port0_lanes
set_output_delay -clock ${lane_clock}1 -max $phy_data_pin_budget $port1_lanes
set_output_delay -clock ${lane_clock}1 -min -100.0               $port1_lanes

# The lane's view also holds the other PHY clock's arcs to its data
# pins, which stand idle in this mode: the clock switch passes only the
# mode's own clock to the output registers.
set_false_path -from [get_clocks ${idle_lane_clock}*] -to [get_ports {phy_data*}]
