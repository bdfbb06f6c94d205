# Results document: doc/results.rst from the sign-off and own-check outputs of one named build

.PHONY: results-doc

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
