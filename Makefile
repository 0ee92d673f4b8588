# Thetford-DPD build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp
export TERM ?= xterm

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT = build/ci

.PHONY: all test check-bench check-mutants check-early check-early-phase check-early-top

all: test

include $(sort $(wildcard mk/*.mk))

# check the lock, the design files and the bench at both levels
check-bench:
	$(SIGNOFF) run signoff/dpd_phase.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/bench_dpd_phase
	$(SIGNOFF) run signoff/thetford_dpd.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/bench_thetford_dpd

# draw mutants and measure coverage over the whole RTL
check-mutants:
	$(SIGNOFF) run signoff/thetford_dpd.toml -j $(SIGNOFF_CORES) --only mutants,coverage --out $(CI_OUT)/mutants_thetford_dpd

# judge the placed partition's constraints and taps
check-early-phase: phase-place
	$(SIGNOFF) run signoff/dpd_phase.toml -j $(SIGNOFF_CORES) \
	  --early $(PHASE_RESULTS)/3_6_place_repair_timing.odb --out $(CI_OUT)/early_dpd_phase

# Judge the top's constraints on its synthesized netlist, against views of
# the placed partition.
check-early-top: ci-top-synth
	$(SIGNOFF) run signoff/thetford_dpd.toml -j $(SIGNOFF_CORES) -D phase_views=$(CI_TOP_WORK)/phase_abstract \
	  --early $(CI_TOP_WORK)/results/asap7/thetford_dpd/base/1_2_yosys.v --out $(CI_OUT)/early_thetford_dpd

check-early: check-early-phase check-early-top

# run the continuous-integration set
test: model-test check-bench check-mutants phase-check check-early
