# Metal-only revision checks

METAL_START_DEF ?= $(FINAL_DEF)
METAL_FINAL_DEF ?= $(FINAL_DEF)
METAL_START_GDS ?= $(FINAL_GDS)
METAL_FINAL_GDS ?= $(FINAL_GDS)
SPARE_USE_DEF ?= $(METAL_FINAL_DEF)
METAL_CHECKS := $(BUILD)/metal_checks
METAL_CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)
ROUTE_DIFF := python3 scripts/route_diff.py $(addprefix --lef ,$(METAL_CHECK_LEFS))
GDS_LAYERS := python3 scripts/gds_layers.py --top $(TOP)

# Build the base first when a check reads its own layout
metal_inputs = $(if $(filter $(FINAL_DEF) $(FINAL_GDS),$(1)),$(FINAL_GDS))

.PHONY: metal-checks route-diff route-diff-fault gds-layers gds-layers-fault spare-use spare-use-fault

metal-checks: route-diff route-diff-fault gds-layers gds-layers-fault spare-use spare-use-fault
	@echo "metal-checks: PASS"

# List the nets whose wiring or connections changed, and fail on a change to the clock tree
route-diff: $(call metal_inputs,$(METAL_START_DEF) $(METAL_FINAL_DEF))
	@mkdir -p $(METAL_CHECKS)
	$(ROUTE_DIFF) $(METAL_START_DEF) $(METAL_FINAL_DEF) --list $(METAL_CHECKS)/changed_nets.txt

# See the comparison fail on a copy of the start layout with one clock wire moved by a track
route-diff-fault: $(call metal_inputs,$(METAL_START_DEF))
	@mkdir -p $(METAL_CHECKS)
	python3 scripts/clock_wire_fault.py $(METAL_START_DEF) $(METAL_CHECKS)/clock_wire.def > $(METAL_CHECKS)/clock_wire.net
	@if $(ROUTE_DIFF) $(METAL_START_DEF) $(METAL_CHECKS)/clock_wire.def > $(METAL_CHECKS)/route_diff_fault.log; then \
	  echo "route-diff-fault: FAIL, the comparison passed a moved clock wire"; exit 1; fi
	@grep -qF "FAIL clock net $$(cat $(METAL_CHECKS)/clock_wire.net): wiring" $(METAL_CHECKS)/route_diff_fault.log \
	  || { echo "route-diff-fault: FAIL, the comparison failed for another reason"; tail -5 $(METAL_CHECKS)/route_diff_fault.log; exit 1; }
	@grep '^FAIL' $(METAL_CHECKS)/route_diff_fault.log
	@echo "route-diff-fault: the comparison fails on the moved clock wire, as it must"

# List the GDS layers that changed, and fail on a change outside the metals and vias
gds-layers: $(call metal_inputs,$(METAL_START_GDS) $(METAL_FINAL_GDS))
	$(GDS_LAYERS) $(METAL_START_GDS) $(METAL_FINAL_GDS)

# See the layer comparison fail on a copy of the start GDS with one inverter moved by a site
gds-layers-fault: $(call metal_inputs,$(METAL_START_GDS))
	@mkdir -p $(METAL_CHECKS)
	python3 scripts/move_one_cell.py --top $(TOP) $(METAL_START_GDS) $(METAL_CHECKS)/cell_moved.gds
	@if $(GDS_LAYERS) $(METAL_START_GDS) $(METAL_CHECKS)/cell_moved.gds > $(METAL_CHECKS)/gds_layers_fault.log; then \
	  echo "gds-layers-fault: FAIL, the comparison passed a moved cell"; exit 1; fi
	@grep -qE '^FAIL layer [0-9]+/[0-9]+ (Activ|GatPoly)\.drawing' $(METAL_CHECKS)/gds_layers_fault.log \
	  || { echo "gds-layers-fault: FAIL, the comparison failed for another reason"; tail -5 $(METAL_CHECKS)/gds_layers_fault.log; exit 1; }
	@grep '^FAIL\|masks to make again' $(METAL_CHECKS)/gds_layers_fault.log
	@echo "gds-layers-fault: the comparison fails on the moved cell, as it must"

# List the spares that a layout uses against the start layout, and hold the ones left to half of each type
spare-use: $(call metal_inputs,$(METAL_START_DEF) $(SPARE_USE_DEF))
	python3 scripts/spare_list.py $(SPARE_USE_DEF) --used $(METAL_START_DEF)

# See the same check fail on a copy of the start layout in which band 2's spine spares lose their ties. Their
# inputs are then on undriven nets, as if every spare there had been wired into the logic.
spare-use-fault: $(call metal_inputs,$(METAL_START_DEF))
	@mkdir -p $(METAL_CHECKS)
	sed -E 's/\( spare_band2_spine_[0-9]+_tie_[a-z0-9]+ L_(HI|LO) \) //' $(METAL_START_DEF) > $(METAL_CHECKS)/spine_used.def
	@if python3 scripts/spare_list.py $(METAL_CHECKS)/spine_used.def --used $(METAL_START_DEF) \
	  > $(METAL_CHECKS)/spare_use_fault.log; then \
	  echo "spare-use-fault: FAIL, the check passed a layout that uses every spare of band 2's spine"; exit 1; fi
	@grep -q '^FAIL use: band2_spine ' $(METAL_CHECKS)/spare_use_fault.log \
	  || { echo "spare-use-fault: FAIL, the check failed for another reason"; tail -5 $(METAL_CHECKS)/spare_use_fault.log; exit 1; }
	@grep '^FAIL' $(METAL_CHECKS)/spare_use_fault.log
	@echo "spare-use-fault: the check fails a layout that uses every spare of band 2's spine, as it must"
