# ======================================================================
# floorplan.tcl            Lane partition outline, scan flops, taps and pins
# ======================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/pins.tcl
source flow/reports.tcl

source flow/constraints.tcl

# ----------------------------------------------------------------------
# Cells by unit, then scan flops
# ----------------------------------------------------------------------

report_cells_by_unit $report_dir/cells_synthesis.txt
swap_scan_flops $scan_enable_port $scan_keep_out
report_cells_by_unit $report_dir/cells_scan.txt

# ----------------------------------------------------------------------
# Outline of the plan, filled to the target utilization
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instance_area {block {type ""}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$type ne "" && [$master getType] ne $type} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

set width  $partition_width
set height $partition_height
set cell_area [instance_area $block]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set taps [instance_area $block CORE_WELLTAP]
set utilization [expr {($cell_area + $taps) / $core_area}]
puts [format "Floorplan: outline %.3f x %.3f um, core %.1f um2, cells %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $width $height $core_area $cell_area $taps [expr {100 * $utilization}]]

# A netlist that no longer fits the planned outline at the target is a
# change of plan, not something for this stage to absorb.
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  error [format "utilization %.1f%% in the planned outline, target %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# North edge faces the strip: core_clk in the middle, the FIFO word on
# both sides of it, control and scan to the west, release to the east.
set middle [expr {$width / 2}]
set gap    2.0

place_pin_row north [list \
  {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]} scan_mode scan_en \
  {ctl_lane_id[0]} {ctl_lane_id[1]} {ctl_lane_id[2]} ctl_rate_sel ctl_flush ctl_train_en \
  {ctl_train_sel[0]} {ctl_train_sel[1]} ctl_start_req ctl_lane_ready ctl_overflow ctl_underrun \
  {*}[bus_bits fifo_space 0 4] fifo_wr_en {*}[bus_bits fifo_wr_data 0 35]] \
  1.0 [expr {$middle - $gap}]
place_pin_row north {core_clk core_rst_n} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row north [list {*}[bus_bits fifo_wr_data 36 71] rel_start_out rel_start_in] \
  [expr {$middle + $gap}] [expr {$width - 1.0}]

# South edge faces the PHY: data in bit order, the PHY clocks and reset
# in the middle.
place_pin_row south [bus_bits phy_data 0 17] 1.0 [expr {$middle - $gap}]
place_pin_row south {phy_a_clk phy_rst_n phy_b_clk} [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_row south [bus_bits phy_data 18 35] [expr {$middle + $gap}] [expr {$width - 1.0}]

check_pins_placed

write_db $stage_out
