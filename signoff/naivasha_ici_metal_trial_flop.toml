include = ["signoff/naivasha_ici.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici.common.toml"]
name = "naivasha_ici"
design = "eco/design.json"

# Second trial of the metal-only stage, on a scratch copy of release 1.1
# that no release takes: a spare flop clocked from a clock leaf as a copy of
# a pass sequencer register (eco/metal_trial_flop.tcl)
[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/metal_trial_flop/naivasha_ici.def"
gds = "build/naivasha_ici/metal_trial_flop/naivasha_ici.gds"

# The trial copies a register, which the frozen check's logic item counts
# as a change: with "logic" kept, it failed on 129 registers, the copy and
# the 128 FIFO entry registers whose clock gate enables now read the copy.
# A flop fix changes logic by nature, so here the function rests on equiv,
# which proves the trial's netlist equal to the synthesized one, and frozen
# keeps the masks, the places and the block's edge.
[frozen]
start = "build/naivasha_ici/spares/naivasha_ici.def"
keep = ["base_layers", "placement", "pins", "outline"]
