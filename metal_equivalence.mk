# Metal revision equivalence

METAL_EQUIVALENCE := $(BUILD)/metal_equivalence
METAL_RELEASE_FILES := $(METAL_EQUIVALENCE)/release.f
METAL_PROOF_RTL := $(METAL_EQUIVALENCE)/join_engine_rtl
METAL_FAULT_RTL := $(METAL_EQUIVALENCE)/fault_rtl
METAL_EQUIVALENCE_RUN := sh tools/metal_equivalence.sh

.PHONY: metal-equivalence metal-equivalence-join-engine metal-equivalence-register-file metal-equivalence-whole \
  metal-equivalence-fault

$(METAL_RELEASE_FILES): FORCE
	@mkdir -p $(METAL_EQUIVALENCE)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(RTL)) > $@

# Copy release 2.0's register file with the count's input added and left unread, from $(1) into folder $(2)
define count_port_register_file
	mkdir -p $(2)
	sed 's/^\(  input  logic \[8:0\]  singular_count,\)$$/\1\n  input  logic [9:0]  saturation_count,/' $(1) > $(2)/register_file.sv
	@[ "$$(diff $(1) $(2)/register_file.sv | grep -c '^>')" = 1 ] \
	  || { echo "metal-equivalence: FAIL, the count's input was not added to $(2)/register_file.sv"; exit 1; }
endef

# List the metal revision from $(1) with the register file of folder $(2), into file $(3)
define metal_proof_files
	sed 's#^$(METAL_RTL)/register_file.sv$$#$(2)/register_file.sv#; t; s#^$(METAL_RTL)/#$(1)/#' $(METAL_FILES) > $(3)
	@grep -qx '$(2)/register_file.sv' $(3) || { echo "metal-equivalence: FAIL, no register file in $(3)"; exit 1; }
endef

# Prove the metal revision equal to release 2.0 with SATURATION_COUNT unmapped, in two parts
# The whole revision is proved with release 2.0's register file, which answers the new word as unmapped, and its
# register file alone with the new word mapped away in both and any count at its input. Together they cover
# every output.
metal-equivalence: metal-equivalence-join-engine metal-equivalence-register-file
	@echo "metal-equivalence: PASS, the metal revision equals release 2.0 with SATURATION_COUNT unmapped"

# Prove the metal revision, with release 2.0's register file, equal to release 2.0
metal-equivalence-join-engine: $(METAL_FILES) $(METAL_RELEASE_FILES)
	rm -rf $(METAL_PROOF_RTL)
	$(call count_port_register_file,rtl/register_file.sv,$(METAL_PROOF_RTL))
	$(call metal_proof_files,$(METAL_RTL),$(METAL_PROOF_RTL),$(METAL_PROOF_RTL)/files.f)
	$(METAL_EQUIVALENCE_RUN) $(METAL_RELEASE_FILES) $(METAL_PROOF_RTL)/files.f $(METAL_EQUIVALENCE)/join_engine

# Prove the metal revision's register file equal to release 2.0's
metal-equivalence-register-file: $(METAL_FILES)
	@mkdir -p $(METAL_EQUIVALENCE)/register_file
	printf '%s\n' $(PROJECT_DIR)/rtl/register_file.sv > $(METAL_EQUIVALENCE)/register_file/release.f
	printf '%s\n' $(METAL_RTL)/saturation_read.sv $(METAL_RTL)/register_file.sv > $(METAL_EQUIVALENCE)/register_file/metal.f
	$(METAL_EQUIVALENCE_RUN) --unit register_file $(METAL_EQUIVALENCE)/register_file/release.f \
	  $(METAL_EQUIVALENCE)/register_file/metal.f $(METAL_EQUIVALENCE)/register_file

# Prove the whole metal revision in one run, which ends without an answer (listed in signoff/pending)
metal-equivalence-whole: $(METAL_FILES) $(METAL_RELEASE_FILES)
	$(METAL_EQUIVALENCE_RUN) $(METAL_RELEASE_FILES) $(METAL_FILES) $(METAL_EQUIVALENCE)/whole

# See each part fail on a copy of the metal revision with one fault in a changed unit
# The register file's ID reads version 0x03, and the top's AXI clock enable takes the inverted phase.
metal-equivalence-fault: $(METAL_FILES) $(METAL_RELEASE_FILES)
	rm -rf $(METAL_FAULT_RTL)
	cp -r $(METAL_RTL) $(METAL_FAULT_RTL)
	sed "s/{16'h4A45, 8'h01, 8'(LANES)}/{16'h4A45, 8'h03, 8'(LANES)}/" $(METAL_RTL)/register_file.sv \
	  > $(METAL_FAULT_RTL)/register_file.sv
	sed "s/axi_phase_q <= s_axi_phase;/axi_phase_q <= !s_axi_phase;/" $(METAL_RTL)/join_engine.sv > $(METAL_FAULT_RTL)/join_engine.sv
	@for unit in register_file join_engine; do ! cmp -s $(METAL_RTL)/$$unit.sv $(METAL_FAULT_RTL)/$$unit.sv \
	  || { echo "metal-equivalence-fault: $$unit.sv was not changed"; exit 1; }; done
	$(call count_port_register_file,rtl/register_file.sv,$(METAL_FAULT_RTL)/release_register_file)
	$(call metal_proof_files,$(METAL_FAULT_RTL),$(METAL_FAULT_RTL)/release_register_file,$(METAL_FAULT_RTL)/join_engine.f)
	printf '%s\n' $(PROJECT_DIR)/rtl/register_file.sv > $(METAL_FAULT_RTL)/register_file_release.f
	printf '%s\n' $(METAL_FAULT_RTL)/saturation_read.sv $(METAL_FAULT_RTL)/register_file.sv > $(METAL_FAULT_RTL)/register_file.f
	@mkdir -p $(METAL_EQUIVALENCE)/fault
	@if $(METAL_EQUIVALENCE_RUN) $(METAL_RELEASE_FILES) $(METAL_FAULT_RTL)/join_engine.f \
	  $(METAL_EQUIVALENCE)/fault/join_engine > $(METAL_EQUIVALENCE)/fault/join_engine.log 2>&1; then \
	  echo "metal-equivalence-fault: FAIL, the proof passed an inverted AXI phase"; exit 1; fi
	@if $(METAL_EQUIVALENCE_RUN) --unit register_file $(METAL_FAULT_RTL)/register_file_release.f $(METAL_FAULT_RTL)/register_file.f \
	  $(METAL_EQUIVALENCE)/fault/register_file > $(METAL_EQUIVALENCE)/fault/register_file.log 2>&1; then \
	  echo "metal-equivalence-fault: FAIL, the proof passed a changed ID"; exit 1; fi
	@for part in join_engine register_file; do grep -q '^metal-equivalence: FAIL, the revisions differ' \
	  $(METAL_EQUIVALENCE)/fault/$$part.log || { echo "metal-equivalence-fault: FAIL, $$part failed for another reason"; \
	  tail -3 $(METAL_EQUIVALENCE)/fault/$$part.log; exit 1; }; tail -2 $(METAL_EQUIVALENCE)/fault/$$part.log; done
	@echo "metal-equivalence-fault: both parts fail on their fault, as they must"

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
