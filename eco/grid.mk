# The grid's metal-only change in the base's slot
#
# The four layouts of the slot built with the base's grid (base, ECO, 1.2 GHz, stepping B) get the low-power grid's
# two M9 strap pairs under the bump columns at x = 125 um (VDD) and 150 um (VSS), with V8 vias to the M8 straps of
# their own net and a supply pin shape over each, by a change of the M9 and V8 masks alone. Each changed layout is a
# flow variant of its own, <start variant>_grid, beside its start, which stays as released: everything that builds
# or checks a start layout keeps reading it.

GRID_FILES := eco/grid_straps.tcl flow/final_report.tcl
STRAP_SETTINGS := signoff/mxu_slot_straps.toml
SLOT_BUMP_SETTINGS := signoff/mxu_slot_bumps.toml
GRID_CHECKS := $(FLOW_BUILD)/checks/grid

# The stage, on a start layout's routed database after its last stage, then the final report, DEF, netlist,
# extraction and GDS of the changed layout
# Arguments: name, start results, changed variant
define grid_stage
$(FLOW_BUILD)/results/asap7/mxu/$(3)/6_1_fill.odb: $(2)/6_final.gds eco/grid_straps.tcl
	mkdir -p $$(@D) $(FLOW_BUILD)/reports/asap7/mxu/$(3)
	cp $(2)/6_1_fill.sdc $$(@D)/6_1_fill.sdc
	if [ -e $(2)/scan_chains.json ]; then cp $(2)/scan_chains.json $$(@D)/; fi
	env GRID_IN=$(2)/6_final.odb GRID_OUT=$$@ $(LAYOUT_SCRIPT) eco/grid_straps.tcl \
	    > $(FLOW_BUILD)/reports/asap7/mxu/$(3)/grid_straps.log 2>&1 \
	    || { tail -n 5 $(FLOW_BUILD)/reports/asap7/mxu/$(3)/grid_straps.log; exit 1; }
	grep '^GRID' $(FLOW_BUILD)/reports/asap7/mxu/$(3)/grid_straps.log

$(FLOW_BUILD)/results/asap7/mxu/$(3)/6_final.gds: $(FLOW_BUILD)/results/asap7/mxu/$(3)/6_1_fill.odb flow/final_report.tcl
	$(LAYOUT_FLOW) FLOW_VARIANT=$(3) do-6_report
	$(LAYOUT_FLOW) FLOW_VARIANT=$(3) do-gds

.PHONY: grid_$(1)
grid_$(1): $(FLOW_BUILD)/results/asap7/mxu/$(3)/6_final.gds
endef

