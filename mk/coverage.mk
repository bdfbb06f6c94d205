# Line and branch coverage of the RTL over the bench's runs

COVERAGE_DIR := $(BUILD)/verif/coverage
COVERAGE_JOBS ?= 4
COVERAGE_MIN ?= 90
COVERAGE_DESIGN := designs/ingoda_chip.json
COVERAGE_SOURCES := $(shell python3 -c "import json; d = json.load(open('$(COVERAGE_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
COVERAGE_MODELS := tb/models/kit_cells.sv tb/models/sram_1p_512x64.sv tb/models/sram_2p_512x32.sv
COVERAGE_BENCH := $(COVERAGE_DIR)/obj/bench
COVERAGE_BAD := tests/cases/coverage

# Runs that only coverage makes, as extra plusargs sets (none needed yet)
COVERAGE_EXTRA_RUNS :=

.PHONY: coverage coverage-bad

# The kit declares every pad pin inout, which Verilator refuses on the chip's
# input ports. The copy gives the signal pads' pad pin its direction and
# keeps the kit's function.
$(COVERAGE_DIR)/sg13g2_io.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(dir $@)
	sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/^\tinout pad;/\tinput pad;/' \
	    -e '/^module sg13g2_IOPadOut[0-9]*mA /,/^endmodule/s/^\tinout pad;/\toutput pad;/' $< > $@

# The C++ is compiled at -O0, which builds in about a minute instead of
# eight, and the runs still take only seconds.
$(COVERAGE_BENCH): $(COVERAGE_SOURCES) $(COVERAGE_MODELS) $(COVERAGE_DIR)/sg13g2_io.v $(COVERAGE_DESIGN) mk/coverage.mk
	rm -rf $(COVERAGE_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps --coverage-line \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --x-assign unique --x-initial unique -DFUNCTIONAL \
	  -j $(COVERAGE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module ingoda_tb --Mdir $(COVERAGE_DIR)/obj -o bench \
	  $(COVERAGE_MODELS) -v $(COVERAGE_DIR)/sg13g2_io.v $(COVERAGE_SOURCES) > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(COVERAGE_DIR)/build.log; exit 1; }

coverage: $(COVERAGE_BENCH)
	rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/annotated
	python3 scripts/coverage_runs.py --bench $(COVERAGE_BENCH) --design $(COVERAGE_DESIGN) \
	  --out $(COVERAGE_DIR)/runs --jobs $(COVERAGE_JOBS) $(foreach run,$(COVERAGE_EXTRA_RUNS),--extra "$(run)")
	verilator_coverage -write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat > /dev/null
	python3 scripts/coverage_check.py --min $(COVERAGE_MIN) --uncovered $(COVERAGE_DIR)/uncovered.txt $(COVERAGE_DIR)/merged.dat

# The check must fail on low coverage, on data it cannot read and on none
coverage-bad:
	mkdir -p $(COVERAGE_DIR)
	python3 scripts/coverage_check.py $(COVERAGE_BAD)/low.dat > $(COVERAGE_DIR)/bad_low.log; test $$? -eq 1
	grep -q 'coverage lines: .* (FAIL' $(COVERAGE_DIR)/bad_low.log
	python3 scripts/coverage_check.py $(COVERAGE_BAD)/unreadable.dat > $(COVERAGE_DIR)/bad_unreadable.log; test $$? -eq 1
	grep -q 'unreadable' $(COVERAGE_DIR)/bad_unreadable.log
	python3 scripts/coverage_check.py $(COVERAGE_DIR)/none.dat > $(COVERAGE_DIR)/bad_none.log; test $$? -eq 1
	grep -q 'cannot read' $(COVERAGE_DIR)/bad_none.log
	@echo "coverage_check fails on $(COVERAGE_BAD) and on missing data as expected"

OWN_CHECK_TARGETS += coverage
OWN_BAD_TARGETS += coverage-bad
