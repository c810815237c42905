# Layout settings for naivasha_ici, by stage

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
WIRE_RC = $(PLATFORM_DIR)/setRC.tcl
SITE = CoreSite
SRAM_CELL = RM_IHPSG13_1P_2048x64_c2_bm_bist

# Synthesis
# Clock gates come only from the RTL, and scan flops only from the scan swap
# in layout.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# Floorplan
CORE_UTILIZATION = 53
CORE_ASPECT = 0.25
CORE_MARGIN = 10
MACRO_ROW = u_ring0 u_ring1 u_ring2 u_dec u_ring3 u_ring4
MACRO_ORIENT = MX
CENTRE_CHANNEL = 75
SIDE_CHANNEL = 30
MACRO_HALO = 10
PINS_NORTH = si_*
PINS_SOUTH = so_*
PINS_WEST = clk rst_n hclk hresetn ahb_* scan_en test_mode scan_in* scan_out*
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
SIGNAL_LAYERS = Metal1-TopMetal1
TRACK_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42

# Scan
SCAN_TWINS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# Power grid
RAIL_WIDTH = 0.44
STRIPE_WIDTH = 2.2
STRIPE_PITCH = 75.6
SRAM_STRIPE_WIDTH = 2.2
SRAM_STRIPE_PITCH = 25.0
SRAM_STRIPE_OFFSET = 5.0
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6

# Placement
PLACE_DENSITY = 0.55
PLACE_SEED = 1
PLACE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
