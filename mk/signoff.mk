# Whole sign-off runs and the top's feed points

SIGNOFF_OUT ?= build/signoff
SIGNOFF_RUN_CORES ?= 4
SOURCES_DB ?= $(CURDIR)/build/thetford_dpd/results/asap7/thetford_dpd/base/2_floorplan.odb

.PHONY: power-sources signoff-phase signoff-top

# write the bump feed points of the top's grid
# A bump stands every 50 um, centred on the die, and a 25 um pad covers
# three or four M9 straps of its net.
power-sources:
	SOURCES_DB=$(SOURCES_DB) SOURCES_LAYER=M9 SOURCES_PITCH=$(TOP_BUMP_PITCH_UM) SOURCES_PAD=25 \
	  SOURCES_FILE=$(CURDIR)/signoff/thetford_dpd.sources.toml \
	  openroad -no_init -no_splash -exit flow/scripts/power_sources.tcl

TOP_BUMP_PITCH_UM ?= 50

# run every group at each level, in both modes
# $(1) level, $(2) threads if not SIGNOFF_RUN_CORES
# SIGNOFF_RUN_FLAGS=--release applies the release bars in the same run
SIGNOFF_RUN_FLAGS ?=
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(or $(2),$(SIGNOFF_RUN_CORES)) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/$(1)

signoff-phase:
	$(call signoff_level,dpd_phase)

signoff-top:
	$(call signoff_level,thetford_dpd)

# Build both levels and judge each in turn

SIGNOFF_LOG ?= build/signoff_run
SIGNOFF_VERDICTS = $(SIGNOFF_LOG)/verdicts.txt

# The stages are called through a variable, so that make -n prints the
# sequence instead of running the flow beneath it.
SIGNOFF_MAKE ?= $(MAKE) --no-print-directory

# $(1) item, $(2) verdict, $(3) report
signoff_verdict = printf '%-22s %s  %s  (%s s)\n' $(1) $(2) $(3) $$(( $$(date +%s) - start )) | \
  tee -a $(SIGNOFF_VERDICTS) | sed 's/^/signoff: /'

signoff_summary = test -s $(SIGNOFF_VERDICTS) || { echo "signoff: no verdict recorded"; exit 1; }; \
  echo "signoff: summary"; sed 's/^/  /' $(SIGNOFF_VERDICTS); \
  total=$$(wc -l < $(SIGNOFF_VERDICTS)); failed=$$(awk '$$2 != "PASS" { print $$1 }' $(SIGNOFF_VERDICTS) | xargs); \
  if [ -n "$$failed" ]; then \
    echo "signoff: not signed off, $$(echo $$failed | wc -w) of $$total items failed: $$failed"; exit 1; \
  fi; \
  echo "signoff: all $$total items passed"

# Build a level and show only its stage lines. A level that does not build
# cannot be signed off, so a failed build ends the run.
# $(1) target
define signoff_build
	@set -o pipefail; start=$$(date +%s); log=$(SIGNOFF_LOG)/$(1).log; echo "signoff: $(1) started"; \
	$(SIGNOFF_MAKE) $(1) 2>&1 | tee $$log | { grep --line-buffered -E '^(phase|top)-[a-z]+: ' || true; }; \
	if [ $${PIPESTATUS[0]} = 0 ]; then $(call signoff_verdict,$(1),PASS,$$log); exit; fi; \
	$(call signoff_verdict,$(1),FAIL,$$log); tail -20 $$log; \
	echo "signoff: $(1) did not build, so nothing after it runs"; $(signoff_summary); exit 1
endef

# Run one item and record its verdict, going on after a miss. A sign-off run
# passes only with exit 0 and its SIGNOFF PASS line, because SIGNOFF OPEN
# also exits 0.
# $(1) item, $(2) report, $(3) command, $(4) any text for a sign-off run
define signoff_item
	@set -o pipefail; start=$$(date +%s); log=$(SIGNOFF_LOG)/$(1).log; echo "signoff: $(1) started"; \
	$(3) > $$log 2>&1 $(if $(4),&& grep -q '^SIGNOFF PASS' $$log) && verdict=PASS || verdict=FAIL; \
	$(call signoff_verdict,$(1),$$verdict,$(2))
endef

.PHONY: signoff signoff-phase-items signoff-top-items signoff-top-run signoff-top-checks

# The partition's sign-off run and own checks go on beside the top's build,
# which needs only the partition's views, and the top's sign-off run beside
# its own checks, so that the whole run fits in about six hours. The
# four-state start-up runs once, with the partition's checks, because it
# simulates the RTL top and depends on neither build.
SIGNOFF_TOP_CORES ?= 7

signoff:
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG) && echo "signoff: logs in $(SIGNOFF_LOG)"
	$(call signoff_build,phase-views)
	@$(SIGNOFF_MAKE) -j2 signoff-phase-items signoff-top-items
	@$(signoff_summary)

signoff-phase-items:
	$(call signoff_item,signoff-phase,$(SIGNOFF_OUT)/dpd_phase/report.json,$(call signoff_level,dpd_phase),verdict)
	$(call signoff_item,checks-phase,build/checks/phase,$(SIGNOFF_MAKE) checks CHECK_LEVEL=phase)
	$(call signoff_item,checks-sim-scan,$(CHECKS_SIM_OUT)/scan_phase.log,$(SIGNOFF_MAKE) checks-sim-scan)
	$(call signoff_item,checks-sim-xcheck,$(CHECKS_SIM_OUT)/xcheck.log,$(SIGNOFF_MAKE) checks-sim-xcheck)
	$(call signoff_item,checks-sim-power,$(CHECKS_SIM_OUT)/power_phase.log,$(SIGNOFF_MAKE) checks-sim-power)

signoff-top-items:
	$(call signoff_build,top-final)
	@$(SIGNOFF_MAKE) -j2 signoff-top-run signoff-top-checks

signoff-top-run:
	$(call signoff_item,signoff-top,$(SIGNOFF_OUT)/thetford_dpd/report.json,$(call signoff_level,thetford_dpd,$(SIGNOFF_TOP_CORES)),verdict)

signoff-top-checks:
	$(call signoff_item,checks-top,build/checks/top,$(SIGNOFF_MAKE) checks CHECK_LEVEL=top)
	$(call signoff_item,checks-sim-scan-top,$(CHECKS_SIM_OUT)/scan_top.log,$(SIGNOFF_MAKE) checks-sim-scan-top)
	$(call signoff_item,checks-sim-power-top,$(CHECKS_SIM_OUT)/power_top.log,$(SIGNOFF_MAKE) checks-sim-power-top)
