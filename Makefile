# Lavender-MXU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

COLUMNS ?= 4
THREADS := 8
BUILD ?= build
FLOW_BUILD := $(BUILD)/flow
VARIANT := columns$(COLUMNS)
SYNTH_DIR := $(FLOW_BUILD)/synth/$(VARIANT)
RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(VARIANT)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_FILES := flow/config.mk $(wildcard flow/*.tcl)

include tools/flow.mk
include tools/simulator.mk

.PHONY: synth floorplan place clean_synth clean_floorplan clean_place
.PHONY: timing_place utilization check_floorplan check_floorplan_fails image_place early check

# Synthesis
synth: $(SYNTH_DIR)/mxu.v

# Floorplan, scan swap, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/mxu.v constraints/func.sdc
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/mxu.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_FILES)
	$(LAYOUT_FLOW) do-floorplan

# Placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(LAYOUT_FLOW) do-place

# Restart from a stage
clean_synth: clean_floorplan
	rm -rf $(SYNTH_DIR)
	$(LAYOUT_FLOW) clean_synth

clean_floorplan: clean_place
	$(LAYOUT_FLOW) clean_floorplan

clean_place:
	$(LAYOUT_FLOW) clean_place

# Placed timing at the slow corner, functional mode at the base and ECO periods, and scan shift
OPENROAD ?= openroad
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=flow/config.mk QT_QPA_PLATFORM=offscreen
REPORTS := $(FLOW_BUILD)/reports/asap7/mxu/$(VARIANT)

timing_place: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	for run in func:937 func:909 shift:; do \
	    mode=$${run%%:*}; period=$${run##*:}; \
	    env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/$$mode.sdc PATH_COUNT=20 \
	        $${period:+CLK_PERIOD_PS=$$period} $(LAYOUT_SCRIPT) scripts/report_timing.tcl \
	        | grep -E '^(TIMING|PATH)' | tee $(REPORTS)/timing_place_$$mode$$period.txt; \
	done

# Utilization and Vt shares of the placement
utilization: $(RESULTS)/3_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def $(OPENROAD) -no_init -exit scripts/report_utilization.tcl \
	    | grep -E '^(UTILIZATION|CELLS)'

# Starting utilization on the floorplan, then the placed layout against the floorplan and scan targets
check_floorplan: $(RESULTS)/3_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/2_floorplan.def HOLD_TO_TARGET=1 \
	    $(OPENROAD) -no_init -exit scripts/report_utilization.tcl | grep -E '^(UTILIZATION|CELLS)'
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    | grep -E '^(PASS|FAIL|FLOORPLAN)'

# Show the check failing on a placement with one pin moved to the south edge
check_floorplan_fails: $(RESULTS)/3_place.odb
	python3 scripts/move_pin_south.py $(RESULTS)/3_place.def $(RESULTS)/3_place_bad.def fill_valid
	! $(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place_bad.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    | grep -E '^(PASS|FAIL|FLOORPLAN)'

# Picture of the placement
image_place: $(RESULTS)/3_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_BUILD)/$(VARIANT)_place.png \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl | grep Wrote

# Constraints and taps of the placement against the sign-off limits
early: $(RESULTS)/3_place.odb
	signoff run signoff/mxu.toml -j $(THREADS) --early $(RESULTS)/3_place.def --out $(FLOW_BUILD)/signoff_early

# Layout checks of a landing
check: check_floorplan check_floorplan_fails early
