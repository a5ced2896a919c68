# ======================================================================
# handoff_compare.mk       Hand-off models against their levels in full
# ======================================================================

# ----------------------------------------------------------------------
# Inputs and sessions
# ----------------------------------------------------------------------

COMPARE_DIR          ?= build/handoff_compare
COMPARE_VIEWS        ?= $(HANDOFF_DIR)
COMPARE_LANE_NETLIST ?= $(LANE)/6_final.v
COMPARE_LANE_SPEF    ?= $(LANE)/6_final.spef
COMPARE_TOP_NETLIST  ?= $(TOP)/6_final.v
COMPARE_TOP_SPEF     ?= $(TOP)/6_final.spef

# Each session holds one level, mode and corner on COMPARE_THREADS
# threads; COMPARE_JOBS sessions run side by side.
COMPARE_JOBS         ?= 6
COMPARE_THREADS      ?= 1
COMPARE_TIMEOUT      ?= 3600

COMPARE_LEVELS       = frltx_lane frltx
COMPARE_MODES        = func_12g func_8g scan_shift
COMPARE_CORNERS      = slow fast
COMPARE_REFERENCE_IN = scripts/sta/boundary_pins.tcl scripts/sta/reference_session.tcl
COMPARE_MODEL_IN     = scripts/sta/boundary_pins.tcl scripts/sta/model_session.tcl
COMPARE_REPORT       = $(COMPARE_DIR)/model_compare.txt

compare_cases     = $(foreach level,$(COMPARE_LEVELS),$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(level)_$(mode)_$(corner))))
compare_level_in  = $(COMPARE_LANE_NETLIST) $(COMPARE_LANE_SPEF) $(if $(filter frltx,$(1)),$(COMPARE_TOP_NETLIST) $(COMPARE_TOP_SPEF))
compare_sdc       = $(COMPARE_VIEWS)/$(1)/$(1)_$(2).sdc
compare_model     = $(COMPARE_VIEWS)/$(1)/$(1)_$(2)_$(3).lib
compare_early     = $(COMPARE_VIEWS)/$(1)/$(1)_$(2)_$(3)_early.lib
compare_judge     = $(PYTHON) scripts/sta/model_compare.py $(1) --out $(2) --made-by "make $(3)" $(4)

# $(call reference_session,OUT,LEVEL,MODE,CORNER[,SDC])
define reference_session
mkdir -p $(1) && \
STA_OUT=$(1) STA_LEVEL=$(2) STA_MODE=$(3) STA_CORNER=$(4) STA_SDC=$(or $(5),$(call compare_sdc,$(2),$(3))) \
  STA_LANE_NETLIST=$(COMPARE_LANE_NETLIST) STA_LANE_SPEF=$(COMPARE_LANE_SPEF) \
  STA_TOP_NETLIST=$(COMPARE_TOP_NETLIST) STA_TOP_SPEF=$(COMPARE_TOP_SPEF) STA_THREADS=$(COMPARE_THREADS) \
  timeout $(COMPARE_TIMEOUT) sta -no_init -no_splash -exit scripts/sta/reference_session.tcl > $(1)/session.log 2>&1
endef

# $(call model_session,OUT,LEVEL,MODE,CORNER,MODEL,REFERENCE_PINS[,EARLY_MODEL[,SDC]])
define model_session
mkdir -p $(1) && \
STA_OUT=$(1) STA_LEVEL=$(2) STA_MODE=$(3) STA_CORNER=$(4) STA_SDC=$(or $(8),$(call compare_sdc,$(2),$(3))) \
  STA_MODEL=$(5) STA_EARLY_MODEL=$(or $(7),$(call compare_early,$(2),$(3),$(4))) \
  STA_REFERENCE_PINS=$(6) STA_THREADS=$(COMPARE_THREADS) \
  timeout $(COMPARE_TIMEOUT) sta -no_init -no_splash -exit scripts/sta/model_session.tcl > $(1)/session.log 2>&1
endef

# ----------------------------------------------------------------------
# Sessions of one level, mode and corner
# ----------------------------------------------------------------------

# The final files and views belong to the flow and to make handoff, so
# they are checked here by their content and never built from this
# file. The model session takes the reference pins' clock arrivals from
# the reference session of its case.
define compare_case
$(COMPARE_DIR)/stamps/reference_$(1)_$(2)_$(3): FORCE
	@$$(stamp) $$@ "" $(call compare_level_in,$(1)) $(call compare_sdc,$(1),$(2)) $(COMPARE_REFERENCE_IN)

$(COMPARE_DIR)/reference/$(1)_$(2)_$(3)/summary.txt: $(COMPARE_DIR)/stamps/reference_$(1)_$(2)_$(3)
	@echo "[compare] $(1) in full, $(2) at $(3)"
	@$$(call reference_session,$$(@D),$(1),$(2),$(3)) || { grep -v '^Warning' $$(@D)/session.log | tail -20; exit 1; }

$(COMPARE_DIR)/stamps/model_$(1)_$(2)_$(3): FORCE
	@$$(stamp) $$@ "" $(call compare_model,$(1),$(2),$(3)) $(call compare_early,$(1),$(2),$(3)) $(call compare_sdc,$(1),$(2)) $(COMPARE_MODEL_IN)

