# ----------------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the tree's mean arrival, so it is read again
# once the tree exists, and timing is repaired only after that.
set ::clock_tree_built 1
source $::env(PRECODER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
