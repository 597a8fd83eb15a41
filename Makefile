# Lavender-MXU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

COLUMNS ?= 4
THREADS := 8
BUILD ?= build
FLOW_BUILD := $(BUILD)/flow
SIGNOFF_BUILD := $(BUILD)/signoff
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/scan_cells.tcl flow/scan_swap.tcl flow/macros.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/floorplan_def.tcl flow/parasitics.tcl
PLACE_FILES := flow/pins.tcl flow/scan_stitch.tcl flow/place_def.tcl

# Revision
# base is the 1.067 GHz layout, which the ECO takes to 1.1 GHz. 1200 is the 1.2 GHz layout of its own, in the
# base's slot: it takes the base's outline and pins from the base's routed DEF. compact is the base's netlist in a
# denser outline, with the base's pins in their order, taken from the base's placed DEF.
REVISION ?= base
BASE_VARIANT := columns$(COLUMNS)
BASE_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(BASE_VARIANT)
FAST_VARIANT := columns$(COLUMNS)_1200
FAST_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(FAST_VARIANT)
FAST_PERIOD_PS := 833
COMPACT_VARIANT := columns$(COLUMNS)_compact
COMPACT_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(COMPACT_VARIANT)
LOWPOWER_VARIANT := columns$(COLUMNS)_lowpower
LOWPOWER_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(LOWPOWER_VARIANT)
REGFILE_VARIANT := columns$(COLUMNS)_regfile
REGFILE_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(REGFILE_VARIANT)
ifeq ($(REVISION),base)
VARIANT := $(BASE_VARIANT)
FLOW_CONFIG := flow/config.mk
FLOW_SETTINGS := flow/config.mk
CHECKS_BUILD := $(BUILD)/checks
else ifeq ($(REVISION),1200)
VARIANT := $(FAST_VARIANT)
FLOW_CONFIG := flow/config_1200.mk
FLOW_SETTINGS := flow/config_1200.mk flow/config.mk
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
export CLK_PERIOD_PS := $(FAST_PERIOD_PS)
SLOT_DEF := $(BASE_RESULTS)/6_final.def
FLOW_OVERRIDES += SLOT_DEF=$(abspath $(SLOT_DEF))
FLOORPLAN_FILES += flow/config_1200.mk flow/slot_pins.tcl $(SLOT_DEF)
PLACE_FILES += flow/place_skip_io.tcl
else ifeq ($(REVISION),1200b)
VARIANT := $(FAST_VARIANT)b
FLOW_CONFIG := flow/config_1200.mk
FLOW_SETTINGS := flow/config_1200.mk flow/config.mk
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
export CLK_PERIOD_PS := $(FAST_PERIOD_PS)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1200b.json"))["files"]))')
else ifeq ($(REVISION),compact)
VARIANT := $(COMPACT_VARIANT)
FLOW_CONFIG := flow/config_compact.mk
FLOW_SETTINGS := flow/config_compact.mk flow/config.mk
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
SLOT_DEF := $(BASE_RESULTS)/3_place.def
FLOW_OVERRIDES += SLOT_DEF=$(abspath $(SLOT_DEF))
FLOORPLAN_FILES += flow/config_compact.mk flow/compact_pins.tcl flow/pdn_compact.tcl $(SLOT_DEF)
PLACE_FILES += flow/place_skip_io.tcl flow/channels.tcl flow/channels_open.tcl
else ifeq ($(REVISION),lowpower)
VARIANT := $(LOWPOWER_VARIANT)
FLOW_CONFIG := flow/config_lowpower.mk
FLOW_SETTINGS := flow/config_lowpower.mk flow/config.mk
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
SLOT_DEF := $(BASE_RESULTS)/3_place.def
FLOW_OVERRIDES += SLOT_DEF=$(abspath $(SLOT_DEF))
FLOORPLAN_FILES += flow/config_lowpower.mk flow/slot_pins.tcl flow/clock_gate_test_enable.tcl \
    $(SLOT_DEF)
PLACE_FILES += flow/place_skip_io.tcl flow/power_test_hook.tcl tools/power_test.tcl $(BUILD)/power/workload_ports.vcd
FLOW_OVERRIDES += POWER_TEST_VCD=$(abspath $(BUILD)/power/workload_ports.vcd) POWER_TEST_TCL=$(abspath tools/power_test.tcl)
else ifeq ($(REVISION),regfile)
VARIANT := $(REGFILE_VARIANT)
FLOW_CONFIG := flow/config_regfile.mk
FLOW_SETTINGS := flow/config_regfile.mk flow/config.mk
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_regfile.json"))["files"]))')
SLOT_DEF := $(BASE_RESULTS)/3_place.def
FLOW_OVERRIDES += SLOT_DEF=$(abspath $(SLOT_DEF))
FLOORPLAN_FILES += flow/config_regfile.mk flow/slot_pins.tcl $(SLOT_DEF)
PLACE_FILES += flow/place_skip_io.tcl
else
$(error REVISION is base, 1200, 1200b, compact, lowpower or regfile, not $(REVISION))
endif
SYNTH_DIR := $(FLOW_BUILD)/synth/$(VARIANT)
# The compact revision lays out the base's netlist, synthesized from the same RTL at the same period. The low-power
# revision's netlist also gates the clock of register enables.
ifeq ($(REVISION),compact)
SYNTH_DIR := $(FLOW_BUILD)/synth/$(BASE_VARIANT)
endif
ifeq ($(REVISION),regfile)
SYNTH_DIR := $(FLOW_BUILD)/synth/$(REGFILE_VARIANT)
endif
ifeq ($(REVISION),lowpower)
SYNTH_SCRIPT := tools/synth_lowpower.tcl
endif
RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(VARIANT)
CTS_FILES := flow/clock_tree_pre.tcl flow/clock_tree_post.tcl
ifneq ($(filter compact lowpower,$(REVISION)),)
CTS_FILES += flow/clock_tree_post_compact.tcl flow/scan_reorder.tcl
endif
ROUTE_FILES := flow/route_layers.tcl
ifeq ($(REVISION),lowpower)
CTS_FILES += flow/clock_tree_pre_lowpower.tcl
ROUTE_FILES += flow/recover_power.tcl
endif

include tools/flow.mk
include tools/simulator.mk
include tools/equivalence.mk
include tools/xcheck.mk
include tools/scan.mk

.PHONY: synth floorplan place cts grt route finish final clean_synth clean_floorplan clean_place clean_cts clean_route
.PHONY: timing_place timing_cts timing_grt timing_route utilization utilization_place utilization_cts utilization_grt
.PHONY: utilization_route clock_report check_floorplan check_route check_floorplan_fails check_constraints
.PHONY: check_constraints_fails check_route_fails image_place image_route early check
.PHONY: check_floorplan_fails_pin check_floorplan_fails_macro check_floorplan_fails_supply check_floorplan_fails_chain

# Synthesis
synth: $(SYNTH_DIR)/mxu.v

# Floorplan, scan swap, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/mxu.v constraints/func.sdc
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/mxu.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_FILES)
	$(LAYOUT_FLOW) do-floorplan

# Placement, with the scan chains stitched after the first global placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(RESULTS)/scan_chains_place.json
	$(LAYOUT_FLOW) do-place

# Clock tree and its timing repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_FILES)
	$(LAYOUT_FLOW) do-cts

# Global route with repair, then detailed route and fill cells
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_FILES)
	$(LAYOUT_FLOW) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and merged GDS
finish: $(RESULTS)/6_final.gds

