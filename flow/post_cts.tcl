# =============================================================================
# post_cts.tcl  -  port budgets and repair behind the tree
# =============================================================================

# Port delays count from each clock's mean arrival once the tree exists, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(RWV_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
