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

# Reset pulse testbench
RESET_BENCH_BUILD := build/resetbench/simulator
RESET_BENCH_TESTS := credit_pulse drain_pulse apb_pulse apb_cut cycles_cut
RESET_BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) $(addprefix -v ,$(BENCH_CELLS)) \
	tests/reset/mxu_reset_tb.sv

.PHONY: bench-reset-simulator

bench-reset-simulator: $(addprefix bench-reset-simulator-,$(RESET_BENCH_TESTS))

bench-reset-simulator-%:
	@mkdir -p $(RESET_BENCH_BUILD)
	@echo "simulator: reset $*"
	@poppy sim --top mxu_reset_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(RESET_BENCH_BUILD)/cache \
		$(RESET_BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(RESET_BENCH_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 1 $(RESET_BENCH_BUILD)/$*.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(RESET_BENCH_BUILD)/$*.log)" = "BENCH PASS"

# Show the reset testbench failing with the core outputs left on in reset and a cut read taken as performed
RESET_BENCH_FAILS := build/resetbench/fails
RESET_BENCH_UNDONE := rtl/mxu_cmd.sv rtl/mxu_drain.sv rtl/mxu_apb.sv
RESET_BENCH_FAULT_SOURCES := $(foreach file,$(RESET_BENCH_SOURCES),\
	$(if $(filter $(RESET_BENCH_UNDONE),$(file)),$(RESET_BENCH_FAILS)/$(notdir $(file)),$(file)))

.PHONY: bench-reset-simulator-fails

bench-reset-simulator-fails:
	@mkdir -p $(RESET_BENCH_FAILS)
	sed -e '/assign cmd_credit/s/ & !reset//' rtl/mxu_cmd.sv > $(RESET_BENCH_FAILS)/mxu_cmd.sv
	sed -e '/assign drain_valid/s/ & !reset//' rtl/mxu_drain.sv > $(RESET_BENCH_FAILS)/mxu_drain.sv
	sed -e '/assign apb_pready\|assign apb_pslverr/s/ & !reset//' \
		-e 's/error <= refuse | (finish & response_refused);/error <= refuse | (finish \& !ready_seen);/' \
		rtl/mxu_apb.sv > $(RESET_BENCH_FAILS)/mxu_apb.sv
	! cmp -s rtl/mxu_cmd.sv $(RESET_BENCH_FAILS)/mxu_cmd.sv
	! cmp -s rtl/mxu_drain.sv $(RESET_BENCH_FAILS)/mxu_drain.sv
	test "$$(diff rtl/mxu_apb.sv $(RESET_BENCH_FAILS)/mxu_apb.sv | grep -c '^>')" -eq 3
	@for test in credit_pulse drain_pulse apb_pulse apb_cut; do \
		echo "simulator: reset $$test, mend undone"; \
		! poppy sim --top mxu_reset_tb --timescale 1ns/1ps --threads 1 --build-threads 2 \
			--cache $(RESET_BENCH_FAILS)/cache $(RESET_BENCH_FAULT_SOURCES) +test=$$test \
			+period_ns=$(BENCH_PERIOD_NS) > $(RESET_BENCH_FAILS)/$$test.log 2>&1 || exit 1; \
	done
	grep -m 1 -E 'BENCH FAIL credit_pulse: rst_n [0-9.]+ ns at \+[0-9.]+ ns' $(RESET_BENCH_FAILS)/credit_pulse.log
	grep -m 1 -E 'BENCH FAIL drain_pulse: rst_n [0-9.]+ ns at .*: drain_valid high with no READ beat due' \
		$(RESET_BENCH_FAILS)/drain_pulse.log
	grep -m 1 -E 'BENCH FAIL apb_pulse: read CTRL cut by presetn .*: ACT_BASE read ends with pslverr 0, got [0-9a-f]+' \
		$(RESET_BENCH_FAILS)/apb_pulse.log
	grep -m 1 -E 'BENCH FAIL apb_cut: read [A-Z_]+ cut by rst_n [0-9.]+ ns at \+[0-9.]+ ns: pslverr 0, got [0-9a-f]+' \
		$(RESET_BENCH_FAILS)/apb_cut.log

# Ports of the tile on the workload, for the router's power pricing
WORKLOAD_VCD := $(BUILD)/power/workload_ports.vcd
$(WORKLOAD_VCD): $(BENCH_RTL) $(sort $(wildcard tb/macros/*.sv)) tb/mxu_tb.sv tests/power/dump_ports.sv
	mkdir -p $(@D) $(BENCH_BUILD)
	poppy sim --top mxu_tb --top dump_ports --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(BENCH_BUILD)/cache \
	    $(BENCH_SOURCES) tests/power/dump_ports.sv +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$@ \
	    > $(@D)/workload_ports.log 2>&1
	test "$$(tail -n 1 $(@D)/workload_ports.log)" = "BENCH PASS"
