# Power analysis of the signed-off layout

SIGNOFF_POWER ?= $(SIGNOFF_OUT)/whole
SIGNOFF_POWER_ECO ?= $(SIGNOFF_OUT)/eco
BANK_WORK := $(BUILD)/bank_loads
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(PROJECT_DIR)/design.json"))["clocks"][0]["period_ns"])')

.PHONY: power-groups bank-loads

# Sum the sign-off power report by module and by group
power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_POWER) $(if $(SIGNOFF_POWER_ECO),--eco $(SIGNOFF_POWER_ECO))

# Count the loads of every register bank in the workload run, then price them from the power report
bank-loads:
	@mkdir -p $(BANK_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(BANK_WORK)/obj --top-module join_engine_tb -o bench \
	  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(RTL) $(BENCH_FILES) tests/bank_loads.sv > $(BANK_WORK)/build.log 2>&1 \
	  || { tail -20 $(BANK_WORK)/build.log; echo "bank-loads: FAIL, the testbench with the bank counters does not build"; exit 1; }
	$(BANK_WORK)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(PERIOD_NS) | tee $(BANK_WORK)/workload.log
	@grep -q '^BENCH PASS' $(BANK_WORK)/workload.log || { echo "bank-loads: FAIL, the workload run did not pass"; exit 1; }
	python3 scripts/power_groups.py --banks $(BANK_WORK)/workload.log $(SIGNOFF_POWER)
