# ======================================================================
# Makefile                 Build targets of the FRL transmit adapter
# ======================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
PYTHON        ?= $(or $(PYTHON_EXE),python3)
THREADS       ?= 8
STAGE_TIMEOUT ?= 3600
# The top's detailed routing took 2.5 hours at 8 threads without
# converging (run route-8), so its routing stages get longer.
ROUTE_TIMEOUT ?= 28800
DESIGN_DIR    ?= designs

MODES         := func_12g func_8g scan_shift

LANE          ?= build/frltx_lane
TOP           ?= build/frltx
LANE_VIEWS     = $(foreach corner,slow typical fast,$(LANE)/abstract/frltx_lane_$(corner).lib) $(LANE)/abstract/frltx_lane.lef
LANE_EARLY     = $(foreach corner,slow typical fast,$(LANE)/abstract/frltx_lane_$(corner)_early.lib)

.PHONY: FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

# ASAP7's platform sets its own list, so DFFHQx4 joins it here: it has
# no scan twin, and the flow swaps the flops for scan flops later.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)"

# Each stage runs again only when the content of one of its inputs has
# changed: a stamp holds their checksums and is rewritten only then, so
# make compares dates that move with content alone.
stamp = scripts/content_stamp.sh

# $(call openroad_stage,LEVEL,SCRIPT,IN,OUT[,ENV]): runs one flow stage and
# fails on a Tcl error, a time-out, or a constraint that matches nothing.
level_dir = $(if $(filter frltx_lane,$(1)),$(LANE),$(TOP))
stage_log = $(call level_dir,$(1))/logs/$(basename $(notdir $(2))).log

