# Scan shift simulation

SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_ENV = env CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(sort $(wildcard tb/macros/*.sv))" TIMEOUT=900

.PHONY: scan scan-fails

# PLACED_NETLIST and CELL_MODELS come from equivalence.mk and xcheck.mk.
scan: $(SCAN_NETLIST) $(CELL_MODELS)
	@$(SCAN_ENV) tools/scan.sh $(SCAN_BUILD)/stitched $(SCAN_NETLIST)

# Show the check failing on a copy whose middle flop of chain 3 has its scan enable tied low
scan-fails: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)/broken
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --domain clk=0-9 --domain pclk=10 \
	    --svh $(SCAN_BUILD)/broken/intact.svh --json $(SCAN_BUILD)/broken/intact.json > $(SCAN_BUILD)/broken/intact.log
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_BUILD)/broken/intact.json $(SCAN_BUILD)/broken/mxu.v
	@status=0; \
	    $(SCAN_ENV) tools/scan.sh $(SCAN_BUILD)/broken $(SCAN_BUILD)/broken/mxu.v || status=$$?; \
	    test $$status -ne 0 && grep -q '^scan shift: chain  3 .*, [1-9][0-9]* wrong$$' $(SCAN_BUILD)/broken/shift.log \
	    || { echo "scan-fails: the broken chain was not found in simulation (exit $$status)"; exit 1; }; \
	    echo "scan-fails: the broken chain was found"
