# Idle power of the base layout
include = ["signoff/join_engine.limits.toml", "signoff/feed_points.toml"]

# The power check takes its workload only from the runs of the design's own bench, and
# refuses a run of an [[extra_bench]], so this description names the idle bench instead
design = "tests/idle_design.json"

# Triple every time-out, for 160,000 placed cells and 24 macros in one level
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/synth/join_engine.v"
def = "build/flow/results/ihp-sg13g2/join_engine/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/join_engine/base/6_final.gds"

# Count only the STATUS polling, after reset and configuration
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
