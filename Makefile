# Etching-ACD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/etching_acd.toml
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
BUILD := build

.PHONY: all model units function coverage mutants synth floorplan pdn place scan cts grt route eco final revb early revb-early check signoff signoff-base signoff-revb release views test clean FORCE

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

# Revision B: the ECO on a copy of the base revision's final database into
# build/revb. It runs again only when the content of its inputs changes.
REVB := $(BUILD)/revb
REVB_CONFIG := signoff/etching_acd_revb.toml
REVB_INPUTS := $(BUILD)/flow/final.odb $(BUILD)/flow/final.slow.spef $(BUILD)/flow/final.fast.spef \
  eco/revb/eco.tcl eco/revb/port_timing.tcl eco/revb/pin_order.txt eco/revb/func.sdc \
  flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/stream.py flow/etching_acd/setup.tcl \
  flow/etching_acd/rc.tcl flow/etching_acd/extract.tcl flow/lib/sram_outputs.tcl

revb: $(REVB)/stamps/eco.done

$(REVB)/stamps/eco.sha: final FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_INPUTS) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb: inputs changed"; fi

$(REVB)/stamps/eco.done: $(REVB)/stamps/eco.sha
	@mkdir -p $(REVB)/logs $(REVB)/reports
	cp $(BUILD)/flow/final.odb $(REVB)/base.odb
	@echo "revb: ECO started"
	@start=$$(date +%s); \
	FLOW=$(abspath flow) ECO=$(abspath eco/revb) BUILD=$(abspath $(REVB)) BASE=$(abspath $(BUILD)/flow) \
	  SDC=$(abspath eco/revb/func.sdc) DESIGN_TOP=etching_acd TMPDIR=/tmp \
	  openroad -exit -no_splash eco/revb/eco.tcl > $(REVB)/logs/eco.log 2>&1; status=$$?; \
	grep '^FLOW' $(REVB)/logs/eco.log | sed 's/^FLOW/revb:/'; \
	echo "revb: ECO took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
	@touch $@

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

# Revision B's constraints on the placed database of the base revision
revb-early: place
	$(SIGNOFF) run $(REVB_CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/revb_early -D build=$(BUILD)

# Floorplan and scan targets on the placed database
check: place
	scripts/run_steps.sh check \
	  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/place.odb --before-scan" \
	  "floorplan check on a bad input: $(PYTHON) tests/floorplan/check_floorplan_test.py"

# The whole block: the flow to GDS, the sign-off command in every mode and
# at every corner, then the own checks of what it does not measure, each
# with its run on a bad input; then revision B from the base's final
# database, the command on its configuration and the own checks on it.
# Each half writes its status and the last target fails if either failed,
# so that a miss in one half does not hide the other. Under make -j2 the
# revision B ECO runs beside the base's sign-off, and revision B's
# sign-off starts after the base's, since both write runs/signoff.csv
# under --record.
SIGNOFF_STATUS := $(BUILD)/signoff/status

signoff: signoff-revb
	@for half in base revb; do echo "signoff: $$half $$(cat $(SIGNOFF_STATUS)/$$half)"; done
	@grep -qx passed $(SIGNOFF_STATUS)/base && grep -qx passed $(SIGNOFF_STATUS)/revb

signoff-base: final
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/base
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
	  "four-state reset check on bad inputs: $(PYTHON) tests/four_state/four_state_test.py" \
	  && echo passed > $(SIGNOFF_STATUS)/base || echo failed > $(SIGNOFF_STATUS)/base

signoff-revb: signoff-base revb
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/revb
	scripts/run_steps.sh signoff-revb \
	  "revision B sign-off: $(SIGNOFF) run $(REVB_CONFIG) $(SIGNOFF_ARGS) -D build=$(BUILD)" \
	  "revision B floorplan check: $(PYTHON) scripts/check_floorplan.py $(REVB)/final.odb --decision-edge south" \
	  "revision B clock report: $(PYTHON) scripts/clock_report.py $(REVB)/final.odb --sdc eco/revb/func.sdc --spef $(REVB)/final.spef" \
	  "revision B scan shift with the base chains: $(PYTHON) scripts/scan_shift.py $(REVB)/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt" \
	  "revision B budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(REVB)/final.odb" \
	  "revision B budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(REVB)/final.odb" \
	  && echo passed > $(SIGNOFF_STATUS)/revb || echo failed > $(SIGNOFF_STATUS)/revb

# The release bars on both configurations, run after make signoff has
# recorded runs/signoff.csv (the command refuses --record and --release in
# one run): nothing may be open, and the figures must match the record
release:
	scripts/run_steps.sh release \
	  "release, base revision: $(SIGNOFF) run $(CONFIG) --release --out $(BUILD)/signoff/release_base" \
	  "release, revision B: $(SIGNOFF) run $(REVB_CONFIG) --release -D build=$(BUILD) --out $(BUILD)/signoff/release_revb"

# Hand-off views of each revision into build/views/REVISION. Revision B
# joins once its ECO has written build/revb/final.odb.
REVISIONS ?= base $(if $(wildcard $(BUILD)/revb/final.odb),revb)
VIEWS_FROM_base := $(BUILD)/flow
VIEWS_FROM_revb := $(BUILD)/revb
VIEWS_CONFIG_base := signoff/etching_acd.toml
VIEWS_CONFIG_revb := signoff/etching_acd_revb.toml

views: final
	$(foreach revision,$(REVISIONS),$(MAKE) --no-print-directory -C flow/views REVISION=$(revision) \
	  FROM=$(abspath $(VIEWS_FROM_$(revision))) OUT=$(abspath $(BUILD)/views/$(revision)) \
	  CONFIG=$(abspath $(VIEWS_CONFIG_$(revision))) &&) true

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
	  "floorplan check: $(MAKE) --no-print-directory check" \
	  "revision B early sign-off: $(MAKE) --no-print-directory revb-early" \
	  "revision B budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(BUILD)/flow/place.odb" \
	  "revision B budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(BUILD)/flow/place.odb"

clean:
	$(MAKE) -C flow clean
	rm -rf $(BUILD)/signoff $(REVB)