# Stepping B's final database comes from its ECO on the released 1.2 GHz database instead
ifneq ($(REVISION),1200b)
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_report.tcl
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
endif

# Restart from a stage
clean_synth: clean_floorplan
	rm -rf $(SYNTH_DIR)
	$(LAYOUT_FLOW) clean_synth

clean_floorplan: clean_place
	$(LAYOUT_FLOW) clean_floorplan

clean_place: clean_cts
	$(LAYOUT_FLOW) clean_place

clean_cts: clean_route
	$(LAYOUT_FLOW) clean_cts

clean_route:
	$(LAYOUT_FLOW) clean_route clean_finish

OPENROAD ?= openroad
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG="$(FLOW_SETTINGS)" QT_QPA_PLATFORM=offscreen
REPORTS := $(FLOW_BUILD)/reports/asap7/mxu/$(VARIANT)
FAST_REPORTS := $(FLOW_BUILD)/reports/asap7/mxu/$(FAST_VARIANT)
CHECKS := $(FLOW_BUILD)/checks/$(VARIANT)
SCAN_CHAINS := $(RESULTS)/scan_chains.json
# The compact revision orders its chains again after the clock tree, and keeps the placement's order beside them
PLACE_SCAN_CHAINS = $(if $(wildcard $(RESULTS)/scan_chains_place.json),$(RESULTS)/scan_chains_place.json,$(SCAN_CHAINS))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Timing of a saved stage in both modes at both corners, and in functional mode at the ECO period
# Arguments: stage, database, wire model
define stage_timing
timing_$(1): $(RESULTS)/$(2)
	mkdir -p $(REPORTS)
	for run in func:slow: func:slow:909 func:fast: shift:slow: shift:fast:; do \
	    IFS=: read mode corner period <<< "$$$$run"; \
	    libs="$(SLOW_LIBS)"; [ $$$$corner = fast ] && libs="$(FAST_LIBS)"; \
	    env LIB_FILES="$$$$libs" LAYOUT_DB=$(RESULTS)/$(2) MODE_SDC=constraints/$$$$mode.sdc PATH_COUNT=10 \
	        STAGE=$(1) CORNER_NAME=$$$$corner PARASITICS=$(3) ROUTE_GUIDES=$(RESULTS)/route.guide \
	        $$$${period:+CLK_PERIOD_PS=$$$$period} $(LAYOUT_SCRIPT) scripts/report_timing.tcl \
	        | grep -E '^(TIMING|PATH)' | tee $(REPORTS)/timing_$(1)_$$$$mode$$$$period_$$$$corner.txt; \
	done
endef
$(eval $(call stage_timing,place,3_place.odb,placement))
$(eval $(call stage_timing,cts,4_cts.odb,clock_tree))
$(eval $(call stage_timing,grt,5_1_grt.odb,global_route))
$(eval $(call stage_timing,route,5_route.odb,extraction))

# Cell count, utilization and Vt shares of a saved stage, with SLVT held to the specification's 32% of cells
SLVT_LIMIT_PERCENT := 32
define stage_utilization
utilization_$(1): $(RESULTS)/$(2)
	$(LAYOUT_ENV) LAYOUT_DB=$(RESULTS)/$(2) SLVT_LIMIT_PERCENT=$(SLVT_LIMIT_PERCENT) $(LAYOUT_SCRIPT) \
	    scripts/report_utilization.tcl | grep -E '^(UTILIZATION|CELLS)'
endef
$(eval $(call stage_utilization,place,3_place.odb))
$(eval $(call stage_utilization,cts,4_cts.odb))
$(eval $(call stage_utilization,grt,5_1_grt.odb))
$(eval $(call stage_utilization,route,5_route.odb))
utilization: utilization_place

# Show the SLVT limit failing on the routed layout with the limit set to 1%
.PHONY: utilization_slvt_fails
utilization_slvt_fails: $(RESULTS)/5_route.odb
	mkdir -p $(CHECKS)
	! $(LAYOUT_ENV) LAYOUT_DB=$(RESULTS)/5_route.odb SLVT_LIMIT_PERCENT=1 $(LAYOUT_SCRIPT) scripts/report_utilization.tcl \
	    > $(CHECKS)/bad_slvt.log 2>&1
	grep -E '^CELLS FAILED: SLVT [0-9.]+% of cells, above 1%' $(CHECKS)/bad_slvt.log

# Clock insertion and skew on the routed layout, against the specification's 350 ps at every corner
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
# The low-power revision's thinner tree also holds skew to the port registers' 5% of the period and the clock slew
# to sign-off's 60 ps at TT.
CLOCK_LIMITS :=
TYPICAL_CLOCK_LIMITS :=
ifeq ($(REVISION),lowpower)
CLOCK_LIMITS := SKEW_LIMIT_PS=46.9
TYPICAL_CLOCK_LIMITS := CLOCK_SLEW_LIMIT_PS=60
endif
ifeq ($(REVISION),regfile)
TYPICAL_CLOCK_LIMITS := CLOCK_SLEW_LIMIT_PS=60
endif
clock_report: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc CORNER_NAME=slow \
	    INSERTION_LIMIT_PS=350 $(CLOCK_LIMITS) $(LAYOUT_SCRIPT) scripts/report_clock.tcl | grep -E '^CLOCK' \
	    | tee $(REPORTS)/clock_slow.txt
	env LIB_FILES="$(TYPICAL_LIBS)" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc CORNER_NAME=typical \
	    INSERTION_LIMIT_PS=350 $(CLOCK_LIMITS) $(TYPICAL_CLOCK_LIMITS) $(LAYOUT_SCRIPT) scripts/report_clock.tcl \
	    | grep -E '^CLOCK' | tee $(REPORTS)/clock_typical.txt
	env LIB_FILES="$(FAST_LIBS)" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc CORNER_NAME=fast \
	    INSERTION_LIMIT_PS=350 $(CLOCK_LIMITS) $(LAYOUT_SCRIPT) scripts/report_clock.tcl | grep -E '^CLOCK' \
	    | tee $(REPORTS)/clock_fast.txt

# Clock slew at the register and the SRAM clock pins of the seven signed-off layouts, at TT and SS, on sign-off's own
# extraction of each (its typical and slow parasitics), held to 60 ps at TT; sign-off's clock check reads register
# clock pins alone. It reads the parasitics of the sign-off runs, so it runs after make signoff.
SRAM_SLEW_RUNS = mxu:$(BASE_RESULTS):937 mxu_eco:$(BASE_RESULTS)_eco:909 \
    mxu_1200:$(FAST_RESULTS):$(FAST_PERIOD_PS) mxu_1200b:$(FAST_RESULTS)b:$(FAST_PERIOD_PS) \
    mxu_compact:$(COMPACT_RESULTS):937 mxu_lowpower:$(LOWPOWER_RESULTS):937 mxu_regfile:$(REGFILE_RESULTS):937
.PHONY: sram_clock_slew sram_clock_slew_fails
sram_clock_slew:
	mkdir -p $(FLOW_BUILD)/reports
	for run in $(SRAM_SLEW_RUNS); do \
	    IFS=: read config results period <<< "$$run"; \
	    for corner in TT SS; do \
	        libs="$(SLOW_LIBS)"; limit=; [ $$corner = TT ] && limit=CLOCK_SLEW_LIMIT_PS=60; \
	        env LIB_FILES="$${libs//_SS_/_$${corner}_}" LAYOUT_DB=$$results/6_final.odb MODE_SDC=constraints/func.sdc \
	            CLK_PERIOD_PS=$$period CORNER_NAME=$$corner INSERTION_LIMIT_PS=350 $$limit \
	            SPEF_FILE=$(SIGNOFF_BUILD)/$$config/parasitics/$$corner.spef $(LAYOUT_SCRIPT) scripts/report_clock.tcl \
	            | grep -E '^CLOCK (clk|FAILED)' | sed "s/^/$$config /"; \
	    done; \
	done | tee $(FLOW_BUILD)/reports/sram_clock_slew.txt
	test $$(grep -c 'at macro clock pins' $(FLOW_BUILD)/reports/sram_clock_slew.txt) -eq 14

