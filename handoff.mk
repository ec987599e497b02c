# Hand-off views

.PHONY: handoff handoff-base handoff-eco handoff-views

HANDOFF_REVISIONS ?= base eco
HANDOFF_CORES := 4

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(if $(filter base,$(HANDOFF_REVISIONS)),handoff-check-fault)

# ---------------------------------------------------------------- revisions

# Final views of the base revision
HANDOFF_BASE_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_BASE_DEF ?= $(RESULTS)/6_final.def
HANDOFF_BASE_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_BASE_GDS ?= $(FINAL_GDS)
HANDOFF_BASE_FUNC_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
HANDOFF_BASE_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc

# Final views of the ECO revision, where its stage writes them
HANDOFF_ECO_RESULTS ?= $(BUILD)/eco/results/ihp-sg13g2/$(TOP)/eco
HANDOFF_ECO_ODB ?= $(HANDOFF_ECO_RESULTS)/6_final.odb
HANDOFF_ECO_DEF ?= $(HANDOFF_ECO_RESULTS)/6_final.def
HANDOFF_ECO_NETLIST ?= $(HANDOFF_ECO_RESULTS)/6_final.v
HANDOFF_ECO_GDS ?= $(HANDOFF_ECO_RESULTS)/6_final.gds
HANDOFF_ECO_FUNC_SDC ?= $(PROJECT_DIR)/eco/func.sdc
HANDOFF_ECO_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc

# Make the views of one revision from its name, its variable prefix, and the GDS and make target of
# the stage that writes its final views
# That stage runs first where the revision's GDS is its own. A recipe expands this only after every
# make include has been read, so the ECO's include may come before or after this one.
define handoff_revision
$(if $(filter $(3),$(HANDOFF_$(2)_GDS)),+$(MAKE) --no-print-directory $(4))
@missing=0; \
for file in $(foreach view,ODB DEF NETLIST GDS FUNC_SDC SHIFT_SDC,$(HANDOFF_$(2)_$(view))); do \
  [ -f "$$file" ] || { echo "handoff: $(1) revision has no $$file"; missing=1; }; \
done; \
[ $$missing = 0 ] || { echo "handoff: FAIL, the $(1) revision's final views are missing"; exit 1; }
+$(MAKE) --no-print-directory handoff-views HANDOFF_REVISION=$(1) \
  HANDOFF_ODB=$(HANDOFF_$(2)_ODB) HANDOFF_DEF=$(HANDOFF_$(2)_DEF) HANDOFF_NETLIST=$(HANDOFF_$(2)_NETLIST) \
  HANDOFF_GDS=$(HANDOFF_$(2)_GDS) HANDOFF_FUNC_SDC=$(HANDOFF_$(2)_FUNC_SDC) \
  HANDOFF_SHIFT_SDC=$(HANDOFF_$(2)_SHIFT_SDC)
endef

handoff-base:
	$(call handoff_revision,base,BASE,$(FINAL_GDS),gds)

handoff-eco:
	$(call handoff_revision,eco,ECO,$(ECO_FINAL_GDS),eco)

# ---------------------------------------------------------------- views of one revision

ifneq ($(filter handoff-views,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_REVISION),)
$(error handoff-views needs HANDOFF_REVISION and the revision's views; run make handoff-base or handoff-eco)
endif
endif

HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := $(BUILD)/handoff/work/$(HANDOFF_REVISION)
HANDOFF_VIEW := $(HANDOFF_DIR)/$(TOP)
HANDOFF_CORNERS := slow fast
HANDOFF_LOG = $(HANDOFF_WORK)/logs/ihp-sg13g2/$(TOP)/$(HANDOFF_REVISION)/$(1).log
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=$(HANDOFF_REVISION) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(HANDOFF_CORES) \
  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_EXTRACTOR ?= $(shell command -v openroad)

# Run one layout tool session, keeping its log
define handoff_session
@$(HANDOFF_ORFS) $(FLOW_TOOL_ARGS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) \
  > /dev/null || { tail -20 $(call HANDOFF_LOG,$(2)); exit 1; }
endef

# Replace a view only when its new copy differs
define replace_if_changed
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "handoff: wrote $(1)"; fi
endef

HANDOFF_VIEWS := $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib $(HANDOFF_VIEW)_$(corner).spef) \
  $(HANDOFF_VIEW)_func.sdc $(HANDOFF_VIEW)_shift.sdc
HANDOFF_SHIFT_RESULTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/shift_hold_$(corner).txt)

