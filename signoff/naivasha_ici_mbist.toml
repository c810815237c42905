include = ["signoff/naivasha_ici_mbist.limits.toml", "signoff/naivasha_ici_mbist.sources.toml", "signoff/naivasha_ici_mbist.common.toml", "signoff/naivasha_ici_mbist.faults.toml"]
design = "eco/release_4_1/design.json"

# SRAM power
# The analysis weighs each SRAM's clock-pin energy by the product of its
# enables' duties, about a fiftieth of what the accesses draw. Each macro
# instance gets the access-count power of the workload's busiest macro, the
# decision SRAM's 1.4665 mW at full load (1,070 writes and 856 reads in the
# 21,120-cycle window at the typical Liberty's 155.368 and 122.394 pJ), as
# runs/sram_power.rst derives it. The figure leaves out leakage, which the
# analysis keeps for each macro. The ring macros draw 1.4159 mW each, so the
# six come to 8.80 mW against the counted 8.546 mW of accesses.
[power]
workload = "test=workload,period_ns=8.75"
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 1.4665

# Decks
# The block is about 43,000 cells on a 4.8 mm2 die. Its decks run the main
# rules, as a release does above 10,000 cells, and make extra-drc runs the
# extra ones.
[decks]
extra_rules = false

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
