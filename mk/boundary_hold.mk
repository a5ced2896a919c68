# ======================================================================
# boundary_hold.mk         Flow hold at partition outputs against flat
# ======================================================================

# ----------------------------------------------------------------------
# Inputs and sessions
# ----------------------------------------------------------------------

BOUNDARY_DIR          ?= build/boundary_hold
BOUNDARY_TOP_DB       ?= $(TOP)/6_final.odb
BOUNDARY_TOP_SPEF     ?= $(TOP)/6_final.spef
BOUNDARY_TOP_NETLIST  ?= $(TOP)/6_final.v
BOUNDARY_LANE_NETLIST ?= $(LANE)/6_final.v
BOUNDARY_LANE_SPEF    ?= $(LANE)/6_final.spef

# A flow session times one mode at both corners, and a flat session one
# mode at one corner, each on BOUNDARY_THREADS threads; BOUNDARY_JOBS
# sessions run side by side.
BOUNDARY_JOBS         ?= 2
BOUNDARY_THREADS      ?= 2
BOUNDARY_TIMEOUT      ?= 3600
BOUNDARY_PATHS        ?= 100

BOUNDARY_MODES        = func_12g func_8g scan_shift
BOUNDARY_CORNERS      = slow fast
BOUNDARY_FLOW_SCRIPT  = scripts/sta/boundary_flow_session.tcl
BOUNDARY_FLAT_SCRIPTS = scripts/sta/flat_session.tcl scripts/sta/boundary_flat_session.tcl
BOUNDARY_REPORT       = $(BOUNDARY_DIR)/boundary_hold.txt

boundary_lane_spefs = $(foreach lane,0 1 2 3 4 5 6 7,$(BOUNDARY_LANE_SPEF))
boundary_judge      = $(PYTHON) scripts/sta/boundary_compare.py $(1) --out $(2) --made-by "make $(3)" $(4)

# $(call boundary_flow_session,OUT,MODE[,ENV]): the routed top as the
# flow reads it, from its partition views
define boundary_flow_session
mkdir -p $(1) && \
$(3) LEVEL=frltx STAGE_IN=$(BOUNDARY_TOP_DB) STAGE_OUT=$(1)/summary.txt REPORT_DIR=$(1) THREADS=$(BOUNDARY_THREADS) \
  MODE=$(2) SPEF=$(BOUNDARY_TOP_SPEF) BOUNDARY_PATHS=$(BOUNDARY_PATHS) \
  timeout $(BOUNDARY_TIMEOUT) openroad -no_init -exit $(BOUNDARY_FLOW_SCRIPT) > $(1)/session.log 2>&1
endef

# $(call boundary_flat_session,OUT,MODE,CORNER,PATH_LIST): the top with
# every partition in full
define boundary_flat_session
mkdir -p $(1) && \
STA_OUT=$(1) STA_MODE=$(2) STA_CORNER=$(3) STA_SDC=constraints/frltx/$(2).sdc \
  STA_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) STA_LANE_NETLIST=$(BOUNDARY_LANE_NETLIST) \
  STA_TOP_SPEF=$(BOUNDARY_TOP_SPEF) STA_LANE_SPEFS="$(boundary_lane_spefs)" STA_THREADS=$(BOUNDARY_THREADS) \
  BOUNDARY_PATH_LIST=$(4) timeout $(BOUNDARY_TIMEOUT) sta -no_init -no_splash -exit scripts/sta/boundary_flat_session.tcl \
  > $(1)/session.log 2>&1
endef

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# The final databases and views belong to the flow, so they are checked
# here by their content and never built from this file.
$(BOUNDARY_DIR)/stamps/flow: FORCE
	@$(stamp) $@ "$(BOUNDARY_PATHS)" $(BOUNDARY_TOP_DB) $(BOUNDARY_TOP_SPEF) $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_SDC) \
	  flow/frltx/settings.tcl $(BOUNDARY_FLOW_SCRIPT)

$(BOUNDARY_DIR)/stamps/flat: FORCE
	@$(stamp) $@ "" $(BOUNDARY_TOP_NETLIST) $(BOUNDARY_LANE_NETLIST) $(BOUNDARY_TOP_SPEF) $(BOUNDARY_LANE_SPEF) \
	  $(TOP_SDC) $(BOUNDARY_FLAT_SCRIPTS)

# $(call boundary_case,DIR,MODE[,ENV]): the flow session of a mode in
# DIR, and a flat session at each corner on its list
define boundary_case
$(1)/flow/$(2)/summary.txt: $(BOUNDARY_DIR)/stamps/flow
	@echo "[boundary] flow $(2) in $(1)"
	@$$(call boundary_flow_session,$$(@D),$(2),$(3)) \
	  || { grep -v '^\[INFO\|^\[WARNING' $$(@D)/session.log | tail -20; exit 1; }

