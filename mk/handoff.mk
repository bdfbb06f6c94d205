# Hand-off views of both levels from the finished layout and its sign-off

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist

# Corner names of sign-off and of the kit's pad and SRAM views
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_io_slow := slow_1p08V_3p0V_125C
handoff_io_typ := typ_1p2V_3p3V_25C
handoff_io_fast := fast_1p32V_3p6V_m40C
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C

# Sources
# Each can be pointed elsewhere on the command line, for a saved run. The
# netlists are sign-off's layout/final.v of each level, which keep the
# antenna diodes that the SPEF names; the flow's 6_final.v leaves them out.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LANE_VIEWS ?= $(LANE_ABSTRACT)
HANDOFF_CHIP_ODB ?= $(call results,ingoda_chip)/6_final.odb
HANDOFF_GDS_ingoda_chip ?= $(call results,ingoda_chip)/ingoda_chip.gds
HANDOFF_GDS_ingoda_lane ?= $(LANE_RESULTS)/6_final.gds
HANDOFF_NETLIST_ingoda_chip ?= $(HANDOFF_SIGNOFF)/ingoda_chip/layout/final.v
HANDOFF_NETLIST_ingoda_lane ?= $(HANDOFF_SIGNOFF)/ingoda_lane/layout/final.v

handoff_odb = $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_corner_$(2)).spef
handoff_record = $(HANDOFF_SIGNOFF)/$(1)/timing/$(2)/$(handoff_corner_$(3))/sta.tcl

