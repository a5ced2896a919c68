# ======================================================================
# swap_to_slvt.tcl         Bad input: every logic cell swapped to SLVT
# ======================================================================

read_db $::env(STAGE_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} slvt]} continue
  set master [$db findMaster $slvt]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(STAGE_OUT)
