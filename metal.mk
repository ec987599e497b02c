# Metal revisions of release 2.0

METAL := $(BUILD)/metal
METAL_RTL := $(METAL)/rtl
METAL_FILES := $(METAL_RTL)/files.f
METAL_PATCH := eco/metal/rtl.patch
# Modules that the patch adds, in the order of compilation ahead of the design's own top
METAL_NEW_FILES := saturation_count.sv saturation_read.sv

.PHONY: metal-rtl

# ---------------------------------------------------------------- patched RTL

# Copy the RTL and apply the patch, so that the release's RTL stays as it is
metal-rtl: $(METAL_FILES)

$(METAL)/rtl.sha: FORCE
	@mkdir -p $(METAL)
	@$(STAMP) $@ design.json $(RTL) $(METAL_PATCH)

$(METAL_FILES): $(METAL)/rtl.sha
	rm -rf $(METAL_RTL)
	mkdir -p $(METAL_RTL)
	cp $(RTL) $(METAL_RTL)/
	patch --quiet --directory=$(METAL_RTL) --strip=1 < $(METAL_PATCH)
	@for file in $(METAL_NEW_FILES); do test -f $(METAL_RTL)/$$file || { echo "metal-rtl: the patch made no $$file"; exit 1; }; done
	@{ for file in $(filter-out rtl/$(TOP).sv,$(RTL)); do echo $(METAL_RTL)/$$(basename $$file); done; \
	  for file in $(METAL_NEW_FILES); do echo $(METAL_RTL)/$$file; done; \
	  echo $(METAL_RTL)/$(TOP).sv; } > $@
	@echo "metal-rtl: patched RTL in $(METAL_RTL), $$(wc -l < $@) files"

# ---------------------------------------------------------------- resynthesis of the patched RTL

# Synthesize the patched RTL as the release's RTL is, for sign-off's equivalence with the final netlists
METAL_SYNTH := $(METAL)/synth
METAL_NETLIST := $(METAL_SYNTH)/$(TOP).v

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

$(METAL_SYNTH)/inputs.sha: $(METAL_FILES) FORCE
	@mkdir -p $(METAL_SYNTH)
	@$(STAMP) $@ $(METAL_FILES) $(shell cat $(METAL_FILES) 2>/dev/null) $(SDC) tools/synth.tcl tools/tools.mk -- lanes=$(LANES)

$(METAL_NETLIST): $(METAL_SYNTH)/inputs.sha
	@mkdir -p $(METAL_SYNTH)/reports
	$(SYNTH_RUN) view=netlist top=$(TOP) lanes=$(LANES) files=$(METAL_FILES) sdc=$(SDC) sdc_dir=$(SDC_HELPERS) \
	  netlist=$@ flow_sdc=$(METAL_SYNTH)/$(TOP).sdc report_dir=$(METAL_SYNTH)/reports > $(METAL_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH)/synth.log; rm -f $@; exit 1; }
	@echo "metal-synth: wrote $@"

# ---------------------------------------------------------------- the patch on spare cells

include $(PROJECT_DIR)/tools/metal.mk
METAL_DERIVE := $(METAL)/patch
METAL_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF)
# The whole design is mapped for a tight period so that the count's adder comes out as lookahead logic, and
# the patch's own logic is mapped again alone at 1.6 ns, which takes the count's carry to nine gates
METAL_DESIGN_PERIOD := 4.0
METAL_CONE_PERIOD := 1.6
# The record of each lane beside its lane, the count, its pending updates and clear in the spine, and the
# last two gates of the read override within 1 mm of the read data registers
METAL_PARTS := --part 'count=count_*,pending_*,take*,start_seen*@band[0-3]_spine' --part 'read=sinks/2@~1000' \
  --part 'lane0=saturated_0*,counted_0*,record_take*@450' --part 'lane1=saturated_1*,counted_1*@450'

.PHONY: metal-patch
metal-patch: $(METAL_DERIVE)/cone_mapped.v

$(METAL_DERIVE)/design.sha: $(METAL_FILES) FORCE
	@mkdir -p $(METAL_DERIVE)
	@$(STAMP) $@ $(shell cat $(METAL_FILES) 2>/dev/null) tools/patch_synth.tcl tools/metal.mk -- period=$(METAL_DESIGN_PERIOD)

