# Join engine build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_DIR)/tools/tools.mk

TOP := join_engine
LANES ?= 2
SDC ?= $(PROJECT_DIR)/constraints/func.sdc
BUILD := $(PROJECT_DIR)/build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_WORK ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
SDC_HELPERS := /opt/signoff
STAMP := python3 $(PROJECT_DIR)/scripts/stamp.py

.PHONY: all synth floorplan place grt pictures clean FORCE
all: grt pictures

FORCE:

# ---------------------------------------------------------------- synthesis

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_SDC := $(SYNTH_DIR)/$(TOP).sdc

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ design.json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk -- lanes=$(LANES)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/reports
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(RTL)) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN) view=netlist top=$(TOP) lanes=$(LANES) files=$(SYNTH_DIR)/files.f sdc=$(SDC) sdc_dir=$(SDC_HELPERS) \
	  netlist=$@ flow_sdc=$(FLOW_SDC) report_dir=$(SYNTH_DIR)/reports > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@! grep 'SDC-002.*$(notdir $(SDC))' $(SYNTH_DIR)/synth.log || { echo "synth: constraints failed to apply"; rm -f $@; exit 1; }
	$(SYNTH_RUN) view=modules top=$(TOP) lanes=$(LANES) files=$(SYNTH_DIR)/files.f sdc=$(SDC) sdc_dir=$(SDC_HELPERS) \
	  report_dir=$(SYNTH_DIR)/reports/modules > $(SYNTH_DIR)/synth_modules.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth_modules.log; rm -f $@; exit 1; }
	python3 scripts/module_cells.py $(SYNTH_DIR)/reports/modules/cell_usage.txt $(SYNTH_DIR)/reports/cell_counts.txt \
	  > $(SYNTH_DIR)/reports/module_cells.txt
	@cat $(SYNTH_DIR)/reports/module_cells.txt

# ---------------------------------------------------------------- layout

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) SYNTH_DIR=$(SYNTH_DIR) $(FLOW_TOOL_ARGS)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
FLOW_COMMON := flow/config.mk flow/floorplan.tcl tools/tools.mk

# Write a DEF beside each database of a stage
define write_defs
	for stage in $(1); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$${stage}_def \
	    ODB_FILE=$(RESULTS)/$${stage}.odb DEF_FILE=$(RESULTS)/$${stage}.def > /dev/null || exit 1; \
	  echo "flow: wrote $(RESULTS)/$${stage}.def"; \
	done
endef

floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_WORK)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(FLOW_SDC) $(FLOW_COMMON) flow/tracks.tcl flow/layers.tcl \
	  flow/floorplan_steps.tcl flow/scan_swap.tcl flow/ties.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl

$(RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)

place: $(RESULTS)/3_place.odb

$(FLOW_WORK)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/pins.tcl flow/gap_blockage.tcl flow/scan_stitch.tcl \
	  flow/timing.tcl flow/spares.tcl

# Time the placement before and after a trial setup and hold repair, which the clock tree stage repeats
$(RESULTS)/3_place.odb: $(FLOW_WORK)/place.sha
	$(ORFS) do-place do-3_6_place_repair_timing
	$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
	  3_6_place_repair_timing)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb TIMING_REPORT=$(REPORTS)/3_timing.rpt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/timing.tcl RUN_LOG_NAME_STEM=3_6_timing \
	  TIMING_DB=3_6_place_repair_timing.odb TIMING_REPORT=$(REPORTS)/3_6_timing.rpt
	@head -2 $(REPORTS)/3_timing.rpt $(REPORTS)/3_6_timing.rpt

grt: $(RESULTS)/5_0_trial_grt.odb

$(FLOW_WORK)/grt.sha: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb $(FLOW_COMMON) flow/layers.tcl flow/trial_route.tcl

$(RESULTS)/5_0_trial_grt.odb: $(FLOW_WORK)/grt.sha
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=5_0_trial_grt
	$(call write_defs,5_0_trial_grt)

include $(PROJECT_DIR)/flow/route.mk

# ---------------------------------------------------------------- pictures and reports

