# Clock tree, routing and GDS

.PHONY: cts route gds

ROUTE_COMMON := $(FLOW_COMMON) flow/route.mk flow/clock_report.tcl flow/stage_timing.tcl flow/extraction.tcl flow/extract.tcl

# ---------------------------------------------------------------- clock tree

cts: $(RESULTS)/4_cts.odb

$(FLOW_WORK)/cts.sha: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb $(ROUTE_COMMON) flow/cts.tcl flow/flow.sdc constraints/func.sdc

# Build the tree, then read the constraints again and repair setup and hold in the stage's own hook
$(RESULTS)/4_cts.odb: $(FLOW_WORK)/cts.sha
	$(ORFS) do-cts
	$(call write_defs,4_1_cts 4_cts)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_timing.tcl RUN_LOG_NAME_STEM=4_timing \
	  TIMING_DB=4_cts.odb TIMING_SDC=4_cts.sdc TIMING_PARASITICS=placement TIMING_REPORT=$(REPORTS)/4_timing.rpt
	@head -3 $(REPORTS)/4_timing.rpt

# ---------------------------------------------------------------- routing

route: $(RESULTS)/5_route.odb

$(FLOW_WORK)/global_route.sha: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(RESULTS)/4_cts.odb $(ROUTE_COMMON) flow/route_layers.tcl flow/global_route.tcl

GRT_LOG := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log
# Route globally and repair antennas; the stage stops on overflow above the limit
# No overflow is allowed since the coefficient-in control registers stand beside their pins.
GRT_OVERFLOW_LIMIT ?= 0
$(RESULTS)/5_1_grt.odb: $(FLOW_WORK)/global_route.sha
	$(ORFS) do-5_1_grt
	$(call write_defs,5_1_grt)
	@overflow=$$(awk '/GRT-0096/ {table = 1} table && /^Total/ {print $$NF; exit}' $(GRT_LOG)); \
	  echo "flow: global route overflow $${overflow:-unknown} tracks"; \
	  [ -n "$$overflow" ] && [ "$$overflow" -le $(GRT_OVERFLOW_LIMIT) ] \
	  || { mv $@ $(RESULTS)/5_1_grt_overflow.odb; exit 1; }

$(FLOW_WORK)/detail_route.sha: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(RESULTS)/5_1_grt.odb $(ROUTE_COMMON)

# Route in detail and fill the rows
$(RESULTS)/5_3_fillcell.odb: $(FLOW_WORK)/detail_route.sha
	$(ORFS) do-5_2_route
	@test -f $(REPORTS)/5_route_drc.rpt || { echo "flow: no router DRC report"; exit 1; }
	@violations=$$(grep -c 'violation type' $(REPORTS)/5_route_drc.rpt); \
	  echo "flow: $$violations router DRC violations"; \
	  [ "$$violations" = 0 ] || { mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_violations.odb; exit 1; }
	$(ORFS) do-5_3_fillcell
	$(call write_defs,5_2_route 5_3_fillcell)

# ---------------------------------------------------------------- routed repair

# Keep setup and hold slack in hand (ns)
# The routed repair and timing extract their wires as sign-off does, and on the same layout their worst
# setup and hold slack came within 5 ps of sign-off's at both corners. The setup margin covers that and
# the estimate of each round's new wires, which the next extraction corrects.
REPAIR_SETUP_MARGIN ?= 0.02
REPAIR_HOLD_MARGIN ?= 0.02
REPAIR_ROUNDS ?= 3

$(FLOW_WORK)/route_repair.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	@$(STAMP) $@ $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_COMMON) flow/route_repair.tcl \
	  flow/flow.sdc constraints/func.sdc -- setup_margin=$(REPAIR_SETUP_MARGIN) hold_margin=$(REPAIR_HOLD_MARGIN) \
	  rounds=$(REPAIR_ROUNDS) setup_args="$(ROUTE_REPAIR_SETUP_ARGS)" hold_args="$(ROUTE_REPAIR_HOLD_ARGS)"

# Repair setup on the extracted wires, route the changed nets again and fill the rows
# The tool layer gives the repair's options that keep it to the failing paths and leave the rest of
# the placement and the ends that meet hold alone (ROUTE_REPAIR_SETUP_ARGS, ROUTE_REPAIR_HOLD_ARGS).
$(RESULTS)/5_route.odb: $(FLOW_WORK)/route_repair.sha
	@[ "$(origin ROUTE_REPAIR_SETUP_ARGS)" != undefined ] && [ "$(origin ROUTE_REPAIR_HOLD_ARGS)" != undefined ] \
	  || { echo "flow: the tool layer sets no routed repair options"; exit 1; }
	rm -f $(REPORTS)/5_4_repair_drc.rpt $(RESULTS)/5_4_repair.odb $(RESULTS)/5_4_repair.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_INPUT_DB=5_3_fillcell.odb REPAIR_SDC=5_1_grt.sdc REPAIR_OUTPUT_DB=5_4_repair.odb \
	  REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) REPAIR_ROUNDS=$(REPAIR_ROUNDS) \
	  REPAIR_SETUP_ARGS="$(ROUTE_REPAIR_SETUP_ARGS)" REPAIR_HOLD_ARGS="$(ROUTE_REPAIR_HOLD_ARGS)" \
	  REPAIR_REPORT=$(REPORTS)/5_4_repair.rpt
	@test -f $(REPORTS)/5_4_repair_drc.rpt || { echo "flow: no router DRC report after repair"; exit 1; }
	@violations=$$(grep -c 'violation type' $(REPORTS)/5_4_repair_drc.rpt); \
	  echo "flow: $$violations router DRC violations after repair"; \
	  [ "$$violations" = 0 ] || { mv $(RESULTS)/5_4_repair.odb $(RESULTS)/5_4_repair_violations.odb; exit 1; }
	cp $(RESULTS)/5_4_repair.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_4_repair.odb $@
	$(call write_defs,5_route)
	@grep -E '^(before|after) ' $(REPORTS)/5_4_repair.rpt

# ---------------------------------------------------------------- final database and GDS

FINAL_GDS := $(RESULTS)/6_final.gds

gds: $(FINAL_GDS)

$(FLOW_WORK)/final.sha: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROUTE_COMMON)

# Write the final database, DEF and netlist, stream the GDS, and time the extracted layout
$(FINAL_GDS): $(FLOW_WORK)/final.sha
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  TIMING_DB=6_final.odb TIMING_SDC=6_final.sdc TIMING_PARASITICS=extracted TIMING_REPORT=$(REPORTS)/6_timing.rpt
	@head -3 $(REPORTS)/6_timing.rpt
	@echo "flow: final DEF $(RESULTS)/6_final.def, GDS $@"
