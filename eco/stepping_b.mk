# Stepping B of the 1.2 GHz revision: a functional ECO on its routed database

# Sources
# The frozen RTL, testbench and cases stay as they are. Stepping B's design file names patched copies of them,
# the RTL and the bench each from a patch of its own, so that a bench change does not start a new synthesis.
STEPPING_B := $(BUILD)/stepping_b
STEPPING_B_RTL := $(addprefix $(STEPPING_B)/,$(wildcard rtl/*.sv))

.PHONY: stepping_b_sources
stepping_b_sources: $(STEPPING_B)/rtl.txt $(STEPPING_B)/bench.txt

$(STEPPING_B)/rtl.txt: eco/stepping_b/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(STEPPING_B)/rtl
	mkdir -p $(STEPPING_B)
	cp -r rtl $(STEPPING_B)/rtl
	patch -d $(STEPPING_B) -p1 --forward --no-backup-if-mismatch --quiet < eco/stepping_b/rtl.patch
	cd $(STEPPING_B) && sha256sum rtl/*.sv > rtl.txt

$(STEPPING_B)/bench.txt: eco/stepping_b/bench.patch tb/mxu_tb.sv $(shell find tests/cases -type f)
	rm -rf $(STEPPING_B)/tb $(STEPPING_B)/tests
	mkdir -p $(STEPPING_B)/tb $(STEPPING_B)/tests
	cp tb/mxu_tb.sv $(STEPPING_B)/tb/
	cp -r tests/cases $(STEPPING_B)/tests/cases
	patch -d $(STEPPING_B) -p1 --forward --no-backup-if-mismatch --quiet < eco/stepping_b/bench.patch
	cd $(STEPPING_B) && find tb tests -type f | sort | xargs sha256sum > bench.txt

$(STEPPING_B_RTL): $(STEPPING_B)/rtl.txt ;

# Stepping B's layout and checks run in a make of their own (REVISION=1200b), like the 1.2 GHz revision
STEPPING_B_VARIANT := $(FAST_VARIANT)b
STEPPING_B_RESULTS := $(FLOW_BUILD)/results/asap7/mxu/$(STEPPING_B_VARIANT)
.PHONY: stepping_b stepping_b_scripts
ifeq ($(REVISION),base)
$(STEPPING_B_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory REVISION=1200b finish

stepping_b: $(STEPPING_B_RESULTS)/6_final.gds

stepping_b_scripts: stepping_b
	$(MAKE) --no-print-directory REVISION=1200b stepping_b_checks
endif

ifeq ($(REVISION),1200b)
STEPPING_B_LOG := $(REPORTS)/stepping_b
.PHONY: stepping_b_start stepping_b_checks stepping_b_points stepping_b_points_fails stepping_b_changed_points
.PHONY: stepping_b_changed_points_fails stepping_b_clock stepping_b_clock_fails stepping_b_utilization

# Start from the 1.2 GHz database, whose DEF must be the one that is signed off
stepping_b_start: $(FAST_RESULTS)/6_final.gds
	cd $(FAST_RESULTS) && sha256sum --check $(CURDIR)/eco/stepping_b/start.sha256

# Find the changed cones on the released netlist by their function, and list the changes
$(RESULTS)/cones.txt: $(FAST_RESULTS)/6_final.gds eco/stepping_b/find_cones.py scripts/netlist_sim.py | stepping_b_start
	mkdir -p $(RESULTS) $(STEPPING_B_LOG)
	python3 eco/stepping_b/find_cones.py $(FAST_RESULTS)/6_final.v $@ $(addprefix --lib ,$(SLOW_LIBS)) \
	    | tee $(STEPPING_B_LOG)/cones.log

# Add and reconnect the cells on a copy of the released database
$(RESULTS)/eco_1.odb: $(RESULTS)/cones.txt eco/stepping_b/netlist.tcl
	cp $(FAST_RESULTS)/scan_chains.json $(RESULTS)/scan_chains.json
	env ECO_IN=$(FAST_RESULTS)/6_final.odb ECO_CONES=$< ECO_CHANGES=$(RESULTS)/eco_changes.txt ECO_OUT=$@ \
	    $(LAYOUT_SCRIPT) eco/stepping_b/netlist.tcl > $(STEPPING_B_LOG)/netlist.log 2>&1 \
	    || { tail -n 5 $(STEPPING_B_LOG)/netlist.log; exit 1; }
	grep '^ECO' $(STEPPING_B_LOG)/netlist.log

# Place the new cells, route the touched nets and repair timing, every start cell locked
STEPPING_B_LAYOUT_ENV = env SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" ECO_SDC=constraints/func.sdc \
    CLK_PERIOD_PS=$(FAST_PERIOD_PS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_REPORTS=$(STEPPING_B_LOG)
$(RESULTS)/6_1_fill.odb: $(RESULTS)/eco_1.odb eco/stepping_b/layout.tcl scripts/count_layout_changes.py \
    flow/route_layers.tcl
	$(STEPPING_B_LAYOUT_ENV) ECO_IN=$< ECO_CHANGES=$(RESULTS)/eco_changes.txt ECO_OUT=$@ ECO_DEF=$(@:.odb=.def) \
	    ECO_SDC_OUT=$(@:.odb=.sdc) $(LAYOUT_SCRIPT) eco/stepping_b/layout.tcl \
	    > $(STEPPING_B_LOG)/layout.log 2>&1 || { tail -n 5 $(STEPPING_B_LOG)/layout.log; exit 1; }
	grep '^ECO' $(STEPPING_B_LOG)/layout.log

# Final report, DEF, netlist, extraction and GDS
# The layout starts from the released netlist, so the synthesis of the patched RTL is needed only as the
# reference of the checks and of sign-off.
final: $(SYNTH_DIR)/mxu.v

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb flow/final_report.tcl
	$(LAYOUT_FLOW) do-6_report
	$(LAYOUT_FLOW) do-gds

# Layout changes against the released database
.PHONY: stepping_b_layout_count stepping_b_layout_count_fails
stepping_b_layout_count: $(RESULTS)/6_final.gds
	python3 scripts/count_layout_changes.py --changes $(RESULTS)/eco_changes.txt \
	    --changes $(STEPPING_B_LOG)/repair_changes.txt $(FAST_RESULTS)/6_final.def $(RESULTS)/6_final.def \
	    | tee $(STEPPING_B_LOG)/layout_changes_against_release.txt

# Show the comparison failing on a copy with one start cell moved
stepping_b_layout_count_fails: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)
	sed -E 's/^( *- cmd\.credit\$$_SDFF_PP0_ [^ ]+ \+ PLACED \( )([0-9]+)/\1\20/' $(RESULTS)/6_final.def \
	    > $(CHECKS)/bad_stepping_b.def
	! python3 scripts/count_layout_changes.py --changes $(RESULTS)/eco_changes.txt \
	    --changes $(STEPPING_B_LOG)/repair_changes.txt $(FAST_RESULTS)/6_final.def $(CHECKS)/bad_stepping_b.def \
	    > $(CHECKS)/bad_stepping_b.log
	grep -E '^ECO FAIL: .* moved from ' $(CHECKS)/bad_stepping_b.log

# Compare points of the changed netlist by simulation, against stepping B's synthesized RTL (all equal) and
# against the released netlist (only the listed ones differ)
STEPPING_B_NETLIST := $(NETLIST_BUILD)/6_final.v
stepping_b_points: $(STEPPING_B_NETLIST) $(SYNTH_DIR)/mxu.v
	python3 scripts/compare_points.py $(SYNTH_DIR)/mxu.v $(STEPPING_B_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --ignore 'scan_out\[[0-9]+\]' | grep -v '^COMPARE differs' | tee $(STEPPING_B_LOG)/points_synthesized.txt
	python3 scripts/compare_points.py $(FAST_RESULTS)/6_final.v $(STEPPING_B_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --expect eco/stepping_b/changed_points.txt | tee $(STEPPING_B_LOG)/points_released.txt

# Show the simulation finding a change list without the bad_command fix
stepping_b_points_fails: $(RESULTS)/cones.txt
	mkdir -p $(CHECKS)
	grep -v 'eco_bad_command' $(RESULTS)/cones.txt > $(CHECKS)/bad_cones.txt
	! python3 scripts/compare_points.py $(SYNTH_DIR)/mxu.v $(FAST_RESULTS)/6_final.v --changes $(CHECKS)/bad_cones.txt \
	    $(addprefix --lib ,$(SLOW_LIBS)) --ignore 'scan_out\[[0-9]+\]' > $(CHECKS)/bad_points.log
	grep -E '^COMPARE differs: regs.flags\[2\]/D' $(CHECKS)/bad_points.log

# Prove which compare points differ from the released netlist
stepping_b_changed_points: $(STEPPING_B_NETLIST)
	$(MAKE) --no-print-directory changed_points CHANGED_GOLDEN=$(FAST_RESULTS)/6_final.v \
	    CHANGED_CANDIDATE=$(STEPPING_B_NETLIST) CHANGED_EXPECTED=eco/stepping_b/changed_points.txt \
	    | grep -v '^changed points: differs' | tee $(STEPPING_B_LOG)/changed_points.txt

# Show the proof failing on a list without the stepping field
stepping_b_changed_points_fails: $(STEPPING_B_NETLIST)
	mkdir -p $(CHECKS)
	grep -v 'apb_prdata' eco/stepping_b/changed_points.txt > $(CHECKS)/bad_changed_points.txt
	! $(MAKE) --no-print-directory changed_points CHANGED_GOLDEN=$(FAST_RESULTS)/6_final.v \
	    CHANGED_CANDIDATE=$(STEPPING_B_NETLIST) CHANGED_EXPECTED=$(CHECKS)/bad_changed_points.txt \
	    > $(CHECKS)/bad_changed_points.log
	grep -E '^changed points: unexpected difference apb_prdata\[24\]' $(CHECKS)/bad_changed_points.log

# Insertion and skew at every corner, equal to the released 1.2 GHz revision's
stepping_b_clock: clock_report
	for corner in slow typical fast; do \
	    python3 scripts/compare_clock.py --equal $(FAST_REPORTS)/clock_$$corner.txt $(REPORTS)/clock_$$corner.txt; \
	done | tee $(STEPPING_B_LOG)/clock.txt

# Show the comparison failing on a copy with the fast corner's insertion 1,000 ps longer
stepping_b_clock_fails: clock_report
	mkdir -p $(CHECKS)
	sed -E '1s/insertion ([0-9]+)\.([0-9]) ps/insertion 1\1.\2 ps/' $(REPORTS)/clock_fast.txt > $(CHECKS)/bad_clock_fast.txt
	! python3 scripts/compare_clock.py --equal $(FAST_REPORTS)/clock_fast.txt $(CHECKS)/bad_clock_fast.txt \
	    > $(CHECKS)/bad_clock_equal.log
	grep -E '^CLOCK FAILED: 1 figures of the ECO revision differ' $(CHECKS)/bad_clock_equal.log

# Cell count, utilization and Vt shares of the final database
stepping_b_utilization: $(RESULTS)/6_final.gds
	$(LAYOUT_ENV) LAYOUT_DB=$(RESULTS)/6_final.odb SLVT_LIMIT_PERCENT=$(SLVT_LIMIT_PERCENT) $(LAYOUT_SCRIPT) \
	    scripts/report_utilization.tcl | grep -E '^(UTILIZATION|CELLS)' | tee $(STEPPING_B_LOG)/utilization.txt

# Slack into the changed compare points, before and after, on sign-off's extraction of each layout
# It reads the parasitics of the sign-off runs, so it runs after make signoff, on the signed-off layouts.
STEPPING_B_ENDPOINTS := cmd.entries*/D cmd.read_pointer*/D cmd.write_pointer*/D cmd.waiting*/D cmd.running_last*/D \
    cmd.unknown_done*/D regs.flags?2?*/D regs.flags?3?*/D apb.busy*/D apb.ready?_SDFF*/D apb.error*/D \
    apb.request_toggle*/D apb.request_gate.gate/ENA
.PHONY: stepping_b_endpoints stepping_b_endpoints_fails
stepping_b_endpoints:
	for run in 1200:setup:SS 1200:hold:FF 1200b:setup:SS 1200b:hold:FF; do \
	    IFS=: read revision check corner <<< "$$run"; \
	    libs="$(SLOW_LIBS)"; \
	    endpoints="$(STEPPING_B_ENDPOINTS)"; [ $$revision = 1200b ] && endpoints="$$endpoints apb_prdata[24]"; \
	    env LIB_FILES="$${libs//_SS_/_$${corner}_}" \
	        LAYOUT_DB=$(FLOW_BUILD)/results/asap7/mxu/columns4_$${revision}/6_final.odb \
	        MODE_SDC=constraints/func.sdc SPEF_FILE=$(SIGNOFF_BUILD)/mxu_$$revision/parasitics/$$corner.spef \
	        CHECK=$$check CORNER_NAME=$$corner ENDPOINTS="$$endpoints" $(LAYOUT_SCRIPT) scripts/report_endpoints.tcl \
	        | grep -E '^ENDPOINT' | sed "s/^/$$revision /"; \
	done | tee $(STEPPING_B_LOG)/endpoints.txt

# Show the report stopping at the released output that no path reaches
stepping_b_endpoints_fails:
	mkdir -p $(CHECKS)
	! env LIB_FILES="$(SLOW_LIBS)" LAYOUT_DB=$(FAST_RESULTS)/6_final.odb MODE_SDC=constraints/func.sdc \
	    SPEF_FILE=$(SIGNOFF_BUILD)/mxu_1200/parasitics/SS.spef CHECK=setup CORNER_NAME=SS ENDPOINTS='apb_prdata[24]' \
	    $(LAYOUT_SCRIPT) scripts/report_endpoints.tcl > $(CHECKS)/bad_endpoints.log 2>&1
	grep -E 'no timed path ends at apb_prdata\[24\]' $(CHECKS)/bad_endpoints.log

# Map of the cells that stepping B added, as committed in doc/images/stepping_b_changes.png
.PHONY: stepping_b_map
stepping_b_map: $(RESULTS)/6_final.gds
	awk '$$1 == "add" { print "add", $$2, "-", $$3 }' $(RESULTS)/eco_changes.txt > $(STEPPING_B_LOG)/added.txt
	python3 scripts/eco_map.py $(RESULTS)/6_final.def $(STEPPING_B_LOG)/added.txt $(FLOW_BUILD)/$(VARIANT)_changes.png \
	    $(foreach macro,$(SRAM_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# The project's own scripts on stepping B
stepping_b_checks: final stepping_b_layout_count stepping_b_layout_count_fails stepping_b_points stepping_b_points_fails stepping_b_changed_points \
    stepping_b_changed_points_fails stepping_b_clock stepping_b_clock_fails stepping_b_utilization
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(STEPPING_B_NETLIST)
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(STEPPING_B_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(STEPPING_B_NETLIST)
	$(MAKE) --no-print-directory check_route check_bumps check_bumps_fails check_slot check_slot_fails
endif
