# Edge latency on internal events against the bench's front and back latencies

LATENCY_DIR := $(BUILD)/verif/latency
LATENCY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ingoda_chip.json'))['files']))")
LATENCY_BENCH := tests/latency/latency_tb.sv
LATENCY_BAD := tests/cases/latency/bench_values.sv

# the specification's latency table and its limit
LATENCY_PIPELINE := 18
LATENCY_LIMIT := 21

LATENCY_LIBS := \
  -l $(LATENCY_DIR)/sg13g2_io.v \
  -l $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -l $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -l $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -l $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -l $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -l $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: latency latency-bad

# Pad pins get their direction, as for the four-state simulation
$(LATENCY_DIR)/sg13g2_io.v: $(LATENCY_KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(dir $@)
	sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
	    -e '/^module sg13g2_IOPadOut[0-9]*mA /,/^endmodule/s/^\tinout pad;/\toutput pad;/' $< > $@

$(LATENCY_DIR)/latency.log: $(LATENCY_DIR)/sg13g2_io.v $(LATENCY_RTL) $(LATENCY_BENCH)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s latency_tb -o $(LATENCY_DIR)/chip.vvp \
	  $(LATENCY_LIBS) $(LATENCY_RTL) $(LATENCY_BENCH) > $(LATENCY_DIR)/compile.log 2>&1 \
	  || { cat $(LATENCY_DIR)/compile.log; exit 1; }
	vvp -n $(LATENCY_DIR)/chip.vvp > $@.new 2>&1
	mv $@.new $@

latency: $(LATENCY_DIR)/latency.log
	grep '^\(attempt\|  record\|ERROR\)' $<
	python3 scripts/latency_check.py $< --bench tb/ingoda_tb.sv --pipeline $(LATENCY_PIPELINE) --limit $(LATENCY_LIMIT)

# Front and back latencies that do not match what the chip does must fail.
latency-bad: $(LATENCY_DIR)/latency.log
	python3 scripts/latency_check.py $< --bench $(LATENCY_BAD) --pipeline $(LATENCY_PIPELINE) \
	  --limit $(LATENCY_LIMIT) > $(LATENCY_DIR)/bad.log; test $$? -eq 1
	grep -q 'latency FAIL: attempt 0: back latency 8, the bench assumes 7' $(LATENCY_DIR)/bad.log
	@echo "latency_check fails on $(LATENCY_BAD) as expected"

OWN_CHECK_TARGETS += latency
OWN_BAD_TARGETS += latency-bad
