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

# Result bank read testbench on the derivative's sources
READ_BENCH_BUILD := build/readbench/simulator
READ_BENCH_TESTS := banks stall after_drain
READ_BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design_regfile.json'))['files']))")
READ_BENCH_SOURCES := $(READ_BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) $(addprefix -v ,$(BENCH_CELLS)) \
	tests/read/mxu_read_tb.sv

.PHONY: bench-read-simulator

bench-read-simulator: $(addprefix bench-read-simulator-,$(READ_BENCH_TESTS))

bench-read-simulator-%:
	@mkdir -p $(READ_BENCH_BUILD)
	@echo "simulator: read $*"
	@poppy sim --top mxu_read_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(READ_BENCH_BUILD)/cache \
		$(READ_BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(READ_BENCH_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 1 $(READ_BENCH_BUILD)/$*.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(READ_BENCH_BUILD)/$*.log)" = "BENCH PASS"

# Show the read testbench failing on the derivative with its result banks' read enable inverted
READ_BENCH_WRAPPER := regfile/rtl/mxu_sram_1rw_128x64.sv
READ_BENCH_FAULT := $(READ_BENCH_BUILD)/fails/mxu_sram_1rw_128x64.sv

.PHONY: bench-read-simulator-fails

bench-read-simulator-fails:
	@mkdir -p $(READ_BENCH_BUILD)/fails
	sed -e 's/\.ren_in(enable & ~write)/.ren_in(~(enable \& ~write))/' $(READ_BENCH_WRAPPER) > $(READ_BENCH_FAULT)
	! cmp -s $(READ_BENCH_WRAPPER) $(READ_BENCH_FAULT)
	@echo "simulator: read banks, read enable inverted"
	@! poppy sim --top mxu_read_tb --timescale 1ns/1ps --threads 1 --build-threads 2 \
		--cache $(READ_BENCH_BUILD)/fails/cache $(subst $(READ_BENCH_WRAPPER),$(READ_BENCH_FAULT),$(READ_BENCH_SOURCES)) \
		+test=banks +period_ns=$(BENCH_PERIOD_NS) > $(READ_BENCH_BUILD)/fails/banks.log 2>&1
	grep -m 1 -E 'READ [0-9]+ beat [0-9]+ row [0-9]+: got [0-9a-fx]+, expected [0-9a-f]+' \
		$(READ_BENCH_BUILD)/fails/banks.log

# Ports of the tile on the workload, for the router's power pricing
WORKLOAD_VCD := $(BUILD)/power/workload_ports.vcd
$(WORKLOAD_VCD): $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) tb/mxu_tb.sv tests/power/dump_ports.sv
	mkdir -p $(@D) $(BENCH_BUILD)
	poppy sim --top mxu_tb --top dump_ports --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(BENCH_BUILD)/cache \
	    $(BENCH_SOURCES) tests/power/dump_ports.sv +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$@ \
	    > $(@D)/workload_ports.log 2>&1
	test "$$(tail -n 1 $(@D)/workload_ports.log)" = "BENCH PASS"
