# Releases 1.1 and 1.2 as functional ECOs, each on the routed chip of the
# release before it. Release 1.0's rtl/, tb/, constraints/ and flow/ stay as
# they are; a release's change is its patches in eco/, applied in order to
# a copy of the sources, and its layout is a scripted stage on the routed
# database that it starts from (doc/eco.rst). ECO picks the release.
ECO ?= 1.1

ifeq ($(ECO),1.1)
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_RESULTS = $(BUILD)/ingoda_chip/results/ihp-sg13g2/ingoda_chip/base
ECO_BASE_SYNTH = $(ECO_BASE_RESULTS)/1_2_yosys.v
ECO_BASE_TARGET :=
ECO_MODULE := regs\$$ingoda_chip.u_core.u_regs
ECO_INSTANCE := u_core/u_regs
SIGNOFF_ECO := signoff/ingoda_chip_eco.toml
ECO_DESIGN := designs/ingoda_chip_eco.json
ECO_BASE_ORDER = $(BUILD)/handoff/scan/ingoda_chip.order
ECO_BAD_SCAN_FLOPS := tests/cases/eco_scan_flops/release
ECO_CLOCK_PEERS := block
ECO_PLACE_SCRIPT := eco/place.tcl
ECO_PLACE_EXTRA :=
else ifeq ($(ECO),1.2)
ECO_DIR := $(BUILD)/eco_1.2
ECO_PATCHES := eco/rtl.patch eco/out_reset.patch eco/tb.patch eco/out_reset_tb.patch
ECO_BASE_RESULTS = $(BUILD)/eco/layout/results/ihp-sg13g2/ingoda_chip/base
ECO_BASE_SYNTH = $(BUILD)/eco/synth/results/ihp-sg13g2/ingoda_chip/base/1_2_yosys.v
ECO_BASE_TARGET := eco-base
ECO_MODULE := out_fifo\$$ingoda_chip.u_core.u_out_fifo
ECO_INSTANCE := u_core/u_out_fifo
SIGNOFF_ECO := signoff/ingoda_chip_1_2.toml
ECO_DESIGN := designs/ingoda_chip_1_2.json
ECO_BASE_ORDER = $(BUILD)/eco/checks/scan_order/ingoda_chip.order
ECO_BAD_SCAN_FLOPS := tests/cases/eco_scan_flops/release_1_1
ECO_CLOCK_PEERS := rewired
ECO_PLACE_SCRIPT := eco/place_relax.tcl
ECO_PLACE_EXTRA := eco/place_relax.tcl
else
$(error ECO must be 1.1 or 1.2)
endif

ECO_STAGE ?= scripts/run_stage.sh
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_WORK := $(ECO_DIR)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/ihp-sg13g2/ingoda_chip/base
ECO_SYNTH := $(ECO_SYNTH_RESULTS)/1_2_yosys.v
# Synthesis runs in the copy and names the files relative to it, as the
# release's synthesis does from the project's root, so that the netlist's
# source notes, and with them Yosys's order of work, match the release's.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ingoda_chip.json"))["files"]))')
# ORFS on the release's chip settings, in a work folder of the ECO's
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ingoda_chip/config.mk \
	WORK_HOME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS_ingoda_chip)

.PHONY: eco-src eco-synth

# Patched sources: a fresh copy of the release's sources and the model with
# every patch applied, written again whenever any of them changes
eco-src:
	scripts/run_stage.sh $(ECO_DIR)/stamps/src - rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv $(ECO_PATCHES) -- \
	  bash -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	    for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done'

