foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The tree is built, so the clock is propagated and the port budgets count
# from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top's tree reaches the clock pin earlier by the insertion delay that
# the view carries.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_ROLE).lib

# The abstract is the same at every corner.
if {$::env(VIEW_ROLE) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
