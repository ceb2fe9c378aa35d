# TOP BRANCH AGAINST THE SITES
source [file join [file dirname [info script]] clock_balance.tcl]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC reads off the tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
