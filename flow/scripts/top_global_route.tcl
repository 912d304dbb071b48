# CONSTRAINTS ON ROUTED ESTIMATES
# The port budgets count from the register nearest the mean clock arrival,
# which the clock tree step picked on placement estimates. It is picked again
# on the global routes, and timing is repaired once more.
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -global_routing

source [file join [file dirname [info script]] top_clock_branches.tcl]
report_branches "on the global routes"

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeat_repair.rpt
estimate_parasitics -global_routing
