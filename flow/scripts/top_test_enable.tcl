# TEST ENABLE
# test_mode holds the clock gates open in the test modes and is a constant 0
# under the functional constraints that the flow reads, so repair leaves its
# net alone. The gates stand beside the partitions, 340 um apart, and sign-off
# holds the net to the slew limit in every mode. Its case analysis is lifted
# while the limits are repaired, and the constraints are read again after.
unset_case_analysis [get_ports test_mode]

# test_mode switches between the modes, so sign-off wants a buffer at its
# port, which the flow's port buffering leaves out on a constant input. The
# buffer stands beside the pin, and the second pass finds it there.
set test_block [ord::get_db_block]
set test_port [$test_block findBTerm test_mode]
set test_loads [[$test_port getNet] getITerms]
set test_first [[[lindex $test_loads 0] getInst] getMaster]
if {!([llength $test_loads] == 1 && [string match BUF* [$test_first getName]])} {
    set test_box [$test_port getBBox]
    set test_core [$test_block getCoreArea]
    set test_x [expr {min(max(([$test_box xMin] + [$test_box xMax]) / 2, [$test_core xMin]), [$test_core xMax])}]
    set test_y [expr {min(max(([$test_box yMin] + [$test_box yMax]) / 2, [$test_core yMin]), [$test_core yMax])}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$test_port getNet] getName]] \
        -location [list [ord::dbu_to_microns $test_x] [ord::dbu_to_microns $test_y]] \
        -buffer_name test_mode_buffer -net_name test_mode_buffered
    estimate_parasitics -placement
}
repair_design_helper
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
