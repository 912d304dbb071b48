foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views carry no port driver, which write_timing_model may count into
# every arc from the clock port. The partitions leave it out for
# PARTITION_VIEWS, but the top sets it on every input, so the command does
# nothing while the constraints are read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

set design $::env(DESIGN_NAME)
set role $::env(VIEW_ROLE)
write_timing_model -library_name ${design}_$role $::env(HANDOFF_DIR)/${design}_$role.lib

# The abstract is the same at every corner.
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
}
