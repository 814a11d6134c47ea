# IHP's extra DRC rules on the base GDS, which the main configuration leaves
# out as at a release; run alone with --only drc, since they take over an hour
include = "signoff/zsm.limits.toml"
name = "zsm_extra_drc"
design = "design.json"

[files]
synth = "build/zsm/synth/zsm.v"
def = "build/zsm/finish/zsm.def"
gds = "build/zsm/gds/zsm.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
