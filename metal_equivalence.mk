# Metal revision equivalence

METAL_EQUIVALENCE := $(BUILD)/metal_equivalence
METAL_RELEASE_FILES := $(METAL_EQUIVALENCE)/release.f
METAL_FAULT_RTL := $(METAL_EQUIVALENCE)/fault_rtl

.PHONY: metal-equivalence metal-equivalence-fault

$(METAL_RELEASE_FILES): FORCE
	@mkdir -p $(METAL_EQUIVALENCE)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(RTL)) > $@

# Prove the metal revision equal to release 2.0 with SATURATION_COUNT unmapped in both
metal-equivalence: $(METAL_FILES) $(METAL_RELEASE_FILES)
	sh tools/metal_equivalence.sh $(METAL_RELEASE_FILES) $(METAL_FILES) $(METAL_EQUIVALENCE)/pass

# See the proof fail on a copy of the metal revision whose ID reads version 0x03
metal-equivalence-fault: $(METAL_FILES) $(METAL_RELEASE_FILES)
	rm -rf $(METAL_FAULT_RTL)
	cp -r $(METAL_RTL) $(METAL_FAULT_RTL)
	sed "s/{16'h4A45, 8'h01, 8'(LANES)}/{16'h4A45, 8'h03, 8'(LANES)}/" $(METAL_RTL)/register_file.sv \
	  > $(METAL_FAULT_RTL)/register_file.sv
	@! cmp -s $(METAL_RTL)/register_file.sv $(METAL_FAULT_RTL)/register_file.sv \
	  || { echo "metal-equivalence-fault: the ID was not changed"; exit 1; }
	sed 's#^$(METAL_RTL)/#$(METAL_FAULT_RTL)/#' $(METAL_FILES) > $(METAL_FAULT_RTL)/files.f
	@mkdir -p $(METAL_EQUIVALENCE)/fault
	@if sh tools/metal_equivalence.sh $(METAL_RELEASE_FILES) $(METAL_FAULT_RTL)/files.f $(METAL_EQUIVALENCE)/fault \
	  > $(METAL_EQUIVALENCE)/fault/proof.log 2>&1; then \
	  echo "metal-equivalence-fault: FAIL, the proof passed a changed ID"; exit 1; fi
	@grep -q '^metal-equivalence: FAIL, the revisions differ' $(METAL_EQUIVALENCE)/fault/proof.log \
	  || { echo "metal-equivalence-fault: FAIL, the proof failed for another reason"; tail -3 $(METAL_EQUIVALENCE)/fault/proof.log; exit 1; }
	@tail -2 $(METAL_EQUIVALENCE)/fault/proof.log
	@echo "metal-equivalence-fault: the proof fails on the changed ID, as it must"

# ---------------------------------------------------------------- comparison bench

METAL_COMPARE := $(BUILD)/metal_compare
METAL_COMPARE_CYCLES ?= 1000000
METAL_COMPARE_MODELS = $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
METAL_WRAPPER := eco/metal/count_unmapped.sv

.PHONY: metal-compare metal-compare-fault

# Copy the metal revision with metal_ added to its module names, from RTL folder $(1) into folder $(2), and list the
# bench's files there
define metal_compare_files
	rm -rf $(2)
	mkdir -p $(2)/rtl
	cp $$(cat $(METAL_FILES) | sed 's#^$(METAL_RTL)/#$(1)/#') $(METAL_WRAPPER) $(2)/rtl/
	modules=$$(sed -nE 's/^module ([a-z_0-9]+).*/\1/p' $(2)/rtl/*.sv | paste -sd'|'); \
	  sed -i -E "s/\<($$modules)\>/metal_&/g" $(2)/rtl/*.sv
	printf '%s\n' $(METAL_COMPARE_MODELS) $(addprefix $(PROJECT_DIR)/,$(RTL) $(METAL_WRAPPER)) \
	  $$(sed 's#^$(METAL_RTL)/#$(2)/rtl/#' $(METAL_FILES)) $(2)/rtl/count_unmapped.sv \
	  $(PROJECT_DIR)/tests/metal_compare_tb.sv > $(2)/files.f
endef

# Run both revisions on the same stimulus and compare every output in every cycle
metal-compare: $(METAL_FILES)
	$(call metal_compare_files,$(METAL_RTL),$(METAL_COMPARE)/pass)
	tools/rtl_sim.sh metal_compare_tb $(METAL_COMPARE)/pass/files.f $(METAL_COMPARE)/pass +cycles=$(METAL_COMPARE_CYCLES)
	@grep -q '^BENCH PASS' $(METAL_COMPARE)/pass/simulation.log || { echo "metal-compare: FAIL"; exit 1; }
	@echo "metal-compare: PASS"

# See the comparison fail on a copy of the metal revision whose ID reads version 0x03
metal-compare-fault: $(METAL_FILES)
	rm -rf $(METAL_COMPARE)/fault_rtl
	cp -r $(METAL_RTL) $(METAL_COMPARE)/fault_rtl
	sed "s/{16'h4A45, 8'h01, 8'(LANES)}/{16'h4A45, 8'h03, 8'(LANES)}/" $(METAL_RTL)/register_file.sv \
	  > $(METAL_COMPARE)/fault_rtl/register_file.sv
	@! cmp -s $(METAL_RTL)/register_file.sv $(METAL_COMPARE)/fault_rtl/register_file.sv \
	  || { echo "metal-compare-fault: the ID was not changed"; exit 1; }
	$(call metal_compare_files,$(METAL_COMPARE)/fault_rtl,$(METAL_COMPARE)/fault)
	@if tools/rtl_sim.sh metal_compare_tb $(METAL_COMPARE)/fault/files.f $(METAL_COMPARE)/fault \
	  +cycles=$(METAL_COMPARE_CYCLES) > /dev/null; then echo "metal-compare-fault: FAIL, the bench passed a changed ID"; exit 1; fi
	@grep -q '^BENCH FAIL' $(METAL_COMPARE)/fault/simulation.log \
	  || { echo "metal-compare-fault: FAIL, the bench failed for another reason"; tail -5 $(METAL_COMPARE)/fault/simulation.log; exit 1; }
	@grep -m 2 '^MISMATCH' $(METAL_COMPARE)/fault/simulation.log
	@grep '^BENCH FAIL' $(METAL_COMPARE)/fault/simulation.log
	@echo "metal-compare-fault: the bench fails on the changed ID, as it must"
