# CLOCK OFFSETS
# Behind each gate lies either a partition, whose own tree takes its insertion
# delay from the clock pin, or the register clock's tree. Each branch gets
# buffers ahead of it until what it clocks is reached at the slow corner
# together with the top's own registers, the latest of them setting the aim.
source [file join [file dirname [info script]] top_clock_branches.tcl]
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_branches "after the tree"

# DELAY
# Buffers go ahead of a branch one at a time, each timed again, until what it
# clocks is within half a buffer's delay (about 8 ps at the slow corner) of
# the latest branch. A buffer also loads the root a little, so the branches
# are timed again in a second round against the same aim.
set aim 0
foreach branch $::clock_branches {
    set aim [expr {max($aim, [behind $branch slow])}]
}
set tolerance 8.0
set added 0
foreach round {1 2} {
    foreach branch $::clock_branches {
        set location [lmap value [[[ord::get_db_block] findInst $branch] getLocation] {ord::dbu_to_microns $value}]
        while {$aim - [behind $branch slow] > $tolerance} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $branch/A] \
                -location $location -buffer_name clock_delay -net_name clock_delay
            estimate_parasitics -placement
            incr added
        }
    }
}
puts "top_clock: aim [format %.1f $aim] ps at the slow corner, $added delay buffers"
report_branches "after the offsets"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival of the built tree, so the
# constraints are read again before timing is repaired.
read_sdc $sdc_file
estimate_parasitics -placement
source [file join [file dirname [info script]] top_test_enable.tcl]
repair_timing_helper
detailed_placement
