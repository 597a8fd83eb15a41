# Equivalence of the last netlist with the RTL

EQUIVALENCE_BUILD := $(CHECKS_BUILD)/equivalence
NETLIST_BUILD := $(CHECKS_BUILD)/netlist
PLACED_NETLIST := $(NETLIST_BUILD)/3_place.v
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S ?= 1800
EQUIVALENCE_ENV = env RTL_FILES="$(RTL_FILES)" LIBERTY="$(SLOW_LIBS)" COLUMNS=$(COLUMNS) \
    STAGES=$(SYNTH_DIR)/stages THREADS=$(EQUIVALENCE_THREADS) BUDGET=$(EQUIVALENCE_BUDGET_S)

.PHONY: equivalence equivalence-fails

# Write the netlist of a stage from its DEF
# Only the DEF is a prerequisite, so that a check never starts the flow. Without the DEF the check stops.
$(NETLIST_BUILD)/%.v: $(RESULTS)/%.def tests/equivalence/def_netlist.tcl
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< NETLIST_OUT=$@ \
	    openroad -no_init -exit tests/equivalence/def_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 5 $(@D)/$*.log; exit 1; }
	grep '^Netlist:' $(@D)/$*.log

equivalence: $(EQUIVALENCE_NETLIST)
	@$(EQUIVALENCE_ENV) tools/equivalence.sh $(EQUIVALENCE_BUILD)/run $(EQUIVALENCE_NETLIST)

# Show the check failing on a copy with one gate changed
equivalence-fails: $(EQUIVALENCE_NETLIST)
	python3 tests/equivalence/change_gate.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BUILD)/changed/mxu.v
	@status=0; \
	    $(EQUIVALENCE_ENV) tools/equivalence.sh $(EQUIVALENCE_BUILD)/changed/run $(EQUIVALENCE_BUILD)/changed/mxu.v \
	    || status=$$?; \
	    test $$status -eq 1 || { echo "equivalence-fails: expected exit 1 (not equivalent), got $$status"; exit 1; }; \
	    echo "equivalence-fails: the changed gate was found"

# Compare points that differ between two netlists, held to a list
CHANGED_GOLDEN ?=
CHANGED_CANDIDATE ?=
CHANGED_EXPECTED ?=
.PHONY: changed_points
changed_points:
	@$(EQUIVALENCE_ENV) tools/changed_points.sh $(EQUIVALENCE_BUILD)/changed_points $(CHANGED_GOLDEN) $(CHANGED_CANDIDATE) \
	    $(CHANGED_EXPECTED)
