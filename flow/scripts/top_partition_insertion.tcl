# PARTITION INSERTION DELAY
# The mean clock arrival at a partition's registers, from its clock pin, as
# its own constraints count its port budgets. It is read from the routed
# database and its extracted wires at one corner, with no driving cell on the
# clock pin, since at the top a clock gate drives it.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set insertion [mean_clock_arrival clk]
set out [open $::env(INSERTION_FILE) a]
puts $out [format "dict set ::partition_insertion %s %s %.1f" $::env(DESIGN_NAME) $::env(CORNER_NAME) $insertion]
close $out
puts [format "top_partition_insertion: %s %s %.1f ps" $::env(DESIGN_NAME) $::env(CORNER_NAME) $insertion]