define openroad_stage
	@mkdir -p $(call level_dir,$(1))/logs $(call level_dir,$(1))/reports
	@echo "[$(1)] $(notdir $(2)) -> $(4)"
	@$(5) LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$(4) REPORT_DIR=$(call level_dir,$(1))/reports THREADS=$(THREADS) \
	  timeout $(STAGE_TIMEOUT) openroad -no_init -exit $(2) > $(call stage_log,$(1),$(4)) 2>&1 \
	  || { tail -20 $(call stage_log,$(1),$(4)); exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(call stage_log,$(1),$(4))
endef

# ----------------------------------------------------------------------
# Shared flow scripts and constraints
# ----------------------------------------------------------------------

FLOW_COMMON = flow/common.tcl flow/constraints.tcl flow/die.tcl flow/pins.tcl flow/reports.tcl flow/scan.tcl
LANE_SDC    = $(wildcard constraints/frltx_lane/*.sdc) constraints/derates.sdc
TOP_SDC     = $(wildcard constraints/frltx/*.sdc) constraints/derates.sdc

# ======================================================================
# Lane partition
# ======================================================================

# Netlist, placed database, timing per mode, floorplan and scan targets,
# and the views that the top reads.
.PHONY: synth-lane place-lane timing-lane check-lane abstract-lane

synth-lane:    $(LANE)/1_synth.v
place-lane:    $(LANE)/4_2_detail.odb
timing-lane:   $(foreach mode,$(MODES),$(LANE)/reports/timing_$(mode).txt)
check-lane:    $(LANE)/reports/targets.passed
abstract-lane: $(LANE_VIEWS) $(LANE_EARLY)

# ----------------------------------------------------------------------
# Lane synthesis
# ----------------------------------------------------------------------

# LANE_FIFO_DEPTH overrides the RTL default, to size the partition.
LANE_PARAMETERS = $(if $(LANE_FIFO_DEPTH),VERILOG_TOP_PARAMS="LANE_FIFO_DEPTH $(LANE_FIFO_DEPTH)")
LANE_ORFS       = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/frltx_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE)/orfs $(LANE_PARAMETERS)
LANE_ORFS_OUT   = $(LANE)/orfs/results/asap7/frltx_lane/base

$(LANE)/stamps/synth: FORCE
	@files=$$($(PYTHON) scripts/design_files.py $(DESIGN_DIR)/frltx_lane.json) && \
	  $(stamp) $@ "$(DONT_USE) $(LANE_FIFO_DEPTH)" $$files flow/frltx_lane/config.mk $(LANE_SDC)

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs
	@echo "[frltx_lane] synthesis -> $@"
	@$(LANE_ORFS) VERILOG_FILES="$$($(PYTHON) scripts/design_files.py $(DESIGN_DIR)/frltx_lane.json | sed 's|[^ ]*|$(CURDIR)/&|g')" \
	  do-yosys-canonicalize do-yosys > $(LANE)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(LANE)/logs/1_synth.log; exit 1; }
	@cp $(LANE_ORFS_OUT)/1_2_yosys.v $@
	@cp $(LANE)/orfs/reports/asap7/frltx_lane/base/synth_stat.txt $(LANE)/logs/1_synth_stat.txt

# ----------------------------------------------------------------------
# Lane floorplan, grid and placement
# ----------------------------------------------------------------------

$(LANE)/stamps/floorplan: $(LANE)/1_synth.v FORCE
	@$(stamp) $@ "" $(LANE)/1_synth.v $(FLOW_COMMON) $(LANE_SDC) \
	  flow/frltx_lane/settings.tcl flow/frltx_lane/floorplan.tcl

$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	$(call openroad_stage,frltx_lane,flow/frltx_lane/floorplan.tcl,$(LANE)/1_synth.v,$@)

$(LANE)/stamps/pdn: $(LANE)/2_floorplan.odb FORCE
	@$(stamp) $@ "" $(LANE)/2_floorplan.odb $(FLOW_COMMON) flow/frltx_lane/settings.tcl flow/frltx_lane/pdn.tcl

$(LANE)/3_pdn.odb: $(LANE)/stamps/pdn
	$(call openroad_stage,frltx_lane,flow/frltx_lane/pdn.tcl,$(LANE)/2_floorplan.odb,$@)

$(LANE)/stamps/global: $(LANE)/3_pdn.odb FORCE
	@$(stamp) $@ "" $(LANE)/3_pdn.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/place_global.tcl

$(LANE)/4_1_global.odb: $(LANE)/stamps/global
	$(call openroad_stage,frltx_lane,flow/place_global.tcl,$(LANE)/3_pdn.odb,$@)

$(LANE)/stamps/detail: $(LANE)/4_1_global.odb FORCE
	@$(stamp) $@ "" $(LANE)/4_1_global.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/place_detail.tcl

$(LANE)/4_2_detail.odb: $(LANE)/stamps/detail
	$(call openroad_stage,frltx_lane,flow/place_detail.tcl,$(LANE)/4_1_global.odb,$@)

# ----------------------------------------------------------------------
# Lane clock trees, routing and GDS
# ----------------------------------------------------------------------

LANE_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELL_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/stamps/cts: $(LANE)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(LANE)/4_2_detail.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl \
	  flow/cts.tcl flow/frltx_lane/clock_tree.tcl

$(LANE)/5_1_cts.odb: $(LANE)/stamps/cts
	$(call openroad_stage,frltx_lane,flow/cts.tcl,$(LANE)/4_2_detail.odb,$@)

$(LANE)/stamps/route_global: $(LANE)/5_1_cts.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_1_cts.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/route_global.tcl

$(LANE)/5_2_route_global.odb: $(LANE)/stamps/route_global
	$(call openroad_stage,frltx_lane,flow/route_global.tcl,$(LANE)/5_1_cts.odb,$@)

# Hold repair in shift, then in func_12g as sign-off reads it, at
# global route.
$(LANE)/stamps/repair_shift: $(LANE)/5_2_route_global.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_2_route_global.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/repair_modes.tcl

$(LANE)/5_3_repair_shift.odb: $(LANE)/stamps/repair_shift
	$(call openroad_stage,frltx_lane,flow/repair_modes.tcl,$(LANE)/5_2_route_global.odb,$@,MODE=scan_shift)

$(LANE)/stamps/repair_functional: $(LANE)/5_3_repair_shift.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_3_repair_shift.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/repair_modes.tcl

$(LANE)/5_4_repair_functional.odb: $(LANE)/stamps/repair_functional
	$(call openroad_stage,frltx_lane,flow/repair_modes.tcl,$(LANE)/5_3_repair_shift.odb,$@,MODE=func_12g)

$(LANE)/stamps/route_detail: $(LANE)/5_4_repair_functional.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_4_repair_functional.odb $(FLOW_COMMON) flow/frltx_lane/settings.tcl flow/route_detail.tcl

$(LANE)/5_5_route_detail.odb: $(LANE)/stamps/route_detail
	$(call openroad_stage,frltx_lane,flow/route_detail.tcl,$(LANE)/5_4_repair_functional.odb,$@)

# Hold ECO on the routed database in scan_shift, where the extracted
# layout reads hold and removal up to a few ps below the global route's
# estimate (flow/eco.tcl, ECO_CHANGES=hold). It reads the parasitics of
# its input from a SPEF written in a session of its own, and loads the
# fast corner alone, as sign-off does: with both corners loaded, the
# ports' reference register, nearest the mean clock arrival over both,
# is another one, and the session read removal at phy_rst_n 22 ps
# better than sign-off's -0.7 ps.
$(LANE)/stamps/parasitics_route_detail: $(LANE)/5_5_route_detail.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_5_route_detail.odb $(FLOW_COMMON) flow/frltx_lane/settings.tcl flow/extract.tcl

$(LANE)/5_5_parasitics.spef: $(LANE)/stamps/parasitics_route_detail
	$(call openroad_stage,frltx_lane,flow/extract.tcl,$(LANE)/5_5_route_detail.odb,$@)

$(LANE)/stamps/eco_shift: $(LANE)/5_5_route_detail.odb $(LANE)/5_5_parasitics.spef FORCE
	@$(stamp) $@ "ECO_CHANGES=hold" $(LANE)/5_5_route_detail.odb $(LANE)/5_5_parasitics.spef $(LANE)/reports/route_drc.rpt \
	  $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/frltx_lane/eco_settings.tcl flow/eco.tcl

$(LANE)/5_6_eco_shift.odb: $(LANE)/stamps/eco_shift
	$(call openroad_stage,frltx_lane,flow/eco.tcl,$(LANE)/5_5_route_detail.odb,$@,MODE=scan_shift ECO_CHANGES=hold FLOW_CORNERS=fast SPEF=$(LANE)/5_5_parasitics.spef DRC_REPORT=$(LANE)/reports/route_drc.rpt)

$(LANE)/stamps/finish: $(LANE)/5_6_eco_shift.odb FORCE
	@$(stamp) $@ "" $(LANE)/5_6_eco_shift.odb $(FLOW_COMMON) flow/frltx_lane/settings.tcl flow/finish.tcl

$(LANE)/6_final.odb: $(LANE)/stamps/finish
	$(call openroad_stage,frltx_lane,flow/finish.tcl,$(LANE)/5_6_eco_shift.odb,$@)

$(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb

# The DEF has no recipe of its own, so the GDS names the database.
$(LANE)/6_final.gds: $(LANE)/6_final.odb scripts/stream_gds.sh
	@echo "[frltx_lane] stream_gds.sh -> $@"
	@scripts/stream_gds.sh $(LANE)/6_final.def $@ frltx_lane "$(LANE_CELL_LEFS)" "$(LANE_CELL_GDS)" > $(LANE)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(LANE)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR\]' $(LANE)/logs/6_final_gds.log

.PHONY: route-lane gds-lane
route-lane: $(LANE)/6_final.odb
gds-lane:   $(LANE)/6_final.gds

# ----------------------------------------------------------------------
# Lane reports and views
# ----------------------------------------------------------------------

$(LANE)/stamps/timing: $(LANE)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(LANE)/4_2_detail.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/report_timing.tcl

$(LANE)/reports/timing_%.txt: $(LANE)/stamps/timing
	$(call openroad_stage,frltx_lane,flow/report_timing.tcl,$(LANE)/4_2_detail.odb,$@,MODE=$*)

$(LANE)/stamps/targets: $(LANE)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(LANE)/4_2_detail.odb flow/frltx_lane/settings.tcl flow/die.tcl scripts/check_targets.tcl

$(LANE)/reports/targets.passed: $(LANE)/stamps/targets
	$(call openroad_stage,frltx_lane,scripts/check_targets.tcl,$(LANE)/4_2_detail.odb,$@)

$(LANE)/stamps/abstract: $(LANE)/6_final.odb FORCE
	@$(stamp) $@ "" $(LANE)/6_final.odb $(LANE)/6_final.spef $(FLOW_COMMON) constraints/frltx_lane/clocks.sdc constraints/frltx_lane/views.sdc \
	  constraints/derates.sdc flow/frltx_lane/settings.tcl flow/frltx_lane/abstract.tcl flow/slew_tables.tcl

# Each timing view is written in a session with its corner alone; both
# runs write the same LEF beside it.
$(LANE)/abstract/frltx_lane_%.lib: $(LANE)/stamps/abstract
	$(call openroad_stage,frltx_lane,flow/frltx_lane/abstract.tcl,$(LANE)/6_final.odb,$@,FLOW_CORNERS=$*)

$(LANE)/abstract/frltx_lane.lef: $(LANE)/abstract/frltx_lane_slow.lib

# The early view comes from the session of its corner's view
$(LANE)/abstract/frltx_lane_%_early.lib: $(LANE)/abstract/frltx_lane_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# ======================================================================
# Top level
# ======================================================================

# Netlist with the lane as a black box, placed database, timing per mode,
# and floorplan and scan targets.
.PHONY: synth-top place-top timing-top check-top

synth-top:  $(TOP)/1_synth.v
place-top:  $(TOP)/4_2_detail.odb
timing-top: $(foreach mode,$(MODES),$(TOP)/reports/timing_$(mode).txt)
check-top:  $(TOP)/reports/targets.passed

# ----------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------

TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/frltx/config.mk WORK_HOME=$(CURDIR)/$(TOP)/orfs
TOP_ORFS_OUT = $(TOP)/orfs/results/asap7/frltx/base

$(TOP)/stamps/synth: FORCE
	@files=$$($(PYTHON) scripts/design_files.py $(DESIGN_DIR)/frltx.json) && \
	  $(stamp) $@ "$(DONT_USE)" $$files flow/frltx/config.mk flow/frltx/synth_canonicalize.tcl $(TOP_SDC)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	@echo "[frltx] synthesis -> $@"
	@$(TOP_ORFS) VERILOG_FILES="$$($(PYTHON) scripts/design_files.py $(DESIGN_DIR)/frltx.json | sed 's|[^ ]*|$(CURDIR)/&|g')" \
	  do-yosys-canonicalize do-yosys > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	@cp $(TOP_ORFS_OUT)/1_2_yosys.v $@
	@cp $(TOP)/orfs/reports/asap7/frltx/base/synth_stat.txt $(TOP)/logs/1_synth_stat.txt

# ----------------------------------------------------------------------
# Top floorplan, grid and placement
# ----------------------------------------------------------------------

TOP_VIEWS = $(LANE_VIEWS) $(LANE_EARLY)

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_VIEWS) FORCE
	@$(stamp) $@ "" $(TOP)/1_synth.v $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_SDC) \
	  flow/frltx/settings.tcl flow/frltx/floorplan.tcl

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,frltx,flow/frltx/floorplan.tcl,$(TOP)/1_synth.v,$@)

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb FORCE
	@$(stamp) $@ "" $(TOP)/2_floorplan.odb $(FLOW_COMMON) flow/frltx/settings.tcl flow/frltx/pdn.tcl

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call openroad_stage,frltx,flow/frltx/pdn.tcl,$(TOP)/2_floorplan.odb,$@)

$(TOP)/stamps/global: $(TOP)/3_pdn.odb FORCE
	@$(stamp) $@ "" $(TOP)/3_pdn.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/place_global.tcl

$(TOP)/4_1_global.odb: $(TOP)/stamps/global
	$(call openroad_stage,frltx,flow/place_global.tcl,$(TOP)/3_pdn.odb,$@)

$(TOP)/stamps/detail: $(TOP)/4_1_global.odb FORCE
	@$(stamp) $@ "" $(TOP)/4_1_global.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/place_detail.tcl

$(TOP)/4_2_detail.odb: $(TOP)/stamps/detail
	$(call openroad_stage,frltx,flow/place_detail.tcl,$(TOP)/4_1_global.odb,$@)

# ----------------------------------------------------------------------
# Top clock trees, routing and GDS
# ----------------------------------------------------------------------

TOP_CELL_LEFS = $(LANE_CELL_LEFS) $(foreach sram,128x64 64x64,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_$(sram).lef) \
	$(LANE)/abstract/frltx_lane.lef
TOP_CELL_GDS  = $(LANE_CELL_GDS) $(LANE)/6_final.gds

$(TOP)/stamps/cts: $(TOP)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(TOP)/4_2_detail.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl \
	  flow/cts.tcl flow/frltx/clock_tree.tcl

$(TOP)/5_1_cts.odb: $(TOP)/stamps/cts
	$(call openroad_stage,frltx,flow/cts.tcl,$(TOP)/4_2_detail.odb,$@)

$(TOP)/stamps/route_global: $(TOP)/5_1_cts.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_1_cts.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/route_global.tcl

$(TOP)/5_2_route_global.odb: $(TOP)/stamps/route_global
	$(call openroad_stage,frltx,flow/route_global.tcl,$(TOP)/5_1_cts.odb,$@)

# Hold repair in shift, then in func_12g as sign-off reads it, at
# global route.
$(TOP)/stamps/repair_shift: $(TOP)/5_2_route_global.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_2_route_global.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/repair_modes.tcl \
	  flow/hold_trim.tcl

$(TOP)/5_3_repair_shift.odb: $(TOP)/stamps/repair_shift
	$(call openroad_stage,frltx,flow/repair_modes.tcl,$(TOP)/5_2_route_global.odb,$@,MODE=scan_shift)

# The shift stage also writes the hold slack through each hold buffer,
# which bounds the hold buffers that func_12g may take out.
$(TOP)/stamps/repair_functional: $(TOP)/5_3_repair_shift.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_3_repair_shift.odb $(TOP)/reports/shift_hold_slack.txt $(FLOW_COMMON) $(TOP_SDC) \
	  flow/frltx/settings.tcl flow/repair_modes.tcl flow/hold_trim.tcl

$(TOP)/5_4_repair_functional.odb: $(TOP)/stamps/repair_functional
	$(call openroad_stage,frltx,flow/repair_modes.tcl,$(TOP)/5_3_repair_shift.odb,$@,MODE=func_12g)

$(TOP)/stamps/route_detail: $(TOP)/5_4_repair_functional.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_4_repair_functional.odb $(FLOW_COMMON) flow/frltx/settings.tcl flow/route_detail.tcl

$(TOP)/5_5_route_detail.odb $(TOP)/5_6_eco_shift.odb $(TOP)/5_6_eco.odb: STAGE_TIMEOUT = $(ROUTE_TIMEOUT)

$(TOP)/5_5_route_detail.odb: $(TOP)/stamps/route_detail
	$(call openroad_stage,frltx,flow/route_detail.tcl,$(TOP)/5_4_repair_functional.odb,$@)

# Timing ECO on the routed database, one mode a session: scan_shift, then
# func_12g. Each reads the parasitics of its input from a SPEF and writes
# its own, since extraction rewrites the wires of the database it runs on.
$(TOP)/stamps/parasitics_route_detail: $(TOP)/5_5_route_detail.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_5_route_detail.odb $(FLOW_COMMON) flow/frltx/settings.tcl flow/extract.tcl

$(TOP)/5_5_parasitics.spef: $(TOP)/stamps/parasitics_route_detail
	$(call openroad_stage,frltx,flow/extract.tcl,$(TOP)/5_5_route_detail.odb,$@)

# Repairs in the ECO stages: off by default (flow/eco.tcl)
ECO_CHANGES ?= 0

ECO_INPUTS = $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/eco.tcl

$(TOP)/stamps/eco_shift: $(TOP)/5_5_route_detail.odb $(TOP)/5_5_parasitics.spef FORCE
	@$(stamp) $@ "ECO_CHANGES=$(ECO_CHANGES)" $(TOP)/5_5_route_detail.odb $(TOP)/5_5_parasitics.spef $(TOP)/reports/route_drc.rpt $(ECO_INPUTS)

$(TOP)/5_6_eco_shift.odb: $(TOP)/stamps/eco_shift
	$(call openroad_stage,frltx,flow/eco.tcl,$(TOP)/5_5_route_detail.odb,$@,MODE=scan_shift ECO_CHANGES=$(ECO_CHANGES) SPEF=$(TOP)/5_5_parasitics.spef DRC_REPORT=$(TOP)/reports/route_drc.rpt)

$(TOP)/5_6_eco_shift.spef: $(TOP)/5_6_eco_shift.odb

$(TOP)/stamps/eco: $(TOP)/5_6_eco_shift.odb $(TOP)/5_6_eco_shift.spef FORCE
	@$(stamp) $@ "ECO_CHANGES=$(ECO_CHANGES)" $(TOP)/5_6_eco_shift.odb $(TOP)/5_6_eco_shift.spef $(TOP)/reports/route_drc_eco_scan_shift.rpt $(ECO_INPUTS)

$(TOP)/5_6_eco.odb: $(TOP)/stamps/eco
	$(call openroad_stage,frltx,flow/eco.tcl,$(TOP)/5_6_eco_shift.odb,$@,MODE=func_12g ECO_CHANGES=$(ECO_CHANGES) SPEF=$(TOP)/5_6_eco_shift.spef DRC_REPORT=$(TOP)/reports/route_drc_eco_scan_shift.rpt)

$(TOP)/stamps/finish: $(TOP)/5_6_eco.odb FORCE
	@$(stamp) $@ "" $(TOP)/5_6_eco.odb $(FLOW_COMMON) flow/frltx/settings.tcl flow/finish.tcl

$(TOP)/6_final.odb: $(TOP)/stamps/finish
	$(call openroad_stage,frltx,flow/finish.tcl,$(TOP)/5_6_eco.odb,$@)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# The SRAM models have no layout, so their cells may stay empty.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds scripts/stream_gds.sh
	@echo "[frltx] stream_gds.sh -> $@"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' scripts/stream_gds.sh $(TOP)/6_final.def $@ frltx "$(TOP_CELL_LEFS)" "$(TOP_CELL_GDS)" \
	  > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@! grep -E '^\[ERROR\]' $(TOP)/logs/6_final_gds.log

.PHONY: route-top gds-top
route-top: $(TOP)/6_final.odb
gds-top:   $(TOP)/6_final.gds

# ----------------------------------------------------------------------
# Top reports
# ----------------------------------------------------------------------

$(TOP)/stamps/timing: $(TOP)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(TOP)/4_2_detail.odb $(FLOW_COMMON) $(TOP_SDC) flow/frltx/settings.tcl flow/report_timing.tcl

$(TOP)/reports/timing_%.txt: $(TOP)/stamps/timing
	$(call openroad_stage,frltx,flow/report_timing.tcl,$(TOP)/4_2_detail.odb,$@,MODE=$*)

$(TOP)/stamps/targets: $(TOP)/4_2_detail.odb FORCE
	@$(stamp) $@ "" $(TOP)/4_2_detail.odb flow/frltx/settings.tcl flow/die.tcl scripts/check_targets.tcl

$(TOP)/reports/targets.passed: $(TOP)/stamps/targets
	$(call openroad_stage,frltx,scripts/check_targets.tcl,$(TOP)/4_2_detail.odb,$@)

# ======================================================================
# Routed utilization and SLVT share
# ======================================================================

.PHONY: utilization-lane utilization-top test-utilization

utilization-lane: $(LANE)/6_final.odb
	LEVEL=frltx_lane STAGE_IN=$< REPORT_DIR=$(LANE)/reports/final openroad -no_init -exit scripts/report_utilization.tcl \
	  > $(LANE)/logs/utilization.log 2>&1 || { cat $(LANE)/logs/utilization.log | tail -8; exit 1; }
	@cat $(LANE)/reports/final/utilization.txt

utilization-top: $(TOP)/6_final.odb
	LEVEL=frltx STAGE_IN=$< REPORT_DIR=$(TOP)/reports/final openroad -no_init -exit scripts/report_utilization.tcl \
	  > $(TOP)/logs/utilization.log 2>&1 || { cat $(TOP)/logs/utilization.log | tail -8; exit 1; }
	@cat $(TOP)/reports/final/utilization.txt

# The routed lane with every cell swapped to SLVT must fail on its share.
test-utilization: $(LANE)/6_final.odb
	@mkdir -p $(LANE)/bad
	STAGE_IN=$< STAGE_OUT=$(LANE)/bad/all_slvt.odb openroad -no_init -exit scripts/swap_to_slvt.tcl > $(LANE)/bad/all_slvt.log 2>&1
	@if LEVEL=frltx_lane STAGE_IN=$(LANE)/bad/all_slvt.odb REPORT_DIR=$(LANE)/bad/utilization \
	    openroad -no_init -exit scripts/report_utilization.tcl > $(LANE)/bad/utilization.log 2>&1; then \
	  echo "report_utilization passed an all-SLVT lane"; exit 1; \
	fi
	@grep -q '^FAIL  SLVT 100.0% of the cells' $(LANE)/bad/utilization/utilization.txt \
	  || { echo "report_utilization failed, but not on the SLVT share"; tail -8 $(LANE)/bad/utilization.log; exit 1; }
	@echo "report_utilization failed on the all-SLVT lane, as it must"

# ======================================================================
# Continuous integration
# ======================================================================

# The lane is the main partition: synthesis, floorplan, grid and global
# placement, then the flow checks on the globally placed database.
.PHONY: ci-flow

ci-flow: $(foreach mode,$(MODES),$(LANE)/reports/global_checks_$(mode).txt)

$(LANE)/stamps/global_checks: $(LANE)/4_1_global.odb FORCE
	@$(stamp) $@ "" $(LANE)/4_1_global.odb $(FLOW_COMMON) $(LANE_SDC) flow/frltx_lane/settings.tcl flow/check_global.tcl

$(LANE)/reports/global_checks_%.txt: $(LANE)/stamps/global_checks
	$(call openroad_stage,frltx_lane,flow/check_global.tcl,$(LANE)/4_1_global.odb,$@,MODE=$*)

# ----------------------------------------------------------------------
# Bad input for the target check
# ----------------------------------------------------------------------

# The placed lane with phy_data[0] moved to the north edge must fail the
# target check, on that pin; so must the placed lane on an outline of
# 37.584 x 70.240 um, on the outline.
.PHONY: test-check-targets

test-check-targets: $(LANE)/4_2_detail.odb
	$(call openroad_stage,frltx_lane,scripts/misplace_pin.tcl,$(LANE)/4_2_detail.odb,$(LANE)/bad/misplaced_pin.odb)
	@if LEVEL=frltx_lane STAGE_IN=$(LANE)/bad/misplaced_pin.odb STAGE_OUT=$(LANE)/bad/targets.passed \
	    REPORT_DIR=$(LANE)/bad THREADS=$(THREADS) timeout $(STAGE_TIMEOUT) \
	    openroad -no_init -exit scripts/check_targets.tcl > $(LANE)/bad/targets.log 2>&1; then \
	  echo "check_targets passed a pin on the wrong edge"; exit 1; \
	fi
	@grep -q 'FAIL  pins on their edges phy_data\[0\] (north, not south)' $(LANE)/bad/targets.txt \
	  || { echo "check_targets failed, but not on the misplaced pin"; tail -20 $(LANE)/bad/targets.log; exit 1; }
	@echo "check_targets failed on the misplaced pin, as it must"
	$(call openroad_stage,frltx_lane,scripts/resize_outline.tcl,$(LANE)/4_2_detail.odb,$(LANE)/bad/resized_outline.odb)
	@if LEVEL=frltx_lane STAGE_IN=$(LANE)/bad/resized_outline.odb STAGE_OUT=$(LANE)/bad/outline_targets.passed \
	    REPORT_DIR=$(LANE)/bad/outline THREADS=$(THREADS) timeout $(STAGE_TIMEOUT) \
	    openroad -no_init -exit scripts/check_targets.tcl > $(LANE)/bad/outline_targets.log 2>&1; then \
	  echo "check_targets passed a partition on another outline"; exit 1; \
	fi
	@grep -q 'FAIL  outline 37.584 x 70.240 um, target 36.720 x 72.400 um' $(LANE)/bad/outline/targets.txt \
	  || { echo "check_targets failed, but not on the outline"; tail -20 $(LANE)/bad/outline_targets.log; exit 1; }
	@echo "check_targets failed on the outline, as it must"

# ----------------------------------------------------------------------
# CI entry
# ----------------------------------------------------------------------

# Each step appends PASS or FAIL to a summary; every step runs, and the
# target fails at the end if any step failed.
CI_DIR     = build/ci
CI_SUMMARY = $(CI_DIR)/summary.txt
CI_JOBS   ?= 8
comma     := ,

ci_step = @mkdir -p $(CI_DIR); \
	echo "== $(1)"; \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(CI_SUMMARY); \
	else tail -30 $(CI_DIR)/$(1).log; echo "FAIL $(1)" | tee -a $(CI_SUMMARY); fi

.PHONY: ci

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	$(call ci_step,top_function,signoff run signoff/frltx.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_JOBS) --out build/signoff/ci_top)
	$(call ci_step,release_latency_bad_input,THREADS=$(CI_JOBS) tb/run_release_bad_input.sh)
	$(call ci_step,skewed_release,$(MAKE) --no-print-directory skewed-release THREADS=$(CI_JOBS))
	$(call ci_step,bench_all,THREADS=$(CI_JOBS) tb/run_bench.sh)
	$(call ci_step,reset_bad_input,THREADS=$(CI_JOBS) tb/run_reset_bad_input.sh)
	$(call ci_step,lane_bench,THREADS=$(CI_JOBS) tb/lane/run_lane_bench.sh)
	$(call ci_step,lane_function,signoff run signoff/frltx_lane.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_JOBS) --out build/signoff/ci_lane)
	$(call ci_step,lane_flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_step,lane_early,signoff run signoff/frltx_lane.toml --early $(LANE)/4_1_global.odb -j $(CI_JOBS) --out build/signoff/ci_lane_early)
	$(call ci_step,lane_targets,$(MAKE) --no-print-directory check-lane)
	$(call ci_step,lane_targets_bad_input,$(MAKE) --no-print-directory test-check-targets)
	$(call ci_step,rs_restart_proof,$(MAKE) --no-print-directory rs-restart-proof RS_PROOF_NETLIST=$(LANE)/1_synth.v)
	$(call ci_step,rs_restart_proof_bad_input,$(MAKE) --no-print-directory test-rs-restart-proof RS_PROOF_NETLIST=$(LANE)/1_synth.v)
	$(call ci_step,top_synthesis,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,top_early,signoff run signoff/frltx.toml --early $(TOP)/1_synth.v -j $(CI_JOBS) --out build/signoff/ci_top_early)
	$(call ci_step,documents,python3 scripts/check_documents.py doc/*.rst runs/*.rst)
	$(call ci_step,documents_bad_input,! python3 scripts/check_documents.py tests/cases/bad_table.rst)
	@passed=$$(grep -c '^PASS' $(CI_SUMMARY) || true); failed=$$(grep -c '^FAIL' $(CI_SUMMARY) || true); \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

# ======================================================================
# Own checks
# ======================================================================

include $(wildcard mk/*.mk)

# ======================================================================
# Full sign-off
# ======================================================================

# Builds both levels to GDS, then runs the sign-off command at each
# level, which writes its figures to runs/signoff.csv, and the project's
# own checks with their bad inputs. Every step
# runs, whatever the steps before it gave, and the target fails at the
# end if any step failed or left no line in the summary.
#
# The steps run as four chains side by side once the top is routed
# (SIGNOFF_CHAINS jobs). A chain orders steps that share a build folder
# or a session (the flat sessions serve flat timing, lane skew and the
# clock report), and the top's sign-off waits for the partition's, since
# it judges the partition's views from that run. Each step runs in a
# make of its own, without the chains' job slots, since the flow's own
# targets must run one after another; the layout stages keep THREADS
# threads whatever runs beside them.
SIGNOFF_DIR       = build/signoff_run
SIGNOFF_SUMMARY   = $(SIGNOFF_DIR)/summary.txt
SIGNOFF_CHAINS   ?= 4
LANE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS  ?= 6

signoff_step = @mkdir -p $(SIGNOFF_DIR); \
	echo "== $(1) started $$(date -u +%H:%M:%S)"; start=$$(date +%s); \
	if env -u MAKEFLAGS -u MFLAGS THREADS=$(THREADS) $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; then verdict=PASS; else tail -30 $(SIGNOFF_DIR)/$(1).log; verdict=FAIL; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_SUMMARY)

SIGNOFF_STEPS = lane_layout top_layout lane_signoff top_signoff lane_utilization top_utilization \
	utilization_bad_input flat_timing lane_skew clock_report timing_bad_inputs lane_scan_flush \
	top_scan_flush scan_flush_bad_input lane_bench_netlist reset_xstate xstate_netlist xstate_netlist_bad_input \
	rs_restart_proof rs_restart_proof_bad_input \
	rate_switch_timed rate_switch_timed_bad_input handoff handoff_bad_input handoff_compare \
	handoff_compare_bad_input band_grid_bad_input boundary_hold boundary_hold_bad_input

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_DIR); mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_CHAINS) $(addprefix signoff-,$(SIGNOFF_STEPS))
	@passed=$$(grep -c '^PASS' $(SIGNOFF_SUMMARY) || true); failed=$$(grep -c '^FAIL' $(SIGNOFF_SUMMARY) || true); \
	  echo "$$passed passed, $$failed failed, of $(words $(SIGNOFF_STEPS)) steps"; \
	  test "$$failed" -eq 0 && test "$$passed" -eq $(words $(SIGNOFF_STEPS))

# Layouts, then the partition's sign-off and flush beside the top's layout.
signoff-lane_layout:
	$(call signoff_step,lane_layout,$(MAKE) --no-print-directory gds-lane abstract-lane)
signoff-top_layout: signoff-lane_layout
	$(call signoff_step,top_layout,$(MAKE) --no-print-directory gds-top)
signoff-lane_signoff: signoff-lane_layout
	$(call signoff_step,lane_signoff,signoff run signoff/frltx_lane.toml -j $(LANE_SIGNOFF_JOBS) --record)
signoff-lane_scan_flush: signoff-lane_layout
	$(call signoff_step,lane_scan_flush,$(MAKE) --no-print-directory scan-sim-lane)
signoff-scan_flush_bad_input: signoff-lane_scan_flush
	$(call signoff_step,scan_flush_bad_input,$(MAKE) --no-print-directory test-scan-sim)
signoff-lane_bench_netlist: signoff-scan_flush_bad_input
	$(call signoff_step,lane_bench_netlist,$(MAKE) --no-print-directory lane-bench-netlist)

# Chain 1: the top's sign-off, then the hand-off views and their
# comparison with the levels in full.
signoff-top_signoff: signoff-top_layout signoff-lane_signoff
	$(call signoff_step,top_signoff,signoff run signoff/frltx.toml -j $(TOP_SIGNOFF_JOBS) --record)
signoff-handoff: signoff-top_signoff
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
signoff-handoff_bad_input: signoff-handoff
	$(call signoff_step,handoff_bad_input,$(MAKE) --no-print-directory test-handoff)
signoff-handoff_compare: signoff-handoff_bad_input
	$(call signoff_step,handoff_compare,$(MAKE) --no-print-directory handoff-compare)
signoff-handoff_compare_bad_input: signoff-handoff_compare
	$(call signoff_step,handoff_compare_bad_input,$(MAKE) --no-print-directory test-handoff-compare)

# Chain 2: utilization, then the flat sessions and their reports, and
# the flow's hold at the partition outputs against flat timing.
signoff-top_utilization: signoff-top_layout
	$(call signoff_step,top_utilization,$(MAKE) --no-print-directory utilization-top)
signoff-lane_utilization: signoff-top_utilization
	$(call signoff_step,lane_utilization,$(MAKE) --no-print-directory utilization-lane)
signoff-utilization_bad_input: signoff-lane_utilization
	$(call signoff_step,utilization_bad_input,$(MAKE) --no-print-directory test-utilization)
signoff-flat_timing: signoff-utilization_bad_input
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
signoff-lane_skew: signoff-flat_timing
	$(call signoff_step,lane_skew,$(MAKE) --no-print-directory lane-skew)
signoff-clock_report: signoff-lane_skew
	$(call signoff_step,clock_report,$(MAKE) --no-print-directory clock-report)
signoff-timing_bad_inputs: signoff-clock_report
	$(call signoff_step,timing_bad_inputs,$(MAKE) --no-print-directory test-flat-timing test-lane-skew test-clock-report)
signoff-boundary_hold: signoff-timing_bad_inputs
	$(call signoff_step,boundary_hold,$(MAKE) --no-print-directory boundary-hold)
signoff-boundary_hold_bad_input: signoff-boundary_hold
	$(call signoff_step,boundary_hold_bad_input,$(MAKE) --no-print-directory test-boundary-hold)

# Chain 3: the top's flush, then the four-state reset runs of the RTL
# and of the routed netlists, and the proof of the Reed-Solomon restart
# in the partition's routed netlist.
signoff-top_scan_flush: signoff-top_layout signoff-scan_flush_bad_input
	$(call signoff_step,top_scan_flush,$(MAKE) --no-print-directory scan-sim-top)
signoff-reset_xstate: signoff-top_scan_flush
	$(call signoff_step,reset_xstate,tb/probe/run_xstate.sh)
signoff-xstate_netlist: signoff-reset_xstate
	$(call signoff_step,xstate_netlist,$(MAKE) --no-print-directory xstate-netlist)
signoff-xstate_netlist_bad_input: signoff-xstate_netlist
	$(call signoff_step,xstate_netlist_bad_input,$(MAKE) --no-print-directory test-xstate-netlist)
signoff-rs_restart_proof: signoff-xstate_netlist_bad_input
	$(call signoff_step,rs_restart_proof,$(MAKE) --no-print-directory rs-restart-proof)
signoff-rs_restart_proof_bad_input: signoff-rs_restart_proof
	$(call signoff_step,rs_restart_proof_bad_input,$(MAKE) --no-print-directory test-rs-restart-proof)

# Chain 4: the grid's bad inputs, then the timed rate switch and its
# bad input.
signoff-band_grid_bad_input: signoff-top_layout
	$(call signoff_step,band_grid_bad_input,$(MAKE) --no-print-directory test-band-grid)
signoff-rate_switch_timed: signoff-band_grid_bad_input
	$(call signoff_step,rate_switch_timed,$(MAKE) --no-print-directory rate-switch-timed)
signoff-rate_switch_timed_bad_input: signoff-rate_switch_timed
	$(call signoff_step,rate_switch_timed_bad_input,$(MAKE) --no-print-directory test-rate-switch-timed)

# ======================================================================
# Simulation
# ======================================================================

.PHONY: bench lane-bench lane-bench-netlist probes skewed-release

bench:
	tb/run_bench.sh

lane-bench:
	tb/lane/run_lane_bench.sh

# The partition bench on the routed partition, in zero delay but for
# 20 ps from clock to output in every flop
LANE_BENCH_NETLIST ?= $(LANE)/6_final.v

lane-bench-netlist:
	NETLIST=$(LANE_BENCH_NETLIST) BUILD=build/lane_bench_netlist THREADS=4 RUN_TIMEOUT=600 tb/lane/run_lane_bench.sh

# The skewed release run reaches inside the lanes, so it stays out of
# the sign-off bench and runs here with its bad input.
skewed-release:
	tb/run_skew_bad_input.sh

probes:
	tb/probe/run_rate_probe.sh
	tb/probe/run_xstate.sh

# ======================================================================
# Layout pictures
# ======================================================================

.PHONY: floorplan-picture

# The pictures under runs/ are generated here from the routed DEFs.
pictures: $(LANE)/6_final.odb $(TOP)/6_final.odb floorplan-picture
	$(PYTHON) scripts/layout_picture.py $(LANE)/6_final.def runs/frltx_lane_routed.png
	$(PYTHON) scripts/layout_picture.py $(TOP)/6_final.def runs/frltx_routed.png $(LANE)/abstract/frltx_lane.lef

# The floorplan picture colours the top's own cells by unit and leaves
# out routing and the supply grid.
floorplan-picture: $(TOP)/6_final.odb
	$(PYTHON) scripts/floorplan_picture.py $(TOP)/6_final.def runs/frltx_floorplan.png $(LANE)/abstract/frltx_lane.lef
