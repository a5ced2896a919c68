# ======================================================================
# misplace_pin.tcl         Bad input: one PHY data pin on the north edge
# ======================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   [[lindex [[$block findBTerm {phy_data[0]}] getBPins] 0] getBBox]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y     [expr {[[$block getDieArea] yMax] / double($dbu) - 0.12}]

place_pin -pin_name {phy_data[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -placed_status
file mkdir [file dirname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
