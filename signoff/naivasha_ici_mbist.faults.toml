# Broken memory test controllers
# Each patch changes ici_mbist in eco/release_4_0, so the part's sources are
# made again from the patched copy. The clean test's run catches a wrong
# access order through the SRAM shell's check and a short test through its
# count of complete tests. A controller that compares in the solid
# background only makes the same accesses as a good one, so it is caught by
# the fault run whose bridge only the checkerboard finds.

[[fault]]
patch = "eco/release_4_0/faults/down_steps_up.patch"
build = "make mbist-sources"
fails = "bench:run/test=mbist,mbist_check,mbist_complete=1,period_ns=8.75"

[[fault]]
patch = "eco/release_4_0/faults/checkerboard_without_row.patch"
build = "make mbist-sources"
fails = "bench:run/test=mbist,mbist_check,mbist_complete=1,period_ns=8.75"

[[fault]]
patch = "eco/release_4_0/faults/first_background_compares.patch"
build = "make mbist-sources"
fails = "bench"

[[fault]]
patch = "eco/release_4_0/faults/no_final_r0.patch"
build = "make mbist-sources"
fails = "bench:run/test=mbist,mbist_check,mbist_complete=1,period_ns=8.75"
