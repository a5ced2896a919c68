# ======================================================================
# repair_modes.tcl         Hold repair in one more mode, at global route
# ======================================================================

source flow/common.tcl
source flow/reports.tcl
source flow/hold_trim.tcl

# The other stages time func_12g with scan_en free. Here a mode is read
# exactly as sign-off reads it, so shift, removal at the reset
# synchronizers and the functional inputs get their own repair.
# The parasitics come first: the SDC picks the register nearest the mean
# clock arrival as its ports' reference, and that choice follows the
# wires loaded when it is read, as in sign-off.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]
report_worst_slacks "before the $::env(MODE) repair"

# Global-route estimates read hold up to 7 ps better than the extracted
# layout, so the margin is wider than the other stages'. In shift the
# input ports' hold read 26 ps better than sign-off's, since their budget
# counts from a mean clock arrival that moves with the parasitics. The
# partition takes a 30 ps margin everywhere in shift. At the top that
# margin took 5,591 buffers, which crowded the SRAM columns until the
# detailed router found no path there, so only the inputs get the extra
# 26 ps, through their minimum delay.
set mode_hold_margin [dict get {
  frltx_lane {scan_shift 30.0 func_12g 12.0}
  frltx      {scan_shift 12.0 func_12g 12.0}
} $level $::env(MODE)]
if {$level eq "frltx" && $::env(MODE) eq "scan_shift"} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival scan_clk] -min -26.0 [all_inputs -no_clocks]
}

global_route -start_incremental
repair_timing -hold -hold_margin $mode_hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_buffer_percent

# In the partition, shift paths between the core_clk pin and the PHY
# clock pins get a second pass. The top may deliver those pins up to
# 30 ps apart in shift, so such paths take that budget as hold
# uncertainty on top of the SDC's 10 ps, while paths within one pin's
# tree keep 10 ps. The clock gates' test enable is held at 0 here, since
# with it at 1 OpenSTA passes no rising edge and the FIFO entries behind
# the gates, which feed the framer, would go untimed (release 1.1's
# first run missed flat shift hold there by 3.7 ps at FF).
if {$level eq "frltx_lane" && $::env(MODE) eq "scan_shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
  set scan_period [get_property [get_clocks scan_clk] period]
  create_clock -name scan_clk     -period $scan_period [get_ports core_clk]
  create_clock -name scan_clk_phy -period $scan_period [get_ports {phy_a_clk phy_b_clk}]
  set_propagated_clock [all_clocks]
  foreach clock {scan_clk scan_clk_phy} {
    set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks $clock]
    set_clock_uncertainty -hold  10.0 [get_clocks $clock]
  }
  set_clock_uncertainty -hold 40.0 -from [get_clocks scan_clk]     -to [get_clocks scan_clk_phy]
  set_clock_uncertainty -hold 40.0 -from [get_clocks scan_clk_phy] -to [get_clocks scan_clk]
  report_worst_slacks "before the shift repair between clock pins"
  repair_timing -hold -hold_margin 0.0 -max_utilization $shift_pin_max_utilization \
    -max_buffer_percent $hold_buffer_percent
}

# At the top, func_12g takes out shift hold buffers that cost it setup
# (hold_trim.tcl), within the hold slack that the shift stage wrote, and
# then repairs setup. In run route-10 the shift buffers on the fan-out of
# a packer select left weak cells driving 24 to 35 fF (-78.1 ps); three
# threshold swaps met setup, with hold at +3.5 ps in all three modes.
if {$level eq "frltx" && $::env(MODE) eq "func_12g"} {
  set shift_slack [read_hold_buffer_slack $report_dir/shift_hold_slack.txt]
  remove_hold_buffers [choose_hold_buffers $shift_slack 5.0 $mode_hold_margin]
  repair_timing -setup -max_utilization $repair_max_utilization -skip_buffer_removal
}
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $report_dir/congestion_$::env(MODE).rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slacks "after the $::env(MODE) repair"
if {$level eq "frltx" && $::env(MODE) eq "scan_shift"} {
  write_hold_buffer_slack $report_dir/shift_hold_slack.txt
}
write_db $stage_out