PICTURES := $(FLOW_WORK)/pictures
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PICTURE_RUN ?= make pictures at commit $(shell git -C $(PROJECT_DIR) describe --always --dirty 2>/dev/null)

pictures: $(PICTURES)/layout.png $(PICTURES)/congestion.png $(PICTURES)/regions.txt

# Draw the routed layout with the cells coloured by module, over the macros, without supplies or wires
$(PICTURES)/layout.png: $(FINAL_GDS) scripts/layout_picture.tcl
	@mkdir -p $(PICTURES)
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_DIR=$(PICTURES) \
	  PICTURE_SOURCE="6_final.def, $(PICTURE_RUN)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -no_splash scripts/layout_picture.tcl > $(PICTURES)/layout_picture.log 2>&1 \
	  || { tail -20 $(PICTURES)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "pictures: no layout picture was written"; exit 1; }
	@grep -E '^layout_picture: .* cells$$' $(PICTURES)/layout_picture.log
	@echo "pictures: $@"

# Map the congestion of the final global route from the router's own gcell figures, and hold the
# map's overflow to the total in the router's report
$(PICTURES)/congestion.png: $(FINAL_GDS) scripts/congestion_grid.tcl scripts/congestion_map.py
	@mkdir -p $(PICTURES)
	rm -f $@ $(PICTURES)/congestion_grid.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/congestion_grid.tcl RUN_LOG_NAME_STEM=congestion_grid \
	  CONGESTION_DB=$(RESULTS)/5_1_grt.odb CONGESTION_GRID=$(PICTURES)/congestion_grid.txt > /dev/null
	@test -s $(PICTURES)/congestion_grid.txt || { echo "pictures: no gcell figures were written"; exit 1; }
	python3 scripts/congestion_map.py --grid $(PICTURES)/congestion_grid.txt --png $@ \
	  --source "Source: 5_1_grt.odb, $(PICTURE_RUN)" > $(PICTURES)/congestion.txt
	@cat $(PICTURES)/congestion.txt
	@test -s $@ || { echo "pictures: no congestion picture was written"; exit 1; }
	@mapped=$$(awk '/^global route overflow/ {print $$4}' $(PICTURES)/congestion.txt); \
	  reported=$$(awk '/GRT-0096/ {table = 1} table && /^Total/ {print $$NF; exit}' $(GRT_LOG)); \
	  echo "pictures: overflow $$mapped tracks in the map, $${reported:-unknown} in the router's report"; \
	  [ "$$mapped" = "$$reported" ] || { rm -f $@; exit 1; }

# Report density and overflow by region for the placement and its trial global route
$(PICTURES)/regions.txt: $(RESULTS)/5_0_trial_grt.odb scripts/region_report.py
	@mkdir -p $(PICTURES)
	python3 scripts/region_report.py --def $(RESULTS)/3_place.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_LEF) --regions $(RESULTS)/floorplan_regions.txt \
	  --congestion $(REPORTS)/5_0_trial_congestion.rpt --png $(PICTURES)/trial_congestion.png \
	  --density-png $(PICTURES)/density.png > $@.new
	mv $@.new $@
	@cat $@

# ---------------------------------------------------------------- cleaning

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)

# ---------------------------------------------------------------- reference model and cases

.PHONY: cases model-check
cases:
	python3 model/generate_cases.py all

# Check the model, see its check fail on a model without the active-mask zeroing, and
# regenerate the cases to show that the committed ones are the generator's
model-check:
	python3 model/memory_layout.py
	python3 model/check_model.py
	@if python3 model/check_model.py --no-active-mask > $(BUILD)/model_bad.log 2>&1; then \
	  echo "model-check: FAIL, the check passed a model without the active-mask zeroing"; exit 1; \
	else echo "model-check: the check fails a model without the active-mask zeroing, as it must"; fi
	rm -rf $(BUILD)/cases
	python3 model/generate_cases.py all --folder $(BUILD)/cases > $(BUILD)/cases.log
	diff -r -x README.rst -x 'eco_*' -x 'area_*' tests/cases $(BUILD)/cases
	@echo "model-check: committed cases equal the generator's"

# ---------------------------------------------------------------- sign-off and own checks

