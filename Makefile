# Arklow-MDET build

DESIGN := arklow_mdet
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
SDC ?= constraints/func.sdc
PLACE_MODE ?= timing

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export THREADS BUILD_DIR DESIGN_JSON SDC PLACE_MODE

FLOW := flow/$(DESIGN)
SETUP := $(FLOW)/setup.tcl
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: synth size-by-unit floorplan place macro-views check check-bad check-stages check-stages-bad check-fanout check-vt check-vt-bad seed-label ci ci-function ci-layout FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb

# A stage reruns when the content of its inputs changes, not their dates. Each stamp
# holds the hashes of one stage's inputs, and any settings given as its argument, and
# is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); $(if $(1),echo "$(1)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/synth.stamp: $(DESIGN_JSON) $(RTL) $(FLOW)/synth.tcl $(SETUP) flow/lib/synthesis.tcl flow/lib/abc_delay.script FORCE
	$(stamp)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v $(FLOW)/floorplan.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl flow/lib/macros.tcl flow/lib/pins.tcl FORCE
	$(stamp)

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb $(FLOW)/pdn.tcl $(SETUP) flow/lib/views.tcl FORCE
	$(stamp)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb $(SDC) $(FLOW)/place.tcl $(SETUP) flow/lib/views.tcl flow/lib/geometry.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/vt.tcl flow/lib/checks.tcl FORCE
	$(call stamp,PLACE_MODE=$(PLACE_MODE))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	yosys -q -l $(BUILD_DIR)/logs/synth.log -c $(FLOW)/synth.tcl

# Cells, flops and area by unit, for the size table of the specification. The flow's
# synthesis runs again in its own folder, with a report taken before flattening.
UNITS_DIR := $(BUILD_DIR)/units

size-by-unit:
	mkdir -p $(UNITS_DIR)/logs
	BUILD_DIR=$(UNITS_DIR) yosys -q -l $(UNITS_DIR)/logs/synth.log -c scripts/unit_size.tcl
	python3 scripts/unit_size.py $(UNITS_DIR)/reports | tee $(UNITS_DIR)/units.rst

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) $(FLOW)/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) $(FLOW)/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) $(FLOW)/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log

check: $(BUILD_DIR)/placed.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

# The floorplan check must fail on a copy of the placed database with one register
# file mirrored about the x axis (MX), which puts its pins off their tracks, and the
# core's top row removed, which leaves the frozen outline.
check-bad: $(BUILD_DIR)/placed.odb
	GOOD_ODB=$< BAD_ODB=$(BUILD_DIR)/check_bad.odb $(OPENROAD) scripts/flip_macro.tcl
	if CHECK_ODB=$(BUILD_DIR)/check_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_bad.log 2>&1; then \
	    echo "check-bad: the floorplan check passed a mirrored macro"; exit 1; fi
	grep -E '^MISS .*u_hmem0 is MX' $(BUILD_DIR)/logs/check_bad.log
	grep -E '^MISS  core has 560 rows' $(BUILD_DIR)/logs/check_bad.log
	grep -E '^(MISS|FLOORPLAN)' $(BUILD_DIR)/logs/check_bad.log

# The project's own checks, on the placed database until a routed one exists. The
# stage check uses routed parasitics when CHECK_SPEF names them.
CHECK_DB ?= $(BUILD_DIR)/placed.odb
CHECK_SPEF ?=

check-stages check-fanout check-vt: check-%:
	mkdir -p $(BUILD_DIR)/logs
	CHECK_ODB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_$*.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_$*.log

# The stage check must fail on a copy of the database in which the Gauss-Jordan array's
# sinr output register, named after its port, captures a one-gate stage behind gj_s9.
check-stages-bad:
	mkdir -p $(BUILD_DIR)/logs
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(BUILD_DIR)/stages_bad.odb $(OPENROAD) scripts/make_stages_bad.tcl
	if CHECK_ODB=$(BUILD_DIR)/stages_bad.odb CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_stages.tcl \
	    > $(BUILD_DIR)/logs/check_stages_bad.log 2>&1; then \
	    echo "check-stages-bad: the stage check passed a one-gate stage"; exit 1; fi
	grep -E '^gj_s10 .* u_gj\.sinr\[0\].* MISS$$' $(BUILD_DIR)/logs/check_stages_bad.log

# The Vt check must fail on a copy of the database with every LVT cell made SLVT.
check-vt-bad:
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(BUILD_DIR)/vt_bad.odb $(OPENROAD) scripts/make_vt_bad.tcl
	if CHECK_ODB=$(BUILD_DIR)/vt_bad.odb $(OPENROAD) scripts/check_vt.tcl; then \
	    echo "check-vt-bad: the Vt check passed an all-SLVT database"; exit 1; fi

# Equivalence proof of the seed-table label mutant that survives sign-off's mutants
# check, then the same proof on a label mutant that changes a seed, which must fail
seed-label:
	sh tests/seed_label/run.sh build/seed_label
	sh tests/seed_label/bad_input.sh build/seed_label_bad

# CI: the model, the four-state reset check and the function checks beside the flow through a quick placement,
# its checks, sign-off's early run on the placed database and the floorplan check.
# The function checks take about 8 minutes and the layout half about 35, so they
# run side by side.
ci:
	$(MAKE) --jobs=2 --output-sync=target ci-function ci-layout

# Register-file Liberty for sign-off, without the kit's placeholder power
MACRO_VIEWS := build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib

macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $< $@

ci-function: $(MACRO_VIEWS)
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	sh tests/reset_x/run.sh rtl build/reset_x
	sh tests/reset_x/bad_input.sh build/reset_x_bad
	$(MAKE) seed-label
	$(MAKE) -C tests/unit/gj run
	$(MAKE) signoff-gate-bad
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-layout: $(MACRO_VIEWS)
	$(MAKE) check PLACE_MODE=ci
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb --out build/signoff/ci_early
	$(MAKE) check-bad PLACE_MODE=ci

include flow/backend.mk

FORCE:
