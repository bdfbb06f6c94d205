# Unit testbench of regs on the patched copy and on the release

REGS_UNIT_DIR := $(BUILD)/verif/regs_unit
REGS_UNIT_LOGS := $(BUILD)/checks
REGS_UNIT_BENCH := tests/regs/regs_tb.sv
REGS_UNIT_BAD := tests/cases/regs_unit/release
regs_unit_rtl = $(1)/ingoda_pkg.sv $(1)/sync_bit.sv $(1)/regs.sv

.PHONY: regs-unit regs-unit-bad

regs-unit: eco-src
	mkdir -p $(REGS_UNIT_DIR) $(REGS_UNIT_LOGS)
	iverilog -g2012 -s regs_tb -o $(REGS_UNIT_DIR)/eco.vvp $(call regs_unit_rtl,$(ECO_SRC)/rtl) $(REGS_UNIT_BENCH)
	vvp -n $(REGS_UNIT_DIR)/eco.vvp > $(REGS_UNIT_LOGS)/regs_unit.log 2>&1; \
	  status=$$?; grep '^\(PASS\|FAIL\|regs_tb\|REGS\)' $(REGS_UNIT_LOGS)/regs_unit.log; \
	  test $$status -eq 0 && grep -qx 'REGS UNIT PASS' $(REGS_UNIT_LOGS)/regs_unit.log

# The release's regs has no line-target compare and must fail.
regs-unit-bad:
	mkdir -p $(REGS_UNIT_DIR) $(REGS_UNIT_LOGS)
	iverilog -g2012 -s regs_tb -o $(REGS_UNIT_DIR)/release.vvp $(call regs_unit_rtl,rtl) $(REGS_UNIT_BENCH)
	vvp -n $(REGS_UNIT_DIR)/release.vvp > $(REGS_UNIT_LOGS)/regs_unit_bad.log 2>&1; \
	  $(call expect_failures,$(REGS_UNIT_LOGS)/regs_unit_bad.log,$(REGS_UNIT_BAD).expected)
	@echo "regs_tb fails on the release's regs as expected"

OWN_CHECK_TARGETS += regs-unit
OWN_BAD_TARGETS += regs-unit-bad
