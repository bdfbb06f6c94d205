# Flat timing: the chip with every lane as its full netlist

.PHONY: flat-timing flat-timing-placed flat-timing-bad
OWN_CHECK_TARGETS += flat-timing
OWN_BAD_TARGETS += flat-timing-bad

FLAT_BUILD ?= $(BUILD)/flat_timing
FLAT_MODES := func shift bist
FLAT_CORNERS := slow fast
FLAT_THREADS ?= 4
FLAT_ANNOTATION_MIN ?= 99
FLAT_SCRIPT := $(CURDIR)/scripts/flat_timing.tcl
FLAT_SUMMARY := python3 $(CURDIR)/scripts/flat_timing.py

# Liberty of cells, SRAMs and pads
FLAT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_LIBS_slow := $(FLAT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(FLAT_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
FLAT_LIBS_fast := $(FLAT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(FLAT_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Netlists and parasitics of the routed levels
# signoff extracts each corner with its own RC and names the SPEF after the
# corner. FLAT_SOURCE = flow takes the flow's single 6_final.spef at both
# corners instead. Its netlist is written again from 6_final.odb, because
# the flow's 6_final.v leaves out the antenna diodes that the SPEF still
# names, and the nets through them would lose their parasitics.
FLAT_SOURCE ?= signoff
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_SIGNOFF_ingoda_chip ?= $(FLAT_SIGNOFF)/ingoda_chip
FLAT_SIGNOFF_ingoda_lane ?= $(FLAT_SIGNOFF)/ingoda_lane
FLAT_FLOW := $(FLAT_BUILD)/flow
FLAT_CORNER_NAME_slow := slow_1p08V_125C
FLAT_CORNER_NAME_fast := fast_1p32V_m40C
ifeq ($(FLAT_SOURCE),flow)
flat_netlist = $(FLAT_FLOW)/$(1).v
flat_spef = $(call results,$(1))/6_final.spef
FLAT_INPUTS := $(FLAT_FLOW)/ingoda_chip.v $(FLAT_FLOW)/ingoda_lane.v
else
flat_netlist = $(FLAT_SIGNOFF_$(1))/layout/final.v
flat_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(FLAT_CORNER_NAME_$(2)).spef
FLAT_INPUTS :=
endif

define flat_flow_export
read_db $(call results,$(1))/6_final.odb
write_verilog $(FLAT_FLOW)/$(1).v
endef

define flat_flow_rule
$(FLAT_FLOW)/$(1).v: $(call results,$(1))/6_final.odb | $(FLAT_FLOW)
	$$(file > $(FLAT_FLOW)/$(1)_export.tcl,$$(call flat_flow_export,$(1)))
	openroad -no_init -exit $(FLAT_FLOW)/$(1)_export.tcl > $(FLAT_FLOW)/$(1)_export.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call flat_flow_rule,$(level))))

$(FLAT_FLOW):
	mkdir -p $@

# One sta session
# Arguments: mode, corner, folder, chip netlist, lane netlist, chip SPEF,
# lane SPEF, clocks (propagated or ideal), SDC. The session's exit status is
# kept for the summary, so that the other sessions still run.
flat_session = echo "flat timing: $(1) $(2) in $(3)"; mkdir -p $(3); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_CHIP_NETLIST=$(4) FLAT_LANE_NETLIST=$(5) FLAT_CHIP_SPEF=$(6) FLAT_LANE_SPEF=$(7) \
	FLAT_CLOCKS=$(8) FLAT_SDC=$(9) FLAT_ANNOTATION_MIN=$(FLAT_ANNOTATION_MIN) \
	sta -no_init -no_splash -exit -threads $(FLAT_THREADS) $(FLAT_SCRIPT) > $(3)/sta.log 2>&1; \
	echo $$? > $(3)/exit_status;

flat_folders = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)))

# Routed design
flat-timing: $(FLAT_INPUTS)
	rm -rf $(call flat_folders,$(FLAT_BUILD)) $(FLAT_BUILD)/summary.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(FLAT_BUILD)/$(mode)_$(corner),$(call flat_netlist,ingoda_chip),$(call flat_netlist,ingoda_lane),$(call flat_spef,ingoda_chip,$(corner)),$(call flat_spef,ingoda_lane,$(corner)),propagated,constraints/ingoda_chip/$(mode).sdc)))
	$(FLAT_SUMMARY) $(FLAT_BUILD)/summary.txt $(call flat_folders,$(FLAT_BUILD))

# Placed design, while the routed one is not there
# Netlists come from each level's database at FLAT_STAGE, with wires
# estimated from placement. At 3_place neither level has a tree, so the
# clocks stay ideal there and are propagated from 4_cts on.
FLAT_STAGE ?= 3_place
FLAT_PLACED := $(FLAT_BUILD)/$(FLAT_STAGE)
FLAT_PLACED_CLOCKS := $(if $(filter 3_place,$(FLAT_STAGE)),ideal,propagated)

