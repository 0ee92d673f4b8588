# Project timing and target reports

CHECK_LEVEL ?= phase
CHECK_WORK ?= $(CURDIR)/build/checks/$(CHECK_LEVEL)
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_JOBS ?= 2
CHECK_PYTHON ?= $(PYTHON_EXE)
CHECK_SCRIPTS = $(CURDIR)/checks/sta
CHECK_JUDGE = $(CHECK_PYTHON) -B $(CURDIR)/checks/reports/judge.py

# final partition
CHECK_PHASE_RESULTS ?= $(CURDIR)/build/dpd_phase/results/asap7/dpd_phase/base
CHECK_PHASE_NETLIST ?= $(CHECK_PHASE_RESULTS)/6_final.v
CHECK_PHASE_SPEF ?= $(CHECK_PHASE_RESULTS)/6_final.spef
CHECK_PHASE_DB ?= $(CHECK_PHASE_RESULTS)/6_final.odb
CHECK_PHASE_SYNTH_DB ?= $(CHECK_PHASE_RESULTS)/1_synth.odb
CHECK_PHASE_VIEWS ?= $(CURDIR)/build/dpd_phase/views

# final top
CHECK_TOP_RESULTS ?= $(CURDIR)/build/thetford_dpd/results/asap7/thetford_dpd/base
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_SYNTH_DB ?= $(CHECK_TOP_RESULTS)/1_synth.odb
CHECK_INSTANCES ?= u_phase0 u_phase1 u_phase2 u_phase3 u_phase4 u_phase5 u_phase6 u_phase7

# targets
CHECK_SLVT_PCT ?= 28
CHECK_SKEW_PS ?= 100
CHECK_INSERTION_F_PS ?= 595
CHECK_INSERTION_DIVIDED_PS ?= 714
CHECK_UTILIZATION_PHASE ?= 58
CHECK_UTILIZATION_TOP ?= 52
CHECK_UTILIZATION_TOLERANCE ?= 1.0

# The window is 60 ps flat, of which a partition may use 30 ps inside.
# The partition's clock reports read sessions of their own, whose clock pins
# the top's leaf cell drives, as it does in the top. Its timing report keeps
# the constraints' input driver, as sign-off does.
CHECK_CLOCK_DRIVER ?= $(if $(filter phase,$(CHECK_LEVEL)),BUFx6f_ASAP7_75t_SL)
CHECK_CLOCK_SET = $(if $(CHECK_CLOCK_DRIVER),clock,sta)
CHECK_WINDOW_PS ?= $(if $(filter top,$(CHECK_LEVEL)),60,30)

# clock of each partition port group's budget
CHECK_BUDGET_CLOCKS ?= in_*=clk_h ring_*=clk_f out_*=clk_f coef_*=clk_q ctl_*=clk_f \
  rst_f=clk_f rst_h=clk_h rst_q=clk_q scan_*=clk_f

# The flow's platform holds the corner lists, which depend on the Vt choice
# of the partition's configuration.
check_flow_list = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/dpd_phase/config.mk WORK_HOME=$(CURDIR)/build/checks/flow \
  print-$(1) | sed -n 's/^$(1): //p')
CHECK_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
CHECK_LIBERTY_slow = $(call check_flow_list,WC_NLDM_LIB_FILES) $(CHECK_SRAM_LIB)
CHECK_LIBERTY_fast = $(call check_flow_list,BC_NLDM_LIB_FILES) $(CHECK_SRAM_LIB)

# The sessions read their own copies of the clock gate libraries, which
# clock_gate_liberty.py explains. Each corner's list names the files read.
CHECK_LIBRARY_DIR = $(CHECK_WORK)/liberty
CHECK_LIBRARY_LISTS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_LIBRARY_DIR)/$(corner).list)

$(CHECK_LIBRARY_DIR)/%.list: $(CURDIR)/checks/sta/clock_gate_liberty.py $(CURDIR)/flow/dpd_phase/config.mk
	@echo "check: libraries for the $* corner"
	@$(CHECK_PYTHON) -B $< --output-dir $(CHECK_LIBRARY_DIR) --list $@ $(CHECK_LIBERTY_$*)

