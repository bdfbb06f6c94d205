# Antenna ratios on the finished chip GDS, read strictly
#
# The router's check and sign-off judge antennas from the LEF views, which
# hold neither the chip's wire behind a lane's pins nor all of an SRAM's own
# wire. This check runs the kit's antenna deck on the finished GDS, with the
# metal and gates inside the lane and the SRAMs, in a stricter copy that
# counts a diode or a driver only from the layers whose metal joins it to
# the gate: at each layer a gate's net adds its metal to the sum unless a
# diode is joined by then. The copy is written into the build at run time
# from the kit's deck, with the three edits below. Every marker fails the
# check, at the deck's limits; a report that lacks one of the deck's rules
# fails too (scripts/antenna_report.py). The deck takes over half an hour on
# the chip.

.PHONY: antenna antenna-bad
OWN_CHECK_TARGETS += antenna
OWN_BAD_TARGETS += antenna-bad

ANTENNA_DIR ?= $(CHECKS_DIR)/antenna
ANTENNA_GDS ?= $(call results,ingoda_chip)/ingoda_chip.gds
ANTENNA_THREADS ?= 4
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_DIR)/antenna_strict.drc
BAD_ANTENNA := tests/cases/antenna/bad_gates

# Strict copy of the kit's deck: no net is taken as diode-protected as a
# whole; each layer's ratio is 0 where a diode of more than 0.16 um2 is
# joined up to that layer; the deck's helpers are read from the kit
antenna_deck = mkdir -p $(dir $(1)) && \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(1) && \
	test $$(grep -c '"d" => diode' $(1)) -eq 1 && grep -q "has_diode', 0)" $(1) && \
	grep -q "area(d) > 0.16 ? 0 : area(" $(1)

# Arguments: GDS, top cell, output folder
antenna_run = $(call antenna_deck,$(3)/antenna_strict.drc) && \
	rm -f $(3)/antenna.lyrdb && \
	klayout -b -r $(3)/antenna_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/klayout.log 2>&1 || \
	  { tail -n 20 $(3)/klayout.log; echo "antenna: the deck stopped"; exit 2; }; \
	python3 scripts/antenna_report.py $(3)/antenna.lyrdb > $(3)/antenna.rpt

antenna:
	@test -f $(ANTENNA_GDS) || { echo "antenna: no GDS at $(ANTENNA_GDS)"; exit 2; }
	@mkdir -p $(ANTENNA_DIR)
	@echo "antenna: $(ANTENNA_GDS)"
	@$(call antenna_run,$(ANTENNA_GDS),ingoda_chip,$(ANTENNA_DIR)); \
	  status=$$?; grep -v ' 0 markers$$' $(ANTENNA_DIR)/antenna.rpt | tail -n 40; exit $$status

# Three gates on 200 um2 of Metal1: one bare and one whose diode joins only
# through Metal2 must be marked, one with its diode on the Metal1 plate not
antenna-bad:
	@mkdir -p $(ANTENNA_DIR)/bad
	$(GDS_PYTHON) $(BAD_ANTENNA).py $(ANTENNA_DIR)/bad/antenna_bad.gds
	@$(call antenna_run,$(ANTENNA_DIR)/bad/antenna_bad.gds,antenna_bad,$(ANTENNA_DIR)/bad); \
	  $(call expect_failures,$(ANTENNA_DIR)/bad/antenna.rpt,$(BAD_ANTENNA).expected)
	@echo "antenna fails on $(BAD_ANTENNA) as expected"
