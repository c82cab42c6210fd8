include = "signoff/asrc_top.limits.toml"
design = "design.json"

[files]
synth = "build/asrc_top/synth.v"
def = "build/asrc_top/final.def"
gds = "build/asrc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
