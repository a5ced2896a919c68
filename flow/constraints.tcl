# ======================================================================
# constraints.tcl          The flow's constraints, with scan_en free
# ======================================================================

read_sdc $flow_sdc

# The flow times shift paths as well, so that they get hold repair.
unset_case_analysis [get_ports $scan_enable_port]

# scan_en changes only between shift and capture, and scan_shift times
# it at the tester's pace, so the flow does not repair its setup here.
set_false_path -setup -from [get_ports $scan_enable_port]