SIGNOFF := signoff run signoff/join_engine.toml
SIGNOFF_ECO := signoff run signoff/join_engine_eco.toml
SIGNOFF_METAL := signoff run signoff/join_engine_metal.toml
SIGNOFF_ECO_METAL := signoff run signoff/join_engine_eco_metal.toml
SIGNOFF_OUT := $(BUILD)/signoff
PLACED_DEF := $(RESULTS)/3_place.def
PLACED_NETLIST := $(RESULTS)/3_place.v
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_NETLIST := $(RESULTS)/6_final.v
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: function early floorplan-check floorplan-check-fault slack-check equivalence ci signoff idle-power

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Hold the routed design and the flow's settings to the floorplan, scan and routing targets
floorplan-check: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	CHECK_DEF=$(FINAL_DEF) $(CHECK_RUN) > $(BUILD)/checks/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SKIP|INFO|CHECK)' $(BUILD)/checks/floorplan.log; \
	  grep -q -E '^CHECK (PASS|OPEN)' $(BUILD)/checks/floorplan.log && [ $$status -eq 0 ]

# See the same check fail on a copy of the placement with one macro turned the wrong way
floorplan-check-fault: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	python3 scripts/turn_one_macro.py < $(FINAL_DEF) > $(BUILD)/checks/turned.def
	@if CHECK_DEF=$(BUILD)/checks/turned.def $(CHECK_RUN) > $(BUILD)/checks/floorplan_fault.log 2>&1; then \
	  echo "floorplan-check-fault: FAIL, the check passed a turned macro"; exit 1; fi
	@grep -q '^FAIL macro_orientation' $(BUILD)/checks/floorplan_fault.log \
	  || { echo "floorplan-check-fault: FAIL, the check failed for another reason"; tail -5 $(BUILD)/checks/floorplan_fault.log; exit 1; }
	@echo "floorplan-check-fault: the check fails a turned macro, as it must"

# Prove the last netlist of the flow equal to the RTL
$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_verilog \
	  ODB_FILE=$(RESULTS)/3_place.odb VERILOG_FILE=$@ > /dev/null

# Fail on negative slack in the flow's final report that signoff/pending does not list
slack-check: $(FINAL_GDS)
	python3 scripts/check_slack.py $(REPORTS)/6_timing.rpt signoff/pending

equivalence: $(FINAL_GDS)
	sh tools/equivalence.sh $(FINAL_NETLIST) $(BUILD)/equivalence

# Continuous integration: the functional checks, the flow at full size through routing, and the
# checks on its result
ci: model-check function gds early floorplan-check floorplan-check-fault slack-check equivalence gate-checks \
  metal-design-check metal-idle-design-check count-cases-check count-bench metal-base metal-checks-base metal-frozen-base \
  route-diff-fault gds-layers-fault spare-use-fault \
  spare-list spare-list-fault
	@echo "ci: PASS"

# ---------------------------------------------------------------- committed picture

# Write the small layout picture that the README shows and the final global route's congestion map
# beside it (both committed, made by this rule)
.PHONY: picture
picture: $(PICTURES)/layout.png $(PICTURES)/congestion.png
	convert $(PICTURES)/layout.png -resize 600x -colors 64 PNG8:runs/layout.png
	cp $(PICTURES)/congestion.png runs/congestion.png
	@echo "picture: wrote runs/layout.png and runs/congestion.png"

# ---------------------------------------------------------------- gate-level checks

# Shift through every scan chain, and check that no control output is unknown after reset,
# each also seen to fail on a netlist copy with one fault
GATE_NETLIST ?= $(FINAL_NETLIST)
.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault gate-checks

scan-shift: $(FINAL_GDS)
	tools/scan_shift.sh $(GATE_NETLIST) $(BUILD)/gatechecks/scan_shift

scan-shift-fault: $(FINAL_GDS)
	tools/scan_shift.sh --fault $(GATE_NETLIST) $(BUILD)/gatechecks/scan_shift_fault

reset-x: $(FINAL_GDS)
	tools/reset_x.sh $(GATE_NETLIST) $(BUILD)/gatechecks/reset_x

