include = ["signoff/naivasha_ici.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici.common.toml"]
name = "naivasha_ici"
design = "eco/design.json"

# Trial of the metal-only stage on a scratch copy of release 1.1, which no
# release takes
[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/metal_trial/naivasha_ici.def"
gds = "build/naivasha_ici/metal_trial/naivasha_ici.gds"

[frozen]
start = "build/naivasha_ici/spares/naivasha_ici.def"
keep = ["base_layers", "logic", "pins", "outline"]
