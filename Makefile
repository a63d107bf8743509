# Etching-ACD

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/etching_acd.toml
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
BUILD := build

.PHONY: ports release-base release-revb release-wordflags_base release-wordflags_revb release-replaywords_base release-replaywords_revb signoff-wordflags-base signoff-wordflags-revb signoff-replaywords-base signoff-replaywords-revb wordflags wordflags-src wordflags-synth replaywords replaywords-src replaywords-synth all model units function coverage mutants synth floorplan pdn place scan cts grt route eco final revb early revb-early check signoff signoff-base signoff-revb release views test clean FORCE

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
SIGNOFF_HALVES := base revb wordflags_base wordflags_revb replaywords_base replaywords_revb diodes_base diodes_revb
# Under --record each run writes runs/signoff.csv, so the runs follow one
# another; otherwise they may run side by side under make -j. Release
# 1.1's own arguments count too, since its runs write the same file.
# Release 1.2's own --record alone orders nothing, so that its first
# record runs beside the others: each run rewrites only its own lines, at
# its end, and the two release 1.2 runs end apart because revision B's
# chain of ECOs is the longer.
RECORDING := $(findstring --record,$(SIGNOFF_ARGS) $(WORDFLAGS_SIGNOFF_ARGS))
# At most two whole sign-off runs at a time, whatever make's -j: four side
# by side ran out of the machine's 47 GB (run signoff-10). Each run of
# make signoff and make release takes its slot's lock, and flock waits
# for it.
SIGNOFF_SLOT_base := a
SIGNOFF_SLOT_wordflags_base := a
SIGNOFF_SLOT_revb := b
SIGNOFF_SLOT_wordflags_revb := b
SIGNOFF_SLOT_replaywords_base := a
SIGNOFF_SLOT_replaywords_revb := b
SIGNOFF_SLOT_diodes_base := a
SIGNOFF_SLOT_diodes_revb := b
signoff_slot = flock $(SIGNOFF_STATUS)/slot_$(SIGNOFF_SLOT_$(1)).lock

signoff: signoff-base signoff-revb signoff-wordflags-base signoff-wordflags-revb signoff-replaywords-base signoff-replaywords-revb \
  signoff-diodes-base signoff-diodes-revb
	@for half in $(SIGNOFF_HALVES); do echo "signoff: $$half $$(cat $(SIGNOFF_STATUS)/$$half)"; done
	@for half in $(SIGNOFF_HALVES); do grep -qx passed $(SIGNOFF_STATUS)/$$half || exit 1; done

signoff-base: final
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/base
	scripts/run_steps.sh signoff \
	  "sign-off: $(call signoff_slot,base) $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)" \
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

signoff-revb: revb $(if $(RECORDING),signoff-base)
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/revb
	scripts/run_steps.sh signoff-revb \
	  "revision B sign-off: $(call signoff_slot,revb) $(SIGNOFF) run $(REVB_CONFIG) $(SIGNOFF_ARGS) -D build=$(BUILD)" \
	  "revision B floorplan check: $(PYTHON) scripts/check_floorplan.py $(REVB)/final.odb --decision-edge south" \
	  "revision B clock report: $(PYTHON) scripts/clock_report.py $(REVB)/final.odb --sdc eco/revb/func.sdc --spef $(REVB)/final.spef" \
	  "revision B scan shift with the base chains: $(PYTHON) scripts/scan_shift.py $(REVB)/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt" \
	  "revision B budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(REVB)/final.odb" \
	  "revision B budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(REVB)/final.odb" \
	  && echo passed > $(SIGNOFF_STATUS)/revb || echo failed > $(SIGNOFF_STATUS)/revb

# The release bars on each configuration, run after make signoff has
# recorded runs/signoff.csv (the command refuses --record and --release in
# one run): nothing may be open, and the figures must match the record.
# They take the sign-off slots above, so that two run at a time at most.
RELEASE_CONFIG_base := $(CONFIG)
RELEASE_CONFIG_revb := $(REVB_CONFIG)
RELEASE_CONFIG_wordflags_base := signoff/etching_acd_wordflags.toml
RELEASE_CONFIG_wordflags_revb := signoff/etching_acd_revb_wordflags.toml
RELEASE_CONFIG_replaywords_base := signoff/etching_acd_replaywords.toml
RELEASE_CONFIG_replaywords_revb := signoff/etching_acd_revb_replaywords.toml
RELEASE_CONFIG_diodes_base := signoff/etching_acd_diodes.toml
RELEASE_CONFIG_diodes_revb := signoff/etching_acd_revb_diodes.toml
RELEASES := base revb wordflags_base wordflags_revb replaywords_base replaywords_revb diodes_base diodes_revb
RELEASE_DEFINES := $(foreach name,revb wordflags_base wordflags_revb replaywords_base replaywords_revb diodes_base diodes_revb,$(eval RELEASE_DEFINE_$(name) := -D build=$(BUILD)))

release: $(addprefix release-,$(RELEASES))
	@for name in $(RELEASES); do echo "release: $$name $$(cat $(SIGNOFF_STATUS)/release_$$name)"; done
	@for name in $(RELEASES); do grep -qx passed $(SIGNOFF_STATUS)/release_$$name || exit 1; done

$(addprefix release-,$(RELEASES)): release-%:
	@mkdir -p $(SIGNOFF_STATUS)
	scripts/run_steps.sh release-$* \
	  "release $*: $(call signoff_slot,$*) $(SIGNOFF) run $(RELEASE_CONFIG_$*) --release $(RELEASE_DEFINE_$*) --out $(BUILD)/signoff/release_$*" \
	  && echo passed > $(SIGNOFF_STATUS)/release_$* || echo failed > $(SIGNOFF_STATUS)/release_$*