$(COMPARE_DIR)/model/$(1)_$(2)_$(3)/summary.txt: $(COMPARE_DIR)/stamps/model_$(1)_$(2)_$(3) $(COMPARE_DIR)/reference/$(1)_$(2)_$(3)/summary.txt
	@echo "[compare] $(1) model, $(2) at $(3)"
	@$$(call model_session,$$(@D),$(1),$(2),$(3),$(call compare_model,$(1),$(2),$(3)),$(COMPARE_DIR)/reference/$(1)_$(2)_$(3)/reference_pins.csv) \
	  || { grep -v '^Warning' $$(@D)/session.log | tail -20; exit 1; }
endef

$(foreach level,$(COMPARE_LEVELS),$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),\
  $(eval $(call compare_case,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# The sessions run in a make of their own, so that COMPARE_JOBS holds
# whatever -j the caller gave. Every session runs even where another
# fails, and the report is written in any case; it fails on a missing
# or incomplete session as well.
.PHONY: handoff-compare handoff-compare-sessions

handoff-compare-sessions: $(foreach case,$(compare_cases),$(COMPARE_DIR)/model/$(case)/summary.txt)

handoff-compare:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(COMPARE_JOBS) handoff-compare-sessions || status=1; \
	$(call compare_judge,$(COMPARE_DIR),$(COMPARE_REPORT),$@) || status=1; \
	echo "report: $(COMPARE_REPORT)"; \
	exit $$status

# ======================================================================
# Bad inputs
# ======================================================================

# Each case changes the lane's func_12g model at the slow corner, or its
# SDC, and judges it against that case's reference session, which is
# shared with the check where the SDC is unchanged. It must fail on its
# own line, and the unchanged model must not.
COMPARE_BAD        = $(COMPARE_DIR)/bad
COMPARE_BAD_CASE   = frltx_lane_func_12g_slow
COMPARE_BAD_MODEL  = $(call compare_model,frltx_lane,func_12g,slow)
COMPARE_BAD_EARLY  = $(call compare_early,frltx_lane,func_12g,slow)
COMPARE_BAD_SHIFT  = fifo_wr_en
COMPARE_BAD_DROP   = ctl_flush
COMPARE_BAD_CLOCK  = phy_a_clk
COMPARE_BAD_JUDGE  = --levels frltx_lane --modes func_12g --corners slow
COMPARE_BAD_SDC    = $(COMPARE_BAD)/clock_driver/frltx_lane_func_12g.sdc

# $(call compare_expect_failure,CASE,LINE[,REFERENCE])
define compare_expect_failure
	@ln -sfn $(abspath $(or $(3),$(COMPARE_DIR)/reference)) $(COMPARE_BAD)/$(1)/reference
	@if $(call compare_judge,$(COMPARE_BAD)/$(1),$(COMPARE_BAD)/$(1)/model_compare.txt,test-handoff-compare,$(COMPARE_BAD_JUDGE)) \
	    > $(COMPARE_BAD)/$(1)/judge.log 2>&1; then \
	  echo "model_compare passed the case $(1)"; exit 1; \
	fi
	@grep -q -- '$(2)' $(COMPARE_BAD)/$(1)/model_compare.txt \
	  || { echo "model_compare failed the case $(1), but not on '$(2)'"; tail -5 $(COMPARE_BAD)/$(1)/judge.log; exit 1; }
	@echo "model_compare fails $(1) on '$(2)', as it must"
endef

.PHONY: test-handoff-compare

test-handoff-compare: $(COMPARE_DIR)/reference/$(COMPARE_BAD_CASE)/summary.txt $(COMPARE_DIR)/model/$(COMPARE_BAD_CASE)/summary.txt
	@echo "[compare] good input: the lane's func_12g model at slow"
	@mkdir -p $(COMPARE_BAD)/good
	@ln -sfn $(abspath $(COMPARE_DIR)/reference) $(COMPARE_BAD)/good/reference
	@ln -sfn $(abspath $(COMPARE_DIR)/model) $(COMPARE_BAD)/good/model
	@$(call compare_judge,$(COMPARE_BAD)/good,$(COMPARE_BAD)/good/model_compare.txt,$@,$(COMPARE_BAD_JUDGE)) > $(COMPARE_BAD)/good/judge.log 2>&1 || true
	@grep -q 'HANDOFF COMPARE' $(COMPARE_BAD)/good/model_compare.txt || { echo "no verdict on the unchanged model"; exit 1; }
	@! grep -E '^FAIL  .* ($(COMPARE_BAD_SHIFT)|$(COMPARE_BAD_DROP)|$(COMPARE_BAD_CLOCK)):' $(COMPARE_BAD)/good/model_compare.txt \
	  || { echo "the unchanged model already fails on the pins of the bad inputs"; exit 1; }

	@echo "[compare] bad input: the setup arc of $(COMPARE_BAD_SHIFT) 20 ps optimistic"
	@$(PYTHON) scripts/sta/edit_model.py $(COMPARE_BAD_MODEL) $(COMPARE_BAD)/shifted_arc/frltx_lane_func_12g_slow.lib \
	  --pin $(COMPARE_BAD_SHIFT) --shift setup_rising -20
	@$(call model_session,$(COMPARE_BAD)/shifted_arc/model/$(COMPARE_BAD_CASE),frltx_lane,func_12g,slow,$(COMPARE_BAD)/shifted_arc/frltx_lane_func_12g_slow.lib,$(COMPARE_DIR)/reference/$(COMPARE_BAD_CASE)/reference_pins.csv) \
	  || { grep -v '^Warning' $(COMPARE_BAD)/shifted_arc/model/$(COMPARE_BAD_CASE)/session.log | tail -20; exit 1; }
	$(call compare_expect_failure,shifted_arc,^FAIL  frltx_lane func_12g slow setup $(COMPARE_BAD_SHIFT): model [12][0-9]\.[0-9] ps optimistic)

	@echo "[compare] bad input: a model without pin $(COMPARE_BAD_DROP)"
	@$(PYTHON) scripts/sta/edit_model.py $(COMPARE_BAD_MODEL) $(COMPARE_BAD)/dropped_pin/frltx_lane_func_12g_slow.lib \
	  --pin $(COMPARE_BAD_DROP) --drop
	@$(PYTHON) scripts/sta/edit_model.py $(COMPARE_BAD_EARLY) $(COMPARE_BAD)/dropped_pin/frltx_lane_func_12g_slow_early.lib \
	  --pin $(COMPARE_BAD_DROP) --drop
	@$(call model_session,$(COMPARE_BAD)/dropped_pin/model/$(COMPARE_BAD_CASE),frltx_lane,func_12g,slow,$(COMPARE_BAD)/dropped_pin/frltx_lane_func_12g_slow.lib,$(COMPARE_DIR)/reference/$(COMPARE_BAD_CASE)/reference_pins.csv,$(COMPARE_BAD)/dropped_pin/frltx_lane_func_12g_slow_early.lib) \
	  || { grep -v '^Warning' $(COMPARE_BAD)/dropped_pin/model/$(COMPARE_BAD_CASE)/session.log | tail -20; exit 1; }
	$(call compare_expect_failure,dropped_pin,^FAIL  frltx_lane func_12g slow pin $(COMPARE_BAD_DROP): missing in the model session)

	@echo "[compare] bad input: the late model in place of the early one"
	@$(call model_session,$(COMPARE_BAD)/late_as_early/model/$(COMPARE_BAD_CASE),frltx_lane,func_12g,slow,$(COMPARE_BAD_MODEL),$(COMPARE_DIR)/reference/$(COMPARE_BAD_CASE)/reference_pins.csv,$(COMPARE_BAD_MODEL)) \
	  || { grep -v '^Warning' $(COMPARE_BAD)/late_as_early/model/$(COMPARE_BAD_CASE)/session.log | tail -20; exit 1; }
	$(call compare_expect_failure,late_as_early,^FAIL  frltx_lane func_12g slow hold fifo_space\[[0-9]\]: model [0-9.]* ps optimistic)

	@echo "[compare] bad input: the hand-off SDC with the driving cell on the clock ports again"
	@mkdir -p $(dir $(COMPARE_BAD_SDC))
	@sed -e 's/\[all_inputs -no_clocks\]$$/[all_inputs]/' -e '/^set_input_transition /d' \
	  $(call compare_sdc,frltx_lane,func_12g) > $(COMPARE_BAD_SDC)
	@grep -q 'set_driving_cell .*\[all_inputs\]$$' $(COMPARE_BAD_SDC) || { echo "no driving cell on every input in $(COMPARE_BAD_SDC)"; exit 1; }
	@$(call reference_session,$(COMPARE_BAD)/clock_driver/sessions/$(COMPARE_BAD_CASE),frltx_lane,func_12g,slow,$(COMPARE_BAD_SDC)) \
	  || { grep -v '^Warning' $(COMPARE_BAD)/clock_driver/sessions/$(COMPARE_BAD_CASE)/session.log | tail -20; exit 1; }
	@$(call model_session,$(COMPARE_BAD)/clock_driver/model/$(COMPARE_BAD_CASE),frltx_lane,func_12g,slow,$(COMPARE_BAD_MODEL),$(COMPARE_BAD)/clock_driver/sessions/$(COMPARE_BAD_CASE)/reference_pins.csv,,$(COMPARE_BAD_SDC)) \
	  || { grep -v '^Warning' $(COMPARE_BAD)/clock_driver/model/$(COMPARE_BAD_CASE)/session.log | tail -20; exit 1; }
	$(call compare_expect_failure,clock_driver,^FAIL  frltx_lane func_12g slow clock slew at $(COMPARE_BAD_CLOCK): ,$(COMPARE_BAD)/clock_driver/sessions)

	@echo "[compare] bad input: no model session"
	@mkdir -p $(COMPARE_BAD)/no_session/model
	$(call compare_expect_failure,no_session,^FAIL  frltx_lane func_12g slow sessions: .*summary.txt is missing)