# Map the patched design onto the spare types with the patch's modules kept apart
$(METAL_DERIVE)/design.v: $(METAL_DERIVE)/design.sha
	$(PATCH_SYNTH_RUN) view=design top=$(TOP) lanes=$(LANES) files=$(METAL_FILES) netlist=$@ \
	  keep="saturation_count saturation_read" period=$(METAL_DESIGN_PERIOD) > $(METAL_DERIVE)/design.log 2>&1 \
	  || { tail -20 $(METAL_DERIVE)/design.log; rm -f $@; exit 1; }

# Take the fan-in of the new and changed registers down to registers, ports and released next states
# METAL_SCAN_SET, a regular expression of read data registers, sets them through their scan multiplexers
# instead, as run 48 of the metal run record tried. The release leaves it empty.
METAL_SCAN_SET ?=
METAL_DERIVE_OPTIONS := --patch-modules saturation_count saturation_read --reset-like u_sequencer.update_start \
  --cone-period $(METAL_CONE_PERIOD) --cone-multicycle '(count_[0-9]+|pending_[0-9]+|count_clear).*:count_[0-9]+.*' \
  --cone-late 'take.*=0.5' $(if $(METAL_SCAN_SET),--scan-set '$(METAL_SCAN_SET)')

$(METAL_DERIVE)/cone.sha: $(METAL_DERIVE)/design.v FORCE
	@$(STAMP) $@ $< eco/metal/derive_patch.py -- $(METAL_DERIVE_OPTIONS)

$(METAL_DERIVE)/cone.sv: $(METAL_DERIVE)/cone.sha
	PYTHONHASHSEED=0 python3 eco/metal/derive_patch.py $(METAL_DERIVE)/design.v $(METAL_DERIVE_OPTIONS) $(METAL_LEFS) \
	  --output $(METAL_DERIVE)/patch.json --cone $@

# Map that logic again alone, for speed
$(METAL_DERIVE)/cone_mapped.v: $(METAL_DERIVE)/cone.sv
	echo $< > $(METAL_DERIVE)/cone.f
	$(PATCH_SYNTH_RUN) view=cone top=metal_patch files=$(METAL_DERIVE)/cone.f netlist=$@ sdc=$<.sdc \
	  > $(METAL_DERIVE)/cone.log 2>&1 || { tail -20 $(METAL_DERIVE)/cone.log; rm -f $@; exit 1; }
	@grep -A9 'cells$$' $(METAL_DERIVE)/cone.log | head -9

# ---------------------------------------------------------------- each revision

# Start from release 2.0's routed databases, which the unchanged flow and ECO rebuild byte for byte
METAL_START_SHA_base := 46e2fa8f1d082fb247af875ead61996191cd2e3bfb8e5510b99c096cbc520e09
METAL_START_SHA_eco := efc986f54553e5d8a5c0c8a7c2fac72ba4cc62e13f8dc5cb0bf8c809d3f92041
METAL_START_DB_base = $(RESULTS)/6_final.odb
METAL_START_DB_eco = $(ECO_RESULTS)/6_final.odb
METAL_SDC_base = $(SDC)
METAL_SDC_eco = $(ECO_SDC)
METAL_CORES ?= 4

# Results of a revision: metal_results REVISION
metal_results = $(METAL)/$(1)/results/ihp-sg13g2/$(TOP)/metal
metal_log = $(METAL)/$(1)/logs/ihp-sg13g2/$(TOP)/metal/$(2).log
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  FLOW_VARIANT=metal SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(METAL_CORES) $(FLOW_TOOL_ARGS) ECO_DIR=$(PROJECT_DIR)/eco \
  EXTRACTION_DIR=$(EXTRACTION_DIR) METAL_TOOL_HOOKS=$(METAL_TOOL_HOOKS)

define metal_revision
.PHONY: metal-$(1)
metal-$(1): $(call metal_results,$(1))/6_final.gds

