# Four-state reset simulation of the chip in Icarus Verilog

# FOURSTATE_DIR and FOURSTATE_DESIGN can be moved to another build of the
# chip, such as the ECO's patched sources (designs/ingoda_chip_eco.json)
FOURSTATE_DIR ?= $(BUILD)/verif/fourstate
FOURSTATE_DESIGN ?= designs/ingoda_chip.json
FOURSTATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FOURSTATE_DESIGN)'))['files']))")
FOURSTATE_BENCH := tests/fourstate/fourstate_tb.sv
FOURSTATE_BAD := tests/cases/fourstate/bist_ctrl.sv

# Kit models of the pads, macros and the two standard cells, as libraries,
# so that only what the RTL instantiates is elaborated
FOURSTATE_LIBS := \
  -l $(FOURSTATE_DIR)/sg13g2_io.v \
  -l $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -l $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -l $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -l $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -l $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -l $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

FOURSTATE_FLAGS := -g2012 -gsupported-assertions -DFUNCTIONAL -s fourstate_tb

.PHONY: fourstate fourstate-bad

# The kit declares every pad pin inout. Icarus cannot drive an inout port
# from the chip's output ports, which are variables (output logic), so the
# copy gives the signal pads' pad pin its direction and keeps the function.
$(FOURSTATE_DIR)/sg13g2_io.v: $(FOURSTATE_KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(dir $@)
	sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
	    -e '/^module sg13g2_IOPadOut[0-9]*mA /,/^endmodule/s/^\tinout pad;/\toutput pad;/' $< > $@

fourstate: $(FOURSTATE_DIR)/sg13g2_io.v
	iverilog $(FOURSTATE_FLAGS) -o $(FOURSTATE_DIR)/chip.vvp $(FOURSTATE_LIBS) $(FOURSTATE_RTL) $(FOURSTATE_BENCH) \
	  > $(FOURSTATE_DIR)/compile.log 2>&1 || { cat $(FOURSTATE_DIR)/compile.log; exit 1; }
	for mode in func bist; do \
	  vvp -n $(FOURSTATE_DIR)/chip.vvp +mode=$$mode > $(FOURSTATE_DIR)/$$mode.log 2>&1; \
	  grep '^\(ERROR\|fourstate\)' $(FOURSTATE_DIR)/$$mode.log; \
	  grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/$$mode.log || { echo "fourstate $$mode: FAIL"; exit 1; }; \
	done

# The copy of bist_ctrl that leaves bist_done out of its reset must fail.
fourstate-bad: $(FOURSTATE_DIR)/sg13g2_io.v
	iverilog $(FOURSTATE_FLAGS) -o $(FOURSTATE_DIR)/bad.vvp $(FOURSTATE_LIBS) \
	  $(patsubst %rtl/bist_ctrl.sv,$(FOURSTATE_BAD),$(FOURSTATE_RTL)) $(FOURSTATE_BENCH) \
	  > $(FOURSTATE_DIR)/bad_compile.log 2>&1 || { cat $(FOURSTATE_DIR)/bad_compile.log; exit 1; }
	vvp -n $(FOURSTATE_DIR)/bad.vvp +mode=func > $(FOURSTATE_DIR)/bad.log 2>&1; true
	grep -qx 'FOURSTATE FAIL' $(FOURSTATE_DIR)/bad.log
	grep -q '^ERROR at .*: bist_done is x' $(FOURSTATE_DIR)/bad.log
	@echo "fourstate fails on $(FOURSTATE_BAD) as expected"

OWN_CHECK_TARGETS += fourstate
OWN_BAD_TARGETS += fourstate-bad
