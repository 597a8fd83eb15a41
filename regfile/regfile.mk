# Register-file derivative

REGFILE_BUILD := $(BUILD)/regfile_rtl
REGFILE_CHECKS := $(REGFILE_BUILD)/checks
REGFILE_WRAPPER := regfile/rtl/mxu_sram_1rw_128x64.sv
REGFILE_PROOF = env WRAPPER=$(1) PROOF_DIR=$(2) timeout 600 yosys -q -l $(2)/yosys.log -c regfile/wrapper_miter.tcl

.PHONY: regfile_sources regfile_sources_fails wrapper_proof wrapper_proof_fails wrapper_proof_fails_read_enable
.PHONY: regfile_function

# Sources against the base's, where only the result bank wrapper may differ
regfile_sources:
	python3 scripts/compare_design.py design.json design_regfile.json

# Show the comparison failing on a design file with a processing element changed too
regfile_sources_fails:
	mkdir -p $(REGFILE_CHECKS)
	sed 's/to_below <= operand_valid & operand_below/to_below <= operand_valid | operand_below/' rtl/mxu_pe.sv \
	    > $(REGFILE_CHECKS)/mxu_pe.sv
	! cmp -s rtl/mxu_pe.sv $(REGFILE_CHECKS)/mxu_pe.sv
	sed 's|"rtl/mxu_pe.sv"|"$(REGFILE_CHECKS)/mxu_pe.sv"|' design_regfile.json > $(REGFILE_CHECKS)/bad_design.json
	! python3 scripts/compare_design.py design.json $(REGFILE_CHECKS)/bad_design.json > $(REGFILE_CHECKS)/bad_design.log
	grep -E '^FAIL sources: 2 of 19 files differ, expected 1' $(REGFILE_CHECKS)/bad_design.log

# Wrapper against the released one, each on the locked model of its macro
wrapper_proof:
	mkdir -p $(REGFILE_BUILD)/wrapper_proof
	$(call REGFILE_PROOF,$(REGFILE_WRAPPER),$(REGFILE_BUILD)/wrapper_proof)

# Show the proof failing on a wrapper with the read and write enables swapped
wrapper_proof_fails:
	mkdir -p $(REGFILE_CHECKS)/swapped_enables
	sed -e 's/\.ren_in(/.wen_in(/;t' -e 's/\.wen_in(/.ren_in(/' $(REGFILE_WRAPPER) > $(REGFILE_CHECKS)/swapped_enables.sv
	! cmp -s $(REGFILE_WRAPPER) $(REGFILE_CHECKS)/swapped_enables.sv
	! $(call REGFILE_PROOF,$(REGFILE_CHECKS)/swapped_enables.sv,$(REGFILE_CHECKS)/swapped_enables) \
	    > $(REGFILE_CHECKS)/swapped_enables.log
	grep -E '^FAIL wrapper proof: 8256 of 8256 pairs unproven \(read_data, macro\.memory' \
	    $(REGFILE_CHECKS)/swapped_enables.log

# RTL, testbench and mutants of the derivative
regfile_function: regfile_sources
	signoff run signoff/mxu_regfile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_BUILD)/regfile_function

# Show the proof failing on the mutant that the locked bench lets through: the read enable inverted
wrapper_proof_fails_read_enable:
	mkdir -p $(REGFILE_CHECKS)/inverted_read
	sed -e 's/\.ren_in(enable & ~write)/.ren_in(~(enable \& ~write))/' $(REGFILE_WRAPPER) > $(REGFILE_CHECKS)/inverted_read.sv
	! cmp -s $(REGFILE_WRAPPER) $(REGFILE_CHECKS)/inverted_read.sv
	! $(call REGFILE_PROOF,$(REGFILE_CHECKS)/inverted_read.sv,$(REGFILE_CHECKS)/inverted_read) \
	    > $(REGFILE_CHECKS)/inverted_read.log
	grep -E '^FAIL wrapper proof: [0-9]+ of 8256 pairs unproven \(read_data' $(REGFILE_CHECKS)/inverted_read.log