# Show the report failing on the base's layout with a clock slew limit of 10 ps at TT
sram_clock_slew_fails:
	mkdir -p $(CHECKS)
	libs="$(SLOW_LIBS)"; ! env LIB_FILES="$${libs//_SS_/_TT_}" LAYOUT_DB=$(BASE_RESULTS)/6_final.odb \
	    MODE_SDC=constraints/func.sdc CORNER_NAME=TT INSERTION_LIMIT_PS=350 CLOCK_SLEW_LIMIT_PS=10 \
	    SPEF_FILE=$(SIGNOFF_BUILD)/mxu/parasitics/TT.spef $(LAYOUT_SCRIPT) scripts/report_clock.tcl \
	    > $(CHECKS)/bad_sram_slew.log 2>&1
	grep -E '^CLOCK FAILED: clk has a slew of [0-9.]+ ps at .*, above 10 ps' $(CHECKS)/bad_sram_slew.log

# Hold buffers of the routed layout by class, with their area and where they sit
.PHONY: hold_buffers hold_buffers_fails
hold_buffers: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	set -o pipefail; $(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/6_final.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/report_hold_buffers.tcl | grep -E '^HOLD' | tee $(REPORTS)/hold_buffers.txt

# Show the hold buffer report failing on a copy of the routed layout with the first hold buffer's input left open
hold_buffers_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	name=$$(grep -m 1 -oE '^ +- hold[0-9]+ ' $(RESULTS)/6_final.def | awk '{print $$2}'); \
	    sed -e "s/ ( $$name A )//" $(RESULTS)/6_final.def > $(CHECKS)/bad_hold.def
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_hold.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/report_hold_buffers.tcl > $(CHECKS)/bad_hold.log
	grep -E '^HOLD FAILED: hold[0-9]+ has no driver' $(CHECKS)/bad_hold.log

# IR drop of the placed layout at the bumps, and with the bump map moved by half a pitch
# The limits keep 0.5 points of the specification's 3% at placement and 0.4 points on a layout with its clock tree,
# since sign-off's IR check read the compact's VDD up to 0.44 and 0.38 points above the flow's at those stages.
IR_LIMIT_PERCENT := 2.5
IR_ROUTE_LIMIT_PERCENT := 2.6
.PHONY: ir_place ir_place_fails
# The compact revision's VSS misses the placement limit, a listed miss: the drain's output and skid clock gates, which
# the flow prices with the clock load of 128 flip-flops each, stand in the north-east corner, the farthest from its VSS
# bumps. The check stays at 2.5% and must report that miss; sign-off's ir check judges the routed layout.
ir_place: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)/ir $(REPORTS)/ir_shifted
ifeq ($(REVISION),compact)
	! env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/func.sdc REPORT_DIR=$(REPORTS)/ir \
	    IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT) $(LAYOUT_SCRIPT) scripts/report_ir.tcl > $(REPORTS)/ir_place.log 2>&1
	grep -E '^IR' $(REPORTS)/ir_place.log | tee $(REPORTS)/ir_place.txt
	grep -qE '^IR PASS VDD: ' $(REPORTS)/ir_place.txt
	grep -qE '^IR FAIL VSS: 2\.[5-9][0-9]% .* worst at drain\.(skid|out)_gate\.gate ' $(REPORTS)/ir_place.txt
	echo "IR MISS listed: the compact's VSS at placement, at the drain's clock gates before the tree"
else
	env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/func.sdc REPORT_DIR=$(REPORTS)/ir \
	    IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT) $(LAYOUT_SCRIPT) scripts/report_ir.tcl | grep -E '^IR' | tee $(REPORTS)/ir_place.txt
endif
	env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/func.sdc \
	    REPORT_DIR=$(REPORTS)/ir_shifted IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT) BUMP_SHIFT_UM=25 $(LAYOUT_SCRIPT) \
	    scripts/report_ir.tcl | grep -E '^IR' | tee $(REPORTS)/ir_place_shifted.txt

# Show the IR check failing with the limit set to 1%
ir_place_fails: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)/ir
	! env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/func.sdc REPORT_DIR=$(CHECKS)/ir \
	    IR_LIMIT_PERCENT=1 $(LAYOUT_SCRIPT) scripts/report_ir.tcl > $(CHECKS)/bad_ir.log 2>&1
	grep -E '^IR FAIL VDD: [0-9.]+% .* at most 1.00%' $(CHECKS)/bad_ir.log

# Sign-off's extraction of the routed base, which the worst-path record and the ECO rounds time with
BASE_EXTRACTION := $(SIGNOFF_BUILD)/base_extraction
$(BASE_EXTRACTION)/parasitics/SS.spef: $(RESULTS)/6_final.gds | views
	signoff run signoff/mxu.toml -j $(THREADS) -D results=$(RESULTS) --only parasitics --out $(BASE_EXTRACTION)
	grep -m 1 -F '$(RESULTS)/6_final.def' $(BASE_EXTRACTION)/layout/export.log

# Worst setup and hold ends of the routed base, at 0.937, 0.909 and 0.833 ns, and the flow's hold slack against sign-off's
.PHONY: worst_paths
worst_paths: $(BASE_EXTRACTION)/parasitics/SS.spef
	mkdir -p $(REPORTS)
	for run in setup:func:SS:937:20 setup:func:SS:909:20 setup:func:SS:833:20 hold:func:FF:937:20 hold:shift:FF:937:20 flow:func:FF:937:500; do \
	    IFS=: read check mode corner period count <<< "$$run"; \
	    libs="$(SLOW_LIBS)"; libs="$${libs//_SS_/_$${corner}_}"; \
	    spef=SPEF_FILE=$(BASE_EXTRACTION)/parasitics/$$corner.spef; \
	    [ $$check = flow ] && { check=hold; spef=; }; \
	    env LIB_FILES="$$libs" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/$$mode.sdc CLK_PERIOD_PS=$$period \
	        CORNER_NAME=$$corner PATH_COUNT=$$count CHECK=$$check $$spef $(LAYOUT_SCRIPT) scripts/report_worst_paths.tcl \
	        | grep -E '^(WORST|SETUP|HOLD|CLASS|CELLS)' > $(REPORTS)/worst_$${spef:+signoff_}$${check}_$${mode}$${period}_$${corner}.txt; \
	done
	cat $(REPORTS)/worst_signoff_*.txt | grep -Ev '^(SETUP|HOLD)'
	python3 scripts/compare_hold.py --below 12 $(REPORTS)/worst_signoff_hold_func937_FF.txt $(REPORTS)/worst_hold_func937_FF.txt \
	    | tee $(REPORTS)/hold_flow_against_signoff.txt

# Timing ECO of the routed base to 0.909 ns
include eco/eco.mk

# Stepping B, a functional ECO of the 1.2 GHz revision
include eco/stepping_b.mk

# Final DEF, GDS and netlist, with the synthesized netlist and the scan chains
final: $(RESULTS)/6_final.gds
	ls -l $(SYNTH_DIR)/mxu.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(SCAN_CHAINS)