handoff-views: $(HANDOFF_WORK)/check.log $(HANDOFF_SHIFT_RESULTS)
	@echo "handoff: $(HANDOFF_REVISION) views in $(HANDOFF_DIR)"

# Flatten each mode's constraints as sign-off reads them
$(HANDOFF_VIEW)_func.sdc: FORCE
	@mkdir -p $(@D)
	@tclsh scripts/handoff_sdc.tcl $(PROJECT_DIR) $(HANDOFF_FUNC_SDC) $@.new
	$(call replace_if_changed,$@)

$(HANDOFF_VIEW)_shift.sdc: FORCE
	@mkdir -p $(@D)
	@tclsh scripts/handoff_sdc.tcl $(PROJECT_DIR) $(HANDOFF_SHIFT_SDC) $@.new
	$(call replace_if_changed,$@)

# Inputs that the timing models leave untimed
# The kit's scan flops check SCD against the clock whatever SCE is, so the timer keeps those checks with
# scan_en held low. No functional edge takes a scan input, so the models give them no arcs.
HANDOFF_UNTIMED_INPUTS := scan_in*

# Drop the driving cells from the functional constraints of the timing models, and cut the untimed inputs
# The model would otherwise count the clock port's driving cell into every arc, and the top adds its own.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_VIEW)_func.sdc FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.new
	@printf '\n%s\n' 'set_false_path -from [get_ports {$(HANDOFF_UNTIMED_INPUTS)}]' >> $@.new
	@! grep -n set_driving_cell $@.new || { echo "handoff: a driving cell is left in $@"; exit 1; }
	$(call replace_if_changed,$@)

# Copy the GDS and the netlist
$(HANDOFF_WORK)/copies.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_GDS) $(HANDOFF_NETLIST)

$(HANDOFF_VIEW).gds $(HANDOFF_VIEW).v &: $(HANDOFF_WORK)/copies.sha
	@mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_GDS) $(HANDOFF_VIEW).gds
	@cp $(HANDOFF_NETLIST) $(HANDOFF_VIEW).v
	@echo "handoff: copied $(HANDOFF_GDS) and $(HANDOFF_NETLIST)"

# Extract the final DEF and scale it to each corner
$(HANDOFF_WORK)/spef.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_DEF) $(HANDOFF_ODB) flow/config.mk flow/extract.tcl flow/extraction.tcl tools/tools.mk \
	  scripts/handoff_extract.tcl scripts/handoff_spef.tcl

$(HANDOFF_VIEW)_slow.spef $(HANDOFF_VIEW)_fast.spef &: $(HANDOFF_WORK)/spef.sha
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: extracting $(HANDOFF_DEF)"
	@rm -f $(HANDOFF_WORK)/$(TOP)_nominal.spef
	@$(HANDOFF_ORFS) OPENROAD_EXE=$(HANDOFF_EXTRACTOR) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_extract.tcl \
	  RUN_LOG_NAME_STEM=extract EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_SPEF=$(HANDOFF_WORK)/$(TOP)_nominal.spef \
	  > /dev/null || { tail -20 $(call HANDOFF_LOG,extract); exit 1; }
	$(call handoff_session,handoff_spef,spef,HANDOFF_SPEF_STEM=$(HANDOFF_WORK)/$(TOP))
	@mv $(HANDOFF_WORK)/$(TOP)_slow.spef $(HANDOFF_VIEW)_slow.spef
	@mv $(HANDOFF_WORK)/$(TOP)_fast.spef $(HANDOFF_VIEW)_fast.spef
	@echo "handoff: wrote $(HANDOFF_VIEW)_slow.spef and $(HANDOFF_VIEW)_fast.spef"

# Write each corner's timing model in a session that holds that corner alone
HANDOFF_MODEL_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).sha)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)

# Minimum delays of core-clock inputs after the mean arrival of clk at the block's registers (ns), which
# the integration notes ask of the chip; each model session fails where hold is missed with them
HANDOFF_MIN_INPUT_DELAYS ?= coef_in_data* 0.010

$(HANDOFF_MODEL_STAMPS): $(HANDOFF_WORK)/model_%.sha: $(HANDOFF_VIEW)_%.spef $(HANDOFF_WORK)/model.sdc FORCE
	@$(STAMP) $@ $(HANDOFF_ODB) $(HANDOFF_VIEW)_$*.spef $(HANDOFF_WORK)/model.sdc flow/config.mk tools/tools.mk \
	  scripts/handoff_model.tcl -- "min_input_delays=$(HANDOFF_MIN_INPUT_DELAYS)" "untimed_inputs=$(HANDOFF_UNTIMED_INPUTS)"

