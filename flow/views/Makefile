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

export TOP OUT FROM
.PHONY: all
.DELETE_ON_ERROR:

# List every view with its size, and fail on one that is missing or empty;
# then check the models' corner order, and see the check fail on a bad model
all: $(VIEW_FILES)
	@for file in $^; do \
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