# Views for chip integration, for every revision
# Each timing model is written in a session of its own, because with several corners loaded every model gets the
# slow corner's clock-to-output. The single extraction corner of the platform serves all three. The top joins the
# supplies on the M9 straps, which carry nothing but power.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SUPPLY_LAYER := M9
HANDOFF_FILES := scripts/write_views.tcl scripts/abstract_lef.py scripts/handoff_sdc.tcl scripts/check_views.tcl \
    constraints/abstract.sdc constraints/func.sdc constraints/shift.sdc

# Views of one revision, then the check of the views against its layout
# Arguments: revision, routed results, clock period in ps
define handoff_views
$(HANDOFF)/$(1)/check_views.txt: $(2)/6_final.gds $(HANDOFF_FILES)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/work
	for kind in odb def gds v spef; do cp $(2)/6_final.$$$$kind $(HANDOFF)/$(1)/mxu.$$$$kind; done
	lef=$(HANDOFF)/$(1)/work/abstract.lef; \
	for run in $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode):,$(HANDOFF_CORNERS))); do \
	    IFS=: read mode corner <<< "$$$$run"; \
	    libs="$(SLOW_LIBS)"; \
	    env LIB_FILES="$$$${libs//_SS_/_$$$${corner}_}" CORNER_NAME=$$$$corner VIEW_MODE=$$$$mode CLK_PERIOD_PS=$(3) \
	        LAYOUT_DB=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef VIEW_SDC=constraints/abstract.sdc \
	        VIEW_DIR=$(HANDOFF)/$(1) ARRIVAL_FILE=$(HANDOFF)/$(1)/work/arrival_$$$${mode}_$$$$corner.txt \
	        $$$${lef:+ABSTRACT_LEF=$$$$lef} $(LAYOUT_SCRIPT) scripts/write_views.tcl | grep -E '^(Writing|Clock|\[WARNING)'; \
	    lef=; \
	done
	python3 scripts/abstract_lef.py $(HANDOFF)/$(1)/work/abstract.lef $(2)/6_final.def $(SUPPLY_LAYER) $(HANDOFF)/$(1)/mxu.lef
	for mode in $(HANDOFF_MODES); do \
	    env MODE_SDC=constraints/$$$$mode.sdc HANDOFF_SDC=$(HANDOFF)/$(1)/mxu_$$$$mode.sdc CLK_PERIOD_PS=$(3) \
	        CLOCK_ARRIVALS="$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/work/arrival_$$$${mode}_$(corner).txt)" \
	        tclsh scripts/handoff_sdc.tcl; \
	done
	$(LAYOUT_ENV) LAYOUT_DEF=$(HANDOFF)/$(1)/mxu.def VIEW_LEF=$(HANDOFF)/$(1)/mxu.lef SUPPLY_LAYER=$(SUPPLY_LAYER) \
	    VIEW_LIBS="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/mxu_$(mode)_$(corner).lib))" \
	    VIEW_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/mxu_$(mode).sdc)" \
	    $(OPENROAD) -no_init -exit scripts/check_views.tcl | grep -E '^(PASS|FAIL|VIEWS)' | tee $$@
endef
$(eval $(call handoff_views,base,$(RESULTS),937))
$(eval $(call handoff_views,eco,$(ECO_RESULTS),909))
$(eval $(call handoff_views,1200,$(FAST_RESULTS),$(FAST_PERIOD_PS)))
$(eval $(call handoff_views,1200b,$(STEPPING_B_RESULTS),$(FAST_PERIOD_PS)))
$(eval $(call handoff_views,compact,$(COMPACT_RESULTS),937))
$(eval $(call handoff_views,lowpower,$(LOWPOWER_RESULTS),937))
$(eval $(call handoff_views,regfile,$(REGFILE_RESULTS),937))

.PHONY: handoff handoff_base handoff_eco handoff_1200 handoff_1200b handoff_compact handoff_check_fails handoff_check_fails_pin
.PHONY: handoff_check_fails_supply handoff_check_fails_1200_pin handoff_check_fails_1200_supply
.PHONY: handoff_check_fails_1200b_pin handoff_check_fails_1200b_supply handoff_check_fails_compact_pin
.PHONY: handoff_check_fails_compact_supply handoff_lowpower handoff_check_fails_lowpower_pin
.PHONY: handoff_check_fails_lowpower_supply handoff_regfile handoff_check_fails_regfile_pin
.PHONY: handoff_check_fails_regfile_supply
handoff_base: $(HANDOFF)/base/check_views.txt
handoff_eco: $(HANDOFF)/eco/check_views.txt
handoff_1200: $(HANDOFF)/1200/check_views.txt
handoff_1200b: $(HANDOFF)/1200b/check_views.txt
handoff_compact: $(HANDOFF)/compact/check_views.txt
handoff_lowpower: $(HANDOFF)/lowpower/check_views.txt
handoff_regfile: $(HANDOFF)/regfile/check_views.txt

handoff: handoff_base handoff_eco handoff_1200 handoff_1200b handoff_compact handoff_lowpower handoff_regfile
	tail -n 1 $(foreach revision,base eco 1200 1200b compact lowpower regfile,$(HANDOFF)/$(revision)/check_views.txt)
	ls -l $(HANDOFF)/base $(HANDOFF)/eco $(HANDOFF)/1200 $(HANDOFF)/1200b $(HANDOFF)/compact $(HANDOFF)/lowpower \
	    $(HANDOFF)/regfile

# Show the view check failing on a revision's abstract with one pin removed
# Arguments: name, pin, verdict that must fail, revision
define handoff_fault
handoff_check_fails_$(1): $(HANDOFF)/$(4)/check_views.txt
	mkdir -p $(CHECKS)
	awk -v pin=$(2) '$$$$1 == "PIN" && $$$$2 == pin { skip = 1 } !skip { print } $$$$1 == "END" && $$$$2 == pin { skip = 0 }' \
	    $(HANDOFF)/$(4)/mxu.lef > $(CHECKS)/bad_$(1).lef
	! $(LAYOUT_ENV) LAYOUT_DEF=$(HANDOFF)/$(4)/mxu.def VIEW_LEF=$(CHECKS)/bad_$(1).lef SUPPLY_LAYER=$(SUPPLY_LAYER) \
	    $(OPENROAD) -no_init -exit scripts/check_views.tcl > $(CHECKS)/bad_$(1).log
	grep -E '^FAIL +$(3) ' $(CHECKS)/bad_$(1).log
endef
$(eval $(call handoff_fault,pin,fill_valid,lef-ports,base))
$(eval $(call handoff_fault,supply,VSS,lef-supplies,base))
$(eval $(call handoff_fault,1200_pin,drain_last,lef-ports,1200))
$(eval $(call handoff_fault,1200_supply,VDD,lef-supplies,1200))
$(eval $(call handoff_fault,1200b_pin,apb_pslverr,lef-ports,1200b))
$(eval $(call handoff_fault,1200b_supply,VSS,lef-supplies,1200b))
$(eval $(call handoff_fault,compact_pin,cmd_valid,lef-ports,compact))
$(eval $(call handoff_fault,compact_supply,VDD,lef-supplies,compact))
$(eval $(call handoff_fault,lowpower_pin,drain_valid,lef-ports,lowpower))
$(eval $(call handoff_fault,lowpower_supply,VSS,lef-supplies,lowpower))
$(eval $(call handoff_fault,regfile_pin,drain_data[127],lef-ports,regfile))
$(eval $(call handoff_fault,regfile_supply,VDD,lef-supplies,regfile))

