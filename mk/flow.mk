# Phase partition physical flow

PHASE_CONFIG ?= $(CURDIR)/flow/dpd_phase/config.mk
PHASE_WORK ?= $(CURDIR)/build/dpd_phase
PHASE_RESULTS = $(PHASE_WORK)/results/asap7/dpd_phase/base
PHASE_REPORTS = $(PHASE_WORK)/reports/asap7/dpd_phase/base
PHASE_LOGS = $(PHASE_WORK)/logs/asap7/dpd_phase/base
NUM_CORES ?= 6

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's
# command line. DFFHQx4 is barred because it has no scan twin.
PHASE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# optional stand-ins for the RTL and the SDC
PHASE_RTL ?=
PHASE_SDC ?=

PHASE_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PHASE_CONFIG) WORK_HOME=$(PHASE_WORK) NUM_CORES=$(NUM_CORES) PROJECT_DIR=$(CURDIR) \
  DONT_USE_CELLS='$(PHASE_DONT_USE)' \
  $(if $(PHASE_RTL),VERILOG_FILES='$(PHASE_RTL)') \
  $(if $(PHASE_SDC),SOURCE_SDC_FILE='$(PHASE_SDC)')

PHASE_SCRIPTS = $(CURDIR)/flow/scripts
PHASE_RTL_FILES = $(or $(PHASE_RTL),$(CURDIR)/rtl/dpd_phase.v $(sort $(wildcard $(CURDIR)/rtl/phase_*.v)))
PHASE_SDC_FILE = $(or $(PHASE_SDC),$(wildcard $(CURDIR)/constraints/dpd_phase.*.sdc $(CURDIR)/constraints/common.tcl))
PHASE_SETTINGS = $(PHASE_DONT_USE) $(PHASE_RTL_FILES) $(PHASE_SDC_FILE)

# Each stage hashes the configuration up to the heading of the first section
# that it does not read, so later settings leave earlier stages as they are.
# $(1) that heading
phase_config_upto = <(awk '/^\# $(1)$$/ { exit } { print }' $(PHASE_CONFIG) | sed '$${/^$$/d}')

PHASE_SYNTH_INPUTS = $(call phase_config_upto,clock tree) $(PHASE_RTL_FILES) $(PHASE_SDC_FILE) \
  $(PHASE_SCRIPTS)/synth_gates.tcl
PHASE_FLOORPLAN_INPUTS = $(call phase_config_upto,clock tree) \
  $(PHASE_RESULTS)/1_2_yosys.v $(PHASE_RESULTS)/1_synth.sdc \
  $(PHASE_SCRIPTS)/place_pins.tcl $(PHASE_SCRIPTS)/scan_swap.tcl \
  $(PHASE_SCRIPTS)/pdn_partition.tcl $(PHASE_SCRIPTS)/check_constraints.tcl
PHASE_PLACE_INPUTS = $(call phase_config_upto,clock tree) $(PHASE_WORK)/floorplan.hash \
  $(PHASE_SCRIPTS)/scan_stitch.tcl $(PHASE_SCRIPTS)/check_constraints.tcl \
  $(PHASE_SCRIPTS)/report_place.tcl

