include = ["signoff/join_engine.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
name = "join_engine_spare_trial"

# Triple every time-out, for 160,000 placed cells and 24 macros in one level
patience = 3

# Routed base, which the trial starts from
[vars]
base_results = "build/flow/results/ihp-sg13g2/join_engine/base"
trial_results = "build/spare_trial/results/ihp-sg13g2/join_engine/spare_trial"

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
def = "$trial_results/spare_trial.def"

# Every cell in its place, fill included, with the clock tree, pins and outline of the base
# The trial rewires one spare gate and one spare flop with wires alone, as a metal-only fix would.
[frozen]
start = "$base_results/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
