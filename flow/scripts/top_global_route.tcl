# CLOCK OFFSETS ON THE GLOBAL ROUTES
# The tree step set each branch's delay chain on placement estimates, which
# take every clock wire as M5. Routed, the branches to the engines run on M7
# and came out about 10 ps earlier than estimated, and the delay that the
# tree step gave every other branch to match them was then too long. Each
# branch's chain is set again here, from the arrivals on the global routes,
# against the latest branch without delay.
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -global_routing

source [file join [file dirname [info script]] top_clock_branches.tcl]
report_branches "on the global routes"

# The delay buffers between the root and a branch buffer, root side first.
proc delay_chain {branch} {
    set chain {}
    set pin $branch/A
    while 1 {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        set cell [get_name [get_cells -of_objects $driver]]
        if {![string match clock_delay* $cell]} {
            return $chain
        }
        set chain [linsert $chain 0 $cell]
        set pin $cell/A
    }
}

proc chain_delay {branch chain} {
    if {[llength $chain] == 0} {
        return 0.0
    }
    expr {[pin_arrival $branch/A slow] - [pin_arrival [lindex $chain 0]/A slow]}
}

# A delay buffer comes out by joining its loads to its input net.
proc remove_delay {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Two passes, each timed on the new routes, since a change to one chain
# also changes the load on the root. A branch within half a buffer's delay
# of the aim is left as it is.
set tolerance 10.0
foreach pass {1 2} {
    set natural {}
    set chains {}
    set total_delay 0.0
    set total_buffers 0
    foreach branch $::clock_branches {
        set chain [delay_chain $branch]
        set delay [chain_delay $branch $chain]
        dict set chains $branch $chain
        dict set natural $branch [expr {[behind $branch slow] - $delay}]
        set total_delay [expr {$total_delay + $delay}]
        incr total_buffers [llength $chain]
    }
    set per_buffer [expr {$total_buffers ? $total_delay / $total_buffers : 20.0}]
    set aim [tcl::mathfunc::max {*}[dict values $natural]]

    set added 0
    set removed 0
    global_route -start_incremental
    foreach branch $::clock_branches {
        set chain [dict get $chains $branch]
        set wanted [expr {int(round(($aim - [dict get $natural $branch]) / $per_buffer))}]
        if {abs($aim - [behind $branch slow]) <= $tolerance} {
            continue
        }
        while {[llength $chain] > $wanted} {
            remove_delay [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            incr removed
        }
        set location [lmap value [[[ord::get_db_block] findInst $branch] getLocation] {ord::dbu_to_microns $value}]
        for {set count [llength $chain]} {$count < $wanted} {incr count} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $branch/A] \
                -location $location -buffer_name clock_delay -net_name clock_delay
            incr added
        }
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_offsets.rpt
    estimate_parasitics -global_routing
    puts [format "top_clock: pass %d, aim %.1f ps at the slow corner, %.1f ps a delay buffer, %d removed, %d added" \
        $pass $aim $per_buffer $removed $added]
}
report_branches "after the offsets on the global routes"

# CONSTRAINTS ON ROUTED ESTIMATES
# The port budgets count from the register nearest the mean clock arrival,
# which moved with the offsets. It is picked again on the global routes, and
# timing is repaired once more.
read_sdc $sdc_file
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeat_repair.rpt
estimate_parasitics -global_routing