# Show the view check failing on the base's layout with the VSS strap at 150 um left without its pin,
# and its abstract written from that layout: the abstract then matches the terminal's shapes but not the straps
.PHONY: handoff_check_fails_straps
handoff_check_fails_straps: $(HANDOFF)/base/check_views.txt
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(HANDOFF)/base/mxu.def $(CHECKS)/bad_strap_pin.def pin-remove VSS:150.0
	python3 scripts/abstract_lef.py $(HANDOFF)/base/work/abstract.lef $(CHECKS)/bad_strap_pin.def $(SUPPLY_LAYER) \
	    $(CHECKS)/bad_strap_pin.lef
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_strap_pin.def VIEW_LEF=$(CHECKS)/bad_strap_pin.lef SUPPLY_LAYER=$(SUPPLY_LAYER) \
	    $(OPENROAD) -no_init -exit scripts/check_views.tcl > $(CHECKS)/bad_strap_pin.log
	grep -E '^PASS +lef-supplies +VSS: 8 of 8 ' $(CHECKS)/bad_strap_pin.log
	grep -E '^FAIL +lef-straps +VSS: 8 of 9 .* none at 150.00 um' $(CHECKS)/bad_strap_pin.log

handoff_check_fails: handoff_check_fails_pin handoff_check_fails_supply handoff_check_fails_1200_pin \
    handoff_check_fails_1200_supply handoff_check_fails_1200b_pin handoff_check_fails_1200b_supply \
    handoff_check_fails_compact_pin handoff_check_fails_compact_supply handoff_check_fails_lowpower_pin \
    handoff_check_fails_lowpower_supply handoff_check_fails_regfile_pin handoff_check_fails_regfile_supply \
    handoff_check_fails_straps

# Supply sources of the IR drop setting against the bump map on the routed outline, and a shifted source failing it
BUMP_SETTINGS := signoff/mxu_slot_straps.toml
BUMP_MOVED := 6.16
ifeq ($(REVISION),compact)
BUMP_SETTINGS := signoff/mxu_compact.toml
BUMP_MOVED := 3.0
endif
.PHONY: check_bumps check_bumps_fails
check_bumps: $(RESULTS)/6_final.gds
	python3 scripts/check_bumps.py $(RESULTS)/6_final.def $(BUMP_SETTINGS)

check_bumps_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	sed -e 's/\["M9", $(BUMP_MOVED), 42.0\]/["M9", $(BUMP_MOVED), 43.0]/' $(BUMP_SETTINGS) > $(CHECKS)/bad_bumps.toml
	! python3 scripts/check_bumps.py $(RESULTS)/6_final.def $(CHECKS)/bad_bumps.toml > $(CHECKS)/bad_bumps.log
	grep -E '^BUMPS FAIL: 2 points differ' $(CHECKS)/bad_bumps.log

