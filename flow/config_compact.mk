# Layout settings for the compact part, by stage. It is the 114.29 MHz
# grade's netlist in an outline of its own, so it takes the grade's settings
# and only the differences follow.
include flow/config_114.mk

# Floorplan
# Two facing rows of three SRAMs on the same columns, with the logic band
# between them. The north row stands in R0 and the south row in MX, so that
# every pin edge faces the band. Both rows have their signal channel in the
# same gap, counted from the west (0 or 1), and a narrow channel in the other.
# The core's width follows from the rows and channels, and its height is the
# whole number of rows that keeps the floorplan netlist, cells and macros, at
# CORE_UTILIZATION_MIN percent of the core or more. The die adds the strip's
# margins.
MACRO_ROW_NORTH = u_ring0 u_ring1 u_ring2
MACRO_ROW_SOUTH = u_ring3 u_dec u_ring4
MACRO_ORIENT_NORTH = R0
MACRO_ORIENT_SOUTH = MX
SIGNAL_CHANNEL = 85
NARROW_CHANNEL = 30
SIGNAL_GAP = 1
CORE_UTILIZATION_MIN = 75
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
DIE_AREA_MAX = 4770000
# Rows at the core's edge in each signal channel that take the port buffers
# and the feed-through; the rest of the channel is kept free of cells.
CHANNEL_MOUTH_ROWS = 20

# Release 3.0's pin-out, written by make compact-pins from its final DEF
COMPACT_PINS = flow/compact_pins.tcl

# Feed-through
# The si_start to si_ready gates are placed at the north channel's mouth,
# next to their pins.
FEED_THROUGH_FROM = si_start
FEED_THROUGH_TO = si_ready

# Placement
# Every stream signal crosses a channel's length between its pin and the
# band, and the feed-through sends si_start down it from the mouth, so the
# place stage repairs setup on those wires before it is judged.
PLACE_SETUP_REPAIR = 1
# The band holds the placed cells at about 45%, so the strip's target density
# of 0.55 filled it to 55 to 60% almost everywhere, and global route had one
# gcell over on Metal3 among the horizontal buses. A lower target spreads the
# cells over the free rows.
PLACE_DENSITY = 0.50

# Spares
# The stream pins stand a channel's length from their registers, and repair
# buffers that wire, so the spare stage looks further behind the ports for
# the interface registers that anchor its clusters.
SPARE_PORT_DEPTH = 8

# Global route
# The band carries both rows' horizontal buses in less than half the strip's
# length. With the strip's 0.5 on Metal3, global route left one gcell edge one
# track over on Metal3, where ring 0's buses pass the narrow channel's mouth
# under ring 0's east end and ring 1's west end (x 828, y 1210 um); with 0.45
# the same spot came back after the next placement (x 720, y 1174 um). Each
# time the router reported free tracks there (the overflow was against the
# adjusted capacity alone) and Metal3 was 34% used overall. 0.40 leaves the
# router two more Metal3 tracks a gcell; a density cap of 40% under the
# narrow channels' mouths, tried instead, cost 1.6 ns of placed slack.
ROUTE_LAYER_ADJUSTMENTS = Metal2:0.65 Metal3:0.4 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
# With release 3.0's pins, release 3.1's netlist left one Metal3 gcell edge
# one track over again, in the band just east of the same mouth (x 835,
# y 1195 um, 21 of 20 tracks), with the router's tightest area beside it at
# (850 to 878, 1195 to 1224 um). A reservation of 0.35 only moved the demand
# up with it (22 of 21), and routability-driven placement found nothing
# crowded by its estimate and placed the same. So the cells of that spot
# are held to a lower density, below the pin band, which thins out the
# local nets that share the edges with ring 0's buses. The box is x0 y0 x1
# y1 in um and a density in percent.
ROUTE_RELIEF = 800 1160 900 1234 30
