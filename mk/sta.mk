# ======================================================================
# sta.mk                   Flat timing, lane skew and clock targets
# ======================================================================

# ----------------------------------------------------------------------
# Inputs and sessions
# ----------------------------------------------------------------------

STA_DIR           ?= build/sta
FLAT_TOP_NETLIST  ?= build/frltx/6_final.v
FLAT_LANE_NETLIST ?= build/frltx_lane/6_final.v
FLAT_TOP_SPEF     ?= build/frltx/6_final.spef
FLAT_LANE_SPEF    ?= build/frltx_lane/6_final.spef
FLAT_SDC_DIR      ?= constraints/frltx

# Each session holds one mode at one corner and runs on one thread;
# STA_JOBS sessions run side by side.
STA_JOBS          ?= 2
STA_THREADS       ?= 1
STA_TIMEOUT       ?= 3600

FLAT_MODES     = func_12g func_8g scan_shift
FLAT_CORNERS   = slow fast
FLAT_LANES     = 0 1 2 3 4 5 6 7
FLAT_SCRIPTS   = scripts/sta/flat_session.tcl
FLAT_STAMP     = $(STA_DIR)/stamps/flat

flat_sessions  = $(foreach mode,$(1),$(foreach corner,$(FLAT_CORNERS),$(STA_DIR)/flat/$(mode)_$(corner)))
session_corner = $(lastword $(subst _, ,$(1)))
session_mode   = $(patsubst %_$(call session_corner,$(1)),%,$(1))
lane_spefs     = $(foreach lane,$(FLAT_LANES),$(FLAT_LANE_SPEF))

# $(call flat_session,OUT,MODE,CORNER,SDC,TOP_NETLIST,TOP_SPEF,LANE_SPEFS):
# one sta session; the caller decides what its exit status means.
define flat_session
mkdir -p $(1) && \
STA_OUT=$(1) STA_MODE=$(2) STA_CORNER=$(3) STA_SDC=$(4) STA_TOP_NETLIST=$(5) STA_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  STA_TOP_SPEF=$(6) STA_LANE_SPEFS="$(7)" STA_THREADS=$(STA_THREADS) \
  timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit scripts/sta/flat_session.tcl > $(1)/session.log 2>&1
endef

# $(call flat_report,CHECK,OUT,TARGET,SESSIONS[,OPTIONS])
flat_report = $(PYTHON) scripts/sta/flat_report.py $(1) --out $(2) --made-by "make $(patsubst %-cases,%,$(3))" $(5) $(4)

# ----------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------

# The final views belong to the flow, so they are checked here by their
# content and never built from this file.
$(FLAT_STAMP): FORCE
	@$(stamp) $@ "$(FLAT_LANES)" $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) \
	  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(mode).sdc) $(TOP_SDC) $(FLAT_SCRIPTS)

$(STA_DIR)/flat/%/summary.txt: $(FLAT_STAMP)
	@echo "[sta] flat $(call session_mode,$*) at $(call session_corner,$*)"
	@$(call flat_session,$(@D),$(call session_mode,$*),$(call session_corner,$*),$(FLAT_SDC_DIR)/$(call session_mode,$*).sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(lane_spefs)) \
	  || { grep -v '^Warning' $(@D)/session.log | tail -20; exit 1; }

# ----------------------------------------------------------------------
# The partition alone in shift
# ----------------------------------------------------------------------

# The clock report takes the partition's own wiring from each clock pin
# to the cells behind it off the flat arrivals, from these sessions.
PARTITION_STAMP   = $(STA_DIR)/stamps/partition
PARTITION_SDC     = constraints/frltx_lane/scan_shift.sdc
PARTITION_SCRIPTS = scripts/sta/partition_session.tcl
partition_options = $(foreach corner,$(FLAT_CORNERS),--partition $(STA_DIR)/partition/scan_shift_$(corner))

# $(call partition_session,OUT,CORNER,LANE_SPEF)
define partition_session
mkdir -p $(1) && \
STA_OUT=$(1) STA_CORNER=$(2) STA_SDC=$(PARTITION_SDC) STA_LANE_NETLIST=$(FLAT_LANE_NETLIST) STA_LANE_SPEF=$(3) \
  STA_THREADS=$(STA_THREADS) timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit $(PARTITION_SCRIPTS) > $(1)/session.log 2>&1
endef

