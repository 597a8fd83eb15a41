# Tool commands of the flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Libraries at the slow corner, LVT first, macros last
SRAM_MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
VT_TAGS := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,$(VT_TAGS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# Bar the flops without a scan twin, the scan flops themselves (the swap places them), and FAx1, whose chains
# of 14 set the PE multiplier path at the slow corner.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* FAx1_*

# Synthesize one column count
# The low-power revision's script adds clock gates on register enables.
SYNTH_SCRIPT ?= tools/synth.tcl
$(SYNTH_DIR)/mxu.v: $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/flow.mk
	mkdir -p $(SYNTH_DIR)
	env SYNTH_OUT=$(SYNTH_DIR) COLUMNS=$(COLUMNS) NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc \
	    $(SYNTHESIS_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Run stages of the layout flow on the router
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=$(VARIANT) \
    OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) $(FLOW_OVERRIDES)

# Time a saved stage with the router
LAYOUT_SCRIPT = env PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

# Timer settings for the project's timing reports, which the router's timing scripts source
export TIMING_SETTINGS := tools/timing_settings.tcl
