# Join engine layout settings

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = join_engine
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Netlist and constraints from synthesis
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/join_engine.v
export SDC_FILE = $(SYNTH_DIR)/join_engine.sdc

# Memory views, in both timing corners
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# Derivative outline: 66% of the core for the routed cells, spares and macros, at 3:2
# The core is 6,657 sites by 560 rows, the largest such 3:2 outline within 7.0 mm2.
export DIE_AREA = 0 0 3235.36 2156.8
export CORE_AREA = 20 20 3215.36 2136.8
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_steps.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export REMOVE_ABC_BUFFERS = 1

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair
export HOLD_SLACK_MARGIN = 0.1
export SKIP_INCREMENTAL_REPAIR = 1

# Placement blockages
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/gap_blockage.tcl

# Clock tree
# Keep the leaf clusters to the library's fanout limit of 8, which binds the tree too.
export CTS_CLUSTER_SIZE = 8
# Leave the repeater distance to the tree builder. A bound of 200 um put a cell every 200 to 320 um on
# paths of 4.6 mm from the west-edge pin, 24 to 40 levels and 3.45 ns of mean latency at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export LAYOUT_SDC = $(FLOW_DIR)/flow.sdc

# Global route
# Give the router more rounds than the stock 30, because the overflow was still falling there.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route and fill
# Fill with plain fill cells, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