# Stop unless the start is release 2.0's layout, byte for byte
$(METAL)/$(1)/start.ok: $(METAL_START_DB_$(1))
	@mkdir -p $(METAL)/$(1)
	@found=$$$$(sha256sum $(METAL_START_DB_$(1):.odb=.def) | cut -d' ' -f1); \
	  [ "$$$$found" = "$(METAL_START_SHA_$(1))" ] \
	  || { echo "metal-$(1): the start DEF is not release 2.0's (sha256 $$$$found)"; rm -f $$@; exit 1; }
	@echo "metal-$(1): start DEF is release 2.0's, sha256 $(METAL_START_SHA_$(1))"
	@touch $$@

# Take the spares nearest to the logic that each new cell joins, with a fixed hash seed, because the annealing
# sums costs over sets of names, whose order follows the seed
$(METAL)/$(1)/assign.sha: $(METAL_DERIVE)/cone_mapped.v $(METAL)/$(1)/start.ok FORCE
	@$(STAMP) $$@ $(METAL_DERIVE)/cone_mapped.v $(METAL_DERIVE)/patch.json eco/metal/assign_spares.py eco/metal/derive_patch.py \
	  -- $(METAL_PARTS)

$(METAL)/$(1)/edits.txt: $(METAL)/$(1)/assign.sha
	PYTHONHASHSEED=0 python3 eco/metal/assign_spares.py --cone $(METAL_DERIVE)/cone_mapped.v --patch $(METAL_DERIVE)/patch.json \
	  --ports $(METAL_DERIVE)/cone.sv.ports.json --def $(METAL_START_DB_$(1):.odb=.def) $(METAL_LEFS) $(METAL_PARTS) \
	  --edits $$@ --report $(METAL)/$(1)/spares.txt --multicycle 'count_[0-9]*,pending_*,count_clear*:count_[0-9]*=$(METAL)/$(1)/count.sdc'
	printf 'source %s\nsource %s\n' $(abspath $(METAL_SDC_$(1))) $(METAL)/$(1)/count.sdc > $(METAL)/$(1)/func.sdc

# Rewire the spares and route the changed nets below Metal5 with every other net held as special wiring
$(call metal_results,$(1))/metal_routed.def: $(METAL)/$(1)/edits.txt eco/metal/metal_patch.tcl eco/helpers.tcl $(METAL_TOOL_HOOKS)
	$(METAL_ORFS) WORK_HOME=$(METAL)/$(1) ECO_SDC=$(METAL)/$(1)/func.sdc run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal/metal_patch.tcl \
	  RUN_LOG_NAME_STEM=metal_patch METAL_INPUT_DB=$(METAL_START_DB_$(1)) METAL_EDITS=$(METAL)/$(1)/edits.txt > /dev/null \
	  || { tail -20 $(call metal_log,$(1),metal_patch); exit 1; }
	@grep -E '^metal_patch: ' $(call metal_log,$(1),metal_patch)

# Put the new wiring of the changed nets into the patched layout, check it and time it
$(call metal_results,$(1))/metal_patch.odb: $(call metal_results,$(1))/metal_routed.def eco/metal/splice_routes.py eco/metal/metal_load.tcl
	python3 eco/metal/splice_routes.py $(call metal_results,$(1))/metal_patched.def $$< \
	  $(call metal_results,$(1))/metal_nets.txt $(call metal_results,$(1))/metal_spliced.def \
	  --moved $(call metal_results,$(1))/metal_moved.txt
	$(METAL_ORFS) WORK_HOME=$(METAL)/$(1) ECO_SDC=$(METAL)/$(1)/func.sdc run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal/metal_load.tcl \
	  RUN_LOG_NAME_STEM=metal_load > /dev/null || { tail -20 $(call metal_log,$(1),metal_load); exit 1; }
	@grep -E '^metal_load: |^metal ' $(call metal_log,$(1),metal_load)

