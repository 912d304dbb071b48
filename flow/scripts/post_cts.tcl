# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean register arrival, so the
# constraints are read again once the tree is built, and timing is repaired
# against them.
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