# The project's own checks of one changed layout, each also run on a bad input
# Arguments: name, start results, changed variant
define grid_checks
GRID_$(1) := $(FLOW_BUILD)/results/asap7/mxu/$(3)
.PHONY: grid_checks_$(1)
grid_checks_$(1): $(FLOW_BUILD)/results/asap7/mxu/$(3)/6_final.gds
	mkdir -p $(GRID_CHECKS)/$(1)
	@echo "== $(1): M9 straps and supply pins under every bump column, on the changed layout"
	$(LAYOUT_ENV) LAYOUT_DEF=$$(GRID_$(1))/6_final.def BUMP_COLUMNS="$$(BUMP_COLUMNS)" BUMP_HALF_PAD_UM=$$(BUMP_HALF_PAD_UM) \
	    STRAP_PINS=1 $(OPENROAD) -no_init -exit scripts/check_straps.tcl | grep -E '^STRAPS'
	@echo "== $(1): the strap check failing on the start layout, and on the changed one with a new strap's pin taken out"
	! $(LAYOUT_ENV) LAYOUT_DEF=$(2)/6_final.def BUMP_COLUMNS="$$(BUMP_COLUMNS)" BUMP_HALF_PAD_UM=$$(BUMP_HALF_PAD_UM) \
	    STRAP_PINS=1 $(OPENROAD) -no_init -exit scripts/check_straps.tcl > $(GRID_CHECKS)/$(1)/start_straps.log
	grep -E '^STRAPS FAIL: the VSS bumps at x = 150 um have no VSS strap' $(GRID_CHECKS)/$(1)/start_straps.log
	grep -E '^STRAPS FAIL: the VDD bumps at x = 125 um have no VDD strap' $(GRID_CHECKS)/$(1)/start_straps.log
	python3 scripts/bad_layout.py $$(GRID_$(1))/6_final.def $(GRID_CHECKS)/$(1)/bad_pin.def pin-remove VSS:150.0
	! $(LAYOUT_ENV) LAYOUT_DEF=$(GRID_CHECKS)/$(1)/bad_pin.def BUMP_COLUMNS="$$(BUMP_COLUMNS)" \
	    BUMP_HALF_PAD_UM=$$(BUMP_HALF_PAD_UM) STRAP_PINS=1 $(OPENROAD) -no_init -exit scripts/check_straps.tcl \
	    > $(GRID_CHECKS)/$(1)/bad_pin.log
	grep -E '^STRAPS FAIL: the VSS strap at 150.00 um has no VSS pin' $(GRID_CHECKS)/$(1)/bad_pin.log
	@echo "== $(1): supply points of the start layout with the slot's old points, of the changed one with the new"
	python3 scripts/check_bumps.py $(2)/6_final.def $(SLOT_BUMP_SETTINGS)
	python3 scripts/check_bumps.py $$(GRID_$(1))/6_final.def $(STRAP_SETTINGS)
	@echo "== $(1): the bump check failing on each layout with the other's points"
	! python3 scripts/check_bumps.py $(2)/6_final.def $(STRAP_SETTINGS) > $(GRID_CHECKS)/$(1)/start_new_points.log
	grep -E '^BUMPS FAIL: 36 points differ' $(GRID_CHECKS)/$(1)/start_new_points.log
	! python3 scripts/check_bumps.py $$(GRID_$(1))/6_final.def $(SLOT_BUMP_SETTINGS) > $(GRID_CHECKS)/$(1)/grid_old_points.log
	grep -E '^BUMPS FAIL: 36 points differ' $(GRID_CHECKS)/$(1)/grid_old_points.log
	@echo "== $(1): the changed layout against its start, where only M9 and V8 shapes and the supply pins may differ"
	python3 scripts/compare_grid.py metal-only $(2)/6_final.def $$(GRID_$(1))/6_final.def \
	    | tee $(GRID_CHECKS)/$(1)/metal_only.txt
	@echo "== $(1): the comparison failing on a changed layout with one M8 strap of VDD taken out"
	python3 scripts/bad_layout.py $$(GRID_$(1))/6_final.def $(GRID_CHECKS)/$(1)/bad_m8.def special-remove VDD:M8
	! python3 scripts/compare_grid.py metal-only $(2)/6_final.def $(GRID_CHECKS)/$(1)/bad_m8.def \
	    > $(GRID_CHECKS)/$(1)/bad_m8.log
	grep -E '^GRID FAIL: VDD M8 ' $(GRID_CHECKS)/$(1)/bad_m8.log
	@echo "== $(1): the comparison failing on a changed layout with one new V8 via of VDD moved off its M8 strap"
	python3 scripts/bad_layout.py $$(GRID_$(1))/6_final.def $(GRID_CHECKS)/$(1)/bad_v8.def via-shift VDD:125.0
	! python3 scripts/compare_grid.py metal-only $(2)/6_final.def $(GRID_CHECKS)/$(1)/bad_v8.def \
	    > $(GRID_CHECKS)/$(1)/bad_v8.log
	grep -E '^GRID FAIL: VDD V8 via at 125000 [0-9]+: its M8 landing lies outside the M8 straps' $(GRID_CHECKS)/$(1)/bad_v8.log
endef

