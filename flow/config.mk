# Layout settings for naivasha_ici, by stage

# Kit
# The machine sets both; these are its install paths where a shell has not.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
CELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
WIRE_RC = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
SITE = CoreSite
SRAM_CELL = RM_IHPSG13_1P_2048x64_c2_bm_bist

# Synthesis
# Clock gates come only from the RTL, and scan flops only from the scan swap
# in layout.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# Floorplan
# The outline was frozen at RTL freeze from 53% utilization of the
# synthesized netlist on a 4:1 core, with a margin of whole sites and rows.
DIE_AREA = 0 0 5162.88 1311.66
CORE_AREA = 10.08 11.34 5152.80 1300.32
CORE_UTILIZATION_MAX = 56
MACRO_ROW = u_ring0 u_ring1 u_ring2 u_dec u_ring3 u_ring4
MACRO_ORIENT = MX
CENTRE_CHANNEL = 75
SIDE_CHANNEL = 30
MACRO_HALO = 10
PIN_BAND_HEIGHT = 30
PIN_BAND_DENSITY = 30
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
# Chains by clock port, and the register names of the synchronizers' first
# stages (ici_sync and ici_reset_sync), which must never end a chain.
SCAN_CHAINS = clk:0-7 hclk:8
SCAN_SYNC_FIRST_STAGES = *.capture* *.stages?0?*
SCAN_OUT_GATE = sg13g2_and2_1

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
TIE_HIGH = sg13g2_tiehi/L_HI
TIE_LOW = sg13g2_tielo/L_LO
PLACE_DENSITY = 0.55
PLACE_SEED = 1
PLACE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Clock tree
# IHP's Liberty limits every fanout to 8, the tree's leaves included.
CTS_CLUSTER_SIZE = 8
# The SRAM's input hold at the slow corner is up to 1.2 ns on A_DIN and 1.4 ns
# on A_ADDR, so its clock leads the interface registers by at least 0.9 ns.
# The tree builder lands the earliest register of the decision SRAM about
# 0.11 ns short of the latency asked (0.886 ns at 1.0 in the release run), so
# it is asked for 1.1 ns.
SRAM_CLOCK_PIN = A_CLK
SRAM_CLOCK_LEAD = 1.1
# Repair after the tree, at the slow and fast corners. The SRAMs' inputs
# want hold margin, since their hold time is long against the estimate.
HOLD_MARGIN = 0.1

# Global route
ROUTE_LAYER_ADJUSTMENTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
ROUTE_ITERATIONS = 100
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10

# Fill and GDS
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds
GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
