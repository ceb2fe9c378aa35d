# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC reads off the tree.
set ::clock_tree_built 1
source $::env(SITE_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
