# ======================================================================
# scan_shift.sdc           Top level in scan shift
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The test muxes put scan_clk on every clock root. scan_en stays free,
# so shift, capture and the enable itself are all timed.
set_case_analysis 1 [get_ports scan_mode]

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
set scan [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The tester takes 4.0 ns in and out at every pin, the held functional
# clock pins included.
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$scan -max 4000.0 $data_inputs
set_input_delay  {*}$scan -min 0.0    $data_inputs
set_output_delay {*}$scan -max 4000.0 [all_outputs]
set_output_delay {*}$scan -min 0.0    [all_outputs]
