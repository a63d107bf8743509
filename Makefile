# Etching-ACD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/etching_acd.toml
BUILD := build

.PHONY: all model units function mutants synth floorplan pdn place early check test clean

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

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# Implementation stages
synth floorplan pdn place:
	$(MAKE) -C flow $@

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed database
check: place
	scripts/run_steps.sh check \
	  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/place.odb" \
	  "floorplan check on a bad input: $(PYTHON) tests/floorplan/check_floorplan_test.py"

# Everything that CI runs
test:
	scripts/run_steps.sh test \
	  "unit tests: $(MAKE) --no-print-directory units" \
	  "sources and bench: $(MAKE) --no-print-directory function" \
	  "mutants: $(MAKE) --no-print-directory mutants" \
	  "flow through placement: $(MAKE) --no-print-directory place" \
	  "early sign-off: $(MAKE) --no-print-directory early" \
	  "floorplan check: $(MAKE) --no-print-directory check"

clean:
	$(MAKE) -C flow clean
	rm -rf $(BUILD)/signoff
