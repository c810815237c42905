include = "signoff/naivasha_ici.limits.toml"
design = "design.json"

[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/final/naivasha_ici.def"
gds = "build/naivasha_ici/final/naivasha_ici.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/naivasha_ici.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/naivasha_ici.sdc"]
vars = { SIGNOFF_MODE_NAME = "shift" }