# Synthesis of the patched RTL with the release's settings and script; its
# netlist is the ECO's functional reference (files.synth)
# Each layout step is stamped with the content of what it reads, so that a
# change of the bench patch alone leaves synthesis and layout as they are.
eco-synth: eco-src $(PLATFORM_STAMP)
	$(ECO_STAGE) $(ECO_DIR)/stamps/synth - $(addprefix $(ECO_SRC)/,$(ECO_RTL_FILES)) \
	  designs/ingoda_chip.json constraints/ingoda_chip/*.sdc flow/ingoda_chip/config.mk $(LANE_VIEWS) /opt/signoff/sdc.tcl $(PLATFORM_STAMP) -- \
	  bash -c 'cd $(ECO_SRC) && $(call orfs_eco,$(ECO_SYNTH_WORK)) VERILOG_FILES="$(ECO_RTL_FILES)" clean_synth && \
	    $(call orfs_eco,$(ECO_SYNTH_WORK)) VERILOG_FILES="$(ECO_RTL_FILES)" synth'

# Layout
# The patch is worked out from the two syntheses, then applied to a copy of
# the released routed database: placement, clock and scan connections and
# hold first (eco-place), then the routes (eco-route) and the release's
# finish and GDS steps.
ECO_WORK := $(ECO_DIR)/layout
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/ingoda_chip/base
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
include eco/settings.mk

.PHONY: eco-base eco-place eco-route eco-layout
# Release 1.2 starts from release 1.1's routed chip, whose synthesis
# netlist names the cells of that database.
eco-base:
	$(MAKE) --no-print-directory eco-layout ECO=1.1

# The start database is copied in as 5_0_release, whichever release it is.
eco-place: $(ECO_BASE_TARGET) eco-synth
	$(ECO_STAGE) $(ECO_DIR)/stamps/place - $(ECO_SYNTH) \
	  $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_BASE_SYNTH) \
	  eco/patch.py eco/place.tcl $(ECO_PLACE_EXTRA) eco/settings.mk flow/ingoda_chip/config.mk $(PLATFORM_STAMP) -- \
	  bash -c 'rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) && \
	    cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb && \
	    cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc && \
	    python3 eco/patch.py --old $(ECO_BASE_SYNTH) --new $(ECO_SYNTH) \
	      --module "$(ECO_MODULE)" --instance $(ECO_INSTANCE) --liberty $(ECO_LIBERTY) \
	      --out $(ECO_RESULTS)/eco_patch.json && \
	    $(call orfs_eco,$(ECO_WORK)) run RUN_SCRIPT=$(CURDIR)/$(ECO_PLACE_SCRIPT) RUN_LOG_NAME_STEM=5_1_eco_place \
	      ECO_PATCH=$(ECO_RESULTS)/eco_patch.json $(ECO_SETTINGS)'

eco-route: eco-place
	$(ECO_STAGE) $(ECO_DIR)/stamps/route $(ECO_DIR)/stamps/place eco/route.tcl \
	  flow/scripts/chip_fastroute.tcl flow/scripts/antenna_eco.tcl -- \
	  $(call orfs_eco,$(ECO_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

# Finish: the release's final report and stream-out, then the seal ring and
# density fill of mk/gds.mk
ECO_GDS_WORK := $(ECO_DIR)/gds
eco-layout: eco-route
	$(ECO_STAGE) $(ECO_DIR)/stamps/finish $(ECO_DIR)/stamps/route \
	  flow/scripts/chip_gds.py flow/scripts/gds_density.py $(LANE_RESULTS)/6_final.gds -- \
	  bash -c '$(call orfs_eco,$(ECO_WORK)) do-finish && $(call orfs_eco,$(ECO_WORK)) do-gds && \
	    mkdir -p $(ECO_GDS_WORK) && \
	    $(GDS_PYTHON) flow/scripts/chip_gds.py $(ECO_RESULTS)/6_final.gds $(ECO_GDS_WORK)/ingoda_chip.gds \
	      --top ingoda_chip --work $(ECO_GDS_WORK) --threads $(GDS_THREADS) && \
	    { $(GDS_PYTHON) flow/scripts/gds_density.py $(ECO_GDS_WORK)/ingoda_chip.gds --top ingoda_chip \
	      --threads $(GDS_THREADS) > $(ECO_GDS_WORK)/density.rpt || { cat $(ECO_GDS_WORK)/density.rpt; exit 1; }; } && \
	    cp $(ECO_GDS_WORK)/ingoda_chip.gds $(ECO_RESULTS)/ingoda_chip.gds'

# Sign-off of the release alone, into the folder that its hand-off reads
ECO_SIGNOFF := $(BUILD)/signoff_$(ECO)
.PHONY: eco-signoff
eco-signoff: eco-layout
	signoff run $(SIGNOFF_ECO) -j $(NUM_CORES) --out $(ECO_SIGNOFF)/ingoda_chip

# Picture of the changed area, new cells highlighted
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen $(call orfs_eco,$(ECO_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/picture.tcl OR_ARGS=-gui \
	  RUN_LOG_NAME_STEM=eco_picture ECO_RELEASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_PICTURE=$(ECO_WORK)/eco_area.png \
	  ECO_INSTANCE=$(ECO_INSTANCE)

# Hand-off of the release: the views of the ECO's layout and of its
# sign-off, with release 1.0's lane; release 1.0's stay in build/handoff
ECO_HANDOFF := $(BUILD)/handoff_$(ECO)
.PHONY: eco-handoff
eco-handoff:
	test -f $(ECO_SIGNOFF)/ingoda_chip/report.json || { echo "eco-handoff: run make eco-signoff first"; exit 1; }
	ln -sfn $(BUILD)/signoff/ingoda_lane $(ECO_SIGNOFF)/ingoda_lane
	$(MAKE) --no-print-directory handoff-set HANDOFF=$(ECO_HANDOFF) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
	  RESULTS_ingoda_chip=$(ECO_RESULTS) SCAN_RESULTS_ingoda_chip=$(ECO_RESULTS) CHECK_STAGE=6_final \
	  CHECKS_DIR=$(ECO_DIR)/checks SCAN_ORDER=$(ECO_HANDOFF)/scan/ingoda_chip.order