$(HANDOFF_LIBS): $(HANDOFF_VIEW)_%.lib: $(HANDOFF_WORK)/model_%.sha
	@echo "handoff: writing the $* timing model"
	$(call handoff_session,handoff_model,model_$*,CORNERS=$* HANDOFF_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_LIB=$@.new HANDOFF_LIBRARY=$(TOP)_$(HANDOFF_REVISION)_$* \
	  HANDOFF_MIN_INPUT_DELAYS="$(HANDOFF_MIN_INPUT_DELAYS)" HANDOFF_UNTIMED_INPUTS="$(HANDOFF_UNTIMED_INPUTS)")
	@mv $@.new $@
	@grep '^handoff_model' $(call HANDOFF_LOG,model_$*)

# Check hold in scan shift with sharp edges at every input, one corner a session
HANDOFF_SHIFT_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/shift_hold_$(corner).sha)

# Minimum delays of the scan inputs in scan shift after the mean arrival of clk at the block's registers (ns),
# which the integration notes ask of the chip; each shift session fails where hold is missed with them
HANDOFF_SHIFT_MIN_INPUT_DELAYS ?= scan_in* 0.050

$(HANDOFF_WORK)/shift_hold.sdc: $(HANDOFF_VIEW)_shift.sdc FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.new
	@! grep -n set_driving_cell $@.new || { echo "handoff: a driving cell is left in $@"; exit 1; }
	$(call replace_if_changed,$@)

$(HANDOFF_SHIFT_STAMPS): $(HANDOFF_WORK)/shift_hold_%.sha: $(HANDOFF_VIEW)_%.spef $(HANDOFF_WORK)/shift_hold.sdc FORCE
	@$(STAMP) $@ $(HANDOFF_ODB) $(HANDOFF_VIEW)_$*.spef $(HANDOFF_WORK)/shift_hold.sdc flow/config.mk tools/tools.mk \
	  scripts/handoff_shift_hold.tcl -- "min_input_delays=$(HANDOFF_SHIFT_MIN_INPUT_DELAYS)"

$(HANDOFF_SHIFT_RESULTS): $(HANDOFF_WORK)/shift_hold_%.txt: $(HANDOFF_WORK)/shift_hold_%.sha
	@echo "handoff: checking scan shift hold at the $* corner"
	@rm -f $@
	$(call handoff_session,handoff_shift_hold,shift_hold_$*,CORNERS=$* HANDOFF_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  HANDOFF_SHIFT_HOLD_SDC=$(HANDOFF_WORK)/shift_hold.sdc \
	  HANDOFF_SHIFT_MIN_INPUT_DELAYS="$(HANDOFF_SHIFT_MIN_INPUT_DELAYS)")
	@grep '^handoff_shift_hold' $(call HANDOFF_LOG,shift_hold_$*) | tee $@

# Write the abstract and the netlist with supply connections
$(HANDOFF_WORK)/abstract.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_ODB) flow/config.mk tools/tools.mk scripts/handoff_abstract.tcl

$(HANDOFF_VIEW).lef $(HANDOFF_VIEW)_pg.v &: $(HANDOFF_WORK)/abstract.sha
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: writing the abstract and the netlist with supplies"
	$(call handoff_session,handoff_abstract,abstract,HANDOFF_LEF=$(HANDOFF_VIEW).lef \
	  HANDOFF_POWER_NETLIST=$(HANDOFF_VIEW)_pg.v)
	@grep '^handoff_abstract' $(call HANDOFF_LOG,abstract)

# ---------------------------------------------------------------- read-back checks

$(HANDOFF_WORK)/check.sha: $(HANDOFF_VIEWS) FORCE
	@$(STAMP) $@ $(HANDOFF_VIEWS) flow/config.mk tools/tools.mk scripts/handoff_check.tcl

