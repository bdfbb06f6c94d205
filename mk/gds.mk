# Finished chip GDS: the PDK's seal ring and density fill on the routed chip

GDS_WORK := $(BUILD)/gds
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

ingoda_chip-gds-bad:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) $(BAD_GDS).py $(GDS_WORK)/density_bad.gds
	$(GDS_PYTHON) flow/scripts/gds_density.py $(GDS_WORK)/density_bad.gds > $(GDS_WORK)/density_bad.log 2>&1; \
	  $(call expect_failures,$(GDS_WORK)/density_bad.log,$(BAD_GDS).expected)
	@echo "gds_density fails on $(BAD_GDS) as expected"
