# ======================================================================
# scan.mk                  Scan flush simulation of both levels
# ======================================================================

SCAN_DIR          ?= build/scan
SCAN_LANE_NETLIST ?= build/frltx_lane/6_final.v
SCAN_TOP_NETLIST  ?= build/frltx/6_final.v
SCAN_TIMEOUT      ?= 7200

.PHONY: scan-sim-lane scan-sim-top test-scan-sim scan-placed-netlists

# ----------------------------------------------------------------------
# Flush of every chain
# ----------------------------------------------------------------------

# The top runs with the lane's own netlist in each of its eight copies.
scan-sim-lane:
	RUN_TIMEOUT=$(SCAN_TIMEOUT) scripts/scan/run_flush.sh --level lane --out $(SCAN_DIR)/lane \
	  --netlist $(SCAN_LANE_NETLIST)

scan-sim-top:
	RUN_TIMEOUT=$(SCAN_TIMEOUT) scripts/scan/run_flush.sh --level top --out $(SCAN_DIR)/top \
	  --netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST)

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# A lane netlist with two links of chain 0 swapped and one link of
# chain 1 left open must fail both the trace and the flush.
test-scan-sim:
	RUN_TIMEOUT=$(SCAN_TIMEOUT) scripts/scan/test_flush.sh $(SCAN_LANE_NETLIST) $(SCAN_DIR)/bad

# ----------------------------------------------------------------------
# Netlists of the placed databases
# ----------------------------------------------------------------------

# Until the routed netlists exist, the flush runs on netlists written
# from the placed databases, for example
#   make scan-sim-lane SCAN_LANE_NETLIST=build/scan/frltx_lane_placed.v
# The databases are only read, so this target does not depend on them.
scan-placed-netlists:
	@mkdir -p $(SCAN_DIR)
	@for level in frltx_lane frltx; do \
	  test -f build/$$level/4_2_detail.odb || { echo "build/$$level/4_2_detail.odb does not exist"; exit 1; }; \
	  echo "[$$level] 4_2_detail.odb -> $(SCAN_DIR)/$${level}_placed.v"; \
	  STAGE_IN=build/$$level/4_2_detail.odb STAGE_OUT=$(SCAN_DIR)/$${level}_placed.v \
	    timeout 600 openroad -no_init -exit scripts/scan/write_netlist.tcl > $(SCAN_DIR)/$${level}_placed.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/$${level}_placed.log; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Four-state reset run of the routed netlists
# ----------------------------------------------------------------------

# The four-state bench of tb/probe/run_xstate.sh on the routed netlists,
# and its bad input: a partition netlist with one output register that
# no reset reaches must fail.
.PHONY: xstate-netlist test-xstate-netlist

xstate-netlist:
	tb/probe/run_xstate_netlist.sh --top $(SCAN_TOP_NETLIST) --lane $(SCAN_LANE_NETLIST)

test-xstate-netlist:
	tb/probe/run_xstate_netlist_bad_input.sh --top $(SCAN_TOP_NETLIST) --lane $(SCAN_LANE_NETLIST)
