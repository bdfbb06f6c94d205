# Post-route repair on a bad copy of the routed lane

.PHONY: eco-bad
OWN_BAD_TARGETS += eco-bad

ECO_DIR ?= $(BUILD)/checks/eco
ECO_SOURCE ?= $(LANE_RESULTS)
ECO_THREADS ?= 4
ECO_SLACK_TOLERANCE ?= 0.03
BAD_ECO := tests/cases/eco/lane_bad
eco_results = $(ECO_DIR)/results/ihp-sg13g2/ingoda_lane/$(1)

# Arguments: flow variant, script, log stem, then any settings ahead of the command
eco_run = $(4) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ingoda_lane/config.mk WORK_HOME=$(ECO_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(1) \
	run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
eco_log = $(ECO_DIR)/logs/ihp-sg13g2/ingoda_lane/$(1)/$(2).log

# The clean lane passes and gives the reference slack, the bad copy fails on
# every kind of miss, and the repaired copy passes within ECO_SLACK_TOLERANCE
# ns of the clean lane's slack.
eco-bad:
	for variant in clean bad; do \
	  mkdir -p $(call eco_results,$$variant) && \
	  cp $(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc $(call eco_results,$$variant)/ || exit 1; \
	done
	$(call eco_run,clean,tests/cases/eco/misses.tcl,check,ECO_CHECK=5_route) > /dev/null
	$(call eco_run,bad,$(BAD_ECO).tcl,lane_bad) > /dev/null
	$(call eco_run,bad,tests/cases/eco/misses.tcl,check_before,ECO_CHECK=5_route) > /dev/null 2>&1; \
	  test $$? -ne 0 && while read -r line; do \
	    grep -qF -- "$$line" $(call eco_log,bad,check_before) || { echo "missing: $$line"; exit 1; }; \
	  done < $(BAD_ECO).expected
	@echo "the misses check fails on $(BAD_ECO) as expected"
	$(call eco_run,bad,flow/scripts/route_eco.tcl,5_4_eco) > /dev/null
	$(call eco_run,bad,tests/cases/eco/misses.tcl,check_after,ECO_CHECK=5_4_eco \
	  ECO_REFERENCE=$(call eco_log,clean,check) ECO_SLACK_TOLERANCE=$(ECO_SLACK_TOLERANCE)) > /dev/null || \
	  { grep '^eco check' $(call eco_log,bad,check_after); exit 1; }
	@grep '^eco check: setup' $(call eco_log,clean,check) $(call eco_log,bad,check_before) $(call eco_log,bad,check_after)
	@echo "the ECO repairs $(BAD_ECO)"
