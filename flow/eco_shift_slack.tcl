# ======================================================================
# eco_shift_slack.tcl      Shift-mode hold slack at each hold buffer
# ======================================================================

# The setup ECO (eco.tcl) runs in func_12g and may take out hold
# buffers. A session holds one mode, so this one reads scan_shift on
# the routed database and lists the worst hold slack through the output
# of every hold buffer, which bounds what the ECO may take out.

source flow/common.tcl
source flow/hold_trim.tcl

# Parasitics before the SDC, whose port reference follows the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/$level/scan_shift.sdc

# OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, so the gates' test enable is held at 0 here and their
# own enable decides, as in report_timing.tcl.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}

write_hold_buffer_slack $stage_out
