# Timing repair after the tree, with port budgets that follow the built tree
# The stock step repairs before its hook and reads port delays taken with ideal clocks, so it is skipped
# (SKIP_CTS_REPAIR_TIMING) and done here once the SDC has been read again against the tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
