# Planned repeaters and setup repair of the placed top, on wires estimated from the placement.
# The platform's cells to avoid are not set in this step, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)

# Repeaters of the long buses, planned from the legal places of their ends.
# They overlap the cells around them until these are placed again.
source [file join [file dirname [info script]] repeaters.tcl]
detailed_placement

# Setup repair of the rest
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Layer ranges of the long runs, kept with the nets in the database, so that
# the buffers of the tree's repairs pass them on
source [file join [file dirname [info script]] long_nets.tcl]
range_long_nets place