# Read every view back in fresh sessions, and keep the log only when all checks pass
$(HANDOFF_WORK)/check.log: $(HANDOFF_WORK)/check.sha
	@rm -f $@
	@echo "handoff: checking the $(HANDOFF_REVISION) views"
	@python3 -c 'import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; status = "PASS" if tops == [sys.argv[2]] else "FAIL"; \
	  print(f"{status} gds: top cells {tops}, {layout.cells()} cells")' \
	  $(HANDOFF_VIEW).gds $(TOP) | tee $@.new
	@grep -q '^PASS gds' $@.new
	@for check in views netlist_func netlist_shift power_netlist; do \
	  $(HANDOFF_ORFS) $(FLOW_TOOL_ARGS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_$$check HANDOFF_CHECK=$$check HANDOFF_WORK=$(HANDOFF_WORK) \
	    | grep --line-buffered -E '^(PASS|FAIL|INFO) ' | tee -a $@.new; \
	  grep -q '^CHECK PASS' $(call HANDOFF_LOG,check_$$check) \
	    || { echo "handoff: FAIL, check $$check, see $(call HANDOFF_LOG,check_$$check)"; exit 1; }; \
	done
	@mv $@.new $@
	@echo "handoff: every $(HANDOFF_REVISION) view reads back"

# ---------------------------------------------------------------- fault run of the abstract check

# See the abstract check fail on a copy of the base abstract without the antenna areas of one pin
.PHONY: handoff-check-fault
HANDOFF_FAULT_PIN := clk
HANDOFF_FAULT_WORK := $(BUILD)/handoff/work/fault
HANDOFF_FAULT_LEF := $(HANDOFF_FAULT_WORK)/$(TOP).lef
HANDOFF_FAULT_LOG := $(HANDOFF_FAULT_WORK)/logs/ihp-sg13g2/$(TOP)/base/check_views.log

handoff-check-fault: handoff-base
	@mkdir -p $(HANDOFF_FAULT_WORK)
	@sed '/^  PIN $(HANDOFF_FAULT_PIN)$$/,/^  END $(HANDOFF_FAULT_PIN)$$/{/ANTENNA/d}' $(BUILD)/handoff/base/$(TOP).lef \
	  > $(HANDOFF_FAULT_LEF)
	@! cmp -s $(BUILD)/handoff/base/$(TOP).lef $(HANDOFF_FAULT_LEF) \
	  || { echo "handoff-check-fault: FAIL, $(HANDOFF_FAULT_PIN) has no antenna areas to remove"; exit 1; }
	@echo "handoff-check-fault: checking a copy of the base abstract without the antenna areas of $(HANDOFF_FAULT_PIN)"
	@if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    WORK_HOME=$(HANDOFF_FAULT_WORK) FLOW_VARIANT=base SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(HANDOFF_CORES) \
	    $(FLOW_TOOL_ARGS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_views \
	    HANDOFF_CHECK=views HANDOFF_DIR=$(BUILD)/handoff/base HANDOFF_WORK=$(HANDOFF_FAULT_WORK) \
	    HANDOFF_CHECK_LEF=$(HANDOFF_FAULT_LEF) | grep --line-buffered -E '^(PASS|FAIL|INFO) lef'; \
	  grep -q '^CHECK PASS' $(HANDOFF_FAULT_LOG); then \
	  echo "handoff-check-fault: FAIL, the check passed a pin without its antenna area"; exit 1; fi
	@grep -q '^FAIL lef_antenna: .*$(HANDOFF_FAULT_PIN) gate' $(HANDOFF_FAULT_LOG) \
	  || { echo "handoff-check-fault: FAIL, the check failed for another reason"; tail -5 $(HANDOFF_FAULT_LOG); exit 1; }
	@echo "handoff-check-fault: the check fails a pin without its antenna area, as it must"

# ---------------------------------------------------------------- stricter antenna deck

# Run a stricter copy of the kit's antenna deck on one revision's final GDS, outside CI
# The kit's deck lets a driver that only a higher metal joins protect the gates below it, so it passes
# nets that a top's own wiring can break. The copy is written at run time from the kit's deck.
# SUMMARY_ONLY=1 summarizes the last report of the revision again without running the deck.
.PHONY: antenna-strict
REVISION ?= base
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS ?= $(if $(filter eco,$(REVISION)),$(HANDOFF_ECO_GDS),$(HANDOFF_BASE_GDS))

antenna-strict:
	@case "$(REVISION)" in base|eco) ;; *) echo "antenna-strict: REVISION must be base or eco"; exit 1;; esac
	@test -f "$(ANTENNA_GDS)" || { echo "antenna-strict: FAIL, no GDS $(ANTENNA_GDS); build the revision or \
	  point HANDOFF_$(if $(filter eco,$(REVISION)),ECO,BASE)_GDS at one"; exit 1; }
	python3 scripts/antenna_strict.py --kit-deck $(ANTENNA_KIT_DECK) --gds $(ANTENNA_GDS) --top $(TOP) \
	  --folder $(BUILD)/antenna/$(REVISION) $(if $(SUMMARY_ONLY),--summary-only)