# Port timing of each database at every corner, one corner a session, with
# the cells' Liberty that sign-off reads (CELLS=signoff), into build/ports
PORTS_ODB_base := $(BUILD)/flow
PORTS_ODB_revb := $(REVB)
PORTS_ODB_wordflags_base := $(BUILD)/wordflags/base
PORTS_ODB_wordflags_revb := $(BUILD)/wordflags/revb
PORTS_ODB_replaywords_base := $(BUILD)/replaywords/base
PORTS_ODB_replaywords_revb := $(BUILD)/replaywords/revb
PORTS_ODB_diodes_base := $(BUILD)/diodes/base
PORTS_ODB_diodes_revb := $(BUILD)/diodes/revb
PORTS_SDC_base := constraints/func.sdc
PORTS_SDC_revb := eco/revb/func.sdc
PORTS_SDC_wordflags_base := constraints/func.sdc
PORTS_SDC_wordflags_revb := eco/revb/func.sdc
PORTS_SDC_replaywords_base := constraints/func.sdc
PORTS_SDC_replaywords_revb := eco/revb/func.sdc
PORTS_SDC_diodes_base := constraints/func.sdc
PORTS_SDC_diodes_revb := eco/revb/func.sdc
PORTS_SPEF_slow := final.slow.spef
PORTS_SPEF_typ := final.spef
PORTS_SPEF_fast := final.fast.spef

ports:
	@mkdir -p $(BUILD)/ports
	@for name in $(RELEASES); do for corner in slow typ fast; do \
	  case $$name in base) from=$(PORTS_ODB_base) sdc=$(PORTS_SDC_base);; revb) from=$(PORTS_ODB_revb) sdc=$(PORTS_SDC_revb);; \
	    wordflags_base) from=$(PORTS_ODB_wordflags_base) sdc=$(PORTS_SDC_wordflags_base);; \
	    wordflags_revb) from=$(PORTS_ODB_wordflags_revb) sdc=$(PORTS_SDC_wordflags_revb);; \
	    replaywords_base) from=$(PORTS_ODB_replaywords_base) sdc=$(PORTS_SDC_replaywords_base);; \
	    replaywords_revb) from=$(PORTS_ODB_replaywords_revb) sdc=$(PORTS_SDC_replaywords_revb);; \
	    diodes_base) from=$(PORTS_ODB_diodes_base) sdc=$(PORTS_SDC_diodes_base);; \
	    diodes_revb) from=$(PORTS_ODB_diodes_revb) sdc=$(PORTS_SDC_diodes_revb);; esac; \
	  spef=$$(case $$corner in slow) echo $(PORTS_SPEF_slow);; typ) echo $(PORTS_SPEF_typ);; fast) echo $(PORTS_SPEF_fast);; esac); \
	  CELLS=signoff CORNER=$$corner ODB=$$from/final.odb SPEF=$$from/$$spef SDC=$(abspath .)/$$sdc FLOW=$(abspath flow) \
	    REPORT=$(abspath $(BUILD))/ports/$${name}_$$corner.txt openroad -exit -no_splash eco/revb/port_timing.tcl \
	    > $(BUILD)/ports/$${name}_$$corner.log 2>&1 || { tail -5 $(BUILD)/ports/$${name}_$$corner.log; exit 1; }; \
	  echo "ports: $$name $$corner"; grep -v '^Port timing' $(BUILD)/ports/$${name}_$$corner.txt | head -12; \
	done; done

# Hand-off views of each revision into build/views/REVISION. Revision B
# and the release 1.1, 1.2 and 1.3 databases join once their ECOs have written
# them.
REVISIONS ?= base $(if $(wildcard $(BUILD)/revb/final.odb),revb) \
  $(if $(wildcard $(BUILD)/wordflags/base/final.odb),wordflags_base) \
  $(if $(wildcard $(BUILD)/wordflags/revb/final.odb),wordflags_revb) \
  $(if $(wildcard $(BUILD)/replaywords/base/final.odb),replaywords_base) \
  $(if $(wildcard $(BUILD)/replaywords/revb/final.odb),replaywords_revb) \
  $(if $(wildcard $(BUILD)/diodes/base/final.odb),diodes_base) \
  $(if $(wildcard $(BUILD)/diodes/revb/final.odb),diodes_revb)
VIEWS_FROM_base := $(BUILD)/flow
VIEWS_FROM_revb := $(BUILD)/revb
VIEWS_FROM_wordflags_base := $(BUILD)/wordflags/base
VIEWS_FROM_wordflags_revb := $(BUILD)/wordflags/revb
VIEWS_FROM_replaywords_base := $(BUILD)/replaywords/base
VIEWS_FROM_replaywords_revb := $(BUILD)/replaywords/revb
VIEWS_FROM_diodes_base := $(BUILD)/diodes/base
VIEWS_FROM_diodes_revb := $(BUILD)/diodes/revb
VIEWS_CONFIG_base := signoff/etching_acd.toml
VIEWS_CONFIG_revb := signoff/etching_acd_revb.toml
VIEWS_CONFIG_wordflags_base := signoff/etching_acd_wordflags.toml
VIEWS_CONFIG_wordflags_revb := signoff/etching_acd_revb_wordflags.toml
VIEWS_CONFIG_replaywords_base := signoff/etching_acd_replaywords.toml
VIEWS_CONFIG_replaywords_revb := signoff/etching_acd_revb_replaywords.toml
VIEWS_CONFIG_diodes_base := signoff/etching_acd_diodes.toml
VIEWS_CONFIG_diodes_revb := signoff/etching_acd_revb_diodes.toml

views: final
	$(foreach revision,$(REVISIONS),$(MAKE) --no-print-directory -C flow/views REVISION=$(revision) \
	  FROM=$(abspath $(VIEWS_FROM_$(revision))) OUT=$(abspath $(BUILD)/views/$(revision)) \
	  CONFIG=$(abspath $(VIEWS_CONFIG_$(revision))) &&) true

