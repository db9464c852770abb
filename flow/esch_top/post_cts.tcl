# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The SDC finds its reference registers once the tree exists, so it is read
# again here and timing is repaired only afterwards.
set ::clock_tree_built 1
read_sdc $::env(ESCH_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
