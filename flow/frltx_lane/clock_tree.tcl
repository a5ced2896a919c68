# ======================================================================
# clock_tree.tcl           Lane partition clock trees
# ======================================================================

# core_clk fans out from its port to the FIFO write side and control.
# The lane clock tree starts at the clock switch's output gate, and the
# PHY clock nets ahead of it carry only the switch's own registers.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf               BUFx12f_ASAP7_75t_L \
  -buf_list               {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
