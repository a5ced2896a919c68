# ======================================================================
# pdn.tcl                  Top grid from the partitions' M5 up to M9
# ======================================================================

source flow/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# The chip's grid feeds the block on its M9 straps, which are its pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $strap_pitch(M5) -offset $strap_offset(M5)
add_pdn_stripe -grid top -layer M6 -width $strap_width(M6) -spacing $strap_spacing(M6) -pitch $strap_pitch(M6) -offset $strap_offset(M6)
add_pdn_stripe -grid top -layer M7 -width $strap_width(M7) -spacing $strap_spacing(M7) -pitch $strap_pitch(M7) -offset $strap_offset(M7)
add_pdn_stripe -grid top -layer M8 -width $strap_width(M8) -spacing $strap_spacing(M8) -pitch $strap_pitch(M8) -offset $strap_offset(M8)
add_pdn_stripe -grid top -layer M9 -width $strap_width(M9) -spacing $strap_spacing(M9) -pitch $strap_pitch(M9) -offset $strap_offset(M9)

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, and pdngen would place them 34
# nm apart; the wider upper vias get an explicit pitch as well.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------

# The partitions' M5 straps are their supply pins, and the top's M6
# straps land on them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells frltx_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# The register files' supply pins run along M4. Each draws about 10 mW
# at the workload (typical-only model), and one M5 strap per macro with
# M6 only at its ends dropped 148 mV (run route-11f). Dense M5 takes the
# rails up, and M6 and M7 at half the core pitch lead to the M8 mesh.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width(M5) -spacing $sram_strap_spacing(M5) -pitch $sram_strap_pitch(M5) -offset $sram_strap_offset(M5)
add_pdn_stripe -grid srams -layer M7 -width $sram_strap_width(M7) -spacing $sram_strap_spacing(M7) -pitch $sram_strap_pitch(M7) -offset $sram_strap_offset(M7)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out
