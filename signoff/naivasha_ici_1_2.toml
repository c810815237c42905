include = ["signoff/naivasha_ici.limits.toml", "signoff/naivasha_ici.sources.toml", "signoff/naivasha_ici.common.toml"]
name = "naivasha_ici"
design = "eco/release_1_2/design.json"

# Release 1.2: STATUS.LENGTH and ID version 2, made in metal only on release
# 1.1's routed database from its spare cells. synth is the release 1.2
# sources resynthesized by the unchanged script, so equiv proves the rewired
# layout against the patched design.
[files]
synth = "build/naivasha_ici_1_2/synth/naivasha_ici.v"
def = "build/naivasha_ici/release_1_2/naivasha_ici.def"
gds = "build/naivasha_ici/release_1_2/naivasha_ici.gds"

# Only metal and vias may change. Placement is implied by base_layers, which
# also holds every cell's master and the fill. Logic is left out because the
# change adds a register (u_regfile.length, made from spare flop
# spare_c16_dff0) and rewires the read data, which the item counts as logic
# changes; equiv and rtl prove the function instead. The clock tree gains
# that register as a sink on an existing leaf, so clock_tree is left out too.
[frozen]
start = "build/naivasha_ici/spares/naivasha_ici.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# Release 1.1's targets: release 1.0's main figures within 2% (a slack
# within 2% of the clk period, 0.219 ns)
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

# Release 1.1's main figures, each within 2% of its value in the release 1.1
# run (a slack within 2% of the clk period). No cell is added or removed, so
# cell area and placed cells are held as well.
[[goal]]
figure = "setup_slack_ns"
min = 0.667058
max = 1.104558

[[goal]]
figure = "hold_slack_ns"
min = -0.154925
max = 0.282575

[[goal]]
figure = "power_mw"
min = 11.806882
max = 12.288796

[[goal]]
figure = "wire_length_um"
min = 2920079
max = 3039266

[[goal]]
figure = "core_area_um2"
min = 6496286
max = 6761440

[[goal]]
figure = "cell_area_um2"
min = 668117
max = 695387

[[goal]]
figure = "placed_cells"
min = 40913
max = 42583

[[goal]]
figure = "bench_cycles"
min = 70482
max = 73358

[[goal]]
figure = "bench_latency_cycles"
min = 27134
max = 28242

[[goal]]
figure = "synth_cells"
min = 35176
max = 36612

[[goal]]
figure = "timed_endpoints"
min = 23064
max = 24006

[[goal]]
figure = "excepted_endpoints"
min = 2877
max = 2995

[[goal]]
figure = "exceptions"
min = 11.76
max = 12.24

[[goal]]
figure = "max_delays_ns"
min = 70.335384
max = 73.206216

[[goal]]
figure = "period_ns"
min = 10.71875
max = 11.15625
