# Hand-off to chip integration

HANDOFF_OUT ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_PHASE_RUN ?= $(HANDOFF_RUN)
HANDOFF_DOC ?= doc/pins.rst
HANDOFF_CORES ?= 4
HANDOFF_PHASE_VIEWS ?= $(PHASE_WORK)/views
HANDOFF_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
HANDOFF_PYTHON ?= $(PYTHON_EXE)

HANDOFF_DIR = $(abspath $(HANDOFF_OUT))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = $(CURDIR)/flow/scripts
HANDOFF_TABLES = $(HANDOFF_PYTHON) -B $(HANDOFF_SCRIPTS)/handoff_tables.py
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_CORES)
HANDOFF_LEVELS = --level thetford_dpd=$(HANDOFF_RUN) --level dpd_phase=$(HANDOFF_PHASE_RUN)
HANDOFF_VIEW_FILES = dpd_phase.lef $(foreach corner,$(HANDOFF_CORNERS),dpd_phase_$(corner).lib)

HANDOFF_INPUTS = $(foreach kind,odb gds v spef,$(PHASE_RESULTS)/6_final.$(kind) $(TOP_RESULTS)/6_final.$(kind)) \
  $(addprefix $(HANDOFF_PHASE_VIEWS)/,$(HANDOFF_VIEW_FILES)) $(addprefix $(TOP_ABSTRACT)/,$(HANDOFF_VIEW_FILES)) \
  $(foreach level,dpd_phase thetford_dpd,$(foreach mode,$(HANDOFF_MODES) flow,$(CURDIR)/constraints/$(level).$(mode).sdc)) \
  $(CURDIR)/constraints/common.tcl /opt/signoff/sdc.tcl $(HANDOFF_SRAM_LIB) $(HANDOFF_SRAM_LEF)

# The top's views are written through the flow, which reads the routed top
# from TOP_WORK and keeps its own logs in the hand-off work folder.
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/flow_top PROJECT_DIR=$(CURDIR) \
  NUM_CORES=$(HANDOFF_CORES) PHASE_ABSTRACT_DIR=$(TOP_ABSTRACT) RESULTS_DIR=$(TOP_RESULTS)

define handoff_newline


endef

.PHONY: handoff handoff-inputs handoff-libraries handoff-phase handoff-top handoff-tables handoff-check

# Run a tool with its output in a log, and show its own lines.
# $(1) step name, $(2) command
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) started"
	@start=$$(date +%s); \
	  $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
	    { grep -qE "Error|ERROR" $(HANDOFF_LOGS)/$(1).log && grep -E "Error|ERROR" $(HANDOFF_LOGS)/$(1).log | tail -5 || \
	        tail -5 $(HANDOFF_LOGS)/$(1).log; \
	      echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; \
	  grep -E "^(handoff_[a-z]+|pin_order): |^Wrote " $(HANDOFF_LOGS)/$(1).log | grep -v "facts read" || true; \
	  echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# $(1) source, $(2) name in the hand-off folder
define handoff_copy
	@test -s $(1) || { echo "handoff: missing or empty: $(1)"; exit 1; }
	@cp $(1) $(HANDOFF_DIR)/$(2) && test -s $(HANDOFF_DIR)/$(2)
	@echo "handoff: $(2) copied from $(1)"
endef

# $(1) file that must exist with content
define handoff_written
	@test -s $(1) || { echo "handoff: $(1) was not written or is empty"; exit 1; }
endef

# Write one mode's stand-alone SDC from the final database.
# $(1) design, $(2) mode, $(3) database and SPEF folder, $(4) Liberty added to each corner's cells
define handoff_sdc
	$(call handoff_run,sdc_$(1)_$(2),\
	  HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(shell echo $(corner) | tr a-z A-Z)="$$(cat $(HANDOFF_LIBERTY)/$(corner).list) $(subst CORNER,$(corner),$(4))") \
	  HANDOFF_DB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_SDC=$(CURDIR)/constraints/$(1).$(2).sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1).$(2).sdc HANDOFF_FACTS=$(HANDOFF_WORK)/$(1).$(2).facts.tsv \
	  HANDOFF_REACH=$(HANDOFF_WORK)/$(1).$(2).reach.tsv \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl)
	$(call handoff_written,$(HANDOFF_DIR)/$(1).$(2).sdc)
endef

# $(1) design, $(2) database
define handoff_pins
	$(call handoff_run,pins_$(1),\
	  PIN_DB=$(2) PIN_OUTPUT=$(HANDOFF_DIR)/$(1).pins.tsv $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/pin_order.tcl)
	$(call handoff_written,$(HANDOFF_DIR)/$(1).pins.tsv)
endef

# Write one Liberty view of the top, in a session with that corner alone.
# $(1) corner, $(2) the platform's list of that corner, $(3) 1 to write the LEF abstract too
define handoff_top_view
	$(call handoff_run,views_thetford_dpd_$(1),\
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	    CORNERS=$(1) $(shell echo $(1) | tr a-z A-Z)_LIB_FILES='$$($(2)_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB) $(TOP_ABSTRACT)/dpd_phase_$(1).lib' \
	    VIEWS_DIR=$(HANDOFF_DIR) VIEW_LEF=$(3))
	$(call handoff_written,$(HANDOFF_DIR)/thetford_dpd_$(1).lib)
