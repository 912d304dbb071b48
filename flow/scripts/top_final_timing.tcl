# TIMING BY CORNER
# The final report reads the extracted wires once for all corners. They are
# read here for each corner on its own, as sign-off reads them, and the
# constraints again, so that the port delays count from the register nearest
# the mean arrival of the routed tree.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]

foreach corner $::env(CORNERS) {
    puts [format "final_timing: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "final_timing: violations slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"

# CLOCK
source [file join [file dirname [info script]] top_clock_branches.tcl]
report_branches "on the extracted wires"
report_clock_latency -include_internal_latency
report_clock_skew

# TREE BY STAGE
source [file join [file dirname [info script]] top_clock_report.tcl]
