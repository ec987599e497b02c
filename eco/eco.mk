# ECO revision

# Base routed database, which the ECO starts from
ECO_BASE_DB ?= $(RESULTS)/6_final.odb
EXTRACTION_DIR ?= $(PROJECT_DIR)/flow
ECO_SDC := $(PROJECT_DIR)/eco/func.sdc
ECO_WORK := $(BUILD)/eco
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(ECO_WORK)/reports/ihp-sg13g2/$(TOP)/eco
ECO_CORES ?= 4
include $(PROJECT_DIR)/tools/eco.mk
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(ECO_CORES) $(FLOW_TOOL_ARGS) \
  ECO_DIR=$(PROJECT_DIR)/eco ECO_SDC=$(ECO_SDC) EXTRACTION_DIR=$(EXTRACTION_DIR)

# The base's GDS step writes its final database, DEF and netlist
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(FINAL_GDS) ;

.PHONY: eco-budgets

# ---------------------------------------------------------------- port budgets on the base

# Time the coefficient ports of the base layout at the ECO budgets
eco-budgets: $(ECO_REPORTS)/port_timing.rpt

$(ECO_REPORTS)/port_timing.rpt: $(ECO_BASE_DB) eco/port_timing.tcl eco/port_geometry.tcl eco/pin_plan.tcl $(ECO_SDC) constraints/func.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/port_timing.tcl RUN_LOG_NAME_STEM=port_timing \
	  ECO_INPUT_DB=$(ECO_BASE_DB) PORT_TIMING_REPORT=$@ > /dev/null
	@sed -n '1,/^$$/p' $@

# ---------------------------------------------------------------- coefficient port paths

# Trace every coefficient port path of one revision at its own budgets
# PORT_PATHS_REVISION picks the database and constraints (base or eco); either can be given instead.
.PHONY: port-paths
PORT_PATHS_REVISION ?= base
PORT_PATHS_DB_base = $(ECO_BASE_DB)
PORT_PATHS_DB_eco = $(ECO_RESULTS)/6_final.odb
PORT_PATHS_SDC_base = $(SDC)
PORT_PATHS_SDC_eco = $(ECO_SDC)
PORT_PATHS_DB ?= $(PORT_PATHS_DB_$(PORT_PATHS_REVISION))
PORT_PATHS_SDC ?= $(PORT_PATHS_SDC_$(PORT_PATHS_REVISION))
PORT_PATHS_REPORT := $(ECO_REPORTS)/port_paths_$(PORT_PATHS_REVISION).rpt

port-paths: $(PORT_PATHS_REPORT)

# The ECO's GDS step writes its final database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

$(PORT_PATHS_REPORT): $(PORT_PATHS_DB) $(PORT_PATHS_SDC) eco/port_paths.tcl eco/port_geometry.tcl constraints/func.sdc flow/floorplan.tcl
	@[ -n "$(PORT_PATHS_DB)" ] && [ -n "$(PORT_PATHS_SDC)" ] \
	  || { echo "port-paths: revision $(PORT_PATHS_REVISION) is neither base nor eco"; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/port_paths.tcl RUN_LOG_NAME_STEM=port_paths_$(PORT_PATHS_REVISION) \
	  PORT_PATHS_DB=$(PORT_PATHS_DB) PORT_PATHS_SDC=$(PORT_PATHS_SDC) PORT_PATHS_REPORT=$@ > /dev/null
	@sed -n '1,/^$$/p' $@

# ---------------------------------------------------------------- clock tree probe

# Walk and time the clock tree of one revision at the slow corner
# CLOCK_TREE_REVISION picks the database and a SPEF file that is read for every corner (base or eco);
# either can be given instead. The base takes the router's own extraction of its final layout, and the
# ECO, which has none, the nominal extraction of its fill stage.
.PHONY: clock-tree-report
CLOCK_TREE_REVISION ?= base
CLOCK_TREE_DB_base = $(ECO_BASE_DB)
CLOCK_TREE_DB_eco = $(ECO_RESULTS)/6_final.odb
CLOCK_TREE_PARASITICS_base = $(ECO_BASE_DB:.odb=.spef)
CLOCK_TREE_PARASITICS_eco = $(ECO_WORK)/objects/ihp-sg13g2/$(TOP)/eco/eco_3_fill_nominal.spef
CLOCK_TREE_DB ?= $(CLOCK_TREE_DB_$(CLOCK_TREE_REVISION))
CLOCK_TREE_PARASITICS ?= $(CLOCK_TREE_PARASITICS_$(CLOCK_TREE_REVISION))
CLOCK_TREE_REPORT := $(ECO_REPORTS)/clock_tree_$(CLOCK_TREE_REVISION).rpt

clock-tree-report: $(CLOCK_TREE_REPORT)

$(CLOCK_TREE_REPORT): $(CLOCK_TREE_DB) eco/clock_tree.tcl flow/clock_report.tcl FORCE
	@[ -n "$(CLOCK_TREE_DB)" ] && [ -n "$(CLOCK_TREE_PARASITICS)" ] \
	  || { echo "clock-tree-report: revision $(CLOCK_TREE_REVISION) is neither base nor eco"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_TREE_REVISION) \
	  CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) CLOCK_TREE_REPORT=$@ > /dev/null \
	  || { tail -20 $(call ECO_LOG,clock_tree_$(CLOCK_TREE_REVISION)); exit 1; }
	@cat $@

