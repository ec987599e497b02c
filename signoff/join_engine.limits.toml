# Join engine limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size, twice the requirements' estimate of 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 3

# Signals up to Metal5 and the grid up to TopMetal1, because TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 12.58
uncertainty_ns = [0.05, 0.19]

# Core clock, 158.976 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.29
uncertainty_ns = [0.05, 0.19]

# Scan ports in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Error ingest, parser adjacent
[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Coefficient-in, base revision
[[timing.port]]
name = ["coef_in_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Coefficient-out, base revision
[[timing.port]]
name = ["coef_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# AXI4-Lite
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Cycles per joining line at the two lanes built (256 x 80 / 2)
[[goal]]
figure = "bench_join_cycles"
max = 10240

# Lane cycles per rank-one update of a group
[[goal]]
figure = "bench_update_cycles"
max = 80

# All 24 SRAM macros of 0.0932 mm2 placed
[[goal]]
figure = "macro_area_um2"
min = 2236000

# Die of the derivative outline, 4.3% below the 7.313 mm2 of the outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7000000

# Workload power at the typical corner, 29% below release 1.1's 105.98 mW
[[goal]]
figure = "power_mw"
max = 75