# Release 1.1: the decision words carry their own step's lock flags. The
# RTL, model and bench changes are patches in eco/wordflags/ that are
# applied to a copy of the frozen sources in build/wordflags/src.
WORDFLAGS := $(BUILD)/wordflags
WORDFLAGS_SRC := $(WORDFLAGS)/src
WORDFLAGS_PATCHES := eco/wordflags/rtl.patch eco/wordflags/model.patch eco/wordflags/bench.patch
WORDFLAGS_CONFIG := signoff/etching_acd_wordflags.toml
WORDFLAGS_SOURCES := design.json $(shell git ls-files rtl model tb tests/unit 2>/dev/null)

wordflags-src: $(WORDFLAGS)/design.json

$(WORDFLAGS)/design.json: $(WORDFLAGS_PATCHES) $(WORDFLAGS_SOURCES) eco/wordflags/design_json.py
	rm -rf $(WORDFLAGS_SRC)
	mkdir -p $(WORDFLAGS_SRC)/tests
	cp -r rtl model tb design.json $(WORDFLAGS_SRC)/
	cp -r tests/unit $(WORDFLAGS_SRC)/tests/
	for patch in $(WORDFLAGS_PATCHES); do patch -p1 -s -d $(WORDFLAGS_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/wordflags/design_json.py $(WORDFLAGS_SRC)/design.json $(WORDFLAGS_SRC) $@

# The patched copy's synthesis, by the flow's own synthesis stage
WORDFLAGS_SYNTH := $(WORDFLAGS)/synth/synth.v

wordflags-synth: $(WORDFLAGS)/design.json
	$(MAKE) -C flow synth BUILD=$(abspath $(WORDFLAGS)/synth) DESIGN_JSON=$(abspath $(WORDFLAGS)/design.json)

# The ECO on each revision's released final database into
# build/wordflags/REVISION. It runs again only when the content of its
# inputs changes. Its repair rounds run a copy of the flow's ECO round
# (flow/etching_acd/eco.tcl, an input of release 1.0 that stays as it is)
# with eco/wordflags/round.patch applied, which mends the round's fanout
# split (run wordflags-4). The copy is written to standard output, since
# patch refuses an output path through a link, such as build/.
WORDFLAGS_SCRIPTS := eco/wordflags/eco.tcl eco/wordflags/cone_patch.py eco/wordflags/place.tcl eco/wordflags/final.tcl \
  flow/etching_acd/eco.tcl eco/wordflags/round.patch \
  flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/stream.py flow/lib/picture.py flow/etching_acd/setup.tcl \
  flow/etching_acd/rc.tcl flow/etching_acd/extract.tcl flow/lib/sram_outputs.tcl
WORDFLAGS_FROM_base := $(BUILD)/flow
WORDFLAGS_FROM_revb := $(REVB)
WORDFLAGS_SDC_base := constraints/func.sdc
WORDFLAGS_SDC_revb := eco/revb/func.sdc
WORDFLAGS_BUILT_base := final
WORDFLAGS_BUILT_revb := revb

define wordflags_eco
$(WORDFLAGS)/$(1)/stamps/eco.sha: $(WORDFLAGS_BUILT_$(1)) wordflags-synth FORCE
	@mkdir -p $$(@D)
	@sha256sum $(WORDFLAGS_FROM_$(1))/final.odb $(WORDFLAGS_FROM_$(1))/final.slow.spef $(WORDFLAGS_FROM_$(1))/final.fast.spef \
	  $(WORDFLAGS_SYNTH) $(BUILD)/flow/reports/scan_chains.txt $(WORDFLAGS_SDC_$(1)) $(WORDFLAGS_SCRIPTS) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "wordflags $(1): inputs changed"; fi

$(WORDFLAGS)/$(1)/stamps/eco.done: $(WORDFLAGS)/$(1)/stamps/eco.sha
	@mkdir -p $(WORDFLAGS)/$(1)/logs $(WORDFLAGS)/$(1)/reports
	cp $(WORDFLAGS_FROM_$(1))/final.odb $(WORDFLAGS)/$(1)/base.odb
	patch -s -o - flow/etching_acd/eco.tcl eco/wordflags/round.patch > $(WORDFLAGS)/$(1)/round.tcl
	@echo "wordflags $(1): ECO started"
	@start=$$$$(date +%s); \
	export FLOW=$(abspath flow) ECO=$(abspath eco/wordflags) BUILD=$(abspath $(WORDFLAGS)/$(1)) \
	  BASE=$(abspath $(WORDFLAGS_FROM_$(1))) NETLIST=$(abspath $(WORDFLAGS_SYNTH)) \
	  CHAINS=$(abspath $(BUILD)/flow/reports/scan_chains.txt) SDC=$(abspath $(WORDFLAGS_SDC_$(1))) \
	  DESIGN_TOP=etching_acd TMPDIR=/tmp PYTHON=$(PYTHON); \
	for step in edit:eco/wordflags/eco.tcl:0 round1:$(WORDFLAGS)/$(1)/round.tcl:1 round2:$(WORDFLAGS)/$(1)/round.tcl:2 \
	    final:eco/wordflags/final.tcl:0; do \
	  name=$$$${step%%:*}; script=$$$$(echo $$$$step | cut -d: -f2); \
	  ECO_ROUND=$$$${step##*:} openroad -exit -no_splash $$$$script > $(WORDFLAGS)/$(1)/logs/$$$$name.log 2>&1; status=$$$$?; \
	  grep '^FLOW\|^cone_patch: [0-9]' $(WORDFLAGS)/$(1)/logs/$$$$name.log | sed 's/^FLOW/wordflags $(1) '$$$$name':/'; \
	  echo "wordflags $(1): $$$$name exit $$$$status"; \
	  [ $$$$status -eq 0 ] || break; \
	done; \
	echo "wordflags $(1): ECO took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status
	@touch $$@
endef
$(foreach revision,base revb,$(eval $(call wordflags_eco,$(revision))))

wordflags: $(WORDFLAGS)/base/stamps/eco.done $(WORDFLAGS)/revb/stamps/eco.done

# Extra arguments of the release 1.1 sign-off runs alone, such as --record
# for their first figures while release 1.0's runs compare with theirs
WORDFLAGS_SIGNOFF_ARGS ?=

# Release 1.1 of each revision: the sign-off command on its configuration,
# then the own checks on its final database, with the chain list that its
# ECO updated and the patched copy's RTL for the four-state check
WORDFLAGS_CHECKS_base := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(WORDFLAGS)/base/final.odb"
WORDFLAGS_CHECKS_revb := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(WORDFLAGS)/revb/final.odb --decision-edge south" \
  "budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(WORDFLAGS)/revb/final.odb" \
  "budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(WORDFLAGS)/revb/final.odb"
WORDFLAGS_SIGNOFF_CONFIG_base := $(WORDFLAGS_CONFIG)
WORDFLAGS_SIGNOFF_CONFIG_revb := signoff/etching_acd_revb_wordflags.toml
WORDFLAGS_AFTER_base := signoff-revb
WORDFLAGS_AFTER_revb := signoff-wordflags-base

define wordflags_signoff
signoff-wordflags-$(1): $(WORDFLAGS)/$(1)/stamps/eco.done $(if $(RECORDING),$(WORDFLAGS_AFTER_$(1)))
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/wordflags_$(1)
	scripts/run_steps.sh signoff-wordflags-$(1) \
	  "sign-off: $(call signoff_slot,wordflags_$(1)) $(SIGNOFF) run $(WORDFLAGS_SIGNOFF_CONFIG_$(1)) $(SIGNOFF_ARGS) $(WORDFLAGS_SIGNOFF_ARGS) -D build=$(BUILD)" \
	  $(WORDFLAGS_CHECKS_$(1)) \
	  "clock report: $(PYTHON) scripts/clock_report.py $(WORDFLAGS)/$(1)/final.odb --sdc $(WORDFLAGS_SDC_$(1)) --spef $(WORDFLAGS)/$(1)/final.spef" \
	  "scan shift: $(PYTHON) scripts/scan_shift.py $(WORDFLAGS)/$(1)/final.odb --chains $(WORDFLAGS)/$(1)/reports/scan_chains.txt --work $(WORDFLAGS)/$(1)/scan_shift" \
	  "scan shift with the released chain list: scripts/expect_fail.sh '^FAIL' $(PYTHON) scripts/scan_shift.py $(WORDFLAGS)/$(1)/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt --work $(WORDFLAGS)/$(1)/scan_shift_released" \
	  "four-state reset check: $(PYTHON) scripts/four_state.py --source $(WORDFLAGS_SRC) --work $(WORDFLAGS)/$(1)/four_state" \
	  && echo passed > $(SIGNOFF_STATUS)/wordflags_$(1) || echo failed > $(SIGNOFF_STATUS)/wordflags_$(1)
endef
$(foreach revision,base revb,$(eval $(call wordflags_signoff,$(revision))))

# Release 1.1's cases, written by the patched copy's model. The cases of
# release 1.0 in tests/cases/ stay as they are.
.PHONY: wordflags-model wordflags-units wordflags-function wordflags-coverage wordflags-mutants wordflags-check-1.0

wordflags-model: wordflags-src
	$(PYTHON) $(WORDFLAGS_SRC)/model/make_cases.py --out tests/cases/wordflags

# Unit tests, sources and bench, coverage and mutants of the patched copy.
# The patches change the joint detector and the control units and their
# tests; the tracker and the canceller stay as make units tests them.
wordflags-units: wordflags-src
	scripts/run_steps.sh wordflags-units \
	  "joint detector: $(PYTHON) $(WORDFLAGS_SRC)/tests/unit/joint_detector/run.py --work $(WORDFLAGS)/unit/detector" \
	  "control: $(PYTHON) $(WORDFLAGS_SRC)/tests/unit/control/run.py --work $(WORDFLAGS)/unit/control"

wordflags-function: wordflags-src
	$(SIGNOFF) run $(WORDFLAGS_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/wf_function

wordflags-coverage: wordflags-src
	$(SIGNOFF) run $(WORDFLAGS_CONFIG) --only coverage --out $(BUILD)/signoff/wf_coverage

wordflags-mutants: wordflags-src
	$(SIGNOFF) run $(WORDFLAGS_CONFIG) --only mutants --out $(BUILD)/signoff/wf_mutants

# The patched bench's lock_changes case on the RTL of release 1.0, where
# every word must carry the flags of its production and the case must
# fail, then on the patched copy, where it must pass. Each bench is built
# with Verilator from a design description's RTL, the patched bench and
# the kit's SRAM and cell models.
WORDFLAGS_CHECK := $(WORDFLAGS)/check
WORDFLAGS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
WORDFLAGS_MODELS := $(addprefix $(WORDFLAGS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(addprefix $(WORDFLAGS_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
WORDFLAGS_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

# Build the bench into folder $(2) with the RTL that design description $(1) lists,
# and the bench of design description $(3), release 1.1's by default.
# The long function of the bench's processes is compiled without optimization,
# which takes seconds instead of minutes.
define wordflags_bench
	rm -rf $(2)
	mkdir -p $(2)
	@echo "wordflags: building the bench with the RTL of $(1) into $(2)"
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0" --top-module etching_acd_tb \
	  -Mdir $(2)/obj -o bench $(WORDFLAGS_MODELS) $(call WORDFLAGS_FILES,$(1),["files"]) \
	  $(call WORDFLAGS_FILES,$(or $(3),$(WORDFLAGS)/design.json),["bench"]["files"]) > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; exit 1; }
endef

# Run lock_changes alone on the bench in folder $(1): it passes when its last line is BENCH PASS
WORDFLAGS_LOCK_CHANGES = bash -c '$(1)/obj/bench +test=lock_changes +period_ns=8.51 > $(1)/lock_changes.log 2>&1; \
  status=$$?; cat $(1)/lock_changes.log; test $$status -eq 0 && grep -v "^- " $(1)/lock_changes.log | tail -n 1 | grep -qx "BENCH PASS"'

wordflags-check-1.0: wordflags-src
	$(call wordflags_bench,design.json,$(WORDFLAGS_CHECK)/release_1.0)
	$(call wordflags_bench,$(WORDFLAGS)/design.json,$(WORDFLAGS_CHECK)/release_1.1)
	@echo "wordflags: lock_changes on the RTL of release 1.0, which must fail"
	scripts/expect_fail.sh '^lock_changes: [1-9][0-9]* of [0-9]+ words differ from the case' \
	  $(call WORDFLAGS_LOCK_CHANGES,$(WORDFLAGS_CHECK)/release_1.0)
	@echo "wordflags: lock_changes on the patched copy, which must pass"
	$(call WORDFLAGS_LOCK_CHANGES,$(WORDFLAGS_CHECK)/release_1.1)
	@echo "wordflags: lock_changes fails on release 1.0 and passes on release 1.1"

# Release 1.2: a replay takes REPLAY_WORDS in its start clear. The RTL,
# model and bench changes are patches in eco/replaywords/ that are applied
# to a copy of release 1.1's patched sources in build/replaywords/src.
REPLAYWORDS := $(BUILD)/replaywords
REPLAYWORDS_SRC := $(REPLAYWORDS)/src
REPLAYWORDS_PATCHES := eco/replaywords/rtl.patch eco/replaywords/model.patch eco/replaywords/bench.patch
REPLAYWORDS_CONFIG := signoff/etching_acd_replaywords.toml

replaywords-src: $(REPLAYWORDS)/design.json

$(REPLAYWORDS)/design.json: $(WORDFLAGS)/design.json $(REPLAYWORDS_PATCHES)
	rm -rf $(REPLAYWORDS_SRC)
	mkdir -p $(REPLAYWORDS_SRC)
	cp -r $(WORDFLAGS_SRC)/. $(REPLAYWORDS_SRC)/
	for patch in $(REPLAYWORDS_PATCHES); do patch -p1 -s -d $(REPLAYWORDS_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/wordflags/design_json.py $(REPLAYWORDS_SRC)/design.json $(REPLAYWORDS_SRC) $@

# The patched copy's synthesis, by the flow's own synthesis stage
REPLAYWORDS_SYNTH := $(REPLAYWORDS)/synth/synth.v

replaywords-synth: $(REPLAYWORDS)/design.json
	$(MAKE) -C flow synth BUILD=$(abspath $(REPLAYWORDS)/synth) DESIGN_JSON=$(abspath $(REPLAYWORDS)/design.json)

# The ECO on each revision's release 1.1 final database into
# build/replaywords/REVISION. It runs release 1.1's edit, repair rounds
# and final scripts, copied and patched by eco/replaywords/scripts.patch
# so that the cells and nets that it adds take names of their own, with
# the area recovery of eco/replaywords/area.tcl after the repair rounds and
# the clock gate step of eco/replaywords/gates.tcl (with gate_patch.py,
# made from the patched cone_patch.py by eco/replaywords/gates.patch)
# before the final step. It runs again only when the content of its inputs
# changes, and then from the first step whose own inputs changed
# (eco/replaywords/eco_steps.sh).
REPLAYWORDS_FLOW_FILES := flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/stream.py flow/lib/picture.py \
  flow/etching_acd/setup.tcl flow/etching_acd/rc.tcl flow/etching_acd/extract.tcl flow/lib/sram_outputs.tcl
REPLAYWORDS_SCRIPTS := eco/wordflags/eco.tcl eco/wordflags/cone_patch.py eco/wordflags/place.tcl eco/wordflags/final.tcl \
  flow/etching_acd/eco.tcl eco/wordflags/round.patch eco/replaywords/scripts.patch eco/replaywords/area.tcl \
  eco/replaywords/gates.tcl eco/replaywords/gates.patch eco/replaywords/eco_steps.sh $(REPLAYWORDS_FLOW_FILES)

define replaywords_eco
REPLAYWORDS_EDIT_INPUTS_$(1) := $(WORDFLAGS)/$(1)/final.odb $(WORDFLAGS)/$(1)/final.slow.spef $(WORDFLAGS)/$(1)/final.fast.spef \
  $(REPLAYWORDS_SYNTH) $(WORDFLAGS)/$(1)/reports/scan_chains.txt $(WORDFLAGS_SDC_$(1)) $(REPLAYWORDS_FLOW_FILES)

$(REPLAYWORDS)/$(1)/stamps/eco.sha: $(WORDFLAGS)/$(1)/stamps/eco.done replaywords-synth FORCE
	@mkdir -p $$(@D)
	@sha256sum $(WORDFLAGS)/$(1)/final.odb $(WORDFLAGS)/$(1)/final.slow.spef $(WORDFLAGS)/$(1)/final.fast.spef \
	  $(REPLAYWORDS_SYNTH) $(WORDFLAGS)/$(1)/reports/scan_chains.txt $(WORDFLAGS_SDC_$(1)) $(REPLAYWORDS_SCRIPTS) \
	  | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "replaywords $(1): inputs changed"; fi

$(REPLAYWORDS)/$(1)/stamps/eco.done: $(REPLAYWORDS)/$(1)/stamps/eco.sha
	@mkdir -p $(REPLAYWORDS)/$(1)/logs $(REPLAYWORDS)/$(1)/reports
	rm -rf $(REPLAYWORDS)/$(1)/scripts
	mkdir -p $(REPLAYWORDS)/$(1)/scripts
	cp eco/wordflags/eco.tcl eco/wordflags/cone_patch.py eco/wordflags/place.tcl eco/wordflags/final.tcl $(REPLAYWORDS)/$(1)/scripts/
	patch -s -o - flow/etching_acd/eco.tcl eco/wordflags/round.patch > $(REPLAYWORDS)/$(1)/scripts/round.tcl
	patch -p1 -s -d $(REPLAYWORDS)/$(1)/scripts < eco/replaywords/scripts.patch
	cp eco/replaywords/area.tcl eco/replaywords/gates.tcl $(REPLAYWORDS)/$(1)/scripts/
	patch -s -o - $(REPLAYWORDS)/$(1)/scripts/cone_patch.py eco/replaywords/gates.patch > $(REPLAYWORDS)/$(1)/scripts/gate_patch.py
	cp $(WORDFLAGS)/$(1)/final.odb $(REPLAYWORDS)/$(1)/base.odb
	@echo "replaywords $(1): ECO started"
	@start=$$$$(date +%s); \
	export FLOW=$(abspath flow) ECO=$(abspath $(REPLAYWORDS)/$(1)/scripts) BUILD=$(abspath $(REPLAYWORDS)/$(1)) \
	  BASE=$(abspath $(WORDFLAGS)/$(1)) NETLIST=$(abspath $(REPLAYWORDS_SYNTH)) \
	  CHAINS=$(abspath $(WORDFLAGS)/$(1)/reports/scan_chains.txt) SDC=$(abspath $(WORDFLAGS_SDC_$(1))) \
	  DESIGN_TOP=etching_acd TMPDIR=/tmp PYTHON=$(PYTHON); \
	eco/replaywords/eco_steps.sh "replaywords $(1)" $(abspath $(REPLAYWORDS)/$(1)) $(abspath $(REPLAYWORDS)/$(1)/scripts) \
	  $$(REPLAYWORDS_EDIT_INPUTS_$(1)); status=$$$$?; \
	echo "replaywords $(1): ECO took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status
	@touch $$@
endef
$(foreach revision,base revb,$(eval $(call replaywords_eco,$(revision))))

replaywords: $(REPLAYWORDS)/base/stamps/eco.done $(REPLAYWORDS)/revb/stamps/eco.done

# Extra arguments of the release 1.2 sign-off runs alone, such as --record
REPLAYWORDS_SIGNOFF_ARGS ?=

# Release 1.2 of each revision: the sign-off command on its configuration,
# then the own checks on its final database, with release 1.1's chain list
# as its ECO passed it on and the patched copy's RTL for the four-state check
REPLAYWORDS_CHECKS_base := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(REPLAYWORDS)/base/final.odb"
REPLAYWORDS_CHECKS_revb := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(REPLAYWORDS)/revb/final.odb --decision-edge south" \
  "budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(REPLAYWORDS)/revb/final.odb" \
  "budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(REPLAYWORDS)/revb/final.odb"
REPLAYWORDS_SIGNOFF_CONFIG_base := $(REPLAYWORDS_CONFIG)
REPLAYWORDS_SIGNOFF_CONFIG_revb := signoff/etching_acd_revb_replaywords.toml
REPLAYWORDS_AFTER_base := signoff-wordflags-revb
REPLAYWORDS_AFTER_revb := signoff-replaywords-base

define replaywords_signoff
signoff-replaywords-$(1): $(REPLAYWORDS)/$(1)/stamps/eco.done $(if $(RECORDING),$(REPLAYWORDS_AFTER_$(1)))
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/replaywords_$(1)
	scripts/run_steps.sh signoff-replaywords-$(1) \
	  "sign-off: $(call signoff_slot,replaywords_$(1)) $(SIGNOFF) run $(REPLAYWORDS_SIGNOFF_CONFIG_$(1)) $(SIGNOFF_ARGS) $(REPLAYWORDS_SIGNOFF_ARGS) -D build=$(BUILD)" \
	  $(REPLAYWORDS_CHECKS_$(1)) \
	  "clock report: $(PYTHON) scripts/clock_report.py $(REPLAYWORDS)/$(1)/final.odb --sdc $(WORDFLAGS_SDC_$(1)) --spef $(REPLAYWORDS)/$(1)/final.spef" \
	  "scan shift: $(PYTHON) scripts/scan_shift.py $(REPLAYWORDS)/$(1)/final.odb --chains $(REPLAYWORDS)/$(1)/reports/scan_chains.txt --work $(REPLAYWORDS)/$(1)/scan_shift" \
	  "scan shift with release 1.0's chain list: scripts/expect_fail.sh '^FAIL' $(PYTHON) scripts/scan_shift.py $(REPLAYWORDS)/$(1)/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt --work $(REPLAYWORDS)/$(1)/scan_shift_released" \
	  "four-state reset check: $(PYTHON) scripts/four_state.py --source $(REPLAYWORDS_SRC) --work $(REPLAYWORDS)/$(1)/four_state" \
	  && echo passed > $(SIGNOFF_STATUS)/replaywords_$(1) || echo failed > $(SIGNOFF_STATUS)/replaywords_$(1)
endef
$(foreach revision,base revb,$(eval $(call replaywords_signoff,$(revision))))

# Unit tests, sources and bench, coverage and mutants of release 1.2's copy
.PHONY: replaywords-units replaywords-function replaywords-coverage replaywords-mutants replaywords-check-1.1

# The patches change the control units and their tests alone; the other
# units stay as make units and make wordflags-units test them.
replaywords-units: replaywords-src
	scripts/run_steps.sh replaywords-units \
	  "control: $(PYTHON) $(REPLAYWORDS_SRC)/tests/unit/control/run.py --work $(REPLAYWORDS)/unit/control"

replaywords-function: replaywords-src
	$(SIGNOFF) run $(REPLAYWORDS_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/rw_function

replaywords-coverage: replaywords-src
	$(SIGNOFF) run $(REPLAYWORDS_CONFIG) --only coverage --out $(BUILD)/signoff/rw_coverage

replaywords-mutants: replaywords-src
	$(SIGNOFF) run $(REPLAYWORDS_CONFIG) --only mutants --out $(BUILD)/signoff/rw_mutants

# The release 1.2 bench's replay_words test on the RTL of release 1.1,
# where a replay whose REPLAY_WORDS is lowered below the words already
# folded runs past its bound and the test must fail, then on the patched
# copy, where it must pass
REPLAYWORDS_CHECK := $(REPLAYWORDS)/check
REPLAYWORDS_TEST = bash -c '$(1)/obj/bench +test=replay_words +period_ns=8.51 > $(1)/replay_words.log 2>&1; \
  status=$$?; cat $(1)/replay_words.log; test $$status -eq 0 && grep -v "^- " $(1)/replay_words.log | tail -n 1 | grep -qx "BENCH PASS"'

replaywords-check-1.1: replaywords-src
	$(call wordflags_bench,$(WORDFLAGS)/design.json,$(REPLAYWORDS_CHECK)/release_1.1,$(REPLAYWORDS)/design.json)
	$(call wordflags_bench,$(REPLAYWORDS)/design.json,$(REPLAYWORDS_CHECK)/release_1.2,$(REPLAYWORDS)/design.json)
	@echo "replaywords: replay_words on the RTL of release 1.1, which must fail"
	scripts/expect_fail.sh '^FAIL [0-9]+ ns: replay_words: lowered to 5: replay still busy [0-9]+ clk cycles after START' \
	  $(call REPLAYWORDS_TEST,$(REPLAYWORDS_CHECK)/release_1.1)
	@echo "replaywords: replay_words on the patched copy, which must pass"
	$(call REPLAYWORDS_TEST,$(REPLAYWORDS_CHECK)/release_1.2)
	@echo "replaywords: replay_words fails on release 1.1 and passes on release 1.2"

# Release 1.3: antenna diodes at the SRAMs' nets, a layout ECO on each
# revision's release 1.2 final database into build/diodes/REVISION, with
# no RTL change (the design, its synthesis and its bench stay release
# 1.2's). eco/diodes/diodes.tcl places the diodes and routes their nets
# again, reusing release 1.1's row places (eco/wordflags/place.tcl), and
# eco/diodes/final.tcl counts the changes and writes the final database.
# It runs again only when the content of its inputs changes.
DIODES := $(BUILD)/diodes
DIODES_SCRIPTS := eco/diodes/diodes.tcl eco/diodes/final.tcl eco/wordflags/place.tcl $(REPLAYWORDS_FLOW_FILES)

define diodes_eco
$(DIODES)/$(1)/stamps/eco.sha: $(REPLAYWORDS)/$(1)/stamps/eco.done FORCE
	@mkdir -p $$(@D)
	@sha256sum $(REPLAYWORDS)/$(1)/final.odb $(REPLAYWORDS)/$(1)/final.extracted.tcl \
	  $(REPLAYWORDS)/$(1)/reports/scan_chains.txt $(WORDFLAGS_SDC_$(1)) $(DIODES_SCRIPTS) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "diodes $(1): inputs changed"; fi

$(DIODES)/$(1)/stamps/eco.done: $(DIODES)/$(1)/stamps/eco.sha
	@mkdir -p $(DIODES)/$(1)/logs $(DIODES)/$(1)/reports
	cp $(REPLAYWORDS)/$(1)/final.odb $(DIODES)/$(1)/base.odb
	cp $(REPLAYWORDS)/$(1)/reports/scan_chains.txt $(DIODES)/$(1)/reports/scan_chains.txt
	@echo "diodes $(1): ECO started"
	@start=$$$$(date +%s); \
	export FLOW=$(abspath flow) ECO=$(abspath eco/wordflags) BUILD=$(abspath $(DIODES)/$(1)) \
	  BASE=$(abspath $(REPLAYWORDS)/$(1)) SDC=$(abspath $(WORDFLAGS_SDC_$(1))) DESIGN_TOP=etching_acd TMPDIR=/tmp; \
	for step in diodes final; do \
	  openroad -exit -no_splash eco/diodes/$$$$step.tcl > $(DIODES)/$(1)/logs/$$$$step.log 2>&1; status=$$$$?; \
	  grep '^FLOW' $(DIODES)/$(1)/logs/$$$$step.log | sed 's/^FLOW/diodes $(1) '$$$$step':/'; \
	  echo "diodes $(1): $$$$step exit $$$$status"; \
	  [ $$$$status -eq 0 ] || break; \
	done; \
	echo "diodes $(1): ECO took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status
	@touch $$@
endef
$(foreach revision,base revb,$(eval $(call diodes_eco,$(revision))))

diodes: $(DIODES)/base/stamps/eco.done $(DIODES)/revb/stamps/eco.done

# Extra arguments of the release 1.3 sign-off runs alone, such as --record
DIODES_SIGNOFF_ARGS ?=

# The strict copy of the kit's antenna deck on a GDS (scripts/strict_antenna.py),
# which lists the gates from half the limit
STRICT_ANTENNA = $(PYTHON) scripts/strict_antenna.py $(1) --top etching_acd --work $(2) --threads 4 --list-above 100

# Release 1.3 of each revision: the sign-off command on its configuration,
# then the own checks on its final database, with release 1.2's chain list
# and RTL, and the strict antenna deck on its GDS
DIODES_CHECKS_base := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(DIODES)/base/final.odb"
DIODES_CHECKS_revb := \
  "floorplan check: $(PYTHON) scripts/check_floorplan.py $(DIODES)/revb/final.odb --decision-edge south" \
  "budgets: $(PYTHON) scripts/check_revb_budgets.py eco/revb/func.sdc --layout $(DIODES)/revb/final.odb" \
  "budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(DIODES)/revb/final.odb"
DIODES_SIGNOFF_CONFIG_base := signoff/etching_acd_diodes.toml
DIODES_SIGNOFF_CONFIG_revb := signoff/etching_acd_revb_diodes.toml
DIODES_AFTER_base := signoff-replaywords-revb
DIODES_AFTER_revb := signoff-diodes-base

define diodes_signoff
signoff-diodes-$(1): $(DIODES)/$(1)/stamps/eco.done $(if $(RECORDING),$(DIODES_AFTER_$(1)))
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/diodes_$(1)
	scripts/run_steps.sh signoff-diodes-$(1) \
	  "sign-off: $(call signoff_slot,diodes_$(1)) $(SIGNOFF) run $(DIODES_SIGNOFF_CONFIG_$(1)) $(SIGNOFF_ARGS) $(DIODES_SIGNOFF_ARGS) -D build=$(BUILD)" \
	  $(DIODES_CHECKS_$(1)) \
	  "clock report: $(PYTHON) scripts/clock_report.py $(DIODES)/$(1)/final.odb --sdc $(WORDFLAGS_SDC_$(1)) --spef $(DIODES)/$(1)/final.spef" \
	  "scan shift: $(PYTHON) scripts/scan_shift.py $(DIODES)/$(1)/final.odb --chains $(DIODES)/$(1)/reports/scan_chains.txt --work $(DIODES)/$(1)/scan_shift" \
	  "scan shift with release 1.0's chain list: scripts/expect_fail.sh '^FAIL' $(PYTHON) scripts/scan_shift.py $(DIODES)/$(1)/final.odb --chains $(BUILD)/flow/reports/scan_chains.txt --work $(DIODES)/$(1)/scan_shift_released" \
	  "four-state reset check: $(PYTHON) scripts/four_state.py --source $(REPLAYWORDS_SRC) --work $(DIODES)/$(1)/four_state" \
	  "strict antenna deck: $(call STRICT_ANTENNA,$(DIODES)/$(1)/final.gds,$(DIODES)/$(1)/strict_antenna)" \
	  && echo passed > $(SIGNOFF_STATUS)/diodes_$(1) || echo failed > $(SIGNOFF_STATUS)/diodes_$(1)
endef
$(foreach revision,base revb,$(eval $(call diodes_signoff,$(revision))))

# The strict antenna deck on the GDS of releases 1.0, 1.1 and 1.2, which
# are handed off as they are: it lists their violations, and fails
STRICT_RELEASED_GDS_base := $(BUILD)/flow/final.gds
STRICT_RELEASED_GDS_revb := $(REVB)/final.gds
STRICT_RELEASED_GDS_wordflags_base := $(WORDFLAGS)/base/final.gds
STRICT_RELEASED_GDS_wordflags_revb := $(WORDFLAGS)/revb/final.gds
STRICT_RELEASED_GDS_replaywords_base := $(REPLAYWORDS)/base/final.gds
STRICT_RELEASED_GDS_replaywords_revb := $(REPLAYWORDS)/revb/final.gds
.PHONY: diodes signoff-diodes-base signoff-diodes-revb release-diodes_base release-diodes_revb strict-antenna-test \
  $(addprefix strict-antenna-,base revb wordflags_base wordflags_revb replaywords_base replaywords_revb)
$(addprefix strict-antenna-,base revb wordflags_base wordflags_revb replaywords_base replaywords_revb): strict-antenna-%:
	$(call STRICT_ANTENNA,$(STRICT_RELEASED_GDS_$*),$(BUILD)/strict_antenna/$*)

# The strict antenna deck on two small layouts, one that it must fail
strict-antenna-test:
	$(PYTHON) tests/antenna/strict_antenna_test.py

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
	  "revision B budgets on the base SDC: scripts/expect_fail.sh '^FAIL sample inputs' $(PYTHON) scripts/check_revb_budgets.py constraints/func.sdc --layout $(BUILD)/flow/place.odb" \
	  "release 1.1 unit tests: $(MAKE) --no-print-directory wordflags-units" \
	  "release 1.1 sources and bench: $(MAKE) --no-print-directory wordflags-function" \
	  "release 1.1 coverage: $(MAKE) --no-print-directory wordflags-coverage" \
	  "release 1.1 mutants: $(MAKE) --no-print-directory wordflags-mutants" \
	  "release 1.1 lock_changes on the RTL of release 1.0 and on the patched copy: $(MAKE) --no-print-directory wordflags-check-1.0" \
	  "release 1.2 control unit tests: $(MAKE) --no-print-directory replaywords-units" \
	  "release 1.2 sources and bench: $(MAKE) --no-print-directory replaywords-function" \
	  "release 1.2 coverage: $(MAKE) --no-print-directory replaywords-coverage" \
	  "release 1.2 mutants: $(MAKE) --no-print-directory replaywords-mutants" \
	  "release 1.2 replay_words on the RTL of release 1.1 and on the patched copy: $(MAKE) --no-print-directory replaywords-check-1.1" \
	  "strict antenna deck on small layouts, one of which it must fail: $(MAKE) --no-print-directory strict-antenna-test"

clean:
	$(MAKE) -C flow clean
	rm -rf $(BUILD)/signoff $(REVB)
