# Ingoda-RIP physical build: the lane first, then the chip that places its abstract

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 6
# Each level's thread count is pinned, because the placer, the tree builder
# and the router give different results at different thread counts. At its
# own count the lane repeats byte for byte through detailed routing
# (runs/route_repeat.rst).
THREADS_ingoda_lane := 6
THREADS_ingoda_chip := 8

export PDK_ROOT
export TMPDIR = /tmp

BUILD := $(CURDIR)/build
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
PLATFORM_STAMP := $(PLATFORM_DIR)/.copied

LEVELS := ingoda_lane ingoda_chip
STAGES := synth floorplan place cts route finish

# Antenna diodes (flow/scripts/input_diodes.tcl): in the lane beside the
# gates of its inputs and beside its SRAM's inputs, before global routing
# and again after its repairs for the gates that those added; in the chip
# beside the FIFO SRAMs' inputs, after global routing. The hooks are named
# here, with each level's ORFS call.
# Before the lane's second round, setup is repaired again to a margin of
# 0.3 ns (flow/scripts/lane_repair_diodes.tcl).
route_hook_ingoda_lane := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/lane_route_diodes.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/lane_repair_diodes.tcl
route_hook_ingoda_chip := POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/chip_route_diodes.tcl

# ORFS call for one level; every level has its own WORK_HOME under build/
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(THREADS_$(1)) \
	$(route_hook_$(1))

# RESULTS_<level> points the own checks at another layout of a level, such
# as the ECO's chip (mk/eco_checks.mk). Set it for checks only, because ORFS
# still writes to the level's own folder.
results = $(or $(RESULTS_$(1)),$(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base)
LANE_RESULTS := $(call results,ingoda_lane)
LANE_ABSTRACT := $(BUILD)/ingoda_lane/abstract

.PHONY: all platform lane chip abstract clean-platform check-floorplan check-floorplan-bad ci
all: lane abstract chip

# Platform copy
# The kit's tracks miss the cell grid (0.48 um sites, 0.42 um rows), so the copy
# gets its own make_tracks.tcl; everything else is the kit's as installed.
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): flow/scripts/make_tracks.tcl
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -r $(KIT_PLATFORM) $(PLATFORM_DIR)
	chmod -R u+w $(PLATFORM_DIR)
	cp flow/scripts/make_tracks.tcl $(PLATFORM_DIR)/make_tracks.tcl
	touch $@

clean-platform:
	rm -rf $(BUILD)/platform

# Stages per level
# ORFS goes by file dates, so each stage keeps a stamp of its inputs'
# content and of the stage before it, and is cleaned and run again when
# that changes. Every level reads the RTL, its constraints, its settings and
# the flow scripts that its settings name; the chip also reads the lane's
# views, from the clock tree on the lane's insertion delay, and at the end
# the lane's GDS.
scripts_ingoda_lane = scan_replace lane_macro rows lane_pdn lane_supply_pins lane_pins fastroute \
	scan_stitch global_connect post_cts antenna_eco
scripts_ingoda_chip = chip_pads scan_replace chip_macros rows chip_pdn chip_fastroute chip_global_place scan_stitch \
	chip_scan_stitch global_connect post_cts chip_clocks chip_scan_hold chip_global_route lane_diodes \
	chip_route_diodes input_diodes antenna_eco
# The chip's stages read only the hook scripts that they source (a stage's
# stamp also holds the one before it, so a change still reaches every later
# stage); the lane's stages read all of its scripts, and its route stage
# also the diode scripts, which only that stage sources.
lane_scripts_route = lane_route_diodes lane_repair_diodes input_diodes
chip_scripts_synth =
chip_scripts_floorplan = chip_pads scan_replace chip_macros rows chip_pdn global_connect
chip_scripts_place = chip_global_place scan_stitch chip_scan_stitch chip_fastroute global_connect
chip_scripts_cts = post_cts chip_clocks chip_scan_hold global_connect
chip_scripts_route = chip_global_route chip_fastroute lane_diodes chip_route_diodes input_diodes global_connect antenna_eco
chip_scripts_finish =
stage_scripts = $(if $(and $(filter ingoda_chip,$(1)),$(2)),$(chip_scripts_$(2)),$(scripts_$(1)) \
	$(if $(filter ingoda_lane,$(1)),$(if $(filter route,$(2)),$(lane_scripts_route))))