# ---------------------------------------------------------------- ECO stages

.PHONY: eco eco-pins
ECO_COMMON := eco/helpers.tcl $(ECO_SDC) constraints/func.sdc flow/config.mk flow/route_layers.tcl \
  $(EXTRACTION_DIR)/extraction.tcl
ECO_LOG = $(ECO_WORK)/logs/ihp-sg13g2/$(TOP)/eco/$(1).log

# Run one stage's script and show its log's tail if it fails
define eco_stage
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
	  || { tail -20 $(call ECO_LOG,$(2)); exit 1; }
endef

eco-pins: $(ECO_RESULTS)/eco_1_pins.odb

$(ECO_WORK)/pins.sha: $(ECO_BASE_DB) FORCE
	@$(STAMP) $@ $(ECO_BASE_DB) $(ECO_COMMON) eco/pins.tcl eco/pin_plan.tcl flow/floorplan.tcl

# Move the coefficient-out pins and their port buffers, and route the nets they touch
$(ECO_RESULTS)/eco_1_pins.odb: $(ECO_WORK)/pins.sha
	$(call eco_stage,pins,eco_1_pins,ECO_INPUT_DB=$(ECO_BASE_DB))
	@grep -E '^eco_pins: |^pins ' $(call ECO_LOG,eco_1_pins)

# Keep setup slack in hand (ns) and a share of the slew and load limits (%) on the repaired paths
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.02
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN ?= 5
ECO_REPAIR_ROUNDS ?= 3

.PHONY: eco-repair
eco-repair: $(ECO_RESULTS)/eco_2_repair.odb

$(ECO_WORK)/repair.sha: $(ECO_RESULTS)/eco_1_pins.odb FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/eco_1_pins.odb $(ECO_COMMON) eco/repair.tcl eco/last_beat.tcl tools/eco.mk -- \
	  setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN) slew_margin=$(ECO_SLEW_MARGIN) \
	  cap_margin=$(ECO_CAP_MARGIN) rounds=$(ECO_REPAIR_ROUNDS)

# Repair the coefficient-out paths inside their fence, route what changed and time it
# The tool layer gives the repair's options that keep it to sizes and buffers (ECO_REPAIR_SETUP_ARGS,
# ECO_REPAIR_HOLD_ARGS).
$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_WORK)/repair.sha
	@[ "$(origin ECO_REPAIR_SETUP_ARGS)" != undefined ] && [ "$(origin ECO_REPAIR_HOLD_ARGS)" != undefined ] \
	  || { echo "eco: the tool layer sets no repair options"; exit 1; }
	$(call eco_stage,repair,eco_2_repair,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  ECO_REPAIR_SETUP_ARGS="$(ECO_REPAIR_SETUP_ARGS)" ECO_REPAIR_HOLD_ARGS="$(ECO_REPAIR_HOLD_ARGS)")
	@grep -E '^eco_repair: |^(before|round)' $(call ECO_LOG,eco_2_repair)

.PHONY: eco-fill
eco-fill: $(ECO_RESULTS)/eco_3_fill.odb

$(ECO_WORK)/fill.sha: $(ECO_RESULTS)/eco_2_repair.odb FORCE
	@$(STAMP) $@ $(ECO_RESULTS)/eco_2_repair.odb $(ECO_COMMON) eco/fill.tcl

# Fill the rows, check routes and antennas, and time the filled layout
$(ECO_RESULTS)/eco_3_fill.odb: $(ECO_WORK)/fill.sha
	$(call eco_stage,fill,eco_3_fill)
	@grep -E '^eco_fill: |^final ' $(call ECO_LOG,eco_3_fill)

# ---------------------------------------------------------------- final views and counts

ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_BASE_DEF = $(ECO_BASE_DB:.odb=.def)

# Write the final database, DEF, netlist and constraints, then stream the GDS as the base does
$(ECO_FINAL_GDS): $(ECO_RESULTS)/eco_3_fill.odb eco/final.tcl
	$(call eco_stage,final,eco_final)
	$(ECO_ORFS) do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -20 $(ECO_WORK)/gds.log; exit 1; }
	@echo "eco: final DEF $(ECO_FINAL_DEF), GDS $@"
	@echo "eco: final DEF sha256 $$(sha256sum $(ECO_FINAL_DEF) | cut -d' ' -f1)"

