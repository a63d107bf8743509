# Etching-ACD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/etching_acd.toml
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
BUILD := build

.PHONY: all model units function coverage mutants synth floorplan pdn place scan cts grt route eco final early check signoff test clean

all: place

# Regenerate the test cases from the reference model
model:
	$(PYTHON) model/make_cases.py

# Unit tests against the cycle-level models
units:
	scripts/run_steps.sh units \
	  "tracker: $(PYTHON) tests/unit/tracker/run.py" \
	  "joint detector: $(PYTHON) tests/unit/joint_detector/run.py" \
	  "canceller: $(PYTHON) tests/unit/canceller/run.py" \
	  "control: $(PYTHON) tests/unit/control/run.py"

# Sign-off of the sources and the bench
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# Implementation stages
synth floorplan pdn place scan cts grt route eco final:
	$(MAKE) -C flow $@

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed database
check: place
	scripts/run_steps.sh check \
	  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/place.odb --before-scan" \
	  "floorplan check on a bad input: $(PYTHON) tests/floorplan/check_floorplan_test.py"

# The whole block: the flow to GDS, the sign-off command in every mode and
# at every corner, then the own checks of what it does not measure, each
# with its run on a bad input
signoff: final
	scripts/run_steps.sh signoff \
	  "sign-off: $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)" \
	  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/final.odb" \
	  "floorplan check on a bad input: $(PYTHON) tests/floorplan/check_floorplan_test.py" \
	  "floorplan check on a stitched database said to be from before the scan stage: scripts/expect_fail.sh '^FAIL scan chains' $(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/final.odb --before-scan" \
	  "clock report: $(PYTHON) scripts/clock_report.py $(BUILD)/flow/final.odb --spef $(BUILD)/flow/final.spef" \
	  "clock report on a bad input: scripts/expect_fail.sh '^FAIL fast CLK skew' $(PYTHON) scripts/clock_report.py $(BUILD)/flow/final.odb --spef $(BUILD)/flow/final.spef --corners fast --detour 20" \
	  "scan shift: $(PYTHON) scripts/scan_shift.py $(BUILD)/flow/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt" \
	  "scan shift on a bad input: scripts/expect_fail.sh '^FAIL chain 0' $(PYTHON) scripts/scan_shift.py $(BUILD)/flow/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt --swap" \
	  "four-state reset check: $(PYTHON) scripts/four_state.py" \
	  "four-state reset check on bad inputs: $(PYTHON) tests/four_state/four_state_test.py"

# Everything that CI runs
test:
	scripts/run_steps.sh test \
	  "unit tests: $(MAKE) --no-print-directory units" \
	  "sources and bench: $(MAKE) --no-print-directory function" \
	  "coverage: $(MAKE) --no-print-directory coverage" \
	  "four-state reset check: $(PYTHON) scripts/four_state.py" \
	  "four-state reset check on bad inputs: $(PYTHON) tests/four_state/four_state_test.py" \
	  "mutants: $(MAKE) --no-print-directory mutants" \
	  "flow through placement: $(MAKE) --no-print-directory place" \
	  "early sign-off: $(MAKE) --no-print-directory early" \
	  "floorplan check: $(MAKE) --no-print-directory check"

clean:
	$(MAKE) -C flow clean
	rm -rf $(BUILD)/signoff
