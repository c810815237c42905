include = ["signoff/naivasha_ici.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici.common.toml"]
design = "design.json"

# Release 1.0, as the layout stages build it
[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/final/naivasha_ici.def"
gds = "build/naivasha_ici/final/naivasha_ici.gds"
