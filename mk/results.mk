# Results document: doc/results.rst from the sign-off and own-check outputs of one named build

.PHONY: results-doc eco-results-doc

RESULTS_DOC := doc/results.rst
RESULTS_ALLOW_MISSING ?=
# Folder of each level's sign-off output, if not build/signoff (a --release run's --out)
RESULTS_SIGNOFF ?=

# The runs are named on the command line, because the build folder does not
# record them, for example
#   make results-doc RESULTS_CHIP_RUN=C14 RESULTS_LANE_RUN=L7 RESULTS_COMMIT=37afa94 \
#     RESULTS_ALLOW_MISSING=supply_current
results-doc:
	@test -n "$(RESULTS_CHIP_RUN)" -a -n "$(RESULTS_LANE_RUN)" -a -n "$(RESULTS_COMMIT)" || \
	  { echo "results-doc needs RESULTS_CHIP_RUN, RESULTS_LANE_RUN and RESULTS_COMMIT"; exit 1; }
	python3 scripts/results_doc.py --build build --run-chip $(RESULTS_CHIP_RUN) --run-lane $(RESULTS_LANE_RUN) \
	  --commit $(RESULTS_COMMIT) $(addprefix --signoff ,$(RESULTS_SIGNOFF)) \
	  $(addprefix --allow-missing ,$(RESULTS_ALLOW_MISSING)) --out $(RESULTS_DOC)

# An ECO release (ECO, mk/eco.mk): the ECO chip's sign-off beside the
# release lane's, and the own checks of the ECO layout (mk/eco_checks.mk),
# with the runs named as above, for example
#   make eco-results-doc RESULTS_CHIP_RUN=E1 RESULTS_LANE_RUN=L11 RESULTS_COMMIT=b98c025
# The lane's folder in ECO_SIGNOFF is the link that make eco-handoff makes
# to the release lane's sign-off.
ECO_RESULTS_DOC ?= doc/results_$(ECO).rst
ECO_RESULTS_SIGNOFF ?= $(ECO_SIGNOFF)
ECO_RESULTS_CHECKS ?= $(ECO_CHECK_DIR)
ECO_RESULTS_FLAT ?= $(ECO_RESULTS_CHECKS)/flat_timing

eco-results-doc:
	@test -n "$(RESULTS_CHIP_RUN)" -a -n "$(RESULTS_LANE_RUN)" -a -n "$(RESULTS_COMMIT)" || \
	  { echo "eco-results-doc needs RESULTS_CHIP_RUN, RESULTS_LANE_RUN and RESULTS_COMMIT"; exit 1; }
	@test -e $(ECO_RESULTS_SIGNOFF)/ingoda_lane || \
	  { echo "eco-results-doc: no $(ECO_RESULTS_SIGNOFF)/ingoda_lane, which make eco-handoff links to the release lane"; exit 1; }
	python3 scripts/results_doc.py --build build --eco --release $(ECO) --signoff $(ECO_RESULTS_SIGNOFF) \
	  --checks $(ECO_RESULTS_CHECKS) --flat-timing $(ECO_RESULTS_FLAT) \
	  --check-summary $(ECO_RESULTS_CHECKS)/summary.txt --expect-checks $(ECO_CHECKS) \
	  --run-chip $(RESULTS_CHIP_RUN) --run-lane $(RESULTS_LANE_RUN) --commit $(RESULTS_COMMIT) \
	  $(addprefix --allow-missing ,$(RESULTS_ALLOW_MISSING)) --out $(ECO_RESULTS_DOC)
