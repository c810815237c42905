include = ["signoff/naivasha_ici.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici.common.toml"]
name = "naivasha_ici"
design = "eco/design.json"

# Release 1.1: release 1.0's routed database with spare cells. synth stays
# the synthesized netlist, so that equiv proves the spares left the function
# as synthesized.
[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/spares/naivasha_ici.def"
gds = "build/naivasha_ici/spares/naivasha_ici.gds"

[frozen]
start = "build/naivasha_ici/final/naivasha_ici.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells (spare_*) and their tie nets are new. Release 1.0's fill is taken out only in a window at each cluster, and the room that the cluster leaves is filled again (ECO_FILL_*), but the check counts no fill cells, so the fill needs no entry"

# Release 1.0's main figures, each within 2% of its value in the release 1.0
# run (a slack within 2% of the clk period, 0.219 ns). Cell count and cell
# area grow by the spares and are bounded by the locked ceiling alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.668
max = 1.104

[[goal]]
figure = "hold_slack_ns"
min = -0.154
max = 0.282

[[goal]]
figure = "power_mw"
min = 11.806
max = 12.286

[[goal]]
figure = "wire_length_um"
min = 2912051
max = 3030909

[[goal]]
figure = "core_area_um2"
min = 6496283
max = 6761437

[[goal]]
figure = "bench_cycles"
min = 70482
max = 73358

[[goal]]
figure = "bench_latency_cycles"
min = 27135
max = 28241

[[goal]]
figure = "synth_cells"
min = 35177
max = 36611

[[goal]]
figure = "timed_endpoints"
min = 23065
max = 24005

[[goal]]
figure = "excepted_endpoints"
min = 2878
max = 2994

[[goal]]
figure = "exceptions"
min = 11.76
max = 12.24

[[goal]]
figure = "max_delays_ns"
min = 70.336
max = 73.206

[[goal]]
figure = "period_ns"
min = 10.71875
max = 11.15625
