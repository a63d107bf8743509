# Etching-ACD hand-off views of one revision

VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(VIEWS)/../..)
REVISION ?= base
FROM ?= $(ROOT)/build/flow
OUT ?= $(ROOT)/build/views/$(REVISION)
CONFIG ?= $(ROOT)/signoff/etching_acd.toml
TOP := etching_acd

OPENROAD ?= openroad
PYTHON ?= python3

# Modes and their SDC files from the revision's sign-off configuration,
# the first mode being the main one
MODE_FILES := $(shell $(PYTHON) -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; print(" ".join(m["name"] + "=" + ":".join(m["sdc"]) for m in modes))' $(CONFIG))
ifeq ($(MODE_FILES),)
$(error no modes read from $(CONFIG))
endif
MODES := $(foreach pair,$(MODE_FILES),$(firstword $(subst =, ,$(pair))))
sdc_of = $(addprefix $(ROOT)/,$(subst :, ,$(lastword $(subst =, ,$(filter $(1)=%,$(MODE_FILES))))))
MAIN_SDC := $(call sdc_of,$(firstword $(MODES)))

CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBERTY := $(foreach corner,$(CORNERS),$(OUT)/$(TOP)_$(corner).lib)
ABSTRACT := $(OUT)/$(TOP).lef $(OUT)/$(TOP).v $(OUT)/$(TOP).physical.v $(OUT)/$(TOP).pins.txt
COPIES := $(OUT)/$(TOP).gds $(OUT)/$(TOP).slow.spef $(OUT)/$(TOP).typ.spef $(OUT)/$(TOP).fast.spef \
  $(foreach mode,$(MODES),$(OUT)/$(TOP).$(mode).sdc)
VIEW_FILES := $(COPIES) $(ABSTRACT) $(LIBERTY)

# Read-back of the views by a top, beside build/views in build/readback
READBACK ?= $(abspath $(OUT)/../../readback/$(REVISION))
PIN_ORDER_revb := $(ROOT)/eco/revb/pin_order.txt
PIN_ORDER_wordflags_revb := $(ROOT)/eco/revb/pin_order.txt
PIN_ORDER_replaywords_revb := $(ROOT)/eco/revb/pin_order.txt
PIN_ORDER_diodes_revb := $(ROOT)/eco/revb/pin_order.txt
PIN_ORDER ?= $(PIN_ORDER_$(REVISION))
READBACK_CORNERS := slow typ fast
READBACK_REPORTS := $(foreach corner,$(READBACK_CORNERS),$(READBACK)/readback_$(corner).txt)
CHECK := $(PYTHON) $(ROOT)/scripts/check_readback.py
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

export TOP OUT FROM
.PHONY: all readback
.DELETE_ON_ERROR:

# List every view with its size, and fail on one that is missing or empty;
# then check the models' corner order, and see the check fail on a bad model.
# The read-back of the views by a top (readback, below) runs first.
all: $(VIEW_FILES) readback
	@for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	  echo "views: $(REVISION) $$(du -h $$file | cut -f1) $$file"; \
	done
	$(PYTHON) $(ROOT)/scripts/check_views.py --slow $(OUT)/$(TOP)_slow_1p08V_125C.lib \
	  --typ $(OUT)/$(TOP)_typ_1p20V_25C.lib --fast $(OUT)/$(TOP)_fast_1p32V_m40C.lib
	@# Bad input: a fast model that carries the slow delays, as a session
	@# with both corners loaded writes it
	sed -e 's/slow_1p08V_125C/fast_1p32V_m40C/; s/^\( *nom_voltage *:\).*/\1 1.32;/; s/^\( *nom_temperature *:\).*/\1 -40.0;/' \
	  $(OUT)/$(TOP)_slow_1p08V_125C.lib > $(OUT)/logs/bad_fast_1p32V_m40C.lib
	$(ROOT)/scripts/expect_fail.sh 'FAIL: [0-9]+ arcs out of corner order' \
	  $(PYTHON) $(ROOT)/scripts/check_views.py --slow $(OUT)/$(TOP)_slow_1p08V_125C.lib \
	  --typ $(OUT)/$(TOP)_typ_1p20V_25C.lib --fast $(OUT)/logs/bad_fast_1p32V_m40C.lib

# Copies of the final layout and its parasitics
$(OUT)/$(TOP).gds: $(FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(TOP).slow.spef $(OUT)/$(TOP).fast.spef: $(OUT)/$(TOP).%.spef: $(FROM)/final.%.spef
	@mkdir -p $(@D)
	cp $< $@

# The flow's nominal extraction is the typical corner's
$(OUT)/$(TOP).typ.spef: $(FROM)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Sign-off constraints of each mode
$(foreach mode,$(MODES),$(eval $(OUT)/$(TOP).$(mode).sdc: $(call sdc_of,$(mode))))
$(OUT)/$(TOP).%.sdc:
	@mkdir -p $(@D)
	cat $^ > $@

# Abstract, netlists and pin list from the final database
$(ABSTRACT) &: $(FROM)/final.odb $(VIEWS)/abstract.tcl
	@mkdir -p $(OUT)/logs
	$(OPENROAD) -exit -no_splash $(VIEWS)/abstract.tcl > $(OUT)/logs/abstract.log 2>&1 || { tail -5 $(OUT)/logs/abstract.log; exit 1; }
	@grep '^views:' $(OUT)/logs/abstract.log

# Timing models, one corner a session: with several corners loaded, the
# fast model would get the slow clock-to-output and hide hold misses
$(OUT)/$(TOP)_slow_1p08V_125C.lib: CORNER := slow
$(OUT)/$(TOP)_slow_1p08V_125C.lib: $(FROM)/final.slow.spef
$(OUT)/$(TOP)_typ_1p20V_25C.lib: CORNER := typ
$(OUT)/$(TOP)_typ_1p20V_25C.lib: $(FROM)/final.spef
$(OUT)/$(TOP)_fast_1p32V_m40C.lib: CORNER := fast
$(OUT)/$(TOP)_fast_1p32V_m40C.lib: $(FROM)/final.fast.spef
$(OUT)/$(TOP)_%.lib: $(FROM)/final.odb $(VIEWS)/liberty.tcl $(MAIN_SDC)
	@mkdir -p $(OUT)/logs
	CORNER=$(CORNER) SDC=$(MAIN_SDC) $(OPENROAD) -exit -no_splash $(VIEWS)/liberty.tcl > $(OUT)/logs/liberty_$(CORNER).log 2>&1 || { tail -5 $(OUT)/logs/liberty_$(CORNER).log; exit 1; }
	@grep '^views:' $(OUT)/logs/liberty_$(CORNER).log

# Port slack of the flat layout at each corner, with the sign-off constraints
$(READBACK)/flat_slow.txt: $(FROM)/final.slow.spef
$(READBACK)/flat_typ.txt: $(FROM)/final.spef
$(READBACK)/flat_fast.txt: $(FROM)/final.fast.spef
$(READBACK)/flat_%.txt: $(FROM)/final.odb $(VIEWS)/flat_ports.tcl $(MAIN_SDC)
	@mkdir -p $(READBACK)/logs
	CORNER=$* SPEF=$(filter %.spef,$^) SDC=$(MAIN_SDC) REPORT=$@ $(OPENROAD) -exit -no_splash $(VIEWS)/flat_ports.tcl > $(READBACK)/logs/flat_$*.log 2>&1 || { tail -5 $(READBACK)/logs/flat_$*.log; exit 1; }
	@grep '^readback:' $(READBACK)/logs/flat_$*.log

# The same ports through a top that reads the abstract and the model
$(READBACK)/readback_slow.txt: $(OUT)/$(TOP)_slow_1p08V_125C.lib
$(READBACK)/readback_typ.txt: $(OUT)/$(TOP)_typ_1p20V_25C.lib
$(READBACK)/readback_fast.txt: $(OUT)/$(TOP)_fast_1p32V_m40C.lib
$(READBACK)/readback_%.txt: $(READBACK)/flat_%.txt $(OUT)/$(TOP).lef $(VIEWS)/readback.tcl $(MAIN_SDC)
	@mkdir -p $(READBACK)/logs $(READBACK)/$*
	CORNER=$* LEF=$(OUT)/$(TOP).lef LIBERTY=$(filter %.lib,$^) SDC=$(MAIN_SDC) FLAT=$< WORK=$(READBACK)/$* REPORT=$@ \
	  $(OPENROAD) -exit -no_splash $(VIEWS)/readback.tcl > $(READBACK)/logs/readback_$*.log 2>&1 || { tail -5 $(READBACK)/logs/readback_$*.log; exit 1; }
	@grep '^readback:' $(READBACK)/logs/readback_$*.log

# Pin shapes and labels of the GDS
$(READBACK)/gds_pins.txt: $(OUT)/$(TOP).gds $(VIEWS)/gds_pins.py
	@mkdir -p $(READBACK)/logs
	klayout -zz -r $(VIEWS)/gds_pins.py -rd gds=$< -rd layer_map=$(KIT_MAP) -rd top=$(TOP) -rd out=$@ \
	  > $(READBACK)/logs/gds_pins.log 2>&1 || { tail -5 $(READBACK)/logs/gds_pins.log; exit 1; }
	@grep '^readback:' $(READBACK)/logs/gds_pins.log

# Compare the pins and the port timing, then see each comparison fail on a
# bad copy of its input
PINS_ARGUMENTS = --lef $(OUT)/$(TOP).lef --gds-pins $(READBACK)/gds_pins.txt $(addprefix --liberty ,$(LIBERTY)) \
  --pin-list $(OUT)/$(TOP).pins.txt $(if $(PIN_ORDER),--pin-order $(PIN_ORDER))
TIMING_ARGUMENTS = $(foreach corner,$(READBACK_CORNERS),--corner $(corner) $(READBACK)/flat_$(corner).txt $(READBACK)/readback_$(corner).txt)
BAD := $(READBACK)/bad

readback: $(VIEW_FILES) $(READBACK)/gds_pins.txt $(READBACK_REPORTS)
	@rm -f $(READBACK)/status
	status=passed; \
	$(CHECK) pins $(PINS_ARGUMENTS) > $(READBACK)/pins.log 2>&1 || status=failed; cat $(READBACK)/pins.log; \
	$(CHECK) timing $(TIMING_ARGUMENTS) > $(READBACK)/timing.log 2>&1 || status=failed; cat $(READBACK)/timing.log; \
	echo $$status > $(READBACK)/status
	@mkdir -p $(BAD)/slow
	@# Bad inputs: a slow model with the dec_valid clock-to-output arc 0.2 ns late
	$(CHECK) bad shift-arc dec_valid $(OUT)/$(TOP)_slow_1p08V_125C.lib $(BAD)/$(TOP)_slow_1p08V_125C.lib --amount 0.2
	CORNER=slow LEF=$(OUT)/$(TOP).lef LIBERTY=$(BAD)/$(TOP)_slow_1p08V_125C.lib SDC=$(MAIN_SDC) FLAT=$(READBACK)/flat_slow.txt \
	  WORK=$(BAD)/slow REPORT=$(BAD)/readback_slow.txt $(OPENROAD) -exit -no_splash $(VIEWS)/readback.tcl > $(BAD)/readback_slow.log 2>&1 \
	  || { tail -5 $(BAD)/readback_slow.log; exit 1; }
	$(ROOT)/scripts/expect_fail.sh 'miss: slow (ocv|nominal) dec_valid setup' \
	  $(CHECK) timing --corner slow $(READBACK)/flat_slow.txt $(BAD)/readback_slow.txt
	@# A LEF with sample_valid 5 um north of its GDS shape
	$(CHECK) bad move-pin sample_valid $(OUT)/$(TOP).lef $(BAD)/moved_pin.lef --amount 5
	$(ROOT)/scripts/expect_fail.sh 'miss: pin sample_valid: ' $(CHECK) pins $(PINS_ARGUMENTS) --lef $(BAD)/moved_pin.lef
	@# A LEF whose Metal2 obstruction stops 20 um short of every side
	$(CHECK) bad trim-obstruction Metal2 $(OUT)/$(TOP).lef $(BAD)/trimmed_obstruction.lef --amount 20
	$(ROOT)/scripts/expect_fail.sh 'miss: Metal2 shapes reach' $(CHECK) pins $(PINS_ARGUMENTS) --lef $(BAD)/trimmed_obstruction.lef
	@# A LEF 1 um wider than the GDS
	$(CHECK) bad resize $(TOP) $(OUT)/$(TOP).lef $(BAD)/resized.lef --amount 1
	$(ROOT)/scripts/expect_fail.sh 'miss: outline' $(CHECK) pins $(PINS_ARGUMENTS) --lef $(BAD)/resized.lef
	@# A typical model without the dec_valid pin
	$(CHECK) bad rename-pin dec_valid $(OUT)/$(TOP)_typ_1p20V_25C.lib $(BAD)/$(TOP)_typ_1p20V_25C.lib
	$(ROOT)/scripts/expect_fail.sh 'miss: pin dec_valid is an output in the LEF and missing' \
	  $(CHECK) pins $(PINS_ARGUMENTS) --liberty $(BAD)/$(TOP)_typ_1p20V_25C.lib
ifneq ($(PIN_ORDER),)
	@# A pin order with dec_data[15] and dec_data[14] swapped
	$(CHECK) bad swap-order 'dec_data[15],dec_data[14]' $(PIN_ORDER) $(BAD)/pin_order.txt
	$(ROOT)/scripts/expect_fail.sh 'miss: pin order: dec_data\[1[45]\]' $(CHECK) pins $(PINS_ARGUMENTS) --pin-order $(BAD)/pin_order.txt
endif
	@echo "readback: $(REVISION) $$(cat $(READBACK)/status) (pins.log, timing.log in $(READBACK))"
	@grep -qx passed $(READBACK)/status
