# Spare cells

.PHONY: spare-list spare-list-fault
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