# Starting utilization on the floorplan, then the placed layout against the floorplan and scan targets
# The register-file derivative misses the 50% target by about 1.3 points, a listed miss: the slot fixes its outline
# and its result banks are 321 um2 smaller than the SRAMs. The check stays at 50% and must report that miss.
check_floorplan: $(RESULTS)/3_place.odb
ifeq ($(REVISION),regfile)
	mkdir -p $(CHECKS)
	! $(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/2_floorplan.def HOLD_TO_TARGET=1 \
	    $(OPENROAD) -no_init -exit scripts/report_utilization.tcl > $(CHECKS)/utilization_start.log 2>&1
	grep -E '^(UTILIZATION|CELLS)' $(CHECKS)/utilization_start.log
	grep -qE '^UTILIZATION FAILED: 1\.[0-9] points from the target of 50%' $(CHECKS)/utilization_start.log
	echo "UTILIZATION MISS listed: the slot's outline holds the derivative's content at under 50%"
else
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/2_floorplan.def HOLD_TO_TARGET=1 \
	    $(OPENROAD) -no_init -exit scripts/report_utilization.tcl | grep -E '^(UTILIZATION|CELLS)'
endif
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def SCAN_CHAINS=$(PLACE_SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | grep -E '^(PASS|FAIL|FLOORPLAN)'

# The same checks on the routed layout, where the routing layers count
check_route: $(RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/6_final.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | grep -E '^(PASS|FAIL|FLOORPLAN)'

# Show the layer check failing on a routed layout with one wire on M8
check_route_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/6_final.def $(CHECKS)/bad_layer.def layer-up M7
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_layer.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/bad_layer.log
	grep -E '^FAIL +layers ' $(CHECKS)/bad_layer.log

# Show each check failing on a layout with one fault
# Arguments: name, fault, object, verdict that must fail
define floorplan_fault
check_floorplan_fails_$(1): $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/3_place.def $(CHECKS)/bad_$(1).def $(2) '$(3)'
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_$(1).def SCAN_CHAINS=$(PLACE_SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/bad_$(1).log
	grep -E '^FAIL +$(4) ' $(CHECKS)/bad_$(1).log
endef
$(eval $(call floorplan_fault,pin,pin-south,fill_valid,pin-sides))
$(eval $(call floorplan_fault,macro,macro-overlap,fakeregfile_128x64,macro-legal))
$(eval $(call floorplan_fault,supply,supply-open,VDD,supplies))

check_floorplan_fails_chain: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); f = d["chains"][2]["flops"]; f[3], f[4] = f[4], f[3]; \
	    json.dump(d, open(sys.argv[2], "w"))' $(PLACE_SCAN_CHAINS) $(CHECKS)/bad_scan_chains.json
	! $(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def SCAN_CHAINS=$(CHECKS)/bad_scan_chains.json \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/bad_chain.log
	grep -E '^FAIL +scan-chains ' $(CHECKS)/bad_chain.log

check_floorplan_fails: check_floorplan_fails_pin check_floorplan_fails_macro check_floorplan_fails_supply \
    check_floorplan_fails_chain

# Every endpoint timed and every constraint matched, in each mode
check_constraints: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	for mode in func shift; do \
	    env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/$$mode.sdc REPORT_DIR=$(CHECKS) \
	        $(LAYOUT_SCRIPT) scripts/check_constraints.tcl | grep -E '^(PASS|FAIL|CONSTRAINTS)'; \
	done

# Show the constraint check failing on an unmatched name and on an output without a delay
check_constraints_fails: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)/bad
	sed -e 's/ drain_last}\]$$/}]/' constraints/func.sdc > $(CHECKS)/bad/func.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(CHECKS)/bad/func.sdc
	! env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb MODE_SDC=$(CHECKS)/bad/func.sdc REPORT_DIR=$(CHECKS)/bad \
	    $(LAYOUT_SCRIPT) scripts/check_constraints.tcl > $(CHECKS)/bad/func.log
	grep -E '^FAIL +func: 1 constraint queries match nothing' $(CHECKS)/bad/func.log
	grep -E '^FAIL +func: unconstrained endpoints.*drain_last' $(CHECKS)/bad/func.log

# Pictures of the placement and the routed layout
image_place: $(RESULTS)/3_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_BUILD)/$(VARIANT)_place.png \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl | grep Wrote

image_route: $(RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_BUILD)/$(VARIANT)_route.png \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl | grep Wrote

# Constraints and taps of the placement against the sign-off limits
EARLY_CONFIG := signoff/mxu.toml
EARLY_OUT := $(FLOW_BUILD)/signoff_early
ifeq ($(REVISION),compact)
EARLY_CONFIG := signoff/mxu_compact.toml
EARLY_OUT := $(FLOW_BUILD)/signoff_early_compact
endif
early: $(RESULTS)/3_place.odb views
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $(RESULTS)/3_place.def --out $(EARLY_OUT)

# RTL, testbench and mutants
.PHONY: function views signoff signoff_scripts
function:
	signoff run signoff/mxu.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/function

# Macro views without placeholder power, for the power and IR checks
views:
	python3 scripts/macro_power_views.py --out $(BUILD)/views

# RTL, testbench and mutants of stepping B, from its patched copies
.PHONY: stepping_b_function
stepping_b_function: stepping_b_sources
	signoff run signoff/mxu_1200b.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_BUILD)/stepping_b_function

# Checks of a landing, in two groups that run side by side, each a serial make whose lines carry its name: the
# function group (RTL, testbench, coverage and mutants of the released RTL and of stepping B's patched copies, the
# reset testbench and its failing case) and the layout group (the base through placement with its checks,
# equivalence, scan, the four-state check and early sign-off, then three groups side by side on the base's placed
# DEF: the compact revision's floorplan and placement with their checks, the low-power revision's floorplan with its
# strap check, and the register-file derivative's wrapper proof, sources, read testbench, floorplan and placement
# with their checks). check fails if either group fails, after both have ended.
.PHONY: check_function check_layouts check_base check_compact check_lowpower check_regfile
check_group = { $(MAKE) --no-print-directory -j1 $(2) 2>&1 | sed -u 's/^/[$(1)] /'; }

check:
	status=0; \
	$(call check_group,function,check_function) & function=$$!; \
	$(call check_group,layouts,check_layouts) || status=$$?; \
	wait $$function || status=$$?; \
	echo "check: function and layout groups ended, status $$status"; \
	exit $$status

check_function: function stepping_b_function bench-reset-simulator bench-reset-simulator-fails

check_layouts: check_base
	status=0; \
	$(call check_group,compact,check_compact) & compact=$$!; \
	$(call check_group,lowpower,check_lowpower) & lowpower=$$!; \
	$(call check_group,regfile,check_regfile) || status=$$?; \
	wait $$compact || status=$$?; \
	wait $$lowpower || status=$$?; \
	exit $$status

check_base: check_floorplan check_floorplan_fails check_straps check_straps_fails check_constraints \
    check_constraints_fails equivalence xcheck scan early

check_compact:
	$(MAKE) --no-print-directory REVISION=compact compact_check

check_lowpower:
	$(MAKE) --no-print-directory REVISION=lowpower lowpower_check

check_regfile:
	$(MAKE) --no-print-directory wrapper_proof wrapper_proof_fails wrapper_proof_fails_read_enable regfile_sources \
	    regfile_sources_fails bench-read-simulator bench-read-simulator-fails
	$(MAKE) --no-print-directory REVISION=regfile regfile_check

# The compact revision through placement: starting utilization, floorplan, pin and scan checks, constraints, the IR
# drop at the bumps and the early sign-off, each check also on a bad input
.PHONY: compact_check
compact_check: check_floorplan check_floorplan_fails utilization_start_fails check_constraints ir_place ir_place_fails \
    early

# Every revision from a clean checkout to GDS, the ECOs included, the project's own scripts on each, then the
# sign-off command on each configuration
signoff_scripts: final
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory clock_report utilization_route check_straps check_route check_bumps check_bumps_fails

# The 1.2 GHz revision, built and checked by a make of its own from the base's routed DEF
.PHONY: revision_1200 revision_1200_scripts revision_scripts check_slot check_slot_fails
ifeq ($(REVISION),base)
$(FAST_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory REVISION=1200 finish

revision_1200: $(FAST_RESULTS)/6_final.gds

revision_1200_scripts: revision_1200
	$(MAKE) --no-print-directory REVISION=1200 revision_scripts
endif

# Outline, core, macros and signal pins of this revision against the base's routed DEF
# The register-file derivative's result banks are compared with their own arrangement instead, and its placement
# can be checked against the base's, whose pins and macros are those of its routed layout.
SLOT_ARRANGEMENT :=
SLOT_FAULT := '^FAIL +macros +16 in the revision, 16 in the base, 1 differ'
ifeq ($(REVISION),regfile)
SLOT_STAGE ?= 3_place
SLOT_ARRANGEMENT := --results regfile/result_banks.txt
SLOT_FAULT := '^FAIL +results +4 result banks in the revision, 4 in the arrangement, 1 differ'
endif
SLOT_STAGE ?= 6_final
SLOT_INPUT := $(if $(filter 3_place,$(SLOT_STAGE)),$(RESULTS)/3_place.odb,$(RESULTS)/6_final.gds)
check_slot: $(SLOT_INPUT)
	python3 scripts/check_slot.py $(BASE_RESULTS)/$(SLOT_STAGE).def $(RESULTS)/$(SLOT_STAGE).def $(SLOT_ARRANGEMENT)

# Show the slot check failing on a copy with one register file moved onto another
check_slot_fails: $(SLOT_INPUT)
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/$(SLOT_STAGE).def $(CHECKS)/bad_slot.def macro-overlap fakeregfile_128x64
	! python3 scripts/check_slot.py $(BASE_RESULTS)/$(SLOT_STAGE).def $(CHECKS)/bad_slot.def $(SLOT_ARRANGEMENT) \
	    > $(CHECKS)/bad_slot.log
	grep -E $(SLOT_FAULT) $(CHECKS)/bad_slot.log

# The project's own scripts on a revision laid out anew: scan shift and the four-state check on its routed
# netlist, its equivalence with the RTL, insertion and skew at every corner, utilization and Vt shares, the
# floorplan, layer, bump and slot checks
revision_scripts: final
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory clock_report utilization_route utilization_slvt_fails check_straps check_route \
	    check_bumps check_bumps_fails check_slot check_slot_fails

# The compact revision, built and checked by a make of its own from the base's placed pins
.PHONY: revision_compact revision_compact_scripts compact_scripts utilization_start_fails clock_report_fails
ifeq ($(REVISION),base)
$(COMPACT_RESULTS)/6_final.gds: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory REVISION=compact finish

revision_compact: $(COMPACT_RESULTS)/6_final.gds

revision_compact_scripts: revision_compact hold_buffers
	$(MAKE) --no-print-directory REVISION=compact compact_scripts
endif

# Show the starting utilization failing against another revision's target: the base's 50% for the compact
# revision, the compact's 65% for the others
BAD_TARGET := 65
ifeq ($(REVISION),compact)
BAD_TARGET := 50
endif
utilization_start_fails: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	{ echo 'export TARGET_UTILIZATION = $(BAD_TARGET)'; cat $(FLOW_SETTINGS); } > $(CHECKS)/bad_target.mk
	! env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(CHECKS)/bad_target.mk LAYOUT_DEF=$(RESULTS)/2_floorplan.def \
	    HOLD_TO_TARGET=1 $(OPENROAD) -no_init -exit scripts/report_utilization.tcl > $(CHECKS)/bad_target.log 2>&1
	grep -E '^UTILIZATION FAILED: [0-9.]+ points from the target of $(BAD_TARGET)%' $(CHECKS)/bad_target.log

# Show the insertion limit failing at each corner with the limit set to 100 ps, and for the low-power revision the
# skew and slew limits with 5 and 10 ps
clock_report_fails: clock_report
	mkdir -p $(CHECKS)
	for run in slow:SLOW typical:TT fast:FF; do \
	    IFS=: read corner tag <<< "$$run"; \
	    libs="$(SLOW_LIBS)"; [ $$tag = SLOW ] || libs="$${libs//_SS_/_$${tag}_}"; \
	    ! env LIB_FILES="$$libs" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc CORNER_NAME=$$corner \
	        INSERTION_LIMIT_PS=100 $(if $(CLOCK_LIMITS),SKEW_LIMIT_PS=5 CLOCK_SLEW_LIMIT_PS=10) $(LAYOUT_SCRIPT) \
	        scripts/report_clock.tcl > $(CHECKS)/bad_clock_$$corner.log 2>&1; \
	    grep -m 1 -E '^CLOCK FAILED: .* above 100 ps' $(CHECKS)/bad_clock_$$corner.log; \
	    $(if $(CLOCK_LIMITS),grep -m 1 -E '^CLOCK FAILED: .* skew late to late. above 5 ps' $(CHECKS)/bad_clock_$$corner.log;) \
	    $(if $(CLOCK_LIMITS),grep -m 1 -E '^CLOCK FAILED: .* slew of .* above 10 ps' $(CHECKS)/bad_clock_$$corner.log;) \
	done

# The project's own scripts on the compact revision, each also run on a bad input: scan shift and the four-state
# check on its routed netlist, its equivalence with the RTL, insertion and skew at every corner, starting and routed
# utilization and Vt shares, hold buffers by class, the IR drop at placement, the floorplan, pin, layer and bump checks
compact_scripts: final
	$(MAKE) --no-print-directory scan scan-fails SCAN_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory xcheck-netlist xcheck-fails XCHECK_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory equivalence equivalence-fails EQUIVALENCE_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory clock_report clock_report_fails utilization_route utilization_slvt_fails \
	    check_floorplan check_floorplan_fails utilization_start_fails check_route check_route_fails check_bumps \
	    check_bumps_fails hold_buffers hold_buffers_fails ir_place ir_place_fails image_route

# The low-power revision, built and checked by a make of its own from the base's placed pins
.PHONY: revision_lowpower revision_lowpower_scripts lowpower_scripts lowpower_check check_straps check_straps_fails
.PHONY: ir_route
ifeq ($(REVISION),base)
$(LOWPOWER_RESULTS)/6_final.gds: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory REVISION=lowpower finish

revision_lowpower: $(LOWPOWER_RESULTS)/6_final.gds

revision_lowpower_scripts: revision_lowpower
	$(MAKE) --no-print-directory REVISION=lowpower lowpower_scripts
endif

# M9 straps of the floorplan under every bump column of the slot's map
# Each rail's bumps stand every 50 um from the tile's origin, VSS at 0 and VDD at 25 um, and each 16 um pad must
# sit over a strap of its own rail.
BUMP_COLUMNS := VSS 0,50,100,150 VDD 25,75,125
BUMP_HALF_PAD_UM := 8
check_straps: $(RESULTS)/2_floorplan.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)/2_floorplan.def BUMP_COLUMNS="$(BUMP_COLUMNS)" BUMP_HALF_PAD_UM=$(BUMP_HALF_PAD_UM) \
	    $(OPENROAD) -no_init -exit scripts/check_straps.tcl | grep -E '^STRAPS'

# Show the strap check failing on a copy of the floorplan without the VDD strap under the bumps at x = 125 um
check_straps_fails: $(RESULTS)/2_floorplan.odb
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/2_floorplan.def $(CHECKS)/bad_straps.def strap-remove VDD:125.0
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_straps.def BUMP_COLUMNS="$(BUMP_COLUMNS)" \
	    BUMP_HALF_PAD_UM=$(BUMP_HALF_PAD_UM) $(OPENROAD) -no_init -exit scripts/check_straps.tcl > $(CHECKS)/bad_straps.log
	grep -E '^STRAPS FAIL: the VDD bumps at x = 125 um have no VDD strap' $(CHECKS)/bad_straps.log

# IR drop of the routed layout at the bumps
ir_route: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS)/ir_route
	env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc REPORT_DIR=$(REPORTS)/ir_route \
	    IR_LIMIT_PERCENT=$(IR_ROUTE_LIMIT_PERCENT) $(LAYOUT_SCRIPT) scripts/report_ir.tcl | grep -E '^IR' \
	    | tee $(REPORTS)/ir_route.txt

