# ======================================================================
# route_detail.tcl         Detailed routing
# ======================================================================

source flow/common.tcl

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $stage_out