define flat_export
read_liberty $(FLAT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $(FLAT_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $(LANE_ABSTRACT)/ingoda_lane_slow.lib
read_db $(call results,$(1))/$(FLAT_STAGE).odb
source $(PLATFORM_DIR)/setRC.tcl
write_verilog $(FLAT_PLACED)/$(1).v
estimate_parasitics -placement -spef_file $(FLAT_PLACED)/$(1).spef
endef

# The recipe writes its script as it is expanded, so the folder must exist
# before, hence the order-only prerequisite.
define flat_export_rule
$(FLAT_PLACED)/$(1).v $(FLAT_PLACED)/$(1).spef &: $(call results,$(1))/$(FLAT_STAGE).odb | $(FLAT_PLACED)
	$$(file > $(FLAT_PLACED)/$(1)_export.tcl,$$(call flat_export,$(1)))
	openroad -no_init -exit -threads $(FLAT_THREADS) $(FLAT_PLACED)/$(1)_export.tcl > $(FLAT_PLACED)/$(1)_export.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call flat_export_rule,$(level))))

$(FLAT_PLACED):
	mkdir -p $@

FLAT_PLACED_INPUTS := $(addprefix $(FLAT_PLACED)/,ingoda_chip.v ingoda_chip.spef ingoda_lane.v ingoda_lane.spef)
flat_placed_session = $(call flat_session,$(1),$(2),$(3),$(FLAT_PLACED)/ingoda_chip.v,$(4),$(FLAT_PLACED)/ingoda_chip.spef,$(5),$(FLAT_PLACED_CLOCKS),$(6))

flat-timing-placed: $(FLAT_PLACED_INPUTS)
	rm -rf $(call flat_folders,$(FLAT_PLACED)) $(FLAT_PLACED)/summary.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_placed_session,$(mode),$(corner),$(FLAT_PLACED)/$(mode)_$(corner),$(FLAT_PLACED)/ingoda_lane.v,$(FLAT_PLACED)/ingoda_lane.spef,constraints/ingoda_chip/$(mode).sdc)))
	$(FLAT_SUMMARY) $(FLAT_PLACED)/summary.txt $(call flat_folders,$(FLAT_PLACED))

# Bad inputs
# Each case must fail, with every line listed for it in the expected file.
# They run on the placed design, which exists from CI's first placement on.
FLAT_CASES := tests/cases/flat_timing
FLAT_BAD := $(FLAT_BUILD)/bad

flat-timing-bad: $(FLAT_PLACED_INPUTS)
	rm -rf $(FLAT_BAD)
	@$(call flat_placed_session,func,slow,$(FLAT_BAD)/short_period,$(FLAT_PLACED)/ingoda_lane.v,$(FLAT_PLACED)/ingoda_lane.spef,$(FLAT_CASES)/short_period.sdc)
	@$(call flat_placed_session,func,slow,$(FLAT_BAD)/scan_en_free,$(FLAT_PLACED)/ingoda_lane.v,$(FLAT_PLACED)/ingoda_lane.spef,$(FLAT_CASES)/scan_en_free.sdc)
	@$(call flat_placed_session,func,slow,$(FLAT_BAD)/absent_spef,$(FLAT_PLACED)/ingoda_lane.v,$(FLAT_CASES)/absent.spef,constraints/ingoda_chip/func.sdc)
	@$(call flat_placed_session,func,slow,$(FLAT_BAD)/partial_spef,$(FLAT_PLACED)/ingoda_lane.v,$(FLAT_CASES)/lane_partial.spef,constraints/ingoda_chip/func.sdc)
	@$(call flat_placed_session,func,slow,$(FLAT_BAD)/renamed_lane,$(FLAT_CASES)/lane_renamed.v,$(FLAT_PLACED)/ingoda_lane.spef,constraints/ingoda_chip/func.sdc)
	cp -r $(FLAT_CASES)/truncated $(FLAT_BAD)/truncated
	while read -r case expected; do \
	  $(FLAT_SUMMARY) $(FLAT_BAD)/$$case/summary.txt $(FLAT_BAD)/$$case > /dev/null; \
	  test $$? -eq 1 || { echo "flat timing passed on $$case"; exit 1; }; \
	  cat $(FLAT_BAD)/$$case/sta.log $(FLAT_BAD)/$$case/summary.txt 2>/dev/null | grep -qF -- "$$expected" \
	    || { echo "$$case: missing '$$expected'"; exit 1; }; \
	done < $(FLAT_CASES)/expected
	@echo "flat timing fails on every case in $(FLAT_CASES) as expected"
