# ======================================================================
# write_def.tcl            Writes a database as DEF for the pictures
# ======================================================================

read_db $::env(STAGE_IN)
write_def $::env(STAGE_OUT)