reset-x-fault: $(FINAL_GDS)
	tools/reset_x.sh --fault $(GATE_NETLIST) $(BUILD)/gatechecks/reset_x_fault

gate-checks: scan-shift scan-shift-fault reset-x reset-x-fault

# ---------------------------------------------------------------- comparison with release 1.2

# Compare the multipliers, slices and lane control with those of release 1.2 cycle by cycle, in the
# simulator and in Verilator, and see the comparison fail on a multiplier with one wrong sign
RELEASE_1_2 := f7824fe
COMPARE_WORK := $(BUILD)/area_compare
COMPARE_CYCLES ?= 1000000
COMPARE_DESIGN := rtl/sram_256x64.sv rtl/clock_gate.sv rtl/reciprocal.sv rtl/lane_slice.sv rtl/lane_control.sv
COMPARE_MODELS = $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL
.PHONY: area-compare area-compare-fault

# Write the release's three modules from git, with _release added to their names
$(COMPARE_WORK)/release.sv: FORCE
	@mkdir -p $(COMPARE_WORK)
	for module in complex_multiplier lane_slice lane_control; do \
	  git show $(RELEASE_1_2):rtl/$$module.sv > $(COMPARE_WORK)/$$module.release || exit 1; \
	done
	sed -E 's/\<(complex_multiplier|lane_slice|lane_control)\>/&_release/g' \
	  $(addprefix $(COMPARE_WORK)/,complex_multiplier.release lane_slice.release lane_control.release) > $@

# List the comparison's files and build it in Verilator, with the multiplier $(2), in folder $(1)
define compare_build
	@mkdir -p $(1)
	printf '%s\n' $(COMPARE_MODELS) $(addprefix $(PROJECT_DIR)/,$(COMPARE_DESIGN) tests/area_compare_tb.sv) $(2) \
	  $(COMPARE_WORK)/release.sv > $(1)/files.f
	$(VERILATE) --Mdir $(1)/verilator --top-module area_compare_tb -o bench -f $(1)/files.f > $(1)/verilator_build.log 2>&1 \
	  || { tail -20 $(1)/verilator_build.log; echo "area-compare: the comparison does not build in Verilator"; exit 1; }
endef

area-compare: $(COMPARE_WORK)/release.sv
	$(call compare_build,$(COMPARE_WORK)/pass,$(PROJECT_DIR)/rtl/complex_multiplier.sv)
	tools/rtl_sim.sh area_compare_tb $(COMPARE_WORK)/pass/files.f $(COMPARE_WORK)/pass +cycles=$(COMPARE_CYCLES)
	@grep -q '^BENCH PASS' $(COMPARE_WORK)/pass/simulation.log || { echo "area-compare: FAIL in the simulator"; exit 1; }
	$(COMPARE_WORK)/pass/verilator/bench +cycles=$(COMPARE_CYCLES) | tee $(COMPARE_WORK)/pass/verilator.log
	@grep -q '^BENCH PASS' $(COMPARE_WORK)/pass/verilator.log || { echo "area-compare: FAIL in Verilator"; exit 1; }
	@echo "area-compare: PASS in both simulators"

