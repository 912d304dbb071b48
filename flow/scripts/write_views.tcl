foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The partition's registers count from the clock pin, so that the top's tree
# can reach the pin earlier by the partition's own insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_ROLE).lib

# The abstract is the same at every corner.
if {$::env(VIEW_ROLE) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
