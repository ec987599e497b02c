include = ["signoff/join_engine_eco.limits.toml", "signoff/join_engine.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# Triple every time-out, for 160,000 placed cells and 24 macros in one level
patience = 3

# Base revision's routed results, which the ECO starts from
[vars]
base_results = "build/flow/results/ihp-sg13g2/join_engine/base"

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/synth/join_engine.v"
def = "build/eco/results/ihp-sg13g2/join_engine/eco/6_final.def"
gds = "build/eco/results/ihp-sg13g2/join_engine/eco/6_final.gds"

# Everything but the coefficient-out pins as in the base
# Neither the netlist nor its logic is held, because the ECO sizes and adds buffers and rebuilds the
# delivered counter's next-state logic. The equiv and rtl checks hold the function to the frozen RTL instead.
[frozen]
start = "$base_results/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["coef_out_*"]
reason = "the ECO moves the coefficient-out pins from the east edge to the west half of the north edge, in bus order"

# Resets in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets from the chip, each sampled by the two-stage synchronizer of its own domain"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester must change the resets only while the clock is stopped"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Leave out the kit's extra DRC rules, as a release run does above 10,000 cells, because on a
# die of this size they add about an hour to every run
[decks]
extra_rules = false

# Byte offsets of the AXI addresses
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are decoded by word address, and the interface ignores the two low address bits"
