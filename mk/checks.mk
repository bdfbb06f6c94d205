# Own checks: starting utilization, macro pins, scan chains and supply current

# CHECKS_DIR and SCAN_ORDER can be moved, for the checks of another layout
CHECKS_DIR ?= $(BUILD)/checks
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
	scan-balance scan-balance-bad scan-balance-bad-lane scan-balance-bad-chip \
	scan-order scan-order-ingoda_chip scan-order-ingoda_lane scan-shift scan-shift-bad \
	supply-current supply-current-bad

checks: utilization macro-pins scan-balance scan-shift supply-current
checks-bad: utilization-bad macro-pins-bad scan-balance-bad scan-shift-bad supply-current-bad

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
# SCAN_RESULTS_ingoda_chip, SCAN_RESULTS_ingoda_lane and SCAN_LANE_ABSTRACT
# point both scan checks at a saved copy of a run. SCAN_SYNTH_<level> names
# the synthesized netlist when the results have none, as an ECO's do.
SCAN_DIR := $(CHECKS_DIR)/scan_balance
BAD_SCAN_LANE := tests/cases/scan_balance/lane_bad
BAD_SCAN_CHIP := tests/cases/scan_balance/chip_bad
SCAN_LANE_ABSTRACT ?= $(BUILD)/ingoda_lane/abstract
scan_results = $(or $(SCAN_RESULTS_$(1)),$(call results,$(1)))
scan_netlist = $(firstword $(wildcard $(call scan_results,$(1))/$(CHECK_STAGE).v $(call scan_results,$(1))/$(CHECK_STAGE).odb) \
	$(call scan_results,$(1))/$(CHECK_STAGE).v)
scan_synth = $(or $(SCAN_SYNTH_$(1)),$(call scan_results,$(1))/1_2_yosys.v)
scan_views = LEVEL=$(1) NETLIST=$(call scan_netlist,$(1)) SYNTH_NETLIST=$(call scan_synth,$(1)) \
	LANE_ABSTRACT=$(SCAN_LANE_ABSTRACT)

scan-balance: scan-balance-ingoda_chip

scan-balance-ingoda_chip: scan-balance-ingoda_lane

scan-balance-%:
	$(call scan_views,$*) OUT=$(SCAN_DIR) $(openroad_check) scripts/scan_balance.tcl

scan-balance-bad: scan-balance-bad-lane scan-balance-bad-chip

scan-balance-bad-lane:
	mkdir -p $(CHECKS_DIR)
	$(call scan_views,ingoda_lane) OUT=$(CHECKS_DIR)/scan_balance_bad EDIT=$(BAD_SCAN_LANE).tcl \
	  $(openroad_check) scripts/scan_balance.tcl > $(CHECKS_DIR)/scan_balance_bad_lane.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/scan_balance_bad_lane.log,$(BAD_SCAN_LANE).expected)
	@echo "scan_balance fails on $(BAD_SCAN_LANE) as expected"

scan-balance-bad-chip: scan-balance-ingoda_lane
	mkdir -p $(CHECKS_DIR)
	$(call scan_views,ingoda_chip) OUT=$(CHECKS_DIR)/scan_balance_bad LANE_CHAINS=$(SCAN_DIR)/ingoda_lane.chains \
	  EDIT=$(BAD_SCAN_CHIP).tcl $(openroad_check) scripts/scan_balance.tcl > $(CHECKS_DIR)/scan_balance_bad_chip.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/scan_balance_bad_chip.log,$(BAD_SCAN_CHIP).expected)
	@echo "scan_balance fails on $(BAD_SCAN_CHIP) as expected"

# Scan chain order
# The chip's order file takes the cells inside each lane from the lane's
# own run, so the lane goes first.
SCAN_ORDER ?= $(BUILD)/handoff/scan/ingoda_chip.order
SCAN_LANE_ORDER := $(CHECKS_DIR)/scan_order/ingoda_lane.order

scan-order: scan-order-ingoda_chip

scan-order-ingoda_chip: scan-order-ingoda_lane
	LEVEL=ingoda_chip NETLIST=$(call scan_netlist,ingoda_chip) LANE_ABSTRACT=$(SCAN_LANE_ABSTRACT) \
	  LANE_ORDER=$(SCAN_LANE_ORDER) ORDER=$(SCAN_ORDER) $(openroad_check) scripts/scan_order.tcl

scan-order-ingoda_lane:
	LEVEL=ingoda_lane NETLIST=$(call scan_netlist,ingoda_lane) ORDER=$(SCAN_LANE_ORDER) \
	  $(openroad_check) scripts/scan_order.tcl

# Scan shift simulation
# The bench takes each chain's flops and shift cycles from the chain order
# file. It runs for about five minutes.
BAD_SCAN_SHIFT := tests/cases/scan_shift
scan_shift_views = CHIP_NETLIST=$(call scan_results,ingoda_chip)/$(CHECK_STAGE).v \
	LANE_NETLIST=$(call scan_results,ingoda_lane)/$(CHECK_STAGE).v

scan-shift: scan-order
	$(scan_shift_views) OUT=$(CHECKS_DIR)/scan_shift ORDER=$(SCAN_ORDER) scripts/scan_shift.sh

scan-shift-bad: scan-order
	mkdir -p $(CHECKS_DIR)/scan_shift_bad
	awk -f $(BAD_SCAN_SHIFT)/lengths_bad.awk $(SCAN_ORDER) > $(CHECKS_DIR)/scan_shift_bad/ingoda_chip.order
	$(scan_shift_views) OUT=$(CHECKS_DIR)/scan_shift_bad ORDER=$(CHECKS_DIR)/scan_shift_bad/ingoda_chip.order \
	  FAULT=$(BAD_SCAN_SHIFT)/chain5_stuck.sv scripts/scan_shift.sh > $(CHECKS_DIR)/scan_shift_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/scan_shift_bad.log,$(BAD_SCAN_SHIFT)/bad.expected)
	@echo "scan_shift fails on $(BAD_SCAN_SHIFT) as expected"

# Supply current
# The chip's run takes each lane's current from the lane's own run.
CURRENT_DIR := $(CHECKS_DIR)/supply_current
BAD_CURRENT := tests/cases/supply_current/lane_bad
supply-current: supply-current-ingoda_chip

supply-current-ingoda_chip: supply-current-ingoda_lane

supply-current-%:
	mkdir -p $(CURRENT_DIR)
	LEVEL=$* ODB=$(call results,$*)/$(CHECK_STAGE).odb SDC=$(call results,$*)/$(CHECK_STAGE).sdc OUT=$(CURRENT_DIR) \
	  $(openroad_check) scripts/supply_current.tcl > $(CURRENT_DIR)/$*.log 2>&1; \
	  status=$$?; cat $(CURRENT_DIR)/$*.log; exit $$status

supply-current-bad:
	mkdir -p $(CHECKS_DIR)
	LEVEL=ingoda_lane ODB=$(call results,ingoda_lane)/$(CHECK_STAGE).odb \
	  SDC=$(call results,ingoda_lane)/$(CHECK_STAGE).sdc OUT=$(CHECKS_DIR)/supply_current_bad EDIT=$(BAD_CURRENT).tcl \
	  $(openroad_check) scripts/supply_current.tcl > $(CHECKS_DIR)/supply_current_bad.log 2>&1; \
	  $(call expect_failures,$(CHECKS_DIR)/supply_current_bad.log,$(BAD_CURRENT).expected)
	@echo "supply_current fails on $(BAD_CURRENT) as expected"
