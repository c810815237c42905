include = ["signoff/naivasha_ici_114.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici_114.common.toml"]
design = "eco/release_2_1/design.json"

# The grade's layout, from its own build folder
[files]
synth = "build/naivasha_ici_114/synth/naivasha_ici.v"
def = "build/naivasha_ici_114/final/naivasha_ici.def"
gds = "build/naivasha_ici_114/final/naivasha_ici.gds"

# The grade drops into release 1.2's slot: the same outline, ports, pins and
# pin order.
[frozen]
start = "build/naivasha_ici/release_1_2/naivasha_ici.def"
keep = ["ports", "pins", "pin_order", "outline"]