# The stage and checks of each revision
# The base and the ECO revision are changed in the base's make, the 1.2 GHz revision and stepping B in makes of
# their own, with their own flow settings; every check runs in the base's make.
.PHONY: grid grid_checks grid_pattern grid_pattern_fails grid_frozen
ifeq ($(REVISION),base)
GRID_FAST_RESULTS := $(FAST_RESULTS)$(GRID_SUFFIX)
GRID_STEPPING_B_RESULTS := $(STEPPING_B_RESULTS)$(GRID_SUFFIX)
$(eval $(call grid_stage,base,$(RESULTS),$(VARIANT)$(GRID_SUFFIX)))
$(eval $(call grid_stage,eco,$(ECO_RESULTS),$(ECO_VARIANT)$(GRID_SUFFIX)))

$(GRID_FAST_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.gds $(GRID_FILES)
	$(MAKE) --no-print-directory REVISION=1200 grid_1200

$(GRID_STEPPING_B_RESULTS)/6_final.gds: $(STEPPING_B_RESULTS)/6_final.gds $(GRID_FILES)
	$(MAKE) --no-print-directory REVISION=1200b grid_1200b

$(eval $(call grid_checks,base,$(RESULTS),$(VARIANT)$(GRID_SUFFIX)))
$(eval $(call grid_checks,eco,$(ECO_RESULTS),$(ECO_VARIANT)$(GRID_SUFFIX)))
$(eval $(call grid_checks,1200,$(FAST_RESULTS),$(FAST_VARIANT)$(GRID_SUFFIX)))
$(eval $(call grid_checks,1200b,$(STEPPING_B_RESULTS),$(STEPPING_B_VARIANT)$(GRID_SUFFIX)))

grid: grid_base grid_eco $(GRID_FAST_RESULTS)/6_final.gds $(GRID_STEPPING_B_RESULTS)/6_final.gds

# The M9 and V8 supply shapes and supply pins of the five layouts in the slot, against the base's
GRID_PATTERN_LAYOUTS = base=$(RESULTS)$(GRID_SUFFIX)/6_final.def eco=$(ECO_RESULTS)$(GRID_SUFFIX)/6_final.def \
    1200=$(GRID_FAST_RESULTS)/6_final.def 1200b=$(GRID_STEPPING_B_RESULTS)/6_final.def \
    lowpower=$(LOWPOWER_RESULTS)/6_final.def
grid_pattern: grid $(LOWPOWER_RESULTS)/6_final.gds
	mkdir -p $(GRID_CHECKS)
	python3 scripts/compare_grid.py pattern $(GRID_PATTERN_LAYOUTS) | tee $(GRID_CHECKS)/pattern.txt

# Show the comparison failing with the low-power layout's VDD strap at 125 um taken out
grid_pattern_fails: grid $(LOWPOWER_RESULTS)/6_final.gds
	mkdir -p $(GRID_CHECKS)
	python3 scripts/bad_layout.py $(LOWPOWER_RESULTS)/6_final.def $(GRID_CHECKS)/bad_pattern.def strap-remove VDD:125.0
	! python3 scripts/compare_grid.py pattern $(subst $(LOWPOWER_RESULTS)/6_final.def,$(GRID_CHECKS)/bad_pattern.def,$(GRID_PATTERN_LAYOUTS)) \
	    > $(GRID_CHECKS)/bad_pattern.log
	grep -E '^GRID pattern lowpower: lacks VDD wire M9 ' $(GRID_CHECKS)/bad_pattern.log
	grep -E '^GRID FAIL: 1 M9 and V8 supply shapes differ' $(GRID_CHECKS)/bad_pattern.log

# Sign-off's frozen check of the change on the three revisions whose own configuration keeps another [frozen]
# table; the base's configuration holds the metal-only table itself.
grid_frozen: grid views
	status=0; \
	for name in eco 1200 1200b; do \
	    signoff run signoff/mxu_$${name}_metal.toml -j $(THREADS) --only frozen --out $(SIGNOFF_BUILD)/mxu_$${name}_metal \
	        || status=1; \
	done; exit $$status

# Insertion and skew of each changed layout at SS, TT and FF, with the project's clock report on the flow's
# extraction, against its start's
# The change moves only the coupling of the wires beneath the new straps, so each figure must stay within 1 ps.
GRID_CLOCK_WITHIN_PS := 1.0
# Arguments: name, start results, changed results, period in ps
define grid_clock
.PHONY: grid_clock_$(1)
grid_clock_$(1): $(3)/6_final.gds
	mkdir -p $(GRID_CHECKS)/$(1)
	for run in slow:SS typical:TT fast:FF; do \
	    IFS=: read corner tag <<< "$$$$run"; \
	    libs="$(SLOW_LIBS)"; libs="$$$${libs//_SS_/_$$$${tag}_}"; \
	    for layout in start:$(2) changed:$(3); do \
	        IFS=: read kind folder <<< "$$$$layout"; \
	        env LIB_FILES="$$$$libs" LAYOUT_DB=$$$$folder/6_final.odb MODE_SDC=constraints/func.sdc CLK_PERIOD_PS=$(4) \
	            CORNER_NAME=$$$$corner INSERTION_LIMIT_PS=350 $(LAYOUT_SCRIPT) scripts/report_clock.tcl | grep -E '^CLOCK' \
	            > $(GRID_CHECKS)/$(1)/clock_$$$${kind}_$$$$corner.txt; \
	    done; \
	    python3 scripts/compare_clock.py --within $(GRID_CLOCK_WITHIN_PS) --labels start,changed \
	        $(GRID_CHECKS)/$(1)/clock_start_$$$$corner.txt \
	        $(GRID_CHECKS)/$(1)/clock_changed_$$$$corner.txt | sed "s/^/$(1) $$$$corner: /"; \
	done | tee $(GRID_CHECKS)/$(1)/clock.txt
	! grep -q 'CLOCK FAILED' $(GRID_CHECKS)/$(1)/clock.txt
endef
$(eval $(call grid_clock,base,$(RESULTS),$(RESULTS)$(GRID_SUFFIX),937))
$(eval $(call grid_clock,eco,$(ECO_RESULTS),$(ECO_RESULTS)$(GRID_SUFFIX),909))
$(eval $(call grid_clock,1200,$(FAST_RESULTS),$(GRID_FAST_RESULTS),$(FAST_PERIOD_PS)))
$(eval $(call grid_clock,1200b,$(STEPPING_B_RESULTS),$(GRID_STEPPING_B_RESULTS),$(FAST_PERIOD_PS)))

# Show the clock comparison failing with a bound of 0.001 ps, below the change that the new straps make
.PHONY: grid_clock_fails
grid_clock_fails: grid_clock_base
	! python3 scripts/compare_clock.py --within 0.001 --labels start,changed $(GRID_CHECKS)/base/clock_start_typical.txt \
	    $(GRID_CHECKS)/base/clock_changed_typical.txt > $(GRID_CHECKS)/bad_clock.log
	grep -E '^CLOCK FAILED: [0-9]+ figures of the changed revision differ from the start.s by more than 0.001 ps' \
	    $(GRID_CHECKS)/bad_clock.log

# The start layouts' hand-off views, as release 1.4 wrote them, and each changed revision's timing models against
# them
# The new straps add capacitance to the M7 wires beneath them, where M8 leaves them open, so a model may move by
# up to 2 ps and a pin's capacitance by up to 0.5 fF.
GRID_VIEWS_TOLERANCE := --tolerance-ps 2.0 --tolerance-ff 0.5
$(eval $(call handoff_views,start_base,$(RESULTS),937))
$(eval $(call handoff_views,start_eco,$(ECO_RESULTS),909))
$(eval $(call handoff_views,start_1200,$(FAST_RESULTS),$(FAST_PERIOD_PS)))
$(eval $(call handoff_views,start_1200b,$(STEPPING_B_RESULTS),$(FAST_PERIOD_PS)))
.PHONY: grid_views grid_views_fails
grid_views: $(foreach name,base eco 1200 1200b,$(HANDOFF)/start_$(name)/check_views.txt $(HANDOFF)/$(name)/check_views.txt)
	mkdir -p $(GRID_CHECKS)
	for name in base eco 1200 1200b; do \
	    python3 scripts/compare_views.py $(GRID_VIEWS_TOLERANCE) $(HANDOFF)/start_$$name $(HANDOFF)/$$name \
	        | sed "s/^/$$name: /"; \
	done | tee $(GRID_CHECKS)/views.txt
	! grep -q 'VIEWS FAIL' $(GRID_CHECKS)/views.txt

# Show the comparison failing on a copy of the base's views whose slow functional model is the fast one
grid_views_fails: grid_views
	rm -rf $(GRID_CHECKS)/bad_views
	mkdir -p $(GRID_CHECKS)/bad_views
	cp $(HANDOFF)/base/mxu_*.lib $(GRID_CHECKS)/bad_views/
	cp $(HANDOFF)/base/mxu_func_FF.lib $(GRID_CHECKS)/bad_views/mxu_func_SS.lib
	! python3 scripts/compare_views.py $(GRID_VIEWS_TOLERANCE) $(HANDOFF)/start_base $(GRID_CHECKS)/bad_views \
	    > $(GRID_CHECKS)/bad_views.log
	grep -E '^VIEWS FAIL: 1 of 6 models move by more than 2.0 ps' $(GRID_CHECKS)/bad_views.log

# Nets whose parasitics changed: the flow's extraction of each start and changed layout, and sign-off's, whose
# changed layouts' extraction comes from the full sign-off runs
# Sign-off's extraction of a start layout is its configuration read with -D results=START and --only parasitics;
# the base's is the extraction that times the ECO.
GRID_SPEF_LIST := --list 15
.PHONY: grid_parasitics grid_parasitics_fails
$(SIGNOFF_BUILD)/start_extraction_eco/parasitics/SS.spef: $(ECO_RESULTS)/6_final.gds | views
	signoff run signoff/mxu_eco.toml -j $(THREADS) -D results=$(ECO_RESULTS) --only parasitics --out $(@D:/parasitics=)
$(SIGNOFF_BUILD)/start_extraction_1200/parasitics/SS.spef: $(FAST_RESULTS)/6_final.gds | views
	signoff run signoff/mxu_1200.toml -j $(THREADS) -D results=$(FAST_RESULTS) --only parasitics --out $(@D:/parasitics=)
$(SIGNOFF_BUILD)/start_extraction_1200b/parasitics/SS.spef: $(STEPPING_B_RESULTS)/6_final.gds | views
	signoff run signoff/mxu_1200b.toml -j $(THREADS) -D results=$(STEPPING_B_RESULTS) --only parasitics --out $(@D:/parasitics=)
GRID_START_SPEF = base=$(BASE_EXTRACTION) eco=$(SIGNOFF_BUILD)/start_extraction_eco \
    1200=$(SIGNOFF_BUILD)/start_extraction_1200 1200b=$(SIGNOFF_BUILD)/start_extraction_1200b
grid_parasitics: grid $(foreach name,eco 1200 1200b,$(SIGNOFF_BUILD)/start_extraction_$(name)/parasitics/SS.spef) \
    $(BASE_EXTRACTION)/parasitics/SS.spef
	mkdir -p $(GRID_CHECKS)
	for pair in base:$(RESULTS):mxu eco:$(ECO_RESULTS):mxu_eco 1200:$(FAST_RESULTS):mxu_1200 \
	        1200b:$(STEPPING_B_RESULTS):mxu_1200b; do \
	    IFS=: read name start config <<< "$$pair"; \
	    echo "== $$name: the flow's extraction"; \
	    python3 scripts/compare_spef.py $(GRID_SPEF_LIST) $${start}/6_final.spef $${start}$(GRID_SUFFIX)/6_final.spef; \
	    echo "== $$name: sign-off's extraction"; \
	    extraction=; for item in $(GRID_START_SPEF); do \
	        if [ $${item%%=*} = $$name ]; then extraction=$${item#*=}; fi; \
	    done; \
	    python3 scripts/compare_spef.py $(GRID_SPEF_LIST) $$extraction/parasitics/SS.spef \
	        $(SIGNOFF_BUILD)/$$config/parasitics/SS.spef; \
	done | tee $(GRID_CHECKS)/parasitics.txt
	test $$(grep -c '^SPEF PASS' $(GRID_CHECKS)/parasitics.txt) -eq 8

# Show the comparison failing on a copy of the base's changed extraction with its first net left out
grid_parasitics_fails: grid_parasitics
	awk 'BEGIN { skip = 0 } /^\*D_NET/ && !done { skip = 1; done = 1 } !skip { print } /^\*END/ && skip { skip = 0 }' \
	    $(RESULTS)$(GRID_SUFFIX)/6_final.spef > $(GRID_CHECKS)/bad.spef
	! python3 scripts/compare_spef.py $(RESULTS)/6_final.spef $(GRID_CHECKS)/bad.spef > $(GRID_CHECKS)/bad_spef.log
	grep -E '^SPEF FAIL: 1 nets are in one extraction alone' $(GRID_CHECKS)/bad_spef.log

# Which of sign-off's sampled DRC windows cover the new straps, in each changed layout's sign-off run
# It reads the windows of the sign-off runs, so it runs after make signoff. The KLayout module comes with the
# flow's Python.
GRID_NEW_STRAPS := --strap 121.6:123.2 --strap 124.2:125.8 --strap 149.2:150.8 --strap 151.8:153.4
.PHONY: grid_drc_windows grid_drc_windows_fails
grid_drc_windows:
	mkdir -p $(GRID_CHECKS)
	for config in mxu mxu_eco mxu_1200 mxu_1200b; do \
	    $(PYTHON_EXE) scripts/report_drc_windows.py $(SIGNOFF_BUILD)/$$config/drc $(GRID_NEW_STRAPS) | sed "s/^/$$config: /"; \
	done | tee $(GRID_CHECKS)/drc_windows.txt

# Show the report failing on a folder without windows
grid_drc_windows_fails:
	mkdir -p $(GRID_CHECKS)/no_windows
	! $(PYTHON_EXE) scripts/report_drc_windows.py $(GRID_CHECKS)/no_windows $(GRID_NEW_STRAPS) > $(GRID_CHECKS)/bad_drc_windows.log
	grep -E '^DRC FAIL: .* has no window' $(GRID_CHECKS)/bad_drc_windows.log

# Picture of the base's M8 and M9 supply straps with the change, as committed in doc/images/grid_base.png
.PHONY: grid_image
grid_image: $(RESULTS)$(GRID_SUFFIX)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DEF=$(RESULTS)$(GRID_SUFFIX)/6_final.def LAYOUT_IMAGE=$(FLOW_BUILD)/grid_base.png \
	    LAYOUT_IMAGE_WIDTH=600 LAYOUT_IMAGE_SUPPLY=1 $(OPENROAD) -no_init -exit scripts/layout_image.tcl | grep Wrote

grid_checks: grid_checks_base grid_checks_eco grid_checks_1200 grid_checks_1200b grid_pattern grid_pattern_fails \
    grid_clock_base grid_clock_eco grid_clock_1200 grid_clock_1200b grid_clock_fails grid_views grid_views_fails
endif

ifneq ($(filter 1200 1200b,$(REVISION)),)
$(eval $(call grid_stage,$(REVISION),$(RESULTS),$(VARIANT)$(GRID_SUFFIX)))
endif
