# ======================================================================
# handoff.mk               Hand-off views of both levels
# ======================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_TEST_DIR ?= build/handoff_test
HANDOFF_JOBS     ?= 6
HANDOFF_THREADS  ?= 2
HANDOFF_TIMEOUT  ?= $(STAGE_TIMEOUT)
HANDOFF_CORNERS   = slow typical fast

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef .pins \
  $(foreach mode,$(MODES),_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib _$(mode)_$(corner)_early.lib)))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# The views are built in a make of their own, so that HANDOFF_JOBS
# sessions run side by side whatever -j the caller gave. Both levels go
# together: the top's sessions read the lane's views for the top, not
# its hand-off views, and its models take the longest (about 25 min a
# model at 2 threads, most of it in the arcs over slew).
.PHONY: handoff handoff-lane handoff-top handoff-views-lane handoff-views-top

handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views-top handoff-views-lane

handoff-lane handoff-top:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(subst handoff-,handoff-views-,$@)

handoff-views-lane: $(call handoff_views,frltx_lane)
handoff-views-top:  $(call handoff_views,frltx)

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

handoff_log = $(dir $(1))logs/$(notdir $(1))$(2).log

# $(call handoff_session,LEVEL,FINAL_DIR,OUT,ENV[,LOG_SUFFIX]) runs
# flow/handoff.tcl on the level's final database. It fails on a Tcl
# error, a time-out or a constraint that matches nothing.
define handoff_session
	@mkdir -p $(dir $(3))logs
	@echo "[$(1)] handoff.tcl -> $(3)$(if $(5), ($(5)))"
	@$(4) LEVEL=$(1) STAGE_IN=$(2)/6_final.odb STAGE_OUT=$(3) REPORT_DIR=$(dir $(3))logs THREADS=$(HANDOFF_THREADS) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit flow/handoff.tcl > $(call handoff_log,$(3),$(5)) 2>&1 \
	  || { tail -20 $(call handoff_log,$(3),$(5)); exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(call handoff_log,$(3),$(5))
endef

# ----------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------

# The final files belong to the flow, so they are checked here by their
# content and never built from this file. The top's sessions also read
# the lane's views.
define handoff_level
$(HANDOFF_DIR)/$(1)/stamps/final: FORCE
	@$$(stamp) $$@ "" $(addprefix $(2)/6_final,.odb .def .v .spef .gds) $(3)

$(HANDOFF_DIR)/$(1)/stamps/scripts: FORCE
	@$$(stamp) $$@ "" flow/handoff.tcl flow/slew_tables.tcl flow/common.tcl flow/$(1)/settings.tcl scripts/write_pin_order.tcl \
	  $(sort $(wildcard constraints/$(1)/*.sdc)) constraints/derates.sdc /opt/signoff/sdc.tcl

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_DIR)/$(1)/stamps/final
	@echo "[$(1)] 6_final$$(suffix $$@) -> $$@"
	@cp $(2)/6_final$$(suffix $$@) $$@

$(HANDOFF_DIR)/$(1)/$(1).pins: $(HANDOFF_DIR)/$(1)/stamps/final $(HANDOFF_DIR)/$(1)/stamps/scripts
	@echo "[$(1)] write_pin_order.tcl -> $$@"
	@tclsh scripts/write_pin_order.tcl $(2)/6_final.def $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/stamps/final $(HANDOFF_DIR)/$(1)/stamps/scripts
	$$(call handoff_session,$(1),$(2),$$@)
endef

# One SDC a mode, read back by the timing model of each corner, which
# runs with that corner alone.
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc: $(HANDOFF_DIR)/$(1)/stamps/final $(HANDOFF_DIR)/$(1)/stamps/scripts
	$$(call handoff_session,$(1),$(2),$$@,HANDOFF_MODE=$(3) HANDOFF_TARGET="make $(4)")

# The second session writes the setup, hold and clock-to-output arcs
# over pin slew into the model that the first wrote. A third copies the
# model to the early model, whose clock-to-output arcs follow the
# earliest paths.
$(HANDOFF_DIR)/$(1)/$(1)_$(3)_%_early.lib: $(HANDOFF_DIR)/$(1)/$(1)_$(3)_%.lib
	$$(call handoff_session,$(1),$(2),$$@,FLOW_CORNERS=$$* HANDOFF_MODE=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc HANDOFF_EARLY=1)

$(HANDOFF_DIR)/$(1)/$(1)_$(3)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc $(HANDOFF_DIR)/$(1)/stamps/final $(HANDOFF_DIR)/$(1)/stamps/scripts
	$$(call handoff_session,$(1),$(2),$$@,FLOW_CORNERS=$$* HANDOFF_MODE=$(3) HANDOFF_SDC=$$<)
	$$(call handoff_session,$(1),$(2),$$@,FLOW_CORNERS=$$* HANDOFF_MODE=$(3) HANDOFF_SDC=$$< HANDOFF_TABLES=1,_tables)
endef

$(eval $(call handoff_level,frltx_lane,$(LANE),))
$(eval $(call handoff_level,frltx,$(TOP),$(LANE_VIEWS) $(LANE_EARLY)))
$(foreach mode,$(MODES),$(eval $(call handoff_mode,frltx_lane,$(LANE),$(mode),handoff-lane)))
$(foreach mode,$(MODES),$(eval $(call handoff_mode,frltx,$(TOP),$(mode),handoff-top)))

# ======================================================================
# Bad inputs
# ======================================================================

# Each case must fail with its own message. The sessions read the
# lane's final database at the slow corner in func_12g.
.PHONY: test-handoff

# $(call handoff_expect_failure,CASE,COMMAND,MESSAGE)
define handoff_expect_failure
	@echo "[handoff] bad input: $(1)"
	@mkdir -p $(HANDOFF_TEST_DIR)/$(1)
	@if $(2) > $(HANDOFF_TEST_DIR)/$(1)/run.log 2>&1; then echo "$(1) passed, but must fail"; exit 1; fi
	@grep -qF -- '$(3)' $(HANDOFF_TEST_DIR)/$(1)/run.log \
	  || { echo "$(1) failed, but not with '$(3)'"; tail -5 $(HANDOFF_TEST_DIR)/$(1)/run.log; exit 1; }
	@echo "$(1) fails with '$(3)', as it must"
endef

# $(call handoff_pin_order,CASE)
handoff_pin_order = tclsh scripts/write_pin_order.tcl $(HANDOFF_CASES)/$(1).def $(HANDOFF_TEST_DIR)/$(1)/handoff_pins.pins

# $(call handoff_test_session,CASE,OUT,ENV)
handoff_test_session = $(3) LEVEL=frltx_lane STAGE_IN=$(LANE)/6_final.odb STAGE_OUT=$(HANDOFF_TEST_DIR)/$(1)/$(2) \
  REPORT_DIR=$(HANDOFF_TEST_DIR)/$(1) THREADS=$(HANDOFF_THREADS) FLOW_CORNERS=slow HANDOFF_MODE=func_12g \
  timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit flow/handoff.tcl

HANDOFF_CASES = tests/cases/handoff
HANDOFF_LIB   = frltx_lane_func_12g_slow.lib
MISSING_SPEF  = $(HANDOFF_TEST_DIR)/missing_spef/frltx_lane.spef
CUT_SPEF      = $(HANDOFF_TEST_DIR)/cut_spef/frltx_lane.spef
VIEW_SDC      = constraints/frltx_lane/views.sdc

test-handoff:
	@echo "[handoff] good input: pins on all four edges"
	@mkdir -p $(HANDOFF_TEST_DIR)/pins_edges
	@$(call handoff_pin_order,pins_edges)
	$(call handoff_expect_failure,pins_off_edge,$(call handoff_pin_order,pins_off_edge),pin data_out lies on no edge of the die)
	$(call handoff_expect_failure,pins_no_shape,$(call handoff_pin_order,pins_no_shape),pin data_in[1] has no shape)
	$(call handoff_expect_failure,pins_supply_only,$(call handoff_pin_order,pins_supply_only),holds no signal pin)

	@rm -f $(MISSING_SPEF)
	$(call handoff_expect_failure,missing_spef,$(call handoff_test_session,missing_spef,$(HANDOFF_LIB),HANDOFF_SPEF=$(MISSING_SPEF) HANDOFF_SDC=$(VIEW_SDC)),handoff: missing SPEF $(MISSING_SPEF))

	@mkdir -p $(dir $(CUT_SPEF))
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(LANE)/6_final.spef > $(CUT_SPEF)
	@test "$$(grep -c '^\*D_NET' $(CUT_SPEF))" -eq 1 || { echo "the lane SPEF has no net"; exit 1; }
	$(call handoff_expect_failure,cut_spef,$(call handoff_test_session,cut_spef,$(HANDOFF_LIB),HANDOFF_SPEF=$(CUT_SPEF) HANDOFF_SDC=$(VIEW_SDC)),drivers unannotated)

	$(call handoff_expect_failure,no_clocks,$(call handoff_test_session,no_clocks,$(HANDOFF_LIB),HANDOFF_SDC=$(HANDOFF_CASES)/no_clocks.sdc),has no timing arcs)
	$(call handoff_expect_failure,clock_driver,$(call handoff_test_session,clock_driver,$(HANDOFF_LIB),HANDOFF_SDC=$(HANDOFF_CASES)/clock_driver.sdc),off the clock ports)
	$(call handoff_expect_failure,clock_driver_sdc,$(call handoff_test_session,clock_driver_sdc,frltx_lane_func_12g.sdc,HANDOFF_SDC=$(HANDOFF_CASES)/clock_driver.sdc HANDOFF_TARGET=test-handoff),off the clock ports)
	$(call handoff_expect_failure,mean_arrival,$(call handoff_test_session,mean_arrival,frltx_lane_func_12g.sdc,HANDOFF_SDC=$(HANDOFF_CASES)/mean_arrival.sdc HANDOFF_TARGET=test-handoff),which has no inline form)

	@rm -f $(HANDOFF_TEST_DIR)/no_model/$(HANDOFF_LIB)
	$(call handoff_expect_failure,no_model,$(call handoff_test_session,no_model,$(HANDOFF_LIB),HANDOFF_SDC=$(VIEW_SDC) HANDOFF_TABLES=1),to write the arcs over slew into)

	@echo "[handoff] model without one setup arc, for the arcs over slew"
	@mkdir -p $(HANDOFF_TEST_DIR)/short_model
	@$(call handoff_test_session,short_model,$(HANDOFF_LIB),HANDOFF_SDC=$(VIEW_SDC)) > $(HANDOFF_TEST_DIR)/short_model/model.log 2>&1 \
	  || { tail -5 $(HANDOFF_TEST_DIR)/short_model/model.log; exit 1; }
	@$(PYTHON) scripts/drop_timing_group.py $(HANDOFF_TEST_DIR)/short_model/$(HANDOFF_LIB) setup_rising
	$(call handoff_expect_failure,short_model,$(call handoff_test_session,short_model,$(HANDOFF_LIB),HANDOFF_SDC=$(VIEW_SDC) HANDOFF_TABLES=1),the model and the measured arcs differ)

	@rm -f $(HANDOFF_TEST_DIR)/no_late_model/$(HANDOFF_LIB)
	$(call handoff_expect_failure,no_late_model,$(call handoff_test_session,no_late_model,$(HANDOFF_LIB:.lib=_early.lib),HANDOFF_SDC=$(VIEW_SDC) HANDOFF_EARLY=1),no late model)
