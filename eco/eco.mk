# Timing ECO to 0.909 ns on the routed base

ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/mxu/$(ECO_VARIANT)
ECO_PERIOD_PS := 909
# Setup slack that the rounds aim for in their own timing, above sign-off's 0, and the hold slack at FF that
# they keep
ECO_SETUP_MARGIN_PS := 12
ECO_HOLD_MARGIN_PS := 5
ECO_CHANGE_LIMIT_PERCENT := 3
ECO_ENV = env SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" ECO_SDC=constraints/func.sdc \
    CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_REPORTS=$(ECO_REPORTS)

.PHONY: eco eco_scripts eco_count eco_count_fails eco_equivalence eco_clock_report eco_clock_fails eco_utilization
.PHONY: eco_check_route eco_scan_xcheck signoff_eco eco_map eco_hold_fails

eco: $(ECO_RESULTS)/6_final.gds

# Copy of the routed base
$(ECO_RESULTS)/eco_0.odb: $(RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $@

# Round 1, threshold swaps on the failing paths, timed on sign-off's extraction of the base
$(ECO_RESULTS)/eco_1.odb: $(ECO_RESULTS)/eco_0.odb eco/round1.tcl $(BASE_EXTRACTION)/parasitics/SS.spef
	$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_DEF=$(@:.odb=.def) ECO_CHANGES=$(ECO_REPORTS)/round1_changes.txt \
	    SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) SPEF_SLOW=$(BASE_EXTRACTION)/parasitics/SS.spef \
	    SPEF_FAST=$(BASE_EXTRACTION)/parasitics/FF.spef $(LAYOUT_SCRIPT) eco/round1.tcl \
	    > $(ECO_REPORTS)/round1.log 2>&1 || { tail -n 5 $(ECO_REPORTS)/round1.log; exit 1; }
	grep '^ECO' $(ECO_REPORTS)/round1.log

# Show round 1 stopping when hold at FF falls below its margin, here set above the 9.4 ps that the base has
eco_hold_fails: $(ECO_RESULTS)/eco_0.odb eco/round1.tcl $(BASE_EXTRACTION)/parasitics/SS.spef
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/bad_eco_1.odb
	! $(ECO_ENV) ECO_IN=$< ECO_OUT=$(CHECKS)/bad_eco_1.odb ECO_DEF=$(CHECKS)/bad_eco_1.def \
	    ECO_CHANGES=$(CHECKS)/bad_round1_changes.txt SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=20 \
	    SPEF_SLOW=$(BASE_EXTRACTION)/parasitics/SS.spef SPEF_FAST=$(BASE_EXTRACTION)/parasitics/FF.spef \
	    $(LAYOUT_SCRIPT) eco/round1.tcl > $(CHECKS)/bad_round1.log 2>&1
	grep -E 'ECO round1 hold: WNS [0-9.]+ ps at FF after the swaps, below the margin of 20.0 ps' $(CHECKS)/bad_round1.log
	test ! -e $(CHECKS)/bad_eco_1.odb

# Incremental route of the touched nets, then the final database, extraction, netlist and GDS
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_1.odb eco/route.tcl
	$(ECO_ENV) ECO_IN=$< ECO_OUT=$@ ECO_CHANGES="$(ECO_REPORTS)/round1_changes.txt" \
	    ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc $(LAYOUT_SCRIPT) eco/route.tcl \
	    > $(ECO_REPORTS)/route.log 2>&1 || { tail -n 5 $(ECO_REPORTS)/route.log; exit 1; }
	grep '^ECO' $(ECO_REPORTS)/route.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/final_report.tcl
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Changed standard cells against the base, over all rounds
eco_count: $(ECO_RESULTS)/6_final.gds
	python3 scripts/count_eco_changes.py --limit-percent $(ECO_CHANGE_LIMIT_PERCENT) $(RESULTS)/6_final.def \
	    $(ECO_RESULTS)/6_final.def | tee $(ECO_REPORTS)/changes.txt

# Show the count failing on a copy with 4% of the cells swapped
eco_count_fails: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	python3 scripts/bad_layout.py $(ECO_RESULTS)/6_final.def $(CHECKS)/bad_eco.def vt-swap-percent 4
	! python3 scripts/count_eco_changes.py --limit-percent $(ECO_CHANGE_LIMIT_PERCENT) $(RESULTS)/6_final.def \
	    $(CHECKS)/bad_eco.def > $(CHECKS)/bad_eco.log
	grep -E '^ECO FAIL: [0-9.]+% of the base.s standard cells changed, above ' $(CHECKS)/bad_eco.log