# Count the cells added, removed, resized and moved and the nets routed again against the base
$(ECO_REPORTS)/eco_changes.txt: $(ECO_FINAL_GDS) eco/changes.py eco/def_file.py
	python3 eco/changes.py $(ECO_BASE_DEF) $(ECO_FINAL_DEF) > $@.new
	mv $@.new $@
	@head -9 $@

eco: $(ECO_FINAL_GDS) $(ECO_REPORTS)/eco_changes.txt

# ---------------------------------------------------------------- own checks

.PHONY: eco-check eco-check-fault
ECO_BASE_NETLIST = $(ECO_BASE_DB:.odb=.v)
ECO_CHECKS := $(ECO_WORK)/checks

# Hold the ECO layout to what sign-off does not measure: macros, supply wiring, clock leaves and scan chains
# of added flops, and the coefficient-out pins
eco-check: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_check.py --base $(ECO_BASE_DEF) --eco $(ECO_FINAL_DEF) \
	  --base-netlist $(ECO_BASE_NETLIST) --eco-netlist $(ECO_FINAL_NETLIST) > $(ECO_CHECKS)/eco_check.log
	@cat $(ECO_CHECKS)/eco_check.log

# See the pin check fail on pins in the wrong order
eco-check-fault: $(ECO_BASE_DEF)
	@mkdir -p $(ECO_CHECKS)
	@if python3 scripts/eco_check.py --base $(ECO_BASE_DEF) --eco tests/cases/eco_pins_swapped.def \
	  --only coefficient_out_pins > $(ECO_CHECKS)/eco_check_fault.log; then \
	  echo "eco-check-fault: FAIL, the check passed pins in the wrong order"; exit 1; fi
	@grep -q '^FAIL coefficient_out_pins' $(ECO_CHECKS)/eco_check_fault.log \
	  || { echo "eco-check-fault: FAIL, the check failed for another reason"; cat $(ECO_CHECKS)/eco_check_fault.log; exit 1; }
	@cat $(ECO_CHECKS)/eco_check_fault.log
	@echo "eco-check-fault: the check fails pins in the wrong order, as it must"

# Compare every clock tree cell of both revisions (committed, made by this rule)
.PHONY: eco-clock-tree
eco-clock-tree: $(ECO_FINAL_GDS)
	python3 scripts/clock_tree_compare.py $(ECO_BASE_DEF) $(ECO_FINAL_DEF) runs/eco_clock_tree.txt

# Prove the ECO's final netlist equal to the frozen RTL, with the base's equivalence job
.PHONY: eco-equivalence
eco-equivalence: $(ECO_FINAL_GDS)
	EQUIVALENCE_THREADS=$(ECO_CORES) sh tools/equivalence.sh $(ECO_FINAL_NETLIST) $(ECO_WORK)/equivalence

# Shift through every scan chain and check the control outputs after reset, on the ECO's final netlist
.PHONY: eco-gate-checks
eco-gate-checks: $(ECO_FINAL_GDS)
	tools/scan_shift.sh $(ECO_FINAL_NETLIST) $(ECO_WORK)/gatechecks/scan_shift
	tools/reset_x.sh $(ECO_FINAL_NETLIST) $(ECO_WORK)/gatechecks/reset_x

# Hold the ECO layout to the floorplan, scan and routing targets, with the coefficient-out pins on the north edge
.PHONY: eco-floorplan-check
eco-floorplan-check: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	CHECK_DEF=$(ECO_FINAL_DEF) CHECK_REVISION=eco $(CHECK_RUN) > $(ECO_CHECKS)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SKIP|INFO|CHECK)' $(ECO_CHECKS)/floorplan.log; \
	  grep -q -E '^CHECK (PASS|OPEN)' $(ECO_CHECKS)/floorplan.log && [ $$status -eq 0 ]

# ---------------------------------------------------------------- committed picture

# Draw the ECO layout as the README's picture of the base is drawn (committed, made by this rule)
.PHONY: eco-picture
ECO_PICTURES := $(ECO_WORK)/pictures

eco-picture: $(ECO_FINAL_GDS) scripts/layout_picture.tcl
	@mkdir -p $(ECO_PICTURES)
	rm -f $(ECO_PICTURES)/layout.png
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_DIR=$(ECO_PICTURES) \
	  PICTURE_SOURCE="ECO 6_final.def, $(PICTURE_RUN)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -no_splash scripts/layout_picture.tcl > $(ECO_PICTURES)/layout_picture.log 2>&1 \
	  || { tail -20 $(ECO_PICTURES)/layout_picture.log; exit 1; }
	@test -s $(ECO_PICTURES)/layout.png || { echo "eco-picture: no layout picture was written"; exit 1; }
	convert $(ECO_PICTURES)/layout.png -resize 600x -colors 64 PNG8:runs/layout_eco.png
	@echo "eco-picture: wrote runs/layout_eco.png"
