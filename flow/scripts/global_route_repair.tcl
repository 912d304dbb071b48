# CONSTRAINTS ON ROUTED ESTIMATES
# The port delays count from the register nearest the mean clock arrival,
# which the clock tree step picked on placement estimates. On the global
# routes that register drifted up to 15 ps off the mean, so repair saw the
# ports' setup too tight and their hold too loose, and left port paths that
# missed hold at the fast corner. The register is picked again here, and
# timing is repaired once more.
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
source [file join [file dirname [info script]] partition_aims.tcl]
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeat_repair.rpt
estimate_parasitics -global_routing