endef

# Read one level back with one mode's stand-alone SDC.
# $(1) design, $(2) mode, $(3) LEFs, $(4) macros and their pin counts, $(5) Liberty added to each corner's
# cells, $(6) Liberty cells that must have been read
define handoff_readback
	$(call handoff_run,check_$(1)_$(2),\
	  HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LEFS="$(3)" HANDOFF_ABSTRACTS="$(4)" HANDOFF_MODELS="$(6)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(shell echo $(corner) | tr a-z A-Z)="$$(cat $(HANDOFF_LIBERTY)/$(corner).list) $(subst CORNER,$(corner),$(5))") \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1).$(2).sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_check.tcl)
	@! grep -E "\.(sdc|spef) line [0-9]+," $(HANDOFF_LOGS)/check_$(1)_$(2).log || \
	  { echo "handoff: $(1).$(2).sdc or $(1).spef does not match $(1).v"; exit 1; }
endef

# stop on a missing name or input, and clear the last hand-off
handoff-inputs:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: set HANDOFF_RUN to the name of the run, for example HANDOFF_RUN=top-route-7"; exit 1; }
	@test -n "$(HANDOFF_PHASE_RUN)" || { echo "handoff: set HANDOFF_PHASE_RUN to the partition's run"; exit 1; }
	@echo "handoff: run $(HANDOFF_RUN) (thetford_dpd from $(TOP_WORK)), $(HANDOFF_PHASE_RUN) (dpd_phase from $(PHASE_WORK))"
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: input missing or empty: $$file"; exit 1; }; \
	done
	@for file in $(HANDOFF_VIEW_FILES); do \
	  test $(HANDOFF_PHASE_VIEWS)/$$file -nt $(PHASE_RESULTS)/6_final.odb || \
	    { echo "handoff: $(HANDOFF_PHASE_VIEWS)/$$file is older than the partition's final database; run make phase-views"; exit 1; }; \
	  cmp -s $(HANDOFF_PHASE_VIEWS)/$$file $(TOP_ABSTRACT)/$$file || \
	    { echo "handoff: the top was built on another $$file than $(HANDOFF_PHASE_VIEWS) holds"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_INPUTS)) inputs present"
	@test ! -d $(HANDOFF_DIR) || test -z "$$(ls -A $(HANDOFF_DIR))" || test -e $(HANDOFF_DIR)/work -o -e $(HANDOFF_DIR)/manifest.tsv || \
	  { echo "handoff: $(HANDOFF_DIR) holds other files; name an empty or earlier hand-off folder"; exit 1; }
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_DIR)/pins.rst \
	  $(addprefix $(HANDOFF_DIR)/,$(foreach level,dpd_phase thetford_dpd,$(level).* $(level)_*.lib))
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@git -C $(CURDIR) rev-parse HEAD > $(HANDOFF_WORK)/commit.txt
	@git -C $(CURDIR) status --porcelain > $(HANDOFF_WORK)/tree_status.txt

# Copy each corner's cell libraries, with the clock gates' enabled fall
# condition dropped, because case analysis on the scan enable otherwise
# stops the shift mode's clocks at every gate.
handoff-libraries: handoff-inputs
	@set -euo pipefail; mkdir -p $(HANDOFF_LIBERTY); \
	for pair in slow:WC typical:TC fast:BC; do \
	  corner=$${pair%:*}; list=$${pair#*:}_NLDM_LIB_FILES; \
	  $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PHASE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/flow_phase \
	    print-$$list | sed -n "s/^$$list: //p" > $(HANDOFF_LIBERTY)/$$corner.flow; \
	  test -s $(HANDOFF_LIBERTY)/$$corner.flow || { echo "handoff: no $$list from the platform"; exit 1; }; \
	  $(HANDOFF_PYTHON) -B $(CURDIR)/checks/sta/clock_gate_liberty.py --output-dir $(HANDOFF_LIBERTY)/$$corner \
	    --list $(HANDOFF_LIBERTY)/$$corner.list $$(cat $(HANDOFF_LIBERTY)/$$corner.flow) | sed 's/^/handoff: /'; \
	done

# partition: layout, views, netlist, parasitics, constraints and pins
handoff-phase: handoff-libraries
	$(call handoff_copy,$(PHASE_RESULTS)/6_final.gds,dpd_phase.gds)
	$(call handoff_copy,$(PHASE_RESULTS)/6_final.v,dpd_phase.v)
	$(call handoff_copy,$(PHASE_RESULTS)/6_final.spef,dpd_phase.spef)
	$(foreach file,$(HANDOFF_VIEW_FILES),$(call handoff_copy,$(HANDOFF_PHASE_VIEWS)/$(file),$(file))$(handoff_newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,dpd_phase,$(mode),$(PHASE_RESULTS),)$(handoff_newline))
	$(call handoff_pins,dpd_phase,$(PHASE_RESULTS)/6_final.odb)

# Top: layout, views, netlist, parasitics, constraints and pins. Its
# sessions run one after another, because each holds the whole top.
handoff-top: handoff-phase
	$(call handoff_copy,$(TOP_RESULTS)/6_final.gds,thetford_dpd.gds)
	$(call handoff_copy,$(TOP_RESULTS)/6_final.v,thetford_dpd.v)
	$(call handoff_copy,$(TOP_RESULTS)/6_final.spef,thetford_dpd.spef)
	$(call handoff_top_view,slow,WC,1)
	$(call handoff_written,$(HANDOFF_DIR)/thetford_dpd.lef)
	$(call handoff_top_view,typical,TC,0)
	$(call handoff_top_view,fast,BC,0)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,thetford_dpd,$(mode),$(TOP_RESULTS),\
	  $(HANDOFF_SRAM_LIB) $(TOP_ABSTRACT)/dpd_phase_CORNER.lib)$(handoff_newline))
	$(call handoff_pins,thetford_dpd,$(TOP_RESULTS)/6_final.odb)

