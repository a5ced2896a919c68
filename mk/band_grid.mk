# ======================================================================
# band_grid.mk             Bad inputs of the grid below the partitions
# ======================================================================

BAND_DIR     ?= build/band_grid
BAND_TIMEOUT ?= 900

.PHONY: test-band-grid

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# Each case runs the top's grid stage on the routed flow's floorplan with
# one setting changed in a copy of the flow scripts, and must stop on
# its own message: the M6 pair back at its old offset across the
# partitions' edge, a pin clearance that no stub place meets, and a feed
# limit that the grid can't meet.
define band_case
	@rm -rf $(BAND_DIR)/$(1) && mkdir -p $(BAND_DIR)/$(1)/tree
	@cp -a flow constraints scripts $(BAND_DIR)/$(1)/tree/
	@if [ "$(2)" = strap_offset_M6 ]; then \
	  sed -i -E 's/^(array set strap_offset +\{M5 [0-9.]+ M6 )[0-9.]+/\1$(3)/' $(BAND_DIR)/$(1)/tree/flow/frltx/settings.tcl; \
	else \
	  sed -i -E 's/^(set $(2) +)[0-9.]+/\1$(3)/' $(BAND_DIR)/$(1)/tree/flow/frltx/settings.tcl; \
	fi
	@if diff -q flow/frltx/settings.tcl $(BAND_DIR)/$(1)/tree/flow/frltx/settings.tcl > /dev/null; then \
	  echo "band grid case $(1): the setting $(2) was not changed"; exit 1; fi
	@mkdir -p $(BAND_DIR)/$(1)/tree/build/frltx_lane
	@ln -sfn $(abspath $(LANE)/abstract) $(BAND_DIR)/$(1)/tree/build/frltx_lane/abstract
	@if (cd $(BAND_DIR)/$(1)/tree && LEVEL=frltx STAGE_IN=$(abspath $(TOP)/2_floorplan.odb) \
	    STAGE_OUT=$(abspath $(BAND_DIR)/$(1))/3_pdn.odb REPORT_DIR=$(abspath $(BAND_DIR)/$(1))/reports THREADS=1 \
	    timeout $(BAND_TIMEOUT) openroad -no_init -exit flow/frltx/pdn.tcl) > $(BAND_DIR)/$(1)/pdn.log 2>&1; then \
	  echo "band grid case $(1): the grid stage passed"; exit 1; fi
	@grep -q "pdn: .*$(4)" $(BAND_DIR)/$(1)/pdn.log \
	  || { echo "band grid case $(1): the grid stage failed, but not on '$(4)'"; tail -5 $(BAND_DIR)/$(1)/pdn.log; exit 1; }
	@echo "band grid case $(1): failed on '$(4)', as it must"
endef

# The floorplan belongs to the flow, so it is only checked here: in run
# rel-5 a prerequisite on it ran the flow's content stamps beside the
# other steps of make signoff, and two of them raced on one stamp.
test-band-grid:
	@test -f $(TOP)/2_floorplan.odb || { echo "no floorplan $(TOP)/2_floorplan.odb"; exit 1; }
	$(call band_case,m6_at_edge,strap_offset_M6,1.500,within 0.500 um of the partitions' south edge)
	$(call band_case,no_clear_place,band_pin_clearance,5.000,no place clear of the south pins)
	$(call band_case,feed_gap,band_feed_gap,1.000,band rows fed)
