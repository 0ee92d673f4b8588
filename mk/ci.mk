# Early views for continuous integration

# CI builds the partition only through placement, so the top's early run
# reads views written from the placed partition, in a work folder of its own.
CI_PHASE_RESULTS = $(CURDIR)/build/dpd_phase/results/asap7/dpd_phase/base
CI_PHASE_DB = $(CI_PHASE_RESULTS)/3_6_place_repair_timing.odb
CI_PHASE_SDC = $(CI_PHASE_RESULTS)/3_place.sdc
CI_PHASE_VIEWS = $(CURDIR)/build/ci/phase_views_placed
CI_TOP_WORK = $(CURDIR)/build/ci/top

.PHONY: ci-phase-views ci-top-synth

# Write the LEF and one Liberty view a corner from the placed partition,
# each corner in a session of its own and from an SDC without driving cells.
ci-phase-views: phase-place
	@set -euo pipefail; test -f $(CI_PHASE_DB); \
	rm -rf $(CI_PHASE_VIEWS); mkdir -p $(CI_PHASE_VIEWS)/logs; \
	ln -sf $(CI_PHASE_DB) $(CI_PHASE_VIEWS)/3_place.odb; \
	grep -v '^set_driving_cell' $(CI_PHASE_SDC) > $(CI_PHASE_VIEWS)/3_place.sdc; \
	for corner in slow typical fast; do \
	  echo "ci-phase-views: $$corner view from $(CI_PHASE_DB)"; \
	  $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/dpd_phase/config.mk \
	    WORK_HOME=$(CI_PHASE_VIEWS)/work RESULTS_DIR=$(CI_PHASE_VIEWS) LOG_DIR=$(CI_PHASE_VIEWS)/logs/$$corner \
	    NUM_CORES=4 PROJECT_DIR=$(CURDIR) ABSTRACT_SOURCE=3_place CORNERS=$$corner \
	    SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
	    do-generate_abstract > $(CI_PHASE_VIEWS)/logs/$$corner.log 2>&1 || \
	    { tail -20 $(CI_PHASE_VIEWS)/logs/$$corner.log; exit 1; }; \
	  test -s $(CI_PHASE_VIEWS)/dpd_phase_$$corner.lib; \
	done; \
	test -s $(CI_PHASE_VIEWS)/dpd_phase.lef; \
	grep -m1 SIZE $(CI_PHASE_VIEWS)/dpd_phase.lef

# synthesize the top against those views
ci-top-synth: ci-phase-views
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP_WORK) TOP_PHASE_VIEWS=$(CI_PHASE_VIEWS)
