# ======================================================================
# resize_outline.tcl       Bad input: the partition on another outline
# ======================================================================

# The placed partition gets an outline of 37.584 x 70.240 um, off the
# plan's 36.720 x 72.400 um. The target check must fail on it.
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(37.584 * $dbu)}] [expr {round(70.240 * $dbu)}]]

file mkdir [file dirname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
