# The memory BIST part's GDS under the kit's extra DRC rules, which its release run
# leaves out above 10,000 cells. Only drc is run with this configuration.
include = ["signoff/naivasha_ici_mbist.limits.toml", "signoff/naivasha_ici_mbist.sources.toml", "signoff/naivasha_ici_mbist.common.toml"]
design = "eco/release_4_1/design.json"

# The extra rules' two longest sessions have taken most of the command's
# time-out on the larger strip, on a shared machine.
patience = 2

[decks]
extra_rules = true

[files]
synth = "build/naivasha_ici_mbist/synth/naivasha_ici.v"
def = "build/naivasha_ici_mbist/final/naivasha_ici.def"
gds = "build/naivasha_ici_mbist/final/naivasha_ici.gds"
