# Area by class and module

AREA_DEF ?= $(FINAL_DEF)
AREA_RESULTS ?= $(RESULTS)
AREA_NETLIST ?= $(NETLIST)
AREA_STAGES ?= $(AREA_RESULTS)/1_2_yosys.v $(AREA_RESULTS)/2_4_floorplan_pdn.def $(AREA_RESULTS)/3_place.def \
  $(AREA_RESULTS)/4_cts.def $(AREA_RESULTS)/5_1_grt.def $(AREA_RESULTS)/5_route.def $(AREA_RESULTS)/6_final.def
AREA_RUN := python3 $(PROJECT_DIR)/scripts/area_report.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF)

.PHONY: area-report area-synth area-stages area-report-fault

# Sort the placed cells of a DEF by class and module, and hold the sums to the utilization
area-report: $(if $(filter $(FINAL_DEF),$(AREA_DEF)),$(FINAL_GDS))
	$(AREA_RUN) $(AREA_DEF)

# The same for the synthesized netlist
area-synth: $(if $(filter $(NETLIST),$(AREA_NETLIST)),$(NETLIST))
	$(AREA_RUN) $(AREA_NETLIST)

# Compare the classes from synthesis to the final layout, stage by stage
area-stages: $(if $(filter $(RESULTS),$(AREA_RESULTS)),$(FINAL_GDS))
	$(AREA_RUN) $(AREA_STAGES)

# See the report fail on cells that no class or two classes take, and on an unknown master
area-report-fault:
	@mkdir -p $(BUILD)/checks
	@if $(AREA_RUN) tests/cases/area_unknown_cells.def > $(BUILD)/checks/area_fault.log 2>&1; then \
	  echo "area-report-fault: FAIL, the report passed unknown cells"; exit 1; fi
	@cat $(BUILD)/checks/area_fault.log
	@[ $$(grep -c '^area_report: unsorted cell' $(BUILD)/checks/area_fault.log) = 3 ] \
	  || { echo "area-report-fault: FAIL, the report did not name the three unknown cells"; exit 1; }
	@echo "area-report-fault: the report fails on the three unknown cells, as it must"
