# Top routing layer: no signal or clock shape above Metal5 but the bond pad ports

.PHONY: top-layer top-layer-bad
OWN_CHECK_TARGETS += top-layer
OWN_BAD_TARGETS += top-layer-bad

TOP_LAYER_DIR := $(CHECKS_DIR)/top_layer
TOP_LAYER_LEVEL ?= ingoda_chip
TOP_LAYER_THREADS ?= 2
BAD_TOP_LAYER := tests/cases/top_layer/chip_bad

# Arguments: level, log, then any settings ahead of the command
top_layer_run = mkdir -p $(TOP_LAYER_DIR); \
	$(3) LEVEL=$(1) ODB=$(call results,$(1))/$(CHECK_STAGE).odb \
	$(openroad_check) -threads $(TOP_LAYER_THREADS) scripts/top_layer.tcl > $(2) 2>&1

top-layer:
	$(call top_layer_run,$(TOP_LAYER_LEVEL),$(TOP_LAYER_DIR)/$(TOP_LAYER_LEVEL).log); \
	  status=$$?; grep -v '^\[INFO' $(TOP_LAYER_DIR)/$(TOP_LAYER_LEVEL).log | tail -n 32; exit $$status

top-layer-bad:
	$(call top_layer_run,ingoda_chip,$(TOP_LAYER_DIR)/chip_bad.log,EDIT=$(BAD_TOP_LAYER).tcl); \
	  $(call expect_failures,$(TOP_LAYER_DIR)/chip_bad.log,$(BAD_TOP_LAYER).expected)
	@echo "top_layer fails on $(BAD_TOP_LAYER) as expected"