# The low-power revision's floorplan with its strap check, for a landing
lowpower_check: check_straps check_straps_fails

# The project's own scripts on the low-power revision, each also run on a bad input: scan shift and the four-state
# check on its routed netlist, its equivalence with the RTL, insertion, skew and clock slew at every corner,
# starting and routed utilization and Vt shares, hold buffers by class, the IR drop at placement and routed, the
# floorplan, strap, pin, layer, slot and bump checks
lowpower_scripts: final
	$(MAKE) --no-print-directory scan scan-fails SCAN_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory xcheck-netlist xcheck-fails XCHECK_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory equivalence equivalence-fails EQUIVALENCE_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory clock_report clock_report_fails utilization_route utilization_slvt_fails \
	    check_floorplan check_floorplan_fails utilization_start_fails check_straps check_straps_fails check_route \
	    check_route_fails \
	    check_bumps check_bumps_fails check_slot check_slot_fails hold_buffers hold_buffers_fails ir_place \
	    ir_place_fails ir_route image_route

# Power breakdown of a signed-off layout, from sign-off's own power table, activity, parasitics and netlist
SIGNOFF_DIR ?= $(SIGNOFF_BUILD)/mxu
POWER_BUILD := $(BUILD)/power/$(notdir $(SIGNOFF_DIR))
.PHONY: power_breakdown power_breakdown_fails
# The register-file derivative's 16 macros are assumed to take 19.2 mW, against the base's 17.6 mW
POWER_OPTIONS := $(if $(filter mxu_regfile,$(notdir $(SIGNOFF_DIR))),--macro-mw 19.2)
power_breakdown: $(SIGNOFF_DIR)/report.json
	mkdir -p $(POWER_BUILD)
	python3 scripts/report_power.py $(SIGNOFF_DIR) $(POWER_OPTIONS) --csv $(POWER_BUILD)/breakdown.csv \
	    | tee $(POWER_BUILD)/breakdown.txt

# Show the power breakdown failing on a copy of the sign-off folder with one instance row cut short
power_breakdown_fails: $(SIGNOFF_DIR)/report.json
	rm -rf $(POWER_BUILD)/bad
	mkdir -p $(POWER_BUILD)/bad/power
	for path in report.json activity layout parasitics; do ln -s $(abspath $(SIGNOFF_DIR))/$$path $(POWER_BUILD)/bad/$$path; done
	sed -e '1000s/\t[^\t]*$$//' $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_BUILD)/bad/power/instances.tsv
	status=0; python3 scripts/report_power.py $(POWER_BUILD)/bad $(POWER_OPTIONS) > $(POWER_BUILD)/bad.log || status=$$?; \
	    test $$status -eq 1
	grep -E '^POWER FAIL: instances.tsv line 1000: expected 6 fields, found 5$$' $(POWER_BUILD)/bad.log

