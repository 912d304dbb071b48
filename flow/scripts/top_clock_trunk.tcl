# CLOCK TRUNK
# The clock comes in at the north edge above the channel and runs down the
# channel to a root at its mid-height. From the root, every clock gate and the
# tree of the top's own registers get a branch of their own. The gates of the
# partitions stand beside the partitions' clock pins, and each branch gets
# delay later (top_clock_offsets.tcl), so that what lies behind each gate is
# clocked together with the top's registers.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set port_box [$clock_port getBBox]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}

# Channel between the engine column and the line buffer
set engine_east 0
set linebuf_west 1e12
foreach inst $partitions {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "pitaya_linebuf"} {
        set linebuf_west [$box xMin]
    } else {
        set engine_east [expr {max($engine_east, [$box xMax])}]
    }
}
set channel_x [ord::dbu_to_microns [expr {($engine_east + $linebuf_west) / 2}]]
set core [$block getCoreArea]
set root_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$core yMax]] - 2 * $row_height}]

# PARTITION GATES
# Each gate stands just outside its partition, level with the clock pin, so
# that it drives the pin over a few microns. The netlist's ICGx1 took 90 ps
# and gave a slew of 155 ps on the 11 fF of a partition's clock pin, which
# also lengthens the partition's own tree, so the gate is sized up.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set ::clock_gates {}
foreach inst $partitions {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "top_clock_trunk: [$inst getName]/clk is driven by [$gate getName], not by a clock gate"
    }
    $gate swapMaster $gate_master
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set gate_width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - [ord::microns_to_dbu 1.5] - $gate_width}]
    } else {
        set x [expr {[$box xMax] + [ord::microns_to_dbu 1.5]}]
    }
    $gate setLocation $x [expr {$pin_y - [ord::microns_to_dbu [expr {$row_height / 2}]]}]
    lappend ::clock_gates [$gate getName]
}

# The register clock gate stays where placement put it, beside its registers.
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::clock_gates} {
        lappend ::clock_gates [$inst getName]
    }
}

# TRUNK
# A port buffer at the pin and repeaters about every 100 um down the channel.
# The trunk routes on M7, where a BUFx16f stage took 30 ps for 48 um, almost
# all of it in the buffer, so stages twice as long save about 40 ps of
# insertion. With the port buffer and the root alone, the 190 um of wire was
# no quicker.
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
    -location [list $port_x $port_y] -buffer_name clock_port_buffer -net_name clock_trunk]
set steps [expr {max(1, int(ceil(($port_y - $root_y) / 100.0)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$port_y - ($port_y - $root_y) * $step / $steps}]
    set name [expr {$step == $steps ? "clock_root" : "clock_trunk_repeater"}]
    set trunk [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects [get_pins [get_name $trunk]/Y]] \
        -location [list $channel_x $y] -buffer_name $name -net_name clock_trunk]
}
set root_net [get_nets -of_objects [get_pins [get_name $trunk]/Y]]

# BRANCHES
# One buffer beside the root for each gate, and one for the register tree.
# The root's height is that of the row between engines 1 and 2, and the
# branches and their delay buffers stand in that row, just west of the
# channel, which has no tracks to spare at its mouth.
set branch_x [expr {[ord::dbu_to_microns $engine_east] - 6.0}]
set ::clock_branches {}
# A branch of more than 90 um, to the far engines, gets a repeater halfway,
# which took about 15 ps off its single 150 um wire.
foreach gate $::clock_gates {
    set branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
        -location [list $branch_x $root_y] -buffer_name clock_branch -net_name clock_branch]
    lappend ::clock_branches [get_name $branch]
    lassign [lmap value [[[$block findInst $gate] findITerm CLK] getAvgXY] {ord::dbu_to_microns $value}] found gate_x gate_y
    if {abs($gate_y - $root_y) + abs($gate_x - $branch_x) > 90.0} {
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
            -location [list [expr {($gate_x + $branch_x) / 2}] [expr {($gate_y + $root_y) / 2}]] \
            -buffer_name clock_branch_repeater -net_name clock_branch
    }
}
set registers {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_name $cell] ni [concat $::clock_gates $::clock_branches]} {
        lappend registers $pin
    }
}
set register_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $registers \
    -location [list $branch_x $root_y] -buffer_name register_clock_root -net_name register_clock]
lappend ::clock_branches [get_name $register_root]
puts "top_clock_trunk: root at $channel_x $root_y um, [llength $::clock_gates] gates, [llength $registers] registers"

# The tree builder takes these nets alone, so that the trunk stays as built:
# each branch, and the register clock behind the register gate. The flow's
# tree step reads CTS_ARGS after this hook, so the list goes there.
set tree_nets {}
foreach branch $::clock_branches {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $branch/Y]]]
}
foreach gate $::clock_gates {
    set gated [get_nets -of_objects [get_pins $gate/GCLK]]
    if {[llength [get_pins -of_objects $gated -filter "direction == input"]] > 1} {
        lappend tree_nets [get_full_name $gated]
    }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -max_skew 30]
