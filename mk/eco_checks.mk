# Own checks on the ECO's chip layout, with logs under build/eco/checks

.PHONY: eco-checks eco-checks-bad eco-check-inputs eco-scan-flops eco-scan-flops-bad

# Layout and sources under check
# Every name can be pointed elsewhere, for example at the release's results
# to try the plumbing. The lane is not part of the ECO, so the lane side of
# every check stays the release's lane.
ECO_CHECK_RESULTS ?= $(ECO_RESULTS)
ECO_CHECK_SYNTH ?= $(ECO_SYNTH)
ECO_CHECK_DESIGN ?= $(ECO_DESIGN)
ECO_CHECK_PATCH ?= $(ECO_CHECK_RESULTS)/eco_patch.json
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_CHECK_INPUTS = $(addprefix $(ECO_CHECK_RESULTS)/,6_final.odb 6_final.v 6_final.sdc 6_final.spef ingoda_chip.gds) \
	$(ECO_CHECK_SYNTH) $(ECO_CHECK_DESIGN)

# Flat timing takes the ECO's sign-off extraction for the chip and the
# release's for the lane, as the release's check does. With
# ECO_FLAT_SOURCE = flow it takes the flow's 6_final.spef of each level.
ECO_FLAT_SOURCE ?= signoff
ECO_FLAT_SIGNOFF ?= $(ECO_SIGNOFF)/ingoda_chip

ECO_CHECKS := scan-balance scan-order eco-scan-flops scan-shift fourstate top-layer flat-timing \
	lane-in-chip gds-density supply-current antenna
# The bad cases of the lane's scan balance, of supply current, of density
# and of antennas read no chip layout and run with the release's checks
# only.
ECO_BAD_CASES := scan-balance-bad-chip eco-scan-flops-bad scan-shift-bad fourstate-bad top-layer-bad \
	flat-timing-bad lane-in-chip-bad

# The ECO has no 3_place, so the bad flat timing cases run on 6_final with
# parasitics estimated from placement.
eco_check_make = $(MAKE) --no-print-directory \
	RESULTS_ingoda_chip=$(ECO_CHECK_RESULTS) SCAN_RESULTS_ingoda_chip=$(ECO_CHECK_RESULTS) \
	SCAN_SYNTH_ingoda_chip=$(ECO_CHECK_SYNTH) CHECK_STAGE=6_final \
	CHECKS_DIR=$(ECO_CHECK_DIR) SCAN_ORDER=$(ECO_CHECK_DIR)/scan_order/ingoda_chip.order \
	FOURSTATE_DIR=$(ECO_CHECK_DIR)/fourstate FOURSTATE_DESIGN=$(ECO_CHECK_DESIGN) \
	FLAT_BUILD=$(ECO_CHECK_DIR)/flat_timing FLAT_SOURCE=$(ECO_FLAT_SOURCE) \
	FLAT_SIGNOFF_ingoda_chip=$(ECO_FLAT_SIGNOFF) FLAT_STAGE=6_final \
	GDS_WORK=$(ECO_CHECK_DIR)/gds ECO_CHECK_PATCH=$(ECO_CHECK_PATCH)

# One make a check, each with its log and its time in the summary
# Arguments: targets, summary file
define eco_check_loop
@mkdir -p $(ECO_CHECK_DIR)/logs
@echo "results $(ECO_CHECK_RESULTS)" > $(2)
@failed=0; for target in $(1); do \
  start=$$(date +%s); \
  if $(eco_check_make) $$target > $(ECO_CHECK_DIR)/logs/$$target.log 2>&1; then result=pass; \
  else result=FAIL; failed=1; tail -n 20 $(ECO_CHECK_DIR)/logs/$$target.log; fi; \
  printf '%-22s %-4s %6d s\n' $$target $$result $$(( $$(date +%s) - start )) | tee -a $(2); \
done; exit $$failed
endef

eco-check-inputs:
	@test -n "$(ECO_CHECK_RESULTS)" || { echo "eco-checks: no ECO_CHECK_RESULTS"; exit 1; }
	@missing=0; for file in $(ECO_CHECK_INPUTS); do \
	  test -f $$file || { echo "eco-checks: missing $$file"; missing=1; }; \
	done; exit $$missing

eco-checks: eco-check-inputs
	$(call eco_check_loop,$(ECO_CHECKS),$(ECO_CHECK_DIR)/summary.txt)

eco-checks-bad: eco-check-inputs
	$(call eco_check_loop,$(ECO_BAD_CASES),$(ECO_CHECK_DIR)/summary_bad.txt)

# Registers added by the ECO
# Each must be a scan flop in exactly one chain of the order file written
# from the ECO's netlist. The order file and netlist of the layout that the
# ECO starts from hold none of them, so they make the bad case. Their paths
# are written out, because results names the ECO's layout inside the
# checks.
ECO_RELEASE_ORDER ?= $(ECO_BASE_ORDER)
ECO_RELEASE_NETLIST ?= $(ECO_BASE_RESULTS)/6_final.v

eco-scan-flops: scan-order
	python3 scripts/eco_scan_flops.py $(ECO_CHECK_PATCH) $(SCAN_ORDER) $(call scan_results,ingoda_chip)/$(CHECK_STAGE).v \
	  > $(CHECKS_DIR)/eco_scan_flops.log 2>&1; status=$$?; cat $(CHECKS_DIR)/eco_scan_flops.log; exit $$status

eco-scan-flops-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/eco_scan_flops.py $(ECO_CHECK_PATCH) $(ECO_RELEASE_ORDER) $(ECO_RELEASE_NETLIST) \
	  > $(CHECKS_DIR)/eco_scan_flops_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/eco_scan_flops_bad.log,$(ECO_BAD_SCAN_FLOPS).expected)
	@echo "eco_scan_flops fails on the release's chains as expected"
