include = ["signoff/naivasha_ici_compact.limits.toml", "signoff/naivasha_ici_compact.sources.toml", "signoff/naivasha_ici_114.common.toml"]
design = "eco/release_2_1/design.json"

# The compact part's layout, from its own build folder. It starts from the
# grade's synthesized netlist in an outline of its own, so nothing is frozen
# against an earlier layout.
[files]
synth = "build/naivasha_ici_compact/synth/naivasha_ici.v"
def = "build/naivasha_ici_compact/final/naivasha_ici.def"
gds = "build/naivasha_ici_compact/final/naivasha_ici.gds"
