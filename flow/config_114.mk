# Layout settings for the 114.29 MHz grade, by stage. The grade drops into
# the 91.43 MHz part's slot, so it takes that part's settings, outline,
# macro row and pins, and only the differences follow.
include flow/config.mk

# Clock tree
# Reads are two-cycle paths in the grade, so the SRAM clock's lead over its
# interface registers no longer buys read time. It is still needed for the
# macro inputs' hold (up to 1.2 ns on A_DIN and 1.4 ns on A_ADDR at the slow
# corner, against about 0.3 ns of register clock-to-output), and it costs the
# address and write data paths only their 8.75 ns less the lead. So the lead
# stays at least 0.9 ns, asked as 1.1 ns as before.
SRAM_CLOCK_LEAD = 1.1

# Spares
# The spare flops' clock pins join the compute gate's clock.
SPARE_CLOCK_GATE = u_gate_compute.u_cell
