# ======================================================================
# die.tcl                  Die shape shared by the top and the partition
# ======================================================================

# The partitions set the die width and the SRAM height sets the strip.
# Channels are kept narrow, because the top's own logic needs little room.
set die_aspect         3.0
set partition_count    8
set channel_width      4.320
set edge_margin_x      2.160
set edge_margin_south  2.160
set strip_rows         12
set row_height         0.270

# Strip height
set sram_lef [open $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $sram_lef] -> sram_width sram_height
close $sram_lef
set strip_height [expr {$sram_height + $strip_rows * $row_height}]