ifeq ($(CHECK_LEVEL),top)
CHECK_DESIGN = thetford_dpd
CHECK_NETLISTS = $(CHECK_PHASE_NETLIST) $(CHECK_TOP_NETLIST)
CHECK_SPEF = $(CHECK_TOP_SPEF)
CHECK_PARTITION_SPEF = $(CHECK_PHASE_SPEF)
CHECK_PARTITIONS = $(CHECK_INSTANCES)
CHECK_REQUIRED = "top final netlist=$(CHECK_TOP_NETLIST)" "top final SPEF=$(CHECK_TOP_SPEF)" \
  "partition final netlist=$(CHECK_PHASE_NETLIST)" "partition final SPEF=$(CHECK_PHASE_SPEF)"
CHECK_TABLE_SETS = sta abstract
else ifeq ($(CHECK_LEVEL),phase)
CHECK_DESIGN = dpd_phase
CHECK_NETLISTS = $(CHECK_PHASE_NETLIST)
CHECK_SPEF = $(CHECK_PHASE_SPEF)
CHECK_PARTITION_SPEF =
CHECK_PARTITIONS =
CHECK_REQUIRED = "partition final netlist=$(CHECK_PHASE_NETLIST)" "partition final SPEF=$(CHECK_PHASE_SPEF)"
CHECK_TABLE_SETS = sta
else
$(error CHECK_LEVEL must be phase or top, not $(CHECK_LEVEL))
endif

check_empty :=
CHECK_STAMP = stamp_$(subst $(check_empty) ,_,$(strip $(CHECK_MODES)))
CHECK_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_TABLES = $(foreach set,$(CHECK_TABLE_SETS),$(foreach session,$(CHECK_SESSIONS),$(CHECK_WORK)/$(set)/$(session).tsv))
CHECK_FUNC_TABLES = $(foreach corner,$(CHECK_CORNERS),$(CHECK_WORK)/$(CHECK_CLOCK_SET)/func_$(corner).tsv)

# The clock reports read the functional sessions only.
.PHONY: checks check-inputs check-cells check-sta check-clock-sta check-timing check-timing-flat check-skew check-insertion \
  check-window check-slvt check-utilization

# stop early, by name, on a missing input
check-inputs:
	@for entry in $(CHECK_REQUIRED); do \
	  test -s "$${entry#*=}" || { echo "check: $${entry%%=*} missing: $${entry#*=}"; exit 1; }; \
	done

# Run one timing session per mode and corner, as many at once as
# CHECK_JOBS allows. $(1) table set, $(2) liberty suffix, $(3) design,
# $(4) netlists, $(5) partition SPEF, $(6) clock mode, $(7) clock pin driver
define check_sessions
	@mkdir -p $(CHECK_WORK)/$(1)
	@printf '%s\n' $(CHECK_SESSIONS) | xargs -P $(CHECK_JOBS) -I{} bash -c 'set -o pipefail; \
	  session={}; mode=$${session%_*}; corner=$${session##*_}; start=$$(date +%s); \
	  list=$(CHECK_LIBRARY_DIR)/$$corner.list; \
	  test -s $$list || { echo "check: no libraries for corner $$corner"; exit 1; }; \
	  liberty="$$(cat $$list)$(if $(2), $(CHECK_PHASE_VIEWS)/dpd_phase_$$corner.lib)"; \
	  echo "check: $(1) $$session started"; \
	  CHECK_DESIGN=$(3) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBERTY="$$liberty" \
	  CHECK_NETLIST="$(4)" CHECK_SDC=$(CURDIR)/constraints/$(3).$$mode.sdc CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_PARTITION_SPEF="$(5)" CHECK_PARTITION_INSTANCES="$(if $(5),$(CHECK_PARTITIONS))" \
	  CHECK_CLOCK_MODE=$(6) CHECK_CLOCK_DRIVER=$(7) CHECK_REFERENCE_CLOCK=clk_f CHECK_DIVIDED_CLOCKS="clk_h clk_q" \
	  CHECK_OUTPUT=$(CHECK_WORK)/$(1)/$$session.tsv \
	  sta -no_init -exit $(CHECK_SCRIPTS)/report.tcl > $(CHECK_WORK)/$(1)/$$session.log 2>&1 || \
	    { grep -E "^(report|load):|Error" $(CHECK_WORK)/$(1)/$$session.log | tail -5; \
	      echo "check: $(1) $$session failed, see $(CHECK_WORK)/$(1)/$$session.log"; exit 1; }; \
	  echo "check: $(1) $$session done in $$(( $$(date +%s) - start )) s"'
