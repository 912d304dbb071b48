# SRAM CLOCK PINS
# The SRAMs get a tree of their own from a buffer beside the clock port,
# ahead of the register tree. Their clock pins lie at the macro edges, up to
# 170 um from the port. In the line buffer the register tree, built to reach
# them too, came out at 244 ps of insertion against 105 ps without them, and
# a branch from the register tree clocked the far SRAMs up to 160 ps after
# the registers.
set block [ord::get_db_block]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]

set macro_loads {}
foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name
    [[$block findInst $macro_name] findITerm $pin_name] connect [$clock_port getNet]
    lappend macro_loads [get_pins $macro_name/$pin_name]
}

set micron [$block getDbUnitsPerMicron]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set trunk_x [expr {min(max([$port_box xMin], [$core xMin] + 3 * $micron), [$core xMax] - 3 * $micron)}]
set trunk_y [expr {min(max([$port_box yMin], [$core yMin] + 3 * $micron), [$core yMax] - 3 * $micron)}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $macro_loads \
    -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]] \
    -buffer_name sram_clock_root -net_name sram_clock
set sram_net [get_full_name [get_nets -of_objects [lindex $macro_loads 0]]]
clock_tree_synthesis -clk_nets $sram_net {*}[env_var_or_empty CTS_ARGS]
puts "post_cts: [llength $macro_loads] SRAM clock pins on a tree of their own from $sram_net"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean register arrival, so the
# constraints are read again once the tree is built, and timing is repaired
# against them.
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
