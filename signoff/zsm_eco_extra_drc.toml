# IHP's extra DRC rules on the revision's GDS, as on the base's; run with --only drc
include = "signoff/zsm.limits.toml"
name = "zsm_eco_extra_drc"
design = "design_eco.json"

[files]
synth = "build/zsm_eco/synth/zsm.v"
def = "build/zsm_eco/finish/zsm.def"
gds = "build/zsm_eco/gds/zsm.gds"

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