# A release run writes its figures to runs/signoff.csv, which is then committed; SIGNOFF_RECORD= leaves it as it is
SIGNOFF_RECORD ?= --record
signoff: final views signoff_scripts eco eco_scripts revision_1200 revision_1200_scripts stepping_b_sources stepping_b \
    stepping_b_scripts revision_compact revision_compact_scripts revision_lowpower revision_lowpower_scripts \
    wrapper_proof wrapper_proof_fails wrapper_proof_fails_read_enable regfile_sources regfile_sources_fails \
    regfile_function \
    revision_regfile revision_regfile_scripts handoff handoff_check_fails
	status=0; \
	    signoff run signoff/mxu.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu || status=1; \
	    signoff run signoff/mxu_eco.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_eco || status=1; \
	    signoff run signoff/mxu_1200.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_1200 || status=1; \
	    signoff run signoff/mxu_1200b.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_1200b || status=1; \
	    signoff run signoff/mxu_compact.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_compact || status=1; \
	    signoff run signoff/mxu_lowpower.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_lowpower \
	        || status=1; \
	    signoff run signoff/mxu_regfile.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/mxu_regfile \
	        || status=1; \
	    $(MAKE) --no-print-directory sram_clock_slew sram_clock_slew_fails || status=1; \
	    $(MAKE) --no-print-directory power_breakdown power_breakdown_fails SIGNOFF_DIR=$(SIGNOFF_BUILD)/mxu || status=1; \
	    $(MAKE) --no-print-directory power_breakdown SIGNOFF_DIR=$(SIGNOFF_BUILD)/mxu_lowpower || status=1; \
	    $(MAKE) --no-print-directory power_breakdown power_breakdown_fails SIGNOFF_DIR=$(SIGNOFF_BUILD)/mxu_regfile \
	        || status=1; \
	    $(MAKE) --no-print-directory REVISION=1200b stepping_b_endpoints stepping_b_endpoints_fails || status=1; \
	    exit $$status

# The register-file derivative: the base's function with its result banks on the register file, in the base's slot
include regfile/regfile.mk

.PHONY: revision_regfile revision_regfile_scripts regfile_scripts regfile_check regfile_banks regfile_pattern
.PHONY: regfile_pattern_fails check_floorplan_fails_facing regfile_supply_vias regfile_supply_vias_fails
.PHONY: check_slot_fails_operand
ifeq ($(REVISION),base)
$(REGFILE_RESULTS)/6_final.gds: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory REVISION=regfile finish

revision_regfile: $(REGFILE_RESULTS)/6_final.gds

revision_regfile_scripts: revision_regfile eco stepping_b $(LOWPOWER_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory REVISION=regfile regfile_scripts
endif

# Show the floorplan check failing with one result bank mirrored, its pins facing east
check_floorplan_fails_facing: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/3_place.def $(CHECKS)/bad_facing.def macro-flip result_banks
	! $(LAYOUT_ENV) LAYOUT_DEF=$(CHECKS)/bad_facing.def SCAN_CHAINS=$(PLACE_SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/bad_facing.log
	grep -E '^FAIL +macro-pins +16 macros, 1 facing the wrong way \{drain.result_banks.* faces east' $(CHECKS)/bad_facing.log

# Result banks: the drain's paths into and out of them at SS, hold at FF, and the hold buffers before their inputs
regfile_banks: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	for corner in SS FF; do \
	    libs="$(SLOW_LIBS)"; \
	    env LIB_FILES="$${libs//_SS_/_$${corner}_}" LAYOUT_DB=$(RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc \
	        RESULT_GROUP_NAME=drain.result_banks $(LAYOUT_SCRIPT) scripts/report_result_banks.tcl | grep -E '^BANKS' \
	        | sed "s/^/$$corner /"; \
	done | tee $(REPORTS)/result_banks.txt

# Each bank's M4 supply pins joined to the M5 straps across them
regfile_supply_vias: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	python3 scripts/count_macro_vias.py $(RESULTS)/6_final.def --lef-dir $(PLATFORM_DIR)/lef --path drain.result_banks \
	    | tee $(REPORTS)/supply_vias.txt

# Show the count failing on a copy without the VDD vias on one bank's lowest supply bar
regfile_supply_vias_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/6_final.def $(CHECKS)/bad_vias.def bar-vias-remove result_banks
	! python3 scripts/count_macro_vias.py $(CHECKS)/bad_vias.def --lef-dir $(PLATFORM_DIR)/lef --path drain.result_banks \
	    > $(CHECKS)/bad_vias.log
	grep -E '^VIAS FAIL: 1 supply bars of 4 macros have no via to M5' $(CHECKS)/bad_vias.log

# The M9 and V8 supply shapes and supply pins against the five layouts in the slot
REGFILE_PATTERN_LAYOUTS = base=$(BASE_RESULTS)/6_final.def lowpower=$(LOWPOWER_RESULTS)/6_final.def \
    eco=$(BASE_RESULTS)_eco/6_final.def 1200=$(FAST_RESULTS)/6_final.def 1200b=$(FAST_RESULTS)b/6_final.def
regfile_pattern: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	python3 scripts/compare_grid.py pattern $(REGFILE_PATTERN_LAYOUTS) regfile=$(RESULTS)/6_final.def \
	    | tee $(CHECKS)/pattern.txt

# Show the comparison failing with the derivative's VSS strap at 150 um taken out
regfile_pattern_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/6_final.def $(CHECKS)/bad_pattern.def strap-remove VSS:150.0
	! python3 scripts/compare_grid.py pattern $(REGFILE_PATTERN_LAYOUTS) regfile=$(CHECKS)/bad_pattern.def \
	    > $(CHECKS)/bad_pattern.log
	grep -E '^GRID pattern regfile: lacks VSS wire M9 ' $(CHECKS)/bad_pattern.log

# Show the slot check failing on the derivative with one operand bank moved onto another
check_slot_fails_operand: $(SLOT_INPUT)
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(RESULTS)/$(SLOT_STAGE).def $(CHECKS)/bad_slot_operand.def macro-overlap fakeregfile_64x64
	! python3 scripts/check_slot.py $(BASE_RESULTS)/$(SLOT_STAGE).def $(CHECKS)/bad_slot_operand.def $(SLOT_ARRANGEMENT) \
	    > $(CHECKS)/bad_slot_operand.log
	grep -E '^FAIL +macros +12 in the revision, 12 in the base, 1 differ' $(CHECKS)/bad_slot_operand.log

# The derivative's floorplan and placement with their checks, each also on a bad input, for a landing
regfile_check: check_floorplan check_floorplan_fails check_floorplan_fails_facing check_straps check_straps_fails \
    check_slot check_slot_fails check_slot_fails_operand

# The project's own scripts on the derivative, each also run on a bad input: scan shift and the four-state check on
# its routed netlist, its equivalence with its RTL, insertion, skew and clock slew at every corner, utilization and
# Vt shares, hold buffers by class and at the result banks, the IR drop at placement and routed, the floorplan,
# strap, pin, layer, slot, bump and grid pattern checks, and the banks' supply vias
regfile_scripts: final
	$(MAKE) --no-print-directory scan scan-fails SCAN_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory xcheck-netlist xcheck-fails XCHECK_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory equivalence equivalence-fails EQUIVALENCE_NETLIST=$(NETLIST_BUILD)/6_final.v
	$(MAKE) --no-print-directory clock_report clock_report_fails utilization_route utilization_slvt_fails \
	    check_floorplan check_floorplan_fails check_floorplan_fails_facing check_straps check_straps_fails check_route \
	    check_route_fails check_bumps check_bumps_fails check_slot check_slot_fails check_slot_fails_operand SLOT_STAGE=6_final \
	    hold_buffers hold_buffers_fails regfile_banks regfile_supply_vias regfile_supply_vias_fails ir_place ir_place_fails ir_route \
	    regfile_pattern regfile_pattern_fails image_route
