include = "signoff/naivasha_ici.limits.toml"
design = "design.json"

[files]
synth = "build/naivasha_ici/synth/naivasha_ici.v"
def = "build/naivasha_ici/final/naivasha_ici.def"
gds = "build/naivasha_ici/final/naivasha_ici.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The SDC picks its clocks, case analysis and budgets from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/naivasha_ici.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naivasha_ici.sdc"]

# Clock, reset and scan control inputs come from cells like the streams'.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
driver = "sg13g2_buf_2"

# In shift the functional ports keep their functional budgets, so the
# streams and the AHB slave stay constrained in every mode.
[[timing.port]]
name = ["si_*", "so_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]
driver = "sg13g2_buf_2"
load_ff = 20.0
