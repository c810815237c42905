include = ["signoff/naivasha_ici_mbist.limits.toml", "signoff/naivasha_ici_mbist.sources.toml", "signoff/naivasha_ici_mbist.common.toml"]
design = "eco/release_4_1/design.json"

# Power and drop in the memory test
# The clean test is the workload, in the window that it prints, from the
# take edge to the end of the test. The analysis weighs each SRAM's
# clock-pin energy by the product of its enables' duties, so each macro
# instance gets its access-count power on top. In the test every macro has
# 20,480 reads and 20,480 writes in 81,923 cycles (716.826 us at 8.75 ns),
# which at the typical Liberty's 122.394 and 155.368 pJ is 7.9358 mW, as
# make mbist-sram-power counts it (runs/sram_power.rst). Leakage is left
# out, because the analysis keeps it for each macro.
[power]
workload = "test=mbist,mbist_check,mbist_complete=1,period_ns=8.75"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 7.9358

# The memory BIST part's layout, from its own build folder
[files]
synth = "build/naivasha_ici_mbist/synth/naivasha_ici.v"
def = "build/naivasha_ici_mbist/final/naivasha_ici.def"
gds = "build/naivasha_ici_mbist/final/naivasha_ici.gds"
