# ======================================================================
# pdn.tcl                  Lane partition grid ending in M5 supply pins
# ======================================================================

source flow/common.tcl

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------

# The straps stop at the core edge, clear of the signal pins, and are
# the partition's supply pins. The top lands M6 straps on them.
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $strap_layer]

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out
