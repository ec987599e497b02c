include = ["signoff/join_engine_metal.limits.toml", "signoff/join_engine.limits.toml", "signoff/feed_points.toml"]
design = "tests/metal_design.json"
name = "join_engine_metal"

# Triple every time-out, for 160,000 placed cells and 24 macros in one level
patience = 3

# Functional constraints with the saturation count's two-cycle paths, written with the spares it takes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "$metal_work/count.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Release 2.0's routed database, which the metal revision starts from, and the metal revision's results
[vars]
start_def = "build/flow/results/ihp-sg13g2/join_engine/base/6_final.def"
metal_work = "build/metal/base"
metal_results = "build/metal/base/results/ihp-sg13g2/join_engine/metal"

[files]
synth = "build/metal/synth/join_engine.v"
def = "$metal_results/6_final.def"
gds = "$metal_results/6_final.gds"

# Every cell in its place, fill included, with the clock tree, ports, pins, outline and the masks above Metal4
# The patch rewires spare gates and flops of the base and routes the changed nets below Metal5.
[frozen]
start = "$start_def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal revision remakes only Metal1 to Metal4 and Via1 to Via3, and rewires spare cells that release 2.0 placed"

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

# Core resets in the correlation clear and in the update, each followed by a checked join
[[extra_bench]]
top = "join_engine_mutant_tb"
files = ["tests/mutant_tb.sv"]
plusargs = ["+test=reset_in_clear", "+test=reset_in_update"]

# SATURATION_COUNT: counts against the reference model, clears, resets and responses
[[extra_bench]]
top = "saturation_count_tb"
files = ["tests/saturation_count_tb.sv"]
plusargs = ["+test=registers", "+test=locked_cases", "+test=crafted_cases", "+test=start_clear", "+test=core_reset"]
