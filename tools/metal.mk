# Team tool commands of the metal revisions

# Synthesis onto the spare types, and the router's hooks for the changed nets
PATCH_SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_DIR)/tools/patch_synth.tcl threads=$(SYNTH_THREADS)
METAL_TOOL_HOOKS := $(PROJECT_DIR)/tools/metal_route.tcl
