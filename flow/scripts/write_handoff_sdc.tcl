foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the register nearest the mean clock arrival,
# which is found while the constraints are read: the extracted wires go first.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -digits 6 $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
