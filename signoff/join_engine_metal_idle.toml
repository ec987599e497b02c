# Idle power of a metal revision (revision: base or eco, with func_sdc of that revision)
include = ["signoff/join_engine.limits.toml", "signoff/feed_points.toml"]

# The power check takes its workload only from the design's own bench, so this description names the idle bench
design = "tests/metal_idle_design.json"

# Triple every time-out, for 160,000 placed cells and 24 macros in one level
patience = 3

[vars]
revision = "base"
func_sdc = "constraints/func.sdc"
metal_work = "build/metal/$revision"
metal_results = "build/metal/$revision/results/ihp-sg13g2/join_engine/metal"

[[mode]]
name = "func"
sdc = ["$func_sdc", "$metal_work/count.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/metal/synth/join_engine.v"
def = "$metal_results/6_final.def"
gds = "$metal_results/6_final.gds"

# Count only the STATUS polling, after reset and configuration
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
