# Layout settings for the compact part with memory BIST. It takes the compact
# part's settings, outline and pin-out, and only the differences follow.
include flow/config_compact.mk

# Floorplan
# Release 3.0's core height, as given. The compact part's 75% rule would add
# two rows for the BIST's cells and take the die over its limit.
CORE_ROWS = 500

# Placement
# The part's own floorplan script takes release 3.0's outline without the
# compact part's relief box, and placed and routed with no gcell over
# capacity.
ROUTE_RELIEF =
