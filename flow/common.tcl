# ======================================================================
# common.tcl               Kit views, corners and wire models per stage
# ======================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set level       $::env(LEVEL)
set stage_in    $::env(STAGE_IN)
set stage_out   $::env(STAGE_OUT)
set report_dir  $::env(REPORT_DIR)

set_thread_count $::env(THREADS)
file mkdir $report_dir
source flow/$level/settings.tcl

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------
# Corners: setup at SS, hold at SS and FF
# ----------------------------------------------------------------------

# A timing view is written with its own corner alone (FLOW_CORNERS).
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set process {slow SS typical TT fast FF}

source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$corners

foreach corner $corners {
  set kit [dict get $process $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }

  # Early views time hold from a partition's earliest clock-to-output
  if {[info exists macro_early_libs] && ![info exists late_views_only]} {
    foreach lib [dict get $macro_early_libs $corner] {
      read_liberty -corner $corner -min $lib
    }
  }
}

if {[file extension $stage_in] ne ".odb"} {
  read_verilog $stage_in
  link_design $level
}

# ----------------------------------------------------------------------
# Cells the flow may not use
# ----------------------------------------------------------------------

# The x1p and xp cells crowd pin access, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# ----------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------

source $platform/setRC.tcl

# Clock nets are routed on M5, which has 19 ohm/um against the
# platform's 51 ohm/um for an unknown layer.
set_wire_rc -clock -layer M5

# Routing layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
}
