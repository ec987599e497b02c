include = ["signoff/join_engine.limits.toml"]
design = "tests/metal_design.json"
name = "join_engine_metal_drc"

# The kit's extra DRC rules on a metal revision's GDS, run apart with --only drc, because on a die of this
# size they take over an hour on one core (revision: base or eco)
[vars]
revision = "base"
metal_results = "build/metal/$revision/results/ihp-sg13g2/join_engine/metal"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/metal/synth/join_engine.v"
def = "$metal_results/6_final.def"
gds = "$metal_results/6_final.gds"

[decks]
extra_rules = true
