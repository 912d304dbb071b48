# CLOCK BRANCHES
# The branches from the clock root (top_clock_trunk.tcl) and what each one
# clocks. The partitions' insertion delays come from their routed databases
# (top_partition_insertion.tcl), as the mean register arrival that their own
# port budgets count from.
source $::env(PARTITION_INSERTION_FILE)

set ::clock_branches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_branch|register_clock_root)[0-9]*$} [$inst getName]]} {
        lappend ::clock_branches [$inst getName]
    }
}
if {[llength $::clock_branches] == 0} {
    error "top_clock_branches: no clock branches in the design"
}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        error "top_clock_branches: no clock arrival at $pin"
    }
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    expr {($early + $late) / 2}
}

# The gate at the end of a branch, past the buffers that the tree builder
# put on its wire, or "" for the register tree.
proc gate_of {branch} {
    set driver $branch
    while 1 {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]] -filter "direction == input"]
        if {[llength $loads] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $loads]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_name $cell]
        }
        if {![string match BUF* [get_property $cell ref_name]]} {
            return ""
        }
        set driver [get_name $cell]
    }
}

# What the branch clocks: the partition's registers, or the registers behind
# the register gate, or the top's own registers.
proc behind {branch corner} {
    set gate [gate_of $branch]
    if {$gate eq ""} {
        return [mean_arrival [registers_behind $branch/Y] $corner]
    }
    set gated [get_nets -of_objects [get_pins $gate/GCLK]]
    foreach pin [get_pins -of_objects $gated -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro]} {
            set partition [get_property $inst ref_name]
            return [expr {[pin_arrival [get_full_name $pin] $corner] + [dict get $::partition_insertion $partition $corner]}]
        }
    }
    foreach clock [all_clocks] {
        if {[get_full_name [get_property $clock sources]] eq "$gate/GCLK"} {
            return [mean_clock_arrival [get_name $clock] $corner]
        }
    }
    mean_arrival [registers_behind $gate/GCLK] $corner
}

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

# The clock pins of the top's registers that an output pin clocks, through
# the buffers and inverters of its tree.
proc registers_behind {driver} {
    set pins {}
    set nets [list [get_nets -of_objects [get_pins $driver]]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins [get_name $cell]/Y]]
            } else {
                lappend pins [get_full_name $pin]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "top_clock_branches: no registers behind $driver"
    }
    return $pins
}

proc report_branches {title} {
    puts "top_clock: $title"
    foreach corner {slow fast} {
        set registers [mean_clock_arrival clk $corner]
        puts [format "top_clock:   %s, top registers %.1f ps" $corner $registers]
        foreach branch $::clock_branches {
            set gate [gate_of $branch]
            set gate [expr {$gate eq "" ? "registers" : $gate}]
            puts [format "top_clock:     %-26s behind it %6.1f ps, %+6.1f ps from the registers" \
                $gate [behind $branch $corner] [expr {[behind $branch $corner] - $registers}]]
        }
    }
}