level_inputs = rtl/*.sv designs/$(1).json constraints/$(1)/*.sdc flow/$(1)/config.mk \
	$(patsubst %,flow/scripts/%.tcl,$(call stage_scripts,$(1),$(2))) /opt/signoff/sdc.tcl $(PLATFORM_STAMP)
LANE_VIEWS = $(LANE_ABSTRACT)/ingoda_lane.lef $(LANE_ABSTRACT)/ingoda_lane_fast.lib \
	$(LANE_ABSTRACT)/ingoda_lane_typ.lib $(LANE_ABSTRACT)/ingoda_lane_slow.lib
stage_inputs_ingoda_lane =
stage_inputs_ingoda_chip = $(LANE_VIEWS) \
	$(if $(filter cts route finish,$(1)),$(LANE_RESULTS)/clock_latency.txt) \
	$(if $(filter finish,$(1)),$(LANE_RESULTS)/6_final.gds)
stamp = $(BUILD)/$(1)/stamps/$(2)

define level_rules
.PHONY: $(1)-$(2) clean-$(1)-$(2)
$(1)-$(2): $(PLATFORM_STAMP) $(3) $(if $(4),$(1)-$(4))
	scripts/run_stage.sh $(call stamp,$(1),$(2)) $(if $(4),$(call stamp,$(1),$(4)),-) \
	  $(call level_inputs,$(1),$(2)) $(call stage_inputs_$(1),$(2)) -- \
	  bash -c '$$(call orfs,$(1)) clean_$(2) && $$(call orfs,$(1)) $(2)'

clean-$(1)-$(2):
	rm -f $(call stamp,$(1),$(2))
	$$(call orfs,$(1)) clean_$(2)
endef

# Figures (STAGE_summary.txt) and picture of a stage, 3_place unless
# REPORT_STAGE names another
REPORT_STAGE ?= 3_place
define report_rule
.PHONY: $(1)-report
$(1)-report:
	REPORT_STAGE=$(REPORT_STAGE) $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_report.tcl OR_ARGS=-gui
endef

stage_before = $(if $(filter floorplan,$(1)),synth,$(if $(filter place,$(1)),floorplan,$(if $(filter cts,$(1)),place,$(if $(filter route,$(1)),cts,$(if $(filter finish,$(1)),route,)))))
$(foreach stage,$(STAGES),$(eval $(call level_rules,ingoda_lane,$(stage),,$(call stage_before,$(stage)))))
$(foreach stage,$(STAGES),$(eval $(call level_rules,ingoda_chip,$(stage),$(if $(filter synth,$(stage)),abstract,),$(call stage_before,$(stage)))))

# Post-route repair of the chip on extracted parasitics: it reads 5_route.odb
# and 5_route.sdc and writes 5_4_eco.odb and 5_4_eco.sdc, a copy of its input
# when nothing misses. It is not part of make layout and the finish stage
# does not read it; the sign-off run on a repaired database judges a repair
# (runs/route_eco_trial.rst).
.PHONY: ingoda_chip-eco clean-ingoda_chip-eco
ingoda_chip-eco: $(PLATFORM_STAMP) ingoda_chip-route
	scripts/run_stage.sh $(call stamp,ingoda_chip,eco) $(call stamp,ingoda_chip,route) \
	  $(call level_inputs,ingoda_chip) $(call stage_inputs_ingoda_chip,route) flow/scripts/route_eco.tcl -- \
	  $(call orfs,ingoda_chip) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco

clean-ingoda_chip-eco:
	rm -f $(call stamp,ingoda_chip,eco)

$(foreach level,$(LEVELS),$(eval $(call report_rule,$(level))))

lane: ingoda_lane-place
chip: ingoda_chip-place

# Lane abstract
# One corner a session: with several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output. Each view gets a library name of its
# own, because OpenSTA refuses a second library of one name (STA-1140).
# ABSTRACT_SOURCE picks the lane stage the views come from, so the chip can
# start before the lane is routed. The chip depends on the views alone and
# never reruns the lane's flow.
ABSTRACT_SOURCE ?= 3_place

abstract: $(PLATFORM_STAMP)
	@test -f $(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb || \
	  { echo "The lane has no $(ABSTRACT_SOURCE).odb yet: run make lane first."; exit 1; }
	scripts/run_stage.sh $(BUILD)/ingoda_lane/stamps/abstract - \
	  $(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb $(call level_inputs,ingoda_lane) -- \
	  $(MAKE) --no-print-directory abstract-views

.PHONY: abstract-views
abstract-views:
	mkdir -p $(LANE_ABSTRACT)
	for corner in fast typ slow; do \
	  $(call orfs,ingoda_lane) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	  sed "s/^library (ingoda_lane)/library (ingoda_lane_$$corner)/" \
	    $(LANE_RESULTS)/ingoda_lane_$$corner.lib > $(LANE_ABSTRACT)/ingoda_lane_$$corner.lib || exit 1; \
	done
	cp $(LANE_RESULTS)/ingoda_lane.lef $(LANE_ABSTRACT)/

# Floorplan check
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-%:
	LEVEL=$* openroad -no_init -exit scripts/check_floorplan.tcl

# The bad lane must fail, once for each of its faults
BAD_FLOORPLAN := tests/cases/floorplan/lane_bad
check-floorplan-bad:
	mkdir -p $(BUILD)/checks
	LEVEL=ingoda_lane SETTINGS=$(BAD_FLOORPLAN).mk EDIT=$(BAD_FLOORPLAN).tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_bad.log 2>&1; \
	  test $$? -eq 1
	while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/checks/floorplan_bad.log || { echo "missing: $$line"; exit 1; }; \
	done < $(BAD_FLOORPLAN).expected
	@echo "check_floorplan fails on $(BAD_FLOORPLAN) as expected"

# Own checks and simulations, one fragment a topic
-include mk/*.mk

# Continuous integration
# The lane goes through placement and its floorplan check, the chip through
# synthesis on the lane's views, and signoff judges each level early.
SIGNOFF_LANE := signoff/ingoda_lane.toml
SIGNOFF_CHIP := signoff/ingoda_chip.toml

ci:
	signoff run $(SIGNOFF_CHIP) --only lock,design,bench,coverage,mutants --out build/signoff_ci/ingoda_chip
	$(MAKE) --no-print-directory ingoda_lane-place
	$(MAKE) --no-print-directory check-floorplan-ingoda_lane check-floorplan-bad
	signoff run $(SIGNOFF_LANE) --early $(LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory abstract ingoda_chip-synth
	signoff run $(SIGNOFF_CHIP) --early $(call results,ingoda_chip)/1_2_yosys.v
	$(MAKE) --no-print-directory utilization utilization-bad macro-pins macro-pins-bad CHECK_STAGE=1_2_yosys
	$(MAKE) --no-print-directory scan-balance-ingoda_lane scan-balance-bad-lane CHECK_STAGE=3_place
	$(MAKE) --no-print-directory fourstate fourstate-bad latency latency-bad
	$(MAKE) --no-print-directory handoff-lib-bad antenna-bad
	$(MAKE) --no-print-directory eco-src regs-unit regs-unit-bad
	signoff run $(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out build/signoff_ci/ingoda_chip_eco
	$(MAKE) --no-print-directory eco-src ECO=1.2
	signoff run $(SIGNOFF_ECO_1.2) --only lock,design,bench,coverage,mutants --out build/signoff_ci/ingoda_chip_1_2

# Sign-off
# Both levels from their sources to GDS, the lane's views from its routed
# database, then the sign-off of each level and the project's own checks,
# each of which must also fail on its bad input. Every step runs, and the
# target fails if any did.
OWN_CHECKS := check-floorplan checks $(OWN_CHECK_TARGETS)
OWN_BAD_CASES := check-floorplan-bad checks-bad $(OWN_BAD_TARGETS)

.PHONY: signoff layout
# The chip's targets name the routed views too: they depend on abstract,
# which would otherwise write the views again from the lane's placement.
layout:
	$(MAKE) --no-print-directory ingoda_lane-finish
	$(MAKE) --no-print-directory abstract ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory ingoda_chip-finish ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory ingoda_chip-gds ABSTRACT_SOURCE=6_final

# Releases 1.1 and 1.2 are ECOs, each on the chip of the release before
# it (mk/eco.mk): each layout is built after the one it starts from, signed
# off with its own configuration, and the own checks run on every chip
# layout. Two steps run at a time once release 1.0's layout is built: the
# sign-off of the lane, then of the released chip and the own checks on its
# layout, beside the ECOs' layouts, their sign-offs (which read the lane's,
# under build/signoff) and the own checks on their layouts (whose bad scan
# case reads the chain order file of the layout before). Each step runs
# whatever the others gave; a failed step writes its name into
# SIGNOFF_FAILED, and the target fails at the end if any did. The steps'
# own makes run one job at a time.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
signoff_step = { $(2); } || { echo "$(1)" >> $(SIGNOFF_FAILED); echo "signoff: step $(1) failed"; }
SIGNOFF_ECO_1.2 := signoff/ingoda_chip_1_2.toml

.PHONY: signoff-steps signoff-lane signoff-chip signoff-eco-layout signoff-eco own-checks eco-own-checks \
	signoff-eco-1.2-layout signoff-eco-1.2 eco-1.2-own-checks
signoff: layout
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j2 signoff-steps
	@if test -s $(SIGNOFF_FAILED); then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

signoff-steps: own-checks eco-own-checks eco-1.2-own-checks
signoff-lane:
	@$(call signoff_step,lane,signoff run $(SIGNOFF_LANE) -j $(NUM_CORES) --out build/signoff/ingoda_lane)
signoff-chip: signoff-lane
	@$(call signoff_step,chip,signoff run $(SIGNOFF_CHIP) -j $(NUM_CORES) --out build/signoff/ingoda_chip)
own-checks: signoff-chip
	@$(call signoff_step,own-checks,$(MAKE) --no-print-directory -j1 -k $(OWN_CHECKS) $(OWN_BAD_CASES))
signoff-eco-layout:
	@$(call signoff_step,eco-layout,$(MAKE) --no-print-directory -j1 eco-layout)
signoff-eco: signoff-lane signoff-eco-layout
	@$(call signoff_step,eco-chip,signoff run $(SIGNOFF_ECO) -j $(NUM_CORES) --out $(ECO_SIGNOFF)/ingoda_chip)
eco-own-checks: signoff-eco own-checks
	@$(call signoff_step,eco-checks,$(MAKE) --no-print-directory -j1 -k eco-checks eco-checks-bad)
signoff-eco-1.2-layout: signoff-eco-layout
	@$(call signoff_step,eco-1.2-layout,$(MAKE) --no-print-directory -j1 eco-layout ECO=1.2)
signoff-eco-1.2: signoff-lane signoff-eco-1.2-layout
	@$(call signoff_step,eco-1.2-chip,signoff run $(SIGNOFF_ECO_1.2) -j $(NUM_CORES) --out $(BUILD)/signoff_1.2/ingoda_chip)
eco-1.2-own-checks: signoff-eco-1.2 eco-own-checks
	@$(call signoff_step,eco-1.2-checks,$(MAKE) --no-print-directory -j1 -k eco-checks eco-checks-bad ECO=1.2)
