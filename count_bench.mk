# SATURATION_COUNT testbench of release 2.1

COUNT_WORK := $(BUILD)/count_bench
COUNT_FOLDER := tests/cases/eco_saturation_count
COUNT_RTL ?= metal
COUNT_TESTS ?= registers locked_cases crafted_cases start_clear core_reset
COUNT_GATE_TESTS ?= $(COUNT_TESTS)
METAL_FILES ?= $(BUILD)/metal/rtl/files.f
COUNT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COUNT_MODELS = $(COUNT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(COUNT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PROJECT_DIR)/tests/clock_gate_cell.sv
COUNT_VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4

.PHONY: count-cases count-cases-check count-bench count-bench-release count-bench-gates count-bench-fault

# Write the expected counts and the crafted cases (committed, made by this rule)
count-cases:
	python3 model/saturation_counts.py

# Check that the committed counts and crafted cases are the generator's
count-cases-check:
	@mkdir -p $(COUNT_WORK)
	rm -rf $(COUNT_WORK)/cases
	python3 model/saturation_counts.py --folder $(COUNT_WORK)/cases > $(COUNT_WORK)/cases.log \
	  || { tail -20 $(COUNT_WORK)/cases.log; exit 1; }
	diff -r -x README.rst $(COUNT_FOLDER) $(COUNT_WORK)/cases
	@echo "count-cases-check: committed counts and crafted cases equal the generator's"

# Take the patched copy of the RTL from the metal-rtl rule, which lists it in compile order without
# the kit's models
COUNT_DESIGN = $(if $(filter metal,$(COUNT_RTL)),metal-rtl)

# List the bench on the patched RTL (metal) or on release 2.0 (release) and build it in Verilator,
# in folder $(1)
define count_build
	@mkdir -p $(1)
	@if [ "$(2)" = metal ]; then \
	  [ -s $(METAL_FILES) ] || { echo "count-bench: FAIL, $(METAL_FILES) is missing"; exit 1; }; \
	  design=$$(cat $(METAL_FILES)); \
	elif [ "$(2)" = release ]; then \
	  design="$(addprefix $(PROJECT_DIR)/,$(RTL))"; \
	else echo "count-bench: COUNT_RTL is $(2), neither metal nor release"; exit 1; fi; \
	printf '%s\n' $(COUNT_MODELS) $$design $(PROJECT_DIR)/tests/saturation_count_tb.sv > $(1)/files.f
	$(COUNT_VERILATE) --Mdir $(1)/verilator --top-module saturation_count_tb -o bench -f $(1)/files.f \
	  > $(1)/verilator_build.log 2>&1 \
	  || { tail -20 $(1)/verilator_build.log; echo "count-bench: FAIL, the bench does not build in Verilator"; exit 1; }
endef

# Run every test of the bench in the simulator and in Verilator on the patched RTL
count-bench: $(COUNT_DESIGN)
	$(call count_build,$(COUNT_WORK)/$(COUNT_RTL),$(COUNT_RTL))
	scripts/count_bench.sh rtl $(COUNT_WORK)/$(COUNT_RTL)/files.f $(COUNT_WORK)/$(COUNT_RTL) $(COUNT_TESTS)
	@echo "count-bench: PASS on the $(COUNT_RTL) RTL"

# Expect release 2.0, which answers SLVERR at 0x044, to fail the register test in both simulators
count-bench-release:
	$(call count_build,$(COUNT_WORK)/release,release)
	@if scripts/count_bench.sh rtl $(COUNT_WORK)/release/files.f $(COUNT_WORK)/release registers; then \
	  echo "count-bench-release: FAIL, release 2.0 passed"; exit 1; fi
	@grep -h -m1 'read of 0x044 at reset: .*SLVERR' $(COUNT_WORK)/release/simulator_registers/simulation.log \
	  $(COUNT_WORK)/release/verilator_registers.log | sed 's/^/count-bench-release: /'
	@[ $$(grep -l 'read of 0x044 at reset: .*SLVERR' $(COUNT_WORK)/release/simulator_registers/simulation.log \
	  $(COUNT_WORK)/release/verilator_registers.log | wc -l) = 2 ] \
	  || { echo "count-bench-release: FAIL, a run failed for another reason"; exit 1; }
	@echo "count-bench-release: both simulators fail release 2.0 at 0x044, as they must"

# Run the bench on a netlist, NETLIST=..., with the kit's cell models
count-bench-gates:
	@[ -n "$(NETLIST)" ] || { echo "count-bench-gates: FAIL, give the netlist as NETLIST=..."; exit 1; }
	scripts/count_bench.sh gates $(NETLIST) $(COUNT_WORK)/gates $(COUNT_GATE_TESTS)
	@echo "count-bench-gates: PASS on $(NETLIST)"

# Raise one expected count by one in a copy, and expect both simulators to fail on that count alone
COUNT_FAULT := $(COUNT_WORK)/fault
COUNT_FAULT_CASE := saturation_mixed

count-bench-fault: $(COUNT_DESIGN)
	$(call count_build,$(COUNT_FAULT),$(COUNT_RTL))
	rm -rf $(COUNT_FAULT)/counts
	mkdir -p $(COUNT_FAULT)/counts
	cp $(COUNT_FOLDER)/*.hex $(COUNT_FAULT)/counts/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).readlines(); \
	  index = next(n for n, line in enumerate(lines) if not line.startswith("//")); \
	  lines[index] = "%08x\n" % (int(lines[index], 16) + 1); open(path, "w").writelines(lines)' \
	  $(COUNT_FAULT)/counts/$(COUNT_FAULT_CASE).hex
	@! cmp -s $(COUNT_FOLDER)/$(COUNT_FAULT_CASE).hex $(COUNT_FAULT)/counts/$(COUNT_FAULT_CASE).hex \
	  || { echo "count-bench-fault: the count was not changed"; exit 1; }
	@if scripts/count_bench.sh rtl $(COUNT_FAULT)/files.f $(COUNT_FAULT) crafted_cases -- \
	  +counts=$(COUNT_FAULT)/counts; then echo "count-bench-fault: FAIL, the bench passed a wrong count"; exit 1; fi
	@wanted=$$(grep -v '^//' $(COUNT_FAULT)/counts/$(COUNT_FAULT_CASE).hex | head -1); wanted=$$(printf "%d" 0x$$wanted); \
	  for log in $(COUNT_FAULT)/simulator_crafted_cases/simulation.log $(COUNT_FAULT)/verilator_crafted_cases.log; do \
	    grep -h '^BENCH FAIL' $$log || { echo "count-bench-fault: FAIL, no BENCH FAIL in $$log"; exit 1; }; \
	    grep -q "^ERROR.*SATURATION_COUNT.*expected.* $$wanted$$" $$log \
	      || { echo "count-bench-fault: FAIL, $$log names no count against $$wanted"; exit 1; }; \
	    ! grep '^ERROR' $$log | grep -v "SATURATION_COUNT.*$$wanted$$" \
	      || { echo "count-bench-fault: FAIL, $$log fails for another reason too"; exit 1; }; \
	  done
	@echo "count-bench-fault: both simulators fail the count raised by one, as they must"
