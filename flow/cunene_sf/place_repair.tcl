# Setup repair of the placed top, on wires estimated from the placement.
# Placement resizes and buffers for slew and load alone, so the long spine and
# channel wires keep repeaters that are too weak and too far apart. The
# platform's cells to avoid are not set in this step, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
