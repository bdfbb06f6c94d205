# Finished chip GDS: the PDK's seal ring and density fill on the routed chip

GDS_WORK ?= $(BUILD)/gds
CHIP_GDS_DIR := $(call results,ingoda_chip)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_THREADS ?= 4
BAD_GDS := tests/cases/gds/density_bad

.PHONY: ingoda_chip-gds ingoda_chip-gds-bad

ingoda_chip-gds: ingoda_chip-finish
	$(MAKE) --no-print-directory $(CHIP_GDS_DIR)/ingoda_chip.gds
	@cat $(GDS_WORK)/density.rpt

# The finished GDS reaches the results only once its density report passes
$(CHIP_GDS_DIR)/ingoda_chip.gds: $(CHIP_GDS_DIR)/6_final.gds flow/scripts/chip_gds.py flow/scripts/gds_density.py
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) flow/scripts/chip_gds.py $< $(GDS_WORK)/ingoda_chip.gds --top ingoda_chip \
	  --work $(GDS_WORK) --threads $(GDS_THREADS)
	$(GDS_PYTHON) flow/scripts/gds_density.py $(GDS_WORK)/ingoda_chip.gds --top ingoda_chip \
	  --threads $(GDS_THREADS) > $(GDS_WORK)/density.rpt || { cat $(GDS_WORK)/density.rpt; exit 1; }
	cp $(GDS_WORK)/ingoda_chip.gds $@

# Density of the finished GDS in the results, measured again without a GDS
# build, for the checks of another layout
.PHONY: gds-density
gds-density:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) flow/scripts/gds_density.py $(CHIP_GDS_DIR)/ingoda_chip.gds --top ingoda_chip \
	  --threads $(GDS_THREADS) > $(GDS_WORK)/gds_density.rpt 2>&1; \
	  status=$$?; cat $(GDS_WORK)/gds_density.rpt; exit $$status

ingoda_chip-gds-bad:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) $(BAD_GDS).py $(GDS_WORK)/density_bad.gds
	$(GDS_PYTHON) flow/scripts/gds_density.py $(GDS_WORK)/density_bad.gds > $(GDS_WORK)/density_bad.log 2>&1; \
	  $(call expect_failures,$(GDS_WORK)/density_bad.log,$(BAD_GDS).expected)
	@echo "gds_density fails on $(BAD_GDS) as expected"

# The lane in the chip's GDS: the copy that the merge put there equals the
# lane's own GDS, which the lane's sign-off judged
.PHONY: lane-in-chip lane-in-chip-bad
OWN_CHECK_TARGETS += lane-in-chip
OWN_BAD_TARGETS += lane-in-chip-bad
BAD_LANE_GDS := tests/cases/gds/lane_bad
LANE_GDS := $(LANE_RESULTS)/6_final.gds

lane-in-chip:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) scripts/lane_in_chip.py $(CHIP_GDS_DIR)/ingoda_chip.gds $(LANE_GDS) > $(GDS_WORK)/lane_in_chip.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(GDS_WORK)/lane_in_chip.log; exit $$status

lane-in-chip-bad:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) $(BAD_LANE_GDS).py $(LANE_GDS) $(GDS_WORK)/lane_bad.gds
	$(GDS_PYTHON) scripts/lane_in_chip.py $(CHIP_GDS_DIR)/ingoda_chip.gds $(GDS_WORK)/lane_bad.gds > $(GDS_WORK)/lane_in_chip_bad.log 2>&1; \
	  $(call expect_failures,$(GDS_WORK)/lane_in_chip_bad.log,$(BAD_LANE_GDS).expected)
	@echo "lane_in_chip fails on $(BAD_LANE_GDS) as expected"