endef

$(CHECK_WORK)/sta/$(CHECK_STAMP): $(wildcard $(CHECK_NETLISTS) $(CHECK_SPEF) $(CHECK_PARTITION_SPEF)) \
    $(wildcard $(CURDIR)/constraints/*.sdc $(CURDIR)/constraints/common.tcl $(CHECK_SCRIPTS)/*.tcl) \
    $(CHECK_LIBRARY_LISTS) | check-inputs
	@rm -f $@
	$(call check_sessions,sta,,$(CHECK_DESIGN),$(CHECK_NETLISTS),$(CHECK_PARTITION_SPEF),func)
	@touch $@

# the top with the partition's Liberty views, as the top's own flow times it
$(CHECK_WORK)/abstract/$(CHECK_STAMP): $(wildcard $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PHASE_VIEWS)/*.lib) \
    $(wildcard $(CURDIR)/constraints/*.sdc $(CURDIR)/constraints/common.tcl $(CHECK_SCRIPTS)/*.tcl) \
    $(CHECK_LIBRARY_LISTS) | check-inputs
	@rm -f $@
	$(call check_sessions,abstract,views,thetford_dpd,$(CHECK_TOP_NETLIST),,none)
	@touch $@

# the partition clocked as in the top
$(CHECK_WORK)/clock/$(CHECK_STAMP): $(wildcard $(CHECK_NETLISTS) $(CHECK_SPEF)) \
    $(wildcard $(CURDIR)/constraints/*.sdc $(CURDIR)/constraints/common.tcl $(CHECK_SCRIPTS)/*.tcl) \
    $(CHECK_LIBRARY_LISTS) | check-inputs
	@rm -f $@
	$(call check_sessions,clock,,$(CHECK_DESIGN),$(CHECK_NETLISTS),,func,$(CHECK_CLOCK_DRIVER))
	@touch $@

check-sta: $(foreach set,$(CHECK_TABLE_SETS),$(CHECK_WORK)/$(set)/$(CHECK_STAMP))

check-clock-sta: $(CHECK_WORK)/$(CHECK_CLOCK_SET)/$(CHECK_STAMP)

# judge slack per clock, and at the top the partition budgets
check-timing: check-sta
	$(CHECK_JUDGE) timing --report $(CHECK_WORK)/timing.txt \
	  --tables $(foreach session,$(CHECK_SESSIONS),$(CHECK_WORK)/sta/$(session).tsv) \
	  $(if $(filter top,$(CHECK_LEVEL)),--abstract $(foreach session,$(CHECK_SESSIONS),$(CHECK_WORK)/abstract/$(session).tsv) \
	    --judge-budgets --instances "$(CHECK_INSTANCES)") \
	  --budgets $(CURDIR)/signoff/dpd_phase.toml --limits $(CURDIR)/signoff/dpd_phase.limits.toml \
	  --budget-clocks $(CHECK_BUDGET_CLOCKS)

check-timing-flat:
	$(MAKE) --no-print-directory check-timing CHECK_LEVEL=top

check-skew:
	$(MAKE) --no-print-directory check-clock-sta CHECK_MODES=func
	$(CHECK_JUDGE) skew --report $(CHECK_WORK)/skew.txt --tables $(CHECK_FUNC_TABLES) \
	  --limit clk_f=$(CHECK_SKEW_PS) clk_h=$(CHECK_SKEW_PS) clk_q=$(CHECK_SKEW_PS) \
	  $(if $(filter top,$(CHECK_LEVEL)),--divided clk_h clk_q)

check-insertion:
	$(MAKE) --no-print-directory check-clock-sta CHECK_MODES=func
	$(CHECK_JUDGE) insertion --report $(CHECK_WORK)/insertion.txt --tables $(CHECK_FUNC_TABLES) \
	  --limit clk_f=$(CHECK_INSERTION_F_PS) clk_h=$(CHECK_INSERTION_DIVIDED_PS) clk_q=$(CHECK_INSERTION_DIVIDED_PS)

check-window:
	$(MAKE) --no-print-directory check-clock-sta CHECK_MODES=func
	$(CHECK_JUDGE) window --report $(CHECK_WORK)/window.txt --tables $(CHECK_FUNC_TABLES) \
	  --instances "$(CHECK_PARTITIONS)" --limit clk_h=$(CHECK_WINDOW_PS) clk_q=$(CHECK_WINDOW_PS)

# Judge tables written by the demo itself, so no session is run.
CHECK_DEMO_WORK ?= $(CURDIR)/build/checks/demos

.PHONY: check-demos check-skew-bad

check-demos: check-skew-bad

# must fail: a clk_f flop 150 ps late, and the top without its divider flops
check-skew-bad:
	@mkdir -p $(CHECK_DEMO_WORK)
	@set -o pipefail; $(CHECK_PYTHON) -B $(CURDIR)/checks/reports/skew_demo.py --out $(CHECK_DEMO_WORK) \
	  2>&1 | tee $(CHECK_DEMO_WORK)/skew_bad.log

# count cells and areas of a final database. $(1) name, $(2) database, $(3) synthesis database
define check_cells
	@mkdir -p $(CHECK_WORK)
	@echo "check: counting cells of $(2)"
	@CHECK_DB=$(2) CHECK_SYNTH_DB=$(3) CHECK_OUTPUT=$(CHECK_WORK)/cells_$(1).tsv \
	  openroad -no_init -exit $(CHECK_SCRIPTS)/cells.tcl > $(CHECK_WORK)/cells_$(1).log 2>&1 || \
	  { grep "^cells:" $(CHECK_WORK)/cells_$(1).log; exit 1; }
endef

CHECK_CELL_TABLES = $(CHECK_WORK)/cells_dpd_phase.tsv $(if $(filter top,$(CHECK_LEVEL)),$(CHECK_WORK)/cells_thetford_dpd.tsv)

check-cells:
	$(call check_cells,dpd_phase,$(CHECK_PHASE_DB),$(CHECK_PHASE_SYNTH_DB))
	$(if $(filter top,$(CHECK_LEVEL)),$(call check_cells,thetford_dpd,$(CHECK_TOP_DB),$(CHECK_TOP_SYNTH_DB)))

check-slvt: check-cells
	$(CHECK_JUDGE) slvt --report $(CHECK_WORK)/slvt.txt --tables $(CHECK_CELL_TABLES) \
	  --limit $(CHECK_SLVT_PCT) --copies $(words $(CHECK_INSTANCES))

check-utilization: check-cells
	$(CHECK_JUDGE) utilization --report $(CHECK_WORK)/utilization.txt --tables $(CHECK_CELL_TABLES) \
	  --limit dpd_phase=$(CHECK_UTILIZATION_PHASE) thetford_dpd=$(CHECK_UTILIZATION_TOP) \
	  --tolerance $(CHECK_UTILIZATION_TOLERANCE)

# Run every report and stop at the end, so that one miss hides no other.
checks:
	@failed=""; for target in check-timing check-skew check-insertion check-window check-slvt check-utilization; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: missed in$$failed"; exit 1; fi; echo "checks: all reports met"