# Liberty of one level at one corner, the files that sign-off reads
# The attribute SRAM comes from sign-off's own copy, in which the platform's
# max_capacitance, given in farads, is converted to pF.
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(handoff_corner_$(2)).lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(handoff_io_$(2)).lib \
	$(HANDOFF_SIGNOFF)/$(1)/liberty$(KIT_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(handoff_sram_$(2)).lib \
	$(HANDOFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(handoff_sram_$(2)).lib \
	$(if $(filter ingoda_chip,$(1)),$(HANDOFF_LANE_VIEWS)/ingoda_lane_$(2).lib)

HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(HANDOFF_GDS_$(level)) $(HANDOFF_NETLIST_$(level)) \
	$(call handoff_odb,$(level)) $(CURDIR)/constraints/$(level)/*.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)) $(call handoff_libs,$(level),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(level),$(mode),$(corner))))) \
	$(HANDOFF_CHIP_ODB) $(HANDOFF_LANE_VIEWS)/ingoda_lane.lef /opt/signoff/sdc.tcl

# One timing session
# Arguments: level, mode, corner, then the Liberty model to write or
# nothing, the SDC to write, and the folder for the project's SDC files or
# nothing
handoff_session = echo "handoff: $(1) $(2) $(3)$(if $(4), model)"; \
	LEVEL=$(1) MODE=$(2) CORNER=$(handoff_corner_$(3)) LIBS="$(call handoff_libs,$(1),$(3))" \
	ODB=$(call handoff_odb,$(1)) SPEF=$(call handoff_spef,$(1),$(3)) SDC=$(CURDIR)/constraints/$(1)/$(2).sdc \
	SIGNOFF_STA=$(call handoff_record,$(1),$(2),$(3)) LIBRARY=$(1)_$(3) MODEL=$(4) OUT_SDC=$(5) SOURCES=$(6) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_timing.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: handoff handoff-1.1 handoff-1.0 handoff-set handoff-inputs handoff-views handoff-copies handoff-lef

# Checks on the finished set, then the manifest
# make handoff writes release 1.2's views (eco-handoff, mk/eco.mk), make
# handoff-1.1 and handoff-1.0 those of the earlier releases; handoff-set is
# the set of any
handoff:
	$(MAKE) --no-print-directory eco-handoff ECO=1.2

handoff-1.1:
	$(MAKE) --no-print-directory eco-handoff ECO=1.1

handoff-1.0: handoff-set

handoff-set: handoff-views scan-order
	HANDOFF=$(HANDOFF) sta -no_init -no_splash -exit scripts/handoff_check_lib.tcl > $(HANDOFF_LOGS)/check_lib.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/check_lib.log; exit 1; }
	grep -v '^Warning' $(HANDOFF_LOGS)/check_lib.log
	python3 scripts/handoff_liberty.py check $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/lib/$(level)_$(corner).lib)) \
	  $(addprefix --forward ,$(HANDOFF_FORWARDED))
	@lanes=$$(grep -c '^ *ingoda_lane ' $(HANDOFF)/ingoda_chip/verilog/ingoda_chip.v); \
	  if [ "$$lanes" -eq 0 ] || grep -q '^module ingoda_lane\b' $(HANDOFF)/ingoda_chip/verilog/ingoda_chip.v; then \
	    echo "handoff: the chip's netlist does not hold the lanes as instances"; exit 1; fi; \
	  echo "chip netlist: $$lanes lane instances"
	python3 scripts/handoff_manifest.py $(HANDOFF)

# Inputs
# The views of an earlier hand-off and its manifest are removed first, so
# that a failed run leaves no stale set behind. Other files in the folder
# belong to other targets and stay. A missing input then stops the hand-off
# before anything is written.
HANDOFF_OWN := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,gds lef lib verilog spef sdc)) \
	$(HANDOFF_LOGS) $(HANDOFF)/MANIFEST.txt

handoff-inputs:
	rm -rf $(HANDOFF_OWN)
	@missing=0; for file in $(sort $(HANDOFF_INPUTS)); do \
	  test -f $$file || { echo "handoff: missing input $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: stopped, inputs missing"; exit 1; fi
	mkdir -p $(HANDOFF_LOGS)

# Copies of the flow's and sign-off's files
handoff-copies: handoff-inputs
	mkdir -p $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,gds lef lib verilog spef))
	cp $(HANDOFF_GDS_ingoda_chip) $(HANDOFF)/ingoda_chip/gds/ingoda_chip.gds
	cp $(HANDOFF_GDS_ingoda_lane) $(HANDOFF)/ingoda_lane/gds/ingoda_lane.gds
	cp $(HANDOFF_LANE_VIEWS)/ingoda_lane.lef $(HANDOFF)/ingoda_lane/lef/ingoda_lane.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/ingoda_lane_$(corner).lib) $(HANDOFF)/ingoda_lane/lib/
	$(foreach level,$(LEVELS),cp $(HANDOFF_NETLIST_$(level)) $(HANDOFF)/$(level)/verilog/$(level).v;)
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF)/$(level)/spef/$(level)_$(handoff_corner_$(corner)).spef;))

# Chip abstract
handoff-lef: handoff-inputs
	ODB=$(HANDOFF_CHIP_ODB) LEF=$(HANDOFF)/ingoda_chip/lef/ingoda_chip.lef \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_lef.tcl \
	  > $(HANDOFF_LOGS)/lef_ingoda_chip.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/lef_ingoda_chip.log; exit 1; }
	grep -v '^\[' $(HANDOFF_LOGS)/lef_ingoda_chip.log

# Timing sessions, one mode and corner each
# Each writes the mode's constraints as sign-off holds them. They differ
# between corners in the lane, whose port budgets take the register nearest
# the mean clock arrival of the corner as reference. The chip's functional
# sessions also write its timing model: with several corners in one
# session, write_timing_model gives the fast view the slow delays. The
# project's SDC files of a mode are copied once, from the slow session.
# The chip's models then get the forwarded clock's arc from its source
# (scripts/handoff_liberty.py forward).
HANDOFF_FORWARDED := out_clk_fwd=out_clk

define handoff_session_rule
.PHONY: handoff-$(1)-$(2)-$(3)
handoff-$(1)-$(2)-$(3): handoff-inputs
	@$$(call handoff_session,$(1),$(2),$(3),$(if $(filter ingoda_chip-func,$(1)-$(2)),$(HANDOFF)/$(1)/lib/$(1)_$(3).lib),$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc,$(if $(filter slow,$(3)),$(HANDOFF)/$(1)/sdc/$(2)))
$(if $(filter ingoda_chip-func,$(1)-$(2)),	$(foreach entry,$(HANDOFF_FORWARDED),python3 scripts/handoff_liberty.py forward $(HANDOFF)/$(1)/lib/$(1)_$(3).lib $(word 1,$(subst =, ,$(entry)));))
endef

HANDOFF_SESSIONS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call handoff_session_rule,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))),$(word 3,$(subst -, ,$(session))))))

handoff-views: handoff-copies handoff-lef $(addprefix handoff-,$(HANDOFF_SESSIONS))

# The arc check must fail on a view that times the forwarded clock from
# itself, with a negative delay, as write_timing_model gives it with the
# generated clock in place
.PHONY: handoff-lib-bad
handoff-lib-bad:
	mkdir -p $(BUILD)/checks
	python3 scripts/handoff_liberty.py check tests/cases/handoff/forward_self.lib \
	  $(addprefix --forward ,$(HANDOFF_FORWARDED)) > $(BUILD)/checks/handoff_lib_bad.log 2>&1; test $$? -eq 1
	while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/checks/handoff_lib_bad.log || { cat $(BUILD)/checks/handoff_lib_bad.log; echo "missing: $$line"; exit 1; }; \
	done < tests/cases/handoff/forward_self.expected
	@echo "handoff_liberty.py check fails on tests/cases/handoff/forward_self.lib as expected"
