# ======================================================================
# write_netlist.tcl        Writes a placed database as a gate netlist
# ======================================================================

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
