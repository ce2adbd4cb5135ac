# Repair after the clock tree, against budgets that follow the tree
#
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here and the
# flow's own repair of this step is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(SF_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
