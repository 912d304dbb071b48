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

# REGISTER TREE BEHIND THE SRAMS
# Port budgets count from the mean register arrival, and the SRAMs need 50 ps
# of hold on every input. Where the SRAM tree reaches its pins after the
# registers, every path from a port or a register into an SRAM needs that
# offset again as hold delay, on each bit and each bank: in the line buffer
# the SRAM clock came 47 ps after the registers at the fast corner, and hold
# repair put 1,260 buffers beside 2,824 cells of logic (run record Area
# recovery). The register tree then gets buffers ahead of its root, one at a
# time, until its mean arrival is within 8 ps of the SRAMs'. Both are taken
# at the fast corner, where hold is tightest: the delay buffers shrink more
# from the slow corner to the fast one than the SRAM tree's long wires, and
# a balance at the slow corner left the registers 15 ps ahead at the fast
# one. Where the SRAMs are reached first, as in the engine, nothing is added.
estimate_parasitics -placement
proc mean_clock_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
        set at [string first "(clk ^) r " $text]
        if {$at < 0} {
            error "post_cts: no clock arrival at [get_full_name $pin]"
        }
        scan [string range $text [expr {$at + 10}] end] %f:%f early late
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_clock_pins $pin
    }
}
set register_roots {}
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sram_clock_root* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend register_roots [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set sram_arrival [mean_clock_pin_arrival $macro_loads]
set register_arrival [mean_clock_pin_arrival $register_clock_pins]
puts [format "post_cts: fast corner, SRAMs at %.1f ps, registers at %.1f ps, %d register tree roots" \
    $sram_arrival $register_arrival [llength $register_roots]]
set delayed 0
if {$sram_arrival - $register_arrival > 8.0} {
    if {[llength $register_roots] != 1} {
        error "post_cts: the register tree has [llength $register_roots] roots on the clock net"
    }
    set root [lindex $register_roots 0]
    set location [lmap value [[$block findInst [get_name [get_cells -of_objects $root]]] getLocation] {ord::dbu_to_microns $value}]
    while {$sram_arrival - $register_arrival > 8.0 && $delayed < 20} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $root \
            -location $location -buffer_name register_clock_delay -net_name register_clock_delay
        estimate_parasitics -placement
        set register_arrival [mean_clock_pin_arrival $register_clock_pins]
        incr delayed
    }
}
puts [format "post_cts: %d delay buffers ahead of the register tree, registers now at %.1f ps" \
    $delayed $register_arrival]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean register arrival, so the
# constraints are read again once the tree is built, and timing is repaired
# against them.
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
source [file join [file dirname [info script]] partition_aims.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