# Write the final views and stream the GDS as release 2.0 does
$(call metal_results,$(1))/6_final.gds: $(call metal_results,$(1))/metal_patch.odb eco/metal/final.tcl
	$(METAL_ORFS) WORK_HOME=$(METAL)/$(1) ECO_SDC=$(METAL_SDC_$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal/final.tcl \
	  RUN_LOG_NAME_STEM=metal_final METAL_START_SDC=$(METAL_START_DB_$(1):.odb=.sdc) > /dev/null \
	  || { tail -20 $(call metal_log,$(1),metal_final); exit 1; }
	$(METAL_ORFS) WORK_HOME=$(METAL)/$(1) ECO_SDC=$(METAL_SDC_$(1)) do-gds > $(METAL)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(METAL)/$(1)/gds.log; exit 1; }
	@echo "metal-$(1): final DEF sha256 $$$$(sha256sum $(call metal_results,$(1))/6_final.def | cut -d' ' -f1)"
endef

$(eval $(call metal_revision,base))
$(eval $(call metal_revision,eco))

# ---------------------------------------------------------------- own checks of each revision

# Nets whose wiring changed (only the patch's own and the neighbours that its routing moved below Metal5, and
# no clock or supply net), the masks to make again (Metal1 to Metal4 and Via1 to Via3 alone), and the spares
# used and left
METAL_MASKS := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4

define metal_checks
.PHONY: metal-checks-$(1)
metal-checks-$(1): $(call metal_results,$(1))/6_final.gds
	@mkdir -p $(METAL)/$(1)/checks
	cat $(call metal_results,$(1))/metal_nets.txt $(call metal_results,$(1))/metal_moved.txt > $(METAL)/$(1)/checks/allowed_nets.txt
	$$(ROUTE_DIFF) $(METAL_START_DB_$(1):.odb=.def) $(call metal_results,$(1))/6_final.def \
	  --allow $(METAL)/$(1)/checks/allowed_nets.txt --list $(METAL)/$(1)/checks/changed_nets.txt \
	  > $(METAL)/$(1)/checks/route_diff.log || { tail -30 $(METAL)/$(1)/checks/route_diff.log; exit 1; }
	@grep -E '^route_diff: (NETS|SPECIALNETS|[0-9]+ (clock )?nets|PASS)' $(METAL)/$(1)/checks/route_diff.log
	$$(GDS_LAYERS) --masks $(METAL_MASKS) $(METAL_START_DB_$(1):.odb=.gds) $(call metal_results,$(1))/6_final.gds \
	  > $(METAL)/$(1)/checks/gds_layers.log || { tail -30 $(METAL)/$(1)/checks/gds_layers.log; exit 1; }
	@grep -E 'masks to make again|^gds_layers: (PASS|FAIL)' $(METAL)/$(1)/checks/gds_layers.log
	python3 scripts/spare_list.py $(call metal_results,$(1))/6_final.def --used $(METAL_START_DB_$(1):.odb=.def) \
	  > $(METAL)/$(1)/checks/spare_use.log || { tail -40 $(METAL)/$(1)/checks/spare_use.log; exit 1; }
	@grep -E '^spare use: [0-9]+ (of|spare)|^spare use: PASS' $(METAL)/$(1)/checks/spare_use.log
endef

$(eval $(call metal_checks,base))
$(eval $(call metal_checks,eco))

# ---------------------------------------------------------------- sign-off of each revision

# Hold a metal revision to its release 2.0 database with sign-off's frozen check alone
.PHONY: metal-frozen-base metal-frozen-eco metal-design metal-design-check metal-drc-extra-base metal-drc-extra-eco
metal-frozen-base: $(call metal_results,base)/6_final.gds $(METAL_NETLIST)
	signoff run signoff/join_engine_metal.toml --only frozen --out $(SIGNOFF_OUT)/metal_frozen_base

metal-frozen-eco: $(call metal_results,eco)/6_final.gds $(METAL_NETLIST)
	signoff run signoff/join_engine_eco_metal.toml --only frozen --out $(SIGNOFF_OUT)/metal_frozen_eco

# Write the metal revisions' design description from design.json (committed, made by this rule)
metal-design:
	python3 scripts/metal_design.py design.json tests/metal_design.json

metal-design-check:
	python3 scripts/metal_design.py --check design.json tests/metal_design.json

# Write the metal revisions' idle bench description from theirs (committed, made by this rule)
.PHONY: metal-idle-design metal-idle-design-check metal-idle-power-base metal-idle-power-eco
metal-idle-design:
	python3 scripts/idle_design.py tests/metal_design.json tests/metal_idle_design.json