$(PARTITION_STAMP): FORCE
	@$(stamp) $@ $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(wildcard constraints/frltx_lane/*.sdc) constraints/derates.sdc \
	  $(PARTITION_SCRIPTS)

$(STA_DIR)/partition/scan_shift_%/summary.txt: $(PARTITION_STAMP)
	@echo "[sta] partition alone in scan_shift at $*"
	@$(call partition_session,$(@D),$*,$(FLAT_LANE_SPEF)) \
	  || { grep -v '^Warning' $(@D)/session.log | tail -20; exit 1; }

.PHONY: partition-sessions

partition-sessions: $(foreach corner,$(FLAT_CORNERS),$(STA_DIR)/partition/scan_shift_$(corner)/summary.txt)

# Sessions run in a make of their own, so that STA_JOBS holds whatever
# -j the caller gave.
.PHONY: flat-sessions-all flat-sessions-functional

flat-sessions-all:
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $(addsuffix /summary.txt,$(call flat_sessions,$(FLAT_MODES)))

flat-sessions-functional:
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $(addsuffix /summary.txt,$(call flat_sessions,func_12g func_8g))

# ----------------------------------------------------------------------
# Flat timing, lane skew and clocks
# ----------------------------------------------------------------------

.PHONY: flat-timing lane-skew clock-report

flat-timing: flat-sessions-all
	@$(call flat_report,timing,$(STA_DIR)/flat_timing.txt,$@,$(call flat_sessions,$(FLAT_MODES)))

lane-skew: flat-sessions-functional
	@$(call flat_report,skew,$(STA_DIR)/lane_skew.txt,$@,$(call flat_sessions,func_12g func_8g))

clock-report: flat-sessions-all partition-sessions
	@$(call flat_report,clocks,$(STA_DIR)/clock_report.txt,$@,$(call flat_sessions,$(FLAT_MODES)),$(partition_options))

# ======================================================================
# Bad inputs
# ======================================================================

# Each case times one mode at the slow corner, func_12g unless named,
# with one known fault in its input, and the check must fail on that
# fault. The sessions are kept until an input changes; the checks run
# every time.
STA_BAD       = $(STA_DIR)/bad
BAD_SESSION   = flat/func_12g_slow
SHIFT_SESSION = flat/scan_shift_slow
BAD_REPORT    = --modes func_12g --corners slow
BAD_INPUTS    = $(FLAT_STAMP) mk/sta.mk scripts/sta/delay_lane_clock.py

# $(call expect_fail,CHECK,CASE,LINE): the check fails on the case, and
# on LINE.
define expect_fail
@! $(call flat_report,$(1),$(STA_BAD)/$(2)/$(1).txt,$@,$(STA_BAD)/$(2)/$(BAD_SESSION),$(BAD_REPORT)) > /dev/null \
  || { echo "$(1) passed the case $(2)"; exit 1; }
@grep -q '^FAIL  $(3)' $(STA_BAD)/$(2)/$(1).txt \
  || { echo "$(1) failed the case $(2), but not on $(3)"; exit 1; }
@echo "$(1) fails $(2) on '$(3)', as it must"
endef

# $(call bad_session,CASE,SDC,TOP_NETLIST,LANE_SPEFS)
bad_session = $(call flat_session,$(STA_BAD)/$(1)/$(BAD_SESSION),func_12g,slow,$(2),$(3),$(FLAT_TOP_SPEF),$(4)) \
  || { grep -v '^Warning' $(STA_BAD)/$(1)/$(BAD_SESSION)/session.log | tail -20; exit 1; }

.PHONY: test-flat-timing test-lane-skew test-clock-report

test-flat-timing test-lane-skew test-clock-report:
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $@-cases

# ----------------------------------------------------------------------
# Flat timing: a cut period and missing parasitics
# ----------------------------------------------------------------------

.PHONY: test-flat-timing-cases

test-flat-timing-cases: $(STA_BAD)/cut_period/$(BAD_SESSION)/summary.txt $(STA_BAD)/cut_spef/$(BAD_SESSION)/summary.txt
	$(call expect_fail,timing,cut_period,func_12g slow setup)
	$(call expect_fail,timing,cut_spef,func_12g slow parasitics annotated)
	@echo "[sta] bad input: no SPEF file for u_lane5"
	@if $(call flat_session,$(STA_BAD)/missing_spef/$(BAD_SESSION),func_12g,slow,$(FLAT_SDC_DIR)/func_12g.sdc,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(wordlist 1,5,$(lane_spefs)) $(STA_BAD)/missing_spef/frltx_lane.spef $(wordlist 7,8,$(lane_spefs))); then \
	  echo "the session ran without the SPEF of u_lane5"; exit 1; \
	fi
	@grep -q 'missing input $(STA_BAD)/missing_spef/frltx_lane.spef' $(STA_BAD)/missing_spef/$(BAD_SESSION)/session.log \
	  || { echo "the session stopped, but not on the missing SPEF"; exit 1; }
	@echo "flat_session stops on the missing SPEF of u_lane5, as it must"

# core_clk at half its period must fail setup.
$(STA_BAD)/cut_period/$(BAD_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/cut_period/sdc
	@sed 's/^set core_period .*/set core_period 471.5/' $(FLAT_SDC_DIR)/clocks.sdc > $(STA_BAD)/cut_period/sdc/clocks.sdc
	@grep -q '^set core_period 471.5$$' $(STA_BAD)/cut_period/sdc/clocks.sdc || { echo "no core_period line to cut"; exit 1; }
	@sed 's|$(FLAT_SDC_DIR)/clocks.sdc|$(STA_BAD)/cut_period/sdc/clocks.sdc|' $(FLAT_SDC_DIR)/func_12g.sdc > $(STA_BAD)/cut_period/sdc/func_12g.sdc
	@grep -q 'cut_period/sdc/clocks.sdc' $(STA_BAD)/cut_period/sdc/func_12g.sdc || { echo "func_12g.sdc does not source clocks.sdc"; exit 1; }
	@echo "[sta] bad input: core_clk at half its period"
	@$(call bad_session,cut_period,$(STA_BAD)/cut_period/sdc/func_12g.sdc,$(FLAT_TOP_NETLIST),$(lane_spefs))

# A lane SPEF cut after its first net leaves u_lane5 without parasitics.
$(STA_BAD)/cut_spef/$(BAD_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/cut_spef
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_LANE_SPEF) > $(STA_BAD)/cut_spef/frltx_lane.spef
	@test "$$(grep -c '^\*D_NET' $(STA_BAD)/cut_spef/frltx_lane.spef)" -eq 1 || { echo "the lane SPEF has no net"; exit 1; }
	@echo "[sta] bad input: a SPEF with one net for u_lane5"
	@$(call bad_session,cut_spef,$(FLAT_SDC_DIR)/func_12g.sdc,$(FLAT_TOP_NETLIST),$(wordlist 1,5,$(lane_spefs)) $(STA_BAD)/cut_spef/frltx_lane.spef $(wordlist 7,8,$(lane_spefs)))

# ----------------------------------------------------------------------
# Lane skew: one lane's clock late
# ----------------------------------------------------------------------

.PHONY: test-lane-skew-cases

test-lane-skew-cases: $(STA_BAD)/late_lane/$(BAD_SESSION)/summary.txt
	$(call expect_fail,skew,late_lane,func_12g slow port 0 lane output skew)

# Twenty-four buffers ahead of both PHY clock pins of u_lane3 delay its
# output registers against the other lanes of port 0. Their new nets
# have no parasitics, so the annotation check fails as well.
$(STA_BAD)/late_lane/$(BAD_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/late_lane
	@$(PYTHON) scripts/sta/delay_lane_clock.py $(FLAT_TOP_NETLIST) $(STA_BAD)/late_lane/frltx.v \
	  --instance u_lane3 --pins phy_a_clk,phy_b_clk --buffers 24
	@echo "[sta] bad input: u_lane3's lane clock behind a buffer chain"
	@$(call bad_session,late_lane,$(FLAT_SDC_DIR)/func_12g.sdc,$(STA_BAD)/late_lane/frltx.v,$(lane_spefs))

# ----------------------------------------------------------------------
# Clocks: a late lane, a late core_clk branch and a clock slew limit
# ----------------------------------------------------------------------

.PHONY: test-clock-report-cases

test-clock-report-cases: $(foreach case,late_lane late_core slew_limit,$(STA_BAD)/$(case)/$(BAD_SESSION)/summary.txt) \
                         $(STA_BAD)/late_shift/$(SHIFT_SESSION)/summary.txt $(STA_DIR)/$(SHIFT_SESSION)/summary.txt \
                         $(STA_DIR)/partition/scan_shift_slow/summary.txt $(STA_BAD)/own_spef/partition/scan_shift_slow/summary.txt
	$(call expect_fail,clocks,late_lane,func_12g slow lane 3 clock insertion)
	$(call expect_fail,clocks,late_core,func_12g slow core_clk skew)
	$(call expect_fail,clocks,slew_limit,func_12g slow core_clk clock-path slew)
	@! $(call flat_report,clocks,$(STA_BAD)/late_shift/clocks.txt,$@,$(STA_BAD)/late_shift/$(SHIFT_SESSION),--modes scan_shift --corners slow --partition $(STA_DIR)/partition/scan_shift_slow) > /dev/null \
	  || { echo "clocks passed the case late_shift"; exit 1; }
	@grep -q '^FAIL  scan_shift slow lane 3 shift clock pins' $(STA_BAD)/late_shift/clocks.txt \
	  || { echo "clocks failed the case late_shift, but not on lane 3's shift clock pins"; exit 1; }
	@echo "clocks fails late_shift on 'scan_shift slow lane 3 shift clock pins', as it must"
	@! $(call flat_report,clocks,$(STA_BAD)/own_spef/clocks.txt,$@,$(SHIFT_SESSION:%=$(STA_DIR)/%),--modes scan_shift --corners slow --partition $(STA_BAD)/own_spef/partition/scan_shift_slow) > /dev/null \
	  || { echo "clocks passed the case own_spef"; exit 1; }
	@grep -q '^FAIL  partition scan_shift slow parasitics annotated' $(STA_BAD)/own_spef/clocks.txt \
	  || { echo "clocks failed the case own_spef, but not on the partition session's parasitics"; exit 1; }
	@echo "clocks fails own_spef on 'partition scan_shift slow parasitics annotated', as it must"
	@! $(call flat_report,clocks,$(STA_BAD)/no_partition/clocks.txt,$@,$(SHIFT_SESSION:%=$(STA_DIR)/%),--modes scan_shift --corners slow) > /dev/null \
	  || { echo "clocks passed without the partition's session"; exit 1; }
	@grep -q '^FAIL  sessions: no partition session at slow' $(STA_BAD)/no_partition/clocks.txt \
	  || { echo "clocks failed without the partition's session, but not on its absence"; exit 1; }
	@echo "clocks fails without the partition's session, as it must"

# The partition's own session on a SPEF cut after its first net: its
# arrivals would hold no wiring, so the report must not use them.
$(STA_BAD)/own_spef/partition/scan_shift_slow/summary.txt: $(BAD_INPUTS) $(PARTITION_STAMP)
	@mkdir -p $(STA_BAD)/own_spef
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_LANE_SPEF) > $(STA_BAD)/own_spef/frltx_lane.spef
	@test "$$(grep -c '^\*D_NET' $(STA_BAD)/own_spef/frltx_lane.spef)" -eq 1 || { echo "the lane SPEF has no net"; exit 1; }
	@echo "[sta] bad input: the partition alone on a SPEF with one net"
	@$(call partition_session,$(@D),slow,$(STA_BAD)/own_spef/frltx_lane.spef) \
	  || { grep -v '^Warning' $(@D)/session.log | tail -20; exit 1; }

# Twenty-four buffers ahead of u_lane3's PHY clock pins in shift put
# them behind its core_clk pin by more than the partition's budget.
$(STA_BAD)/late_shift/$(SHIFT_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/late_shift
	@$(PYTHON) scripts/sta/delay_lane_clock.py $(FLAT_TOP_NETLIST) $(STA_BAD)/late_shift/frltx.v \
	  --instance u_lane3 --pins phy_a_clk,phy_b_clk --buffers 24
	@echo "[sta] bad input: u_lane3's PHY clock pins behind a buffer chain in shift"
	@$(call flat_session,$(STA_BAD)/late_shift/$(SHIFT_SESSION),scan_shift,slow,$(FLAT_SDC_DIR)/scan_shift.sdc,$(STA_BAD)/late_shift/frltx.v,$(FLAT_TOP_SPEF),$(lane_spefs)) \
	  || { grep -v '^Warning' $(STA_BAD)/late_shift/$(SHIFT_SESSION)/session.log | tail -20; exit 1; }

# Twenty-four buffers ahead of u_lane6's core_clk pin delay its FIFO
# write side against the rest of the tree.
$(STA_BAD)/late_core/$(BAD_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/late_core
	@$(PYTHON) scripts/sta/delay_lane_clock.py $(FLAT_TOP_NETLIST) $(STA_BAD)/late_core/frltx.v \
	  --instance u_lane6 --pins core_clk --buffers 24
	@echo "[sta] bad input: u_lane6's core_clk behind a buffer chain"
	@$(call bad_session,late_core,$(FLAT_SDC_DIR)/func_12g.sdc,$(STA_BAD)/late_core/frltx.v,$(lane_spefs))

# A clock-path slew limit of 5 ps, which no pin of a tree meets.
$(STA_BAD)/slew_limit/$(BAD_SESSION)/summary.txt: $(BAD_INPUTS)
	@mkdir -p $(STA_BAD)/slew_limit/sdc
	@{ echo "source $(FLAT_SDC_DIR)/func_12g.sdc"; echo "set_max_transition -clock_path 5.0 [all_clocks]"; } \
	  > $(STA_BAD)/slew_limit/sdc/func_12g.sdc
	@echo "[sta] bad input: a 5 ps clock-path slew limit"
	@$(call bad_session,slew_limit,$(STA_BAD)/slew_limit/sdc/func_12g.sdc,$(FLAT_TOP_NETLIST),$(lane_spefs))
