# CLOCK TREE REPORT
# The top's clock, stage by stage, from the clock port to each partition's
# clock pin and to the top's own registers, at each corner: the cells on the
# way (levels), the arrival at each partition's gate and pin, the
# partition's own insertion delay, and the spread of the top's registers.
# Arrivals are the mean of the early and late figures, in ps from the port.
# It reads what top_clock_branches.tcl defines, with the wires and
# constraints already loaded.
source [file join [file dirname [info script]] top_clock_branches.tcl]

# The clock path that ends at an input pin, port first: each cell with its
# master and the arrival at the pin that the clock enters.
proc clock_stages {pin} {
    set stages {}
    while 1 {
        set net [get_nets -of_objects [get_pins $pin]]
        if {[llength [get_ports -quiet -of_objects $net]]} {
            break
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "top_clock_report: no single driver on the clock net of $pin"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set pin [get_full_name [get_pins [get_name $cell]/$input]]
        set stages [linsert $stages 0 [list [get_name $cell] $master $pin]]
    }
    return $stages
}

proc stage_kind {name master} {
    if {[string match ICG* $master]} { return gate }
    if {[string match clock_delay* $name]} { return delay }
    if {[regexp {^(clock_port_buffer|clock_trunk_repeater|clock_root)} $name]} { return trunk }
    if {[regexp {^(clock_branch|register_clock_root)} $name]} { return branch }
    return tree
}

proc report_clock_tree {} {
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        puts "top_tree: $corner corner, ps from the clock port"
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set name [$inst getName]
            set partition [[$inst getMaster] getName]
            set pin "$name/clk"
            set stages [clock_stages $pin]
            set counts {trunk 0 branch 0 tree 0 delay 0 gate 0}
            set line {}
            set gate_at 0.0
            foreach stage $stages {
                lassign $stage cell master input
                set kind [stage_kind $cell $master]
                dict incr counts $kind
                set at [pin_arrival $input $corner]
                if {$kind eq "gate"} {
                    set gate_at $at
                }
                lappend line [format "%s %s %s %.1f" $kind $cell [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $master] $at]
            }
            set at_pin [pin_arrival $pin $corner]
            set own [dict get $::partition_insertion $partition $corner]
            puts [format "top_tree:   %-10s %2d cells (trunk %d, branch %d, tree %d, delay %d, gate %d), gate %.1f, pin %.1f, own insertion %.1f, registers %.1f" \
                $name [llength $stages] [dict get $counts trunk] [dict get $counts branch] [dict get $counts tree] \
                [dict get $counts delay] [dict get $counts gate] $gate_at $at_pin $own [expr {$at_pin + $own}]]
            puts "top_tree:     [join $line {; }]"
        }
        # The top's own registers: every clock pin behind the register root.
        set pins {}
        foreach branch $::clock_branches {
            if {[gate_of $branch] eq ""} {
                lappend pins {*}[registers_behind $branch/Y]
            }
        }
        set arrivals [lmap pin $pins {pin_arrival $pin $corner}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set stages [clock_stages [lindex $pins [lsearch -exact $arrivals $high]]]
        puts [format "top_tree:   registers  %d pins, mean %.1f, from %.1f to %.1f (spread %.1f), latest through %d cells" \
            [llength $pins] $mean $low $high [expr {$high - $low}] [llength $stages]]
    }
}
report_clock_tree
