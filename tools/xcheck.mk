# Four-state check of the control outputs after reset

CELL_MODELS := $(BUILD)/checks/cells/asap7_cells.v
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/mxu.v
XCHECK_TIMEOUT_S := 600
XCHECK_SIM = timeout $(XCHECK_TIMEOUT_S) poppy sim --top xcheck_tb --timescale 1ns/1ps --seed 1 --threads 1 \
    --build-threads 2 --cache $(XCHECK_BUILD)/cache -v $(CELL_MODELS) $(sort $(wildcard tb/macros/*.sv))

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fails

# Copy the kit's cell models into every Vt
$(CELL_MODELS): tests/xcheck/cell_models.py
	python3 tests/xcheck/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Run the testbench on one design, passing only on exit 0 with a PASS verdict
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: $(1)"
	@status=0; \
	    $(XCHECK_SIM) $(2) tests/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/$(1).log 2>&1 || status=$$?; \
	    grep -E '^(xcheck|XCHECK)' $(XCHECK_BUILD)/$(1).log || true; \
	    verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_BUILD)/$(1).log | tail -n 1); \
	    test $$status -eq 0 && test "$$verdict" = "XCHECK PASS" \
	    || { echo "XCHECK FAIL: $(1) ended with exit $$status, see $(XCHECK_BUILD)/$(1).log"; exit 1; }
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS) $(RTL_FILES)
	$(call xcheck_run,rtl,$(RTL_FILES))

xcheck-netlist: $(CELL_MODELS)
	@test -f $(XCHECK_NETLIST) || { echo "XCHECK FAIL: missing $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,netlist,-nospecify $(XCHECK_NETLIST))

# Show the check failing on an RTL copy whose drain valid flop has no reset
xcheck-fails: $(CELL_MODELS) $(RTL_FILES)
	python3 tests/xcheck/drop_reset.py --register out_valid --file rtl/mxu_drain.sv --out $(XCHECK_BUILD)/dropped \
	    $(RTL_FILES)
	@status=0; \
	    $(XCHECK_SIM) $$(cat $(XCHECK_BUILD)/dropped/files.txt) tests/xcheck/xcheck_tb.sv \
	    > $(XCHECK_BUILD)/dropped.log 2>&1 || status=$$?; \
	    grep -E '^(xcheck|XCHECK)' $(XCHECK_BUILD)/dropped.log || true; \
	    test $$status -eq 0 && grep -q '^XCHECK FAIL' $(XCHECK_BUILD)/dropped.log \
	        && grep -q '^xcheck: drain_valid unknown' $(XCHECK_BUILD)/dropped.log \
	    || { echo "xcheck-fails: the missing reset was not reported (exit $$status)"; exit 1; }; \
	    echo "xcheck-fails: the missing reset was reported"
