# Spare cells

.PHONY: spare-list spare-list-fault spare-trial
SPARE_DEF ?= $(FINAL_DEF)
SPARES := $(BUILD)/spares

# List the spare cells of a layout by type and place, and check their count and spread
spare-list: $(SPARE_DEF)
	@mkdir -p $(SPARES)
	python3 scripts/spare_list.py $(SPARE_DEF) --list $(SPARES)/spare_list.txt

# See the same check fail on a copy of the layout without the spares of band 1's west channel
spare-list-fault: $(SPARE_DEF)
	@mkdir -p $(SPARES)
	sed '/^ *- spare_band1_channel_west_/d' $(SPARE_DEF) > $(SPARES)/missing_channel.def
	@if python3 scripts/spare_list.py $(SPARES)/missing_channel.def > $(SPARES)/spare_list_fault.log; then \
	  echo "spare-list-fault: FAIL, the check passed a layout without band 1's west channel spares"; exit 1; fi
	@grep -q '^FAIL reach' $(SPARES)/spare_list_fault.log \
	  || { echo "spare-list-fault: FAIL, the check failed for another reason"; tail -5 $(SPARES)/spare_list_fault.log; exit 1; }
	@grep '^FAIL' $(SPARES)/spare_list_fault.log
	@echo "spare-list-fault: the check fails a layout without band 1's west channel spares, as it must"

# ---------------------------------------------------------------- metal-only trial

# Wire one spare gate and one spare flop into the routed base with wires alone, and hold the result to the
# base's cells, fill, clock tree, pins and outline (outside make signoff and make eco, never shipped)
SPARE_TRIAL_WORK := $(BUILD)/spare_trial
SPARE_TRIAL_LOG := $(SPARE_TRIAL_WORK)/logs/ihp-sg13g2/$(TOP)/spare_trial/spare_trial.log
SPARE_TRIAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(SPARE_TRIAL_WORK) FLOW_VARIANT=spare_trial SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(ECO_CORES) $(FLOW_TOOL_ARGS) \
  ECO_DIR=$(PROJECT_DIR)/eco ECO_SDC=$(SDC) EXTRACTION_DIR=$(PROJECT_DIR)/flow

spare-trial: $(ECO_BASE_DB)
	$(SPARE_TRIAL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  SPARE_TRIAL_INPUT_DB=$(ECO_BASE_DB) > /dev/null || { tail -20 $(SPARE_TRIAL_LOG); exit 1; }
	@grep -E '^spare_trial: |^trial ' $(SPARE_TRIAL_LOG)
	signoff run signoff/join_engine_spare_trial.toml --only frozen --out $(SIGNOFF_OUT)/spare_trial
