include = ["signoff/naivasha_ici_114.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici_114.common.toml"]
design = "design_114.json"

# Trial of a register fix on the grade's spares, on a scratch copy of its
# final layout that no release takes: a spare flop already on clk_active as
# a copy of a register file register (eco/grade_trial_flop.tcl)
[files]
synth = "build/naivasha_ici_114/synth/naivasha_ici.v"
def = "build/naivasha_ici_114/grade_trial_flop/naivasha_ici.def"
gds = "build/naivasha_ici_114/grade_trial_flop/naivasha_ici.gds"

# A flop fix changes logic by nature, so the function rests on equiv. The
# copy was a sink of the clock tree before the change, so the tree is kept
# along with the masks, the places and the block's edge.
[frozen]
start = "build/naivasha_ici_114/final/naivasha_ici.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
