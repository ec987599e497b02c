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

# Trace the cycles in which lane 0 and its slice 0 use each datapath item, in the workload's third and
# fourth update (a column and a row update)
PHASES_WORK := $(BUILD)/update_phases

.PHONY: update-phases
update-phases:
	@mkdir -p $(PHASES_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(PHASES_WORK)/obj --top-module join_engine_tb -o bench \
	  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(RTL) $(BENCH_FILES) tests/update_phases.sv > $(PHASES_WORK)/build.log 2>&1 \
	  || { tail -20 $(PHASES_WORK)/build.log; echo "update-phases: FAIL, the testbench with the trace does not build"; exit 1; }
	$(PHASES_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(PERIOD_NS) > $(PHASES_WORK)/workload.log
	@grep -q '^BENCH PASS' $(PHASES_WORK)/workload.log || { echo "update-phases: FAIL, the workload run did not pass"; exit 1; }
	@[ $$(grep -c '^PHASES tracing' $(PHASES_WORK)/workload.log) = 2 ] \
	  || { echo "update-phases: FAIL, lane 0 or its slice 0 was not found"; exit 1; }
	@grep '^PHASES' $(PHASES_WORK)/workload.log
