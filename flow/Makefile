# Etching-ACD implementation flow

FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(FLOW)/..)
BUILD ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
SDC ?= $(ROOT)/constraints/func.sdc
PARAMETERS ?=

OPENROAD ?= openroad
YOSYS ?= yosys

space := $(subst ,, )

# Design sources and the main clock's period from the design description
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON)))
DESIGN_TOP := $(call design_field,d["top"])
RTL_FILES := $(addprefix $(ROOT)/,$(call design_field," ".join(d["files"])))
CLOCK_PERIOD_NS := $(call design_field,d.get("clocks", [{}])[0].get("period_ns", 8.51) if d.get("clocks") else 8.51)

export FLOW BUILD ROOT DESIGN_JSON DESIGN_TOP CLOCK_PERIOD_NS PARAMETERS
export SDC := $(subst $(space),:,$(strip $(SDC)))
export TMPDIR := /tmp
export OPENROAD_EXE := $(OPENROAD)

COMMON := $(FLOW)/lib/stage.tcl $(FLOW)/etching_acd/setup.tcl $(FLOW)/etching_acd/rc.tcl $(subst :, ,$(SDC))
INPUTS_synth := $(FLOW)/synth.tcl $(DESIGN_JSON) $(RTL_FILES)
INPUTS_floorplan := $(FLOW)/etching_acd/floorplan.tcl $(COMMON)
INPUTS_pdn := $(FLOW)/etching_acd/pdn.tcl $(COMMON)
INPUTS_place := $(FLOW)/etching_acd/place.tcl $(FLOW)/lib/checks.tcl $(FLOW)/lib/picture.py $(COMMON)
INPUTS_scan := $(FLOW)/etching_acd/scan.tcl $(FLOW)/lib/checks.tcl $(COMMON)
INPUTS_cts := $(FLOW)/etching_acd/clock.tcl $(FLOW)/lib/checks.tcl $(COMMON)
INPUTS_grt := $(FLOW)/etching_acd/route.tcl $(FLOW)/lib/checks.tcl $(COMMON)
INPUTS_route := $(FLOW)/etching_acd/detail.tcl $(FLOW)/lib/checks.tcl $(COMMON)
INPUTS_eco := $(FLOW)/etching_acd/eco.tcl $(FLOW)/etching_acd/extract.tcl $(FLOW)/lib/sram_outputs.tcl $(FLOW)/lib/checks.tcl $(COMMON)
INPUTS_final := $(FLOW)/etching_acd/final.tcl $(FLOW)/etching_acd/extract.tcl $(FLOW)/lib/sram_outputs.tcl $(FLOW)/lib/stream.py $(FLOW)/lib/picture.py $(FLOW)/lib/congestion.py $(COMMON)

# Each stage also hashes the output of the stage before it
PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_place := pdn
PREVIOUS_scan := place
PREVIOUS_cts := scan
PREVIOUS_grt := cts
PREVIOUS_route := grt
PREVIOUS_eco := route
PREVIOUS_final := eco
OUTPUT_synth := $(BUILD)/synth.v
OUTPUT_floorplan := $(BUILD)/floorplan.odb
OUTPUT_pdn := $(BUILD)/pdn.odb
OUTPUT_place := $(BUILD)/place.odb
OUTPUT_scan := $(BUILD)/scan.odb
OUTPUT_cts := $(BUILD)/cts.odb
OUTPUT_grt := $(BUILD)/grt.odb
OUTPUT_route := $(BUILD)/route.odb
OUTPUT_eco := $(BUILD)/eco.odb
OUTPUT_final := $(BUILD)/final.odb

STAGES := synth floorplan pdn place scan cts grt route eco final
STAMPS := $(BUILD)/stamps

.PHONY: all $(STAGES) clean FORCE
.DELETE_ON_ERROR:

all: place
$(foreach stage,$(STAGES),$(eval $(stage): $(STAMPS)/$(stage).done))

# Stamps of input content. A stamp is rewritten only when the hashes of
# its inputs differ, so a stage runs again on new content, never on a
# new date alone.
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sha: $(INPUTS_$(stage)) \
  $(if $(PREVIOUS_$(stage)),$(STAMPS)/$(PREVIOUS_$(stage)).done) FORCE))
$(STAMPS)/%.sha:
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE %.done,$^) $(if $(PREVIOUS_$*),$(OUTPUT_$(PREVIOUS_$*))) | cut -d' ' -f1; \
	   echo "top=$(DESIGN_TOP) period=$(CLOCK_PERIOD_NS) parameters=$(PARAMETERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Run one stage, timed, with its log
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s, exit $$status" >> $(BUILD)/reports/times.txt; \
	grep '^FLOW' $(BUILD)/logs/$(1).log | sed 's/^FLOW/flow:/'; \
	echo "flow: $(1) took $$seconds s, exit $$status"; \
	exit $$status
endef

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(call run_stage,synth,$(YOSYS) -c $(FLOW)/synth.tcl)
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/floorplan.tcl)
	@touch $@

$(STAMPS)/pdn.done: $(STAMPS)/pdn.sha
	$(call run_stage,pdn,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/pdn.tcl)
	@touch $@

# The placement ends with the checks and fails when one does
$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/place.tcl)
	@touch $@

# Scan chains and clock trees follow placement, and each ends with the checks
$(STAMPS)/scan.done: $(STAMPS)/scan.sha
	$(call run_stage,scan,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/scan.tcl)
	@touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/clock.tcl)
	@touch $@

# Global route with repair and antennas, detailed route with fill, and the
# final database, GDS and pictures
$(STAMPS)/grt.done: $(STAMPS)/grt.sha
	$(call run_stage,grt,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/route.tcl)
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/detail.tcl)
	@touch $@

# Timing ECO on the routed database in two rounds, each on parasitics
# extracted in a session of its own
$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	$(call run_stage,eco,{ ECO_ROUND=1 $(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/eco.tcl && ECO_ROUND=2 $(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/eco.tcl; })
	@touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(call run_stage,final,$(OPENROAD) -exit -no_splash $(FLOW)/etching_acd/final.tcl)
	@touch $@

clean:
	rm -rf $(STAMPS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v $(BUILD)/*.png $(BUILD)/*.gds