# Negate the shared product in a copy of the multiplier, and expect both runs to fail on mismatches
area-compare-fault: $(COMPARE_WORK)/release.sv
	@mkdir -p $(COMPARE_WORK)/fault
	sed "s/<= WIDTH'(a_re) \* WIDTH'(b_sum)/<= -WIDTH'(a_re) * WIDTH'(b_sum)/" rtl/complex_multiplier.sv \
	  > $(COMPARE_WORK)/fault/complex_multiplier.sv
	@! cmp -s rtl/complex_multiplier.sv $(COMPARE_WORK)/fault/complex_multiplier.sv \
	  || { echo "area-compare-fault: the sign was not changed"; exit 1; }
	$(call compare_build,$(COMPARE_WORK)/fault,$(COMPARE_WORK)/fault/complex_multiplier.sv)
	@if tools/rtl_sim.sh area_compare_tb $(COMPARE_WORK)/fault/files.f $(COMPARE_WORK)/fault \
	  +cycles=$(COMPARE_CYCLES) > /dev/null; then echo "area-compare-fault: FAIL, the simulator passed a wrong sign"; exit 1; fi
	@grep -q '^BENCH FAIL' $(COMPARE_WORK)/fault/simulation.log \
	  || { echo "area-compare-fault: FAIL, the simulator failed for another reason"; exit 1; }
	@if $(COMPARE_WORK)/fault/verilator/bench +cycles=$(COMPARE_CYCLES) > $(COMPARE_WORK)/fault/verilator.log 2>&1; then \
	  echo "area-compare-fault: FAIL, Verilator passed a wrong sign"; exit 1; fi
	@grep -q '^BENCH FAIL' $(COMPARE_WORK)/fault/verilator.log \
	  || { echo "area-compare-fault: FAIL, Verilator failed for another reason"; exit 1; }
	@grep -h '^BENCH FAIL' $(COMPARE_WORK)/fault/simulation.log $(COMPARE_WORK)/fault/verilator.log
	@echo "area-compare-fault: both simulators fail the wrong sign, as they must"

# ---------------------------------------------------------------- whole sign-off

# Write the drop check's feed points from the final DEF (committed, made by this rule)
.PHONY: feed-points
feed-points: $(FINAL_GDS)
	python3 scripts/feed_points.py $(FINAL_DEF) signoff/feed_points.toml

# Rebuild both revisions and both metal revisions to GDS, then run the whole sign-off of each and the
# project's own checks; the kit's extra DRC rules (make metal-drc-extra-base, -eco) run apart
signoff: feed-points
	$(SIGNOFF) --record --out $(SIGNOFF_OUT)/whole
	$(MAKE) floorplan-check slack-check gate-checks idle-power
	$(MAKE) clock-tree-report CLOCK_TREE_REVISION=base
	$(MAKE) eco
	$(SIGNOFF_ECO) --record --out $(SIGNOFF_OUT)/eco
	$(MAKE) eco-check eco-check-fault eco-floorplan-check eco-gate-checks eco-equivalence eco-clock-tree handoff
	$(MAKE) clock-tree-report CLOCK_TREE_REVISION=eco
	$(MAKE) metal-base metal-eco metal-synth
	$(SIGNOFF_METAL) --record --out $(SIGNOFF_OUT)/metal
	$(SIGNOFF_ECO_METAL) --record --out $(SIGNOFF_OUT)/eco_metal
	$(MAKE) metal-checks-base metal-checks-eco metal-paths-base metal-paths-eco metal-gate-checks-base \
	  metal-gate-checks-eco count-bench count-bench-fault metal-compare metal-compare-fault \
	  route-diff-fault gds-layers-fault spare-use-fault handoff-metal-base handoff-metal-eco \
	  metal-equivalence metal-equivalence-fault metal-idle-power-base metal-idle-power-eco

# Measure the base layout's power on the idle bench alone
idle-power: idle-design-check $(FINAL_GDS)
	signoff run signoff/join_engine_idle.toml --only power --out $(SIGNOFF_OUT)/idle

# Write the idle bench's design description from design.json (committed, made by this rule)
# The power check takes its workload from the bench that a description names, so the idle run needs a
# description of its own, which must follow every other change to design.json.
IDLE_DESIGN := tests/idle_design.json
.PHONY: idle-design idle-design-check

idle-design:
	python3 scripts/idle_design.py design.json $(IDLE_DESIGN)

idle-design-check:
	python3 scripts/idle_design.py --check design.json $(IDLE_DESIGN)

# ---------------------------------------------------------------- ECO revision

include $(PROJECT_DIR)/eco/eco.mk

# ---------------------------------------------------------------- hand-off views

include $(PROJECT_DIR)/handoff.mk
include $(PROJECT_DIR)/power.mk
include $(PROJECT_DIR)/area.mk
include $(PROJECT_DIR)/spares.mk
include $(PROJECT_DIR)/metal.mk
include $(PROJECT_DIR)/metal_checks.mk
include $(PROJECT_DIR)/count_bench.mk
include $(PROJECT_DIR)/metal_equivalence.mk