# Netlists of each round and of the final database, proved against the RTL
$(NETLIST_BUILD)/eco/%.v: $(ECO_RESULTS)/%.def tests/equivalence/def_netlist.tcl
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< NETLIST_OUT=$@ \
	    $(OPENROAD) -no_init -exit tests/equivalence/def_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 5 $(@D)/$*.log; exit 1; }
	grep '^Netlist:' $(@D)/$*.log

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.gds

eco_equivalence: $(NETLIST_BUILD)/eco/eco_1.v $(NETLIST_BUILD)/eco/6_final.v
	for netlist in $^; do \
	    $(EQUIVALENCE_ENV) tools/equivalence.sh $(EQUIVALENCE_BUILD)/eco_$$(basename $$netlist .v) $$netlist \
	        | tee $(ECO_REPORTS)/equivalence_$$(basename $$netlist .v).txt; \
	done

# Insertion delay and skew of the ECO revision, within the specification's 350 ps and no longer than the base's
eco_clock_report: $(ECO_RESULTS)/6_final.gds clock_report
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    env LIB_FILES="$$libs" LAYOUT_DB=$(ECO_RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc \
	        CLK_PERIOD_PS=$(ECO_PERIOD_PS) CORNER_NAME=$$corner INSERTION_LIMIT_PS=350 \
	        $(LAYOUT_SCRIPT) scripts/report_clock.tcl | grep -E '^CLOCK' | tee $(ECO_REPORTS)/clock_$$corner.txt; \
	    python3 scripts/compare_clock.py $(REPORTS)/clock_$$corner.txt $(ECO_REPORTS)/clock_$$corner.txt; \
	done

# Show the comparison failing on a copy of the ECO report with a longer insertion
eco_clock_fails: eco_clock_report
	mkdir -p $(CHECKS)
	sed -E 's/insertion ([0-9.]+) ps/insertion 999.0 ps/' $(ECO_REPORTS)/clock_slow.txt > $(CHECKS)/bad_clock_slow.txt
	! python3 scripts/compare_clock.py $(REPORTS)/clock_slow.txt $(CHECKS)/bad_clock_slow.txt > $(CHECKS)/bad_clock.log
	grep -E '^CLOCK FAILED: the ECO revision.s insertion is longer than the base.s' $(CHECKS)/bad_clock.log

# Cell count, utilization and Vt shares of the ECO revision
eco_utilization: $(ECO_RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DB=$(ECO_RESULTS)/6_final.odb $(LAYOUT_SCRIPT) scripts/report_utilization.tcl \
	    | grep -E '^(UTILIZATION|CELLS)' | tee $(ECO_REPORTS)/utilization.txt

# Floorplan, layer and scan-chain checks and the bump map on the ECO revision's layout
eco_check_route: $(ECO_RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DEF=$(ECO_RESULTS)/6_final.def SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | grep -E '^(PASS|FAIL|FLOORPLAN)'
	python3 scripts/check_bumps.py $(ECO_RESULTS)/6_final.def signoff/mxu_slot_straps.toml

# Scan shift and the four-state check on the ECO revision's netlist
eco_scan_xcheck: $(NETLIST_BUILD)/eco/6_final.v
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(NETLIST_BUILD)/eco/6_final.v
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(NETLIST_BUILD)/eco/6_final.v

# The project's own scripts on the ECO revision
eco_scripts: eco_hold_fails eco_count eco_count_fails eco_equivalence eco_clock_report eco_clock_fails eco_utilization \
    eco_check_route eco_scan_xcheck

signoff_eco: eco views
	signoff run signoff/mxu_eco.toml -j $(THREADS) --out $(SIGNOFF_BUILD)/mxu_eco

# Picture of the ECO revision's layout, 600 pixels wide, as committed in doc/images/layout_eco.png
.PHONY: eco_image
eco_image: $(ECO_RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_BUILD)/$(ECO_VARIANT)_route.png LAYOUT_IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -exit scripts/layout_image.tcl | grep Wrote

# Map of the cells that the ECO changed, as committed in doc/images/eco_changes.png
.PHONY: eco_map
eco_map: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_map.py $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/round1_changes.txt \
	    $(FLOW_BUILD)/$(ECO_VARIANT)_changes.png \
	    $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