metal-idle-design-check:
	python3 scripts/idle_design.py --check tests/metal_design.json tests/metal_idle_design.json

# Measure a metal revision's idle power on the idle bench
metal-idle-power-base: metal-idle-design-check $(call metal_results,base)/6_final.gds $(METAL_NETLIST)
	signoff run signoff/join_engine_metal_idle.toml -D revision=base --only power --out $(SIGNOFF_OUT)/metal_idle_base

metal-idle-power-eco: metal-idle-design-check $(call metal_results,eco)/6_final.gds $(METAL_NETLIST)
	signoff run signoff/join_engine_metal_idle.toml -D revision=eco -D func_sdc=eco/func.sdc --only power \
	  --out $(SIGNOFF_OUT)/metal_idle_eco

# Run the kit's extra DRC rules on a metal revision's GDS, outside make signoff
metal-drc-extra-base: $(call metal_results,base)/6_final.gds
	signoff run signoff/join_engine_metal_drc.toml -D revision=base --only drc --out $(SIGNOFF_OUT)/metal_drc_extra_base

metal-drc-extra-eco: $(call metal_results,eco)/6_final.gds
	signoff run signoff/join_engine_metal_drc.toml -D revision=eco --only drc --out $(SIGNOFF_OUT)/metal_drc_extra_eco

# List the worst setup and hold slack at every endpoint of the patch (the used flops and the read data)
define metal_paths
.PHONY: metal-paths-$(1)
metal-paths-$(1): $(METAL)/$(1)/checks/new_paths.txt

$(METAL)/$(1)/checks/new_paths.txt: $(call metal_results,$(1))/metal_patch.odb eco/metal/new_paths.tcl
	@mkdir -p $(METAL)/$(1)/checks
	$(METAL_ORFS) WORK_HOME=$(METAL)/$(1) ECO_SDC=$(METAL)/$(1)/func.sdc run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal/new_paths.tcl \
	  RUN_LOG_NAME_STEM=new_paths METAL_SPARES=$(METAL)/$(1)/spares.txt METAL_PATHS_REPORT=$$@ > /dev/null \
	  || { tail -20 $(call metal_log,$(1),new_paths); exit 1; }
	@grep -q '^# [0-9]* endpoints$$$$' $$@ || { tail -5 $(call metal_log,$(1),new_paths); rm -f $$@; \
	  echo "metal-paths-$(1): FAIL, the report stops before its last endpoint"; exit 1; }
	@cat $$@
endef

$(eval $(call metal_paths,base))
$(eval $(call metal_paths,eco))

# Run the SATURATION_COUNT bench, the scan shift and the reset check on a metal revision's final netlist
define metal_gate_checks
.PHONY: metal-gate-checks-$(1)
metal-gate-checks-$(1): $(call metal_results,$(1))/6_final.gds
	$$(MAKE) --no-print-directory count-bench-gates NETLIST=$(call metal_results,$(1))/6_final.v COUNT_WORK=$(METAL)/$(1)/count_bench
	tools/scan_shift.sh $(call metal_results,$(1))/6_final.v $(METAL)/$(1)/gatechecks/scan_shift
	tools/reset_x.sh $(call metal_results,$(1))/6_final.v $(METAL)/$(1)/gatechecks/reset_x
endef

$(eval $(call metal_gate_checks,base))
$(eval $(call metal_gate_checks,eco))

# Build and read back the hand-off views of a metal revision
define metal_handoff
.PHONY: handoff-metal-$(1)
handoff-metal-$(1): $(call metal_results,$(1))/6_final.gds
	+$$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=metal_$(1) \
	  HANDOFF_ODB=$(call metal_results,$(1))/6_final.odb HANDOFF_DEF=$(call metal_results,$(1))/6_final.def \
	  HANDOFF_NETLIST=$(call metal_results,$(1))/6_final.v HANDOFF_GDS=$(call metal_results,$(1))/6_final.gds \
	  HANDOFF_FUNC_SDC=$(METAL)/$(1)/func.sdc HANDOFF_SHIFT_SDC=$(PROJECT_DIR)/constraints/shift.sdc
endef

$(eval $(call metal_handoff,base))
$(eval $(call metal_handoff,eco))