# Run a stage only when the hash of its inputs differs from the last run.
# $(1) stage name, $(2) input files, $(3) commands, $(4) more settings
define phase_stage
	@set -euo pipefail; mkdir -p $(PHASE_WORK); \
	hash=$$( { cat $(2); echo '$(PHASE_SETTINGS) $(4)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(PHASE_WORK)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "phase-$(1): inputs unchanged"; \
	else \
	  rm -f $(PHASE_WORK)/$(1).hash; start=$$(date +%s); \
	  { $(3); } || exit 1; \
	  echo "$$hash" > $(PHASE_WORK)/$(1).hash; \
	  echo "phase-$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: phase-synth phase-floorplan phase-place phase-check phase-cts phase-route phase-final phase-views

# synthesize with clock gates
phase-synth:
	$(call phase_stage,synth,$(PHASE_SYNTH_INPUTS),\
	  $(PHASE_ORFS) clean_synth && \
	  $(PHASE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# floorplan, pins, scan swap and power grid
phase-floorplan: phase-synth
	$(call phase_stage,floorplan,$(PHASE_FLOORPLAN_INPUTS),\
	  $(PHASE_ORFS) clean_floorplan && $(PHASE_ORFS) do-floorplan,threads $(NUM_CORES))

# place, stitch chains, repair and report
phase-place: phase-floorplan
	$(call phase_stage,place,$(PHASE_PLACE_INPUTS),\
	  $(PHASE_ORFS) clean_place && \
	  $(PHASE_ORFS) do-place do-3_6_place_repair_timing && \
	  $(PHASE_ORFS) run RUN_SCRIPT=$(PHASE_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report,threads $(NUM_CORES))

# hold the placed partition to its floorplan and scan targets
# A database named on the command line is checked as it stands.
PHASE_CHECK_DB ?= $(PHASE_RESULTS)/3_6_place_repair_timing.odb
phase-check: $(if $(filter command line,$(origin PHASE_CHECK_DB)),,phase-place)
	$(PHASE_ORFS) run RUN_SCRIPT=$(PHASE_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(PHASE_CHECK_DB)

# Stages from the clock tree on run on their own thread count and repair at
# the slow and the fast corner.
# The signed-off tree and route were made at four threads, and a stage
# repeats exactly only at the thread count that made it.
PHASE_LATE_CORES ?= 4
PHASE_ORFS_LATE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PHASE_CONFIG) WORK_HOME=$(PHASE_WORK) NUM_CORES=$(PHASE_LATE_CORES) PROJECT_DIR=$(CURDIR) \
  DONT_USE_CELLS='$(PHASE_DONT_USE)' PHASE_BOTH_CORNERS=1 \
  $(if $(PHASE_RTL),VERILOG_FILES='$(PHASE_RTL)') \
  $(if $(PHASE_SDC),SOURCE_SDC_FILE='$(PHASE_SDC)')

# Report a stage's timing and clock tree, and stop on its floors.
# $(1) stage, $(2) database, $(3) SDC, $(4) parasitics, $(5) more settings
phase_report = $(PHASE_ORFS_LATE) run RUN_SCRIPT=$(PHASE_SCRIPTS)/report_stage.tcl \
  RUN_LOG_NAME_STEM=$(1)_report STAGE_NAME=$(1) STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) $(5)

PHASE_CTS_INPUTS = $(call phase_config_upto,global route) $(PHASE_WORK)/place.hash \
  $(PHASE_SCRIPTS)/cts_partition.tcl $(PHASE_SCRIPTS)/post_cts.tcl \
  $(PHASE_SCRIPTS)/clock_arrivals.tcl $(PHASE_SCRIPTS)/report_stage.tcl
PHASE_ROUTE_INPUTS = $(call phase_config_upto,final report) $(PHASE_WORK)/cts.hash \
  $(PHASE_SCRIPTS)/post_grt.tcl
PHASE_FINAL_INPUTS = $(call phase_config_upto,views) $(PHASE_WORK)/route.hash \
  $(PHASE_SCRIPTS)/final_report_setup.tcl $(PHASE_SCRIPTS)/route_image.tcl
PHASE_VIEWS_INPUTS = $(PHASE_CONFIG) $(PHASE_WORK)/final.hash $(PHASE_SCRIPTS)/write_views.tcl

# Global routing must end without overflow, with hold met and setup within
# this many ps of met, before the detailed router starts.
# The floors read the layout flow's constraints, whose 110 ps clk_h to clk_f
# hold margin also covers the path from the last flop of scan chain 1
# (u_input.group_valid, clk_h) to scan_out[1], which sign-off times with
# 10 ps; that path stopped phase-signoff-4 at -1.0 ps.
PHASE_GRT_SETUP_FLOOR ?= -20
PHASE_GRT_HOLD_FLOOR ?= -5

# build the tree, pad the divided clocks and repair timing
# The flow's tree step reads 3_place.odb, which it copies from before the
# placement repair, so the repaired database takes its place.
phase-cts: phase-place
	$(call phase_stage,cts,$(PHASE_CTS_INPUTS),\
	  cp $(PHASE_RESULTS)/3_6_place_repair_timing.odb $(PHASE_RESULTS)/3_place.odb && \
	  $(PHASE_ORFS_LATE) clean_cts && $(PHASE_ORFS_LATE) do-cts && \
	  $(call phase_report,4_cts,4_cts.odb,4_cts.sdc,placement),threads $(PHASE_LATE_CORES))

# route globally, judge the result, then route in detail and fill
phase-route: phase-cts
	$(call phase_stage,route,$(PHASE_ROUTE_INPUTS),\
	  $(PHASE_ORFS_LATE) clean_route && $(PHASE_ORFS_LATE) do-5_1_grt && \
	  $(call phase_report,5_1_grt,5_1_grt.odb,5_1_grt.sdc,global_routing,\
	    STAGE_SETUP_FLOOR=$(PHASE_GRT_SETUP_FLOOR) STAGE_HOLD_FLOOR=$(PHASE_GRT_HOLD_FLOOR)) && \
	  $(PHASE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  grep 'Number of violations' $(PHASE_LOGS)/5_2_route.log | tail -1,threads $(PHASE_LATE_CORES))

# write the final database, parasitics, report, GDS and picture
phase-final: phase-route
	$(call phase_stage,final,$(PHASE_FINAL_INPUTS),\
	  $(PHASE_ORFS_LATE) clean_finish && $(PHASE_ORFS_LATE) do-finish && $(PHASE_ORFS_LATE) do-gds && \
	  $(call phase_report,6_final,6_final.odb,6_final.sdc,spef) && \
	  $(PHASE_ORFS_LATE) run OR_ARGS=-gui RUN_SCRIPT=$(PHASE_SCRIPTS)/route_image.tcl RUN_LOG_NAME_STEM=6_image \
	    IMAGE_FILE=$(PHASE_WORK)/dpd_phase_routed.png IMAGE_PIXELS=900,threads $(PHASE_LATE_CORES))

PHASE_VIEW_CORNERS ?= slow typical fast

# Write the LEF abstract and one Liberty view a corner, each corner in a
# session of its own, so that no view takes another corner's clock-to-output.
phase-views: phase-final
	$(call phase_stage,views,$(PHASE_VIEWS_INPUTS),\
	  for corner in $(PHASE_VIEW_CORNERS); do \
	    $(PHASE_ORFS_LATE) run RUN_SCRIPT=$(PHASE_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      CORNERS=$$corner VIEW_LEF=$$(test $$corner = $(firstword $(PHASE_VIEW_CORNERS)) && echo 1 || echo 0) || exit 1; \
	    test -s $(PHASE_WORK)/views/dpd_phase_$$corner.lib || exit 1; \
	  done && \
	  test -s $(PHASE_WORK)/views/dpd_phase.lef)