# budgets, the pin and budget tables and the integration notes
handoff-tables: handoff-top
	$(call handoff_run,tables,$(HANDOFF_TABLES) pins --out $(HANDOFF_DIR) --facts $(HANDOFF_WORK) \
	  --doc $(abspath $(HANDOFF_DOC)) $(HANDOFF_LEVELS))
	$(call handoff_written,$(HANDOFF_DIR)/pins.rst)

HANDOFF_TECH_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(HANDOFF_SRAM_LEF)
handoff_pin_count = $$(( $$(wc -l < $(HANDOFF_DIR)/$(1).pins.tsv) - 1 ))

# Read every file back. Each level's session reads the other level's
# abstract and Liberty views, so that no view shares its cell's name with
# the netlist being linked.
handoff-check: handoff-tables
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_readback,dpd_phase,$(mode),\
	  $(HANDOFF_TECH_LEFS) $(HANDOFF_DIR)/thetford_dpd.lef,thetford_dpd $(call handoff_pin_count,thetford_dpd),\
	  $(HANDOFF_DIR)/thetford_dpd_CORNER.lib,$(foreach corner,$(HANDOFF_CORNERS),thetford_dpd_$(corner) thetford_dpd))$(handoff_newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_readback,thetford_dpd,$(mode),\
	  $(HANDOFF_TECH_LEFS) $(HANDOFF_DIR)/dpd_phase.lef,dpd_phase $(call handoff_pin_count,dpd_phase),\
	  $(HANDOFF_SRAM_LIB) $(HANDOFF_DIR)/dpd_phase_CORNER.lib,$(foreach corner,$(HANDOFF_CORNERS),dpd_phase_$(corner) dpd_phase))$(handoff_newline))
	$(foreach level,dpd_phase thetford_dpd,$(call handoff_run,gds_$(level),\
	  $(HANDOFF_TABLES) gds --gds $(HANDOFF_DIR)/$(level).gds --lef $(HANDOFF_DIR)/$(level).lef --design $(level))$(handoff_newline))

# One manifest line for every hand-off file.
# $(1) level, $(2) its results, $(3) source of its abstract, $(4) source of its Liberty views
handoff_level_entries = $(1).gds:$(1):gds:-:-:$(2)/6_final.gds $(1).lef:$(1):lef:-:-:$(3) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(1):liberty:$(corner):-:$(subst CORNER,$(corner),$(4))) \
  $(1).v:$(1):verilog:-:-:$(2)/6_final.v $(1).spef:$(1):spef:-:-:$(2)/6_final.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc:$(1):sdc:-:$(mode):constraints/$(1).$(mode).sdc) \
  $(1).pins.tsv:$(1):pins:-:-:$(2)/6_final.odb $(1).budgets.tsv:$(1):budgets:-:func+shift:$(1).MODE.sdc
HANDOFF_ENTRIES = \
  $(call handoff_level_entries,dpd_phase,$(PHASE_RESULTS),$(HANDOFF_PHASE_VIEWS)/dpd_phase.lef,$(HANDOFF_PHASE_VIEWS)/dpd_phase_CORNER.lib) \
  $(call handoff_level_entries,thetford_dpd,$(TOP_RESULTS),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.odb) \
  pins.rst:both:rst:-:func+shift:$(HANDOFF_DOC)

# write the manifest once every file is read back
handoff: handoff-check
	$(call handoff_run,manifest,$(HANDOFF_TABLES) manifest --out $(HANDOFF_DIR) --facts $(HANDOFF_WORK) $(HANDOFF_LEVELS) \
	  $(foreach entry,$(HANDOFF_ENTRIES),--entry '$(entry)'))
	$(call handoff_written,$(HANDOFF_DIR)/manifest.tsv)
	@echo "handoff: $(HANDOFF_DIR) complete"
