# The compact part's GDS under the kit's extra DRC rules, which its release run
# leaves out above 10,000 cells. Only drc is run with this configuration. The
# grade's common settings fix the main rules, so the memory BIST part's,
# which leave the decks to each configuration, stand in for them.
include = ["signoff/naivasha_ici_compact.limits.toml", "signoff/naivasha_ici_compact.sources.toml", "signoff/naivasha_ici_mbist.common.toml"]
design = "eco/release_2_1/design.json"

# The extra rules' two longest sessions have taken most of the command's
# time-out on the larger strip, on a shared machine.
patience = 2

[decks]
extra_rules = true

[files]
synth = "build/naivasha_ici_compact/synth/naivasha_ici.v"
def = "build/naivasha_ici_compact/final/naivasha_ici.def"
gds = "build/naivasha_ici_compact/final/naivasha_ici.gds"
