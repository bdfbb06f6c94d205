# Own checks: starting utilization, macro pins, scan chains and supply current

CHECKS_DIR := $(BUILD)/checks
openroad_check = openroad -no_init -no_splash -exit

# Netlist of a level at CHECK_STAGE, Verilog where the flow wrote it
CHECK_STAGE ?= 6_final
check_netlist = $(firstword $(wildcard $(call results,$(1))/$(CHECK_STAGE).v $(call results,$(1))/$(CHECK_STAGE).odb) \
	$(call results,$(1))/$(CHECK_STAGE).v)
synth_netlist = $(call results,$(1))/1_2_yosys.v

# A bad case passes when its check exits 1 and prints every expected line
expect_failures = test $$? -eq 1 && while read -r line; do \
	grep -qF -- "$$line" $(1) || { echo "missing: $$line"; exit 1; }; \
	done < $(2)

.PHONY: checks checks-bad utilization utilization-bad macro-pins macro-pins-bad \
	scan-balance scan-balance-bad

checks: utilization macro-pins scan-balance
checks-bad: utilization-bad macro-pins-bad scan-balance-bad

# Starting utilization
BAD_UTILIZATION := tests/cases/utilization/chip_bad
utilization:
	python3 scripts/utilization.py

utilization-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/utilization.py --config $(BAD_UTILIZATION).mk > $(CHECKS_DIR)/utilization_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/utilization_bad.log,$(BAD_UTILIZATION).expected)
	@echo "utilization fails on $(BAD_UTILIZATION) as expected"

# Macro pins
BAD_MACRO_PINS := tests/cases/macro_pins/lane_bad
macro-pins: $(addprefix macro-pins-,$(LEVELS))

macro-pins-%:
	LEVEL=$* NETLIST=$(call check_netlist,$*) $(openroad_check) scripts/macro_pins.tcl

macro-pins-bad:
	mkdir -p $(CHECKS_DIR)
	LEVEL=ingoda_lane NETLIST=$(call synth_netlist,ingoda_lane) EDIT=$(BAD_MACRO_PINS).tcl \
	  $(openroad_check) scripts/macro_pins.tcl > $(CHECKS_DIR)/macro_pins_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/macro_pins_bad.log,$(BAD_MACRO_PINS).expected)
	@echo "macro_pins fails on $(BAD_MACRO_PINS) as expected"

# Scan chain balance
# The chip's run reads the lane's chain lengths, so the lane goes first.
SCAN_DIR := $(CHECKS_DIR)/scan_balance
BAD_SCAN_LANE := tests/cases/scan_balance/lane_bad
scan-balance: scan-balance-ingoda_chip

scan-balance-ingoda_chip: scan-balance-ingoda_lane

scan-balance-%:
	LEVEL=$* NETLIST=$(call check_netlist,$*) SYNTH_NETLIST=$(call synth_netlist,$*) OUT=$(SCAN_DIR) \
	  $(openroad_check) scripts/scan_balance.tcl

scan-balance-bad:
	mkdir -p $(CHECKS_DIR)
	LEVEL=ingoda_lane NETLIST=$(call check_netlist,ingoda_lane) SYNTH_NETLIST=$(call synth_netlist,ingoda_lane) \
	  OUT=$(CHECKS_DIR)/scan_balance_bad EDIT=$(BAD_SCAN_LANE).tcl \
	  $(openroad_check) scripts/scan_balance.tcl > $(CHECKS_DIR)/scan_balance_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/scan_balance_bad.log,$(BAD_SCAN_LANE).expected)
	@echo "scan_balance fails on $(BAD_SCAN_LANE) as expected"
