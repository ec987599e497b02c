# Metal revisions of release 2.0

METAL := $(BUILD)/metal
METAL_RTL := $(METAL)/rtl
METAL_FILES := $(METAL_RTL)/files.f
METAL_PATCH := eco/metal/rtl.patch
# Modules that the patch adds, in the order of compilation ahead of the design's own top
METAL_NEW_FILES := saturation_count.sv saturation_read.sv

.PHONY: metal-rtl

# ---------------------------------------------------------------- patched RTL

# Copy the RTL and apply the patch, so that the release's RTL stays as it is
metal-rtl: $(METAL_FILES)

$(METAL)/rtl.sha: FORCE
	@mkdir -p $(METAL)
	@$(STAMP) $@ design.json $(RTL) $(METAL_PATCH)

$(METAL_FILES): $(METAL)/rtl.sha
	rm -rf $(METAL_RTL)
	mkdir -p $(METAL_RTL)
	cp $(RTL) $(METAL_RTL)/
	patch --quiet --directory=$(METAL_RTL) --strip=1 < $(METAL_PATCH)
	@for file in $(METAL_NEW_FILES); do test -f $(METAL_RTL)/$$file || { echo "metal-rtl: the patch made no $$file"; exit 1; }; done
	@{ for file in $(filter-out rtl/$(TOP).sv,$(RTL)); do echo $(METAL_RTL)/$$(basename $$file); done; \
	  for file in $(METAL_NEW_FILES); do echo $(METAL_RTL)/$$file; done; \
	  echo $(METAL_RTL)/$(TOP).sv; } > $@
	@echo "metal-rtl: patched RTL in $(METAL_RTL), $$(wc -l < $@) files"