$(foreach corner,$(BOUNDARY_CORNERS),$(1)/flat/$(2)_$(corner)/summary.txt): $(1)/flat/$(2)_%/summary.txt: \
    $(BOUNDARY_DIR)/stamps/flat $(1)/flow/$(2)/summary.txt
	@echo "[boundary] flat $(2) at $$* in $(1)"
	@$$(call boundary_flat_session,$$(@D),$(2),$$*,$(1)/flow/$(2)/paths_$$*.csv) \
	  || { grep -v '^Warning' $$(@D)/session.log | tail -20; exit 1; }
endef

$(foreach mode,$(BOUNDARY_MODES),$(eval $(call boundary_case,$(BOUNDARY_DIR),$(mode))))

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# The sessions run in a make of their own, so that BOUNDARY_JOBS holds
# whatever -j the caller gave. Every session runs even where another
# fails, and the report is written in any case; it fails on a missing
# or incomplete session as well.
.PHONY: boundary-hold boundary-hold-sessions

boundary-hold-sessions: $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/flat/$(mode)_$(corner)/summary.txt))

boundary-hold:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(BOUNDARY_JOBS) boundary-hold-sessions || status=1; \
	$(call boundary_judge,$(BOUNDARY_DIR),$(BOUNDARY_REPORT),$@) || status=1; \
	echo "report: $(BOUNDARY_REPORT)"; \
	exit $$status

# ======================================================================
# Bad inputs
# ======================================================================

# The flow session of one mode without the early views, which times
# hold from each partition's latest clock-to-output, as the flow did
# before it read them. At SS that is up to 25.4 ps later than the
# earliest, so the flow turns optimistic.
BOUNDARY_BAD      = $(BOUNDARY_DIR)/bad
BOUNDARY_BAD_MODE ?= func_12g

$(eval $(call boundary_case,$(BOUNDARY_BAD)/late_views,$(BOUNDARY_BAD_MODE),BOUNDARY_LATE_ONLY=1))

# $(call boundary_expect_failure,CASE,LINE)
define boundary_expect_failure
	@if $(call boundary_judge,$(BOUNDARY_BAD)/$(1),$(BOUNDARY_BAD)/$(1)/boundary_hold.txt,test-boundary-hold,--modes $(BOUNDARY_BAD_MODE) --corners slow) \
	    > $(BOUNDARY_BAD)/$(1)/judge.log 2>&1; then \
	  echo "boundary_compare passed the case $(1)"; exit 1; \
	fi
	@grep -q -- '$(2)' $(BOUNDARY_BAD)/$(1)/boundary_hold.txt \
	  || { echo "boundary_compare failed the case $(1), but not on '$(2)'"; tail -5 $(BOUNDARY_BAD)/$(1)/judge.log; exit 1; }
	@echo "boundary_compare fails $(1) on '$(2)', as it must"
endef

.PHONY: test-boundary-hold test-boundary-hold-sessions

test-boundary-hold-sessions: $(BOUNDARY_DIR)/flat/$(BOUNDARY_BAD_MODE)_slow/summary.txt \
                             $(BOUNDARY_BAD)/late_views/flat/$(BOUNDARY_BAD_MODE)_slow/summary.txt

# The early views must not already fail on optimism, so that the late
# views are seen to cause it.
test-boundary-hold:
	@$(MAKE) --no-print-directory -j$(BOUNDARY_JOBS) test-boundary-hold-sessions
	@echo "[boundary] good input: $(BOUNDARY_BAD_MODE) at slow with the early views"
	@mkdir -p $(BOUNDARY_BAD)/early_views
	@$(call boundary_judge,$(BOUNDARY_DIR),$(BOUNDARY_BAD)/early_views/boundary_hold.txt,$@,--modes $(BOUNDARY_BAD_MODE) --corners slow) \
	  > $(BOUNDARY_BAD)/early_views/judge.log 2>&1 || true
	@grep -q '^PASS  $(BOUNDARY_BAD_MODE) slow flow optimism:' $(BOUNDARY_BAD)/early_views/boundary_hold.txt \
	  || { echo "the early views already fail on optimism, or were not judged"; exit 1; }

	@echo "[boundary] bad input: $(BOUNDARY_BAD_MODE) at slow with the late views alone"
	$(call boundary_expect_failure,late_views,^FAIL  $(BOUNDARY_BAD_MODE) slow flow optimism: [0-9.]* ps at )

	@echo "[boundary] bad input: no flat session"
	@rm -rf $(BOUNDARY_BAD)/no_session && mkdir -p $(BOUNDARY_BAD)/no_session/flat
	@ln -sfn $(abspath $(BOUNDARY_BAD)/late_views/flow) $(BOUNDARY_BAD)/no_session/flow
	$(call boundary_expect_failure,no_session,^FAIL  $(BOUNDARY_BAD_MODE) slow sessions: .*summary.txt is missing)
