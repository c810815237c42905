include = ["signoff/naivasha_ici_mbist.limits.toml", "signoff/naivasha_ici_mbist.sources.toml", "signoff/naivasha_ici_mbist.common.toml"]
design = "eco/release_4_0/design.json"

# The memory BIST part's layout, from its own build folder
[files]
synth = "build/naivasha_ici_mbist/synth/naivasha_ici.v"
def = "build/naivasha_ici_mbist/final/naivasha_ici.def"
gds = "build/naivasha_ici_mbist/final/naivasha_ici.gds"

# The part drops into release 3.0's space: the same outline, ports, pins and
# pin order.
[frozen]
start = "build/naivasha_ici_compact/final/naivasha_ici.def"
keep = ["ports", "pins", "pin_order", "outline"]
