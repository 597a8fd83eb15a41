# Testbench runs in the simulator (Poppy)

FLOW_HOME ?= /opt/orfs/flow
BENCH_BUILD := build/bench/simulator
BENCH_TESTS := workload dense window_off back_to_back accumulate operands commands reset_core reset_apb reset_race \
	clock_ratio picks
BENCH_PERIOD_NS ?= 0.937
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) $(addprefix -v ,$(BENCH_CELLS)) tb/mxu_tb.sv

.PHONY: bench-simulator

bench-simulator: $(addprefix bench-simulator-,$(BENCH_TESTS))

# Pass a run only when its last line is the verdict, so that a crash after it still fails.
bench-simulator-%:
	@mkdir -p $(BENCH_BUILD)
	@echo "simulator: $*"
	@poppy sim --top mxu_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(BENCH_BUILD)/cache \
		$(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 1 $(BENCH_BUILD)/$*.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BENCH_BUILD)/$*.log)" = "BENCH PASS"

# Ports of the tile on the workload, for the router's power pricing
WORKLOAD_VCD := $(BUILD)/power/workload_ports.vcd
$(WORKLOAD_VCD): $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) tb/mxu_tb.sv tests/power/dump_ports.sv
	mkdir -p $(@D) $(BENCH_BUILD)
	poppy sim --top mxu_tb --top dump_ports --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(BENCH_BUILD)/cache \
	    $(BENCH_SOURCES) tests/power/dump_ports.sv +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$@ \
	    > $(@D)/workload_ports.log 2>&1
	test "$$(tail -n 1 $(@D)/workload_ports.log)" = "BENCH PASS"
