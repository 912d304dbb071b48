# REPAIR ON THE ROUTED WIRES
# The top's long wires run in the channel and, where it is full, round
# through the rows between the engines, so their routes come out longer than
# global routing had them. The clock offsets were set on placement estimates
# too. So once routed, the design is extracted, the clock branches are timed
# again, and the early ones get more delay buffers. Timing and slew are then
# repaired on the extracted wires, and every net whose pins changed is
# routed again.
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
proc read_extracted {} {
    upvar 1 spef spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_extracted
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]

# Pins of every net and place and cell of every instance, before a repair
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc record_layout {} {
    set ::pins_before {}
    foreach net [[ord::get_db_block] getNets] {
        dict set ::pins_before [$net getName] [net_pins $net]
    }
    set ::cells_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Nets whose pins were added, removed or moved lose their wires, so that the
# router lays them again.
proc unroute_changed {} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set changed [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    set count 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

record_layout
global_route -start_incremental

# CLOCK OFFSETS
source [file join [file dirname [info script]] top_clock_branches.tcl]
report_branches "on the routed wires"
set aim 0
foreach branch $::clock_branches {
    set aim [expr {max($aim, [behind $branch slow])}]
}
# A buffer goes in only where it brings the branch nearer the aim, so the
# tolerance is half a BUFx2's delay on these short wires (22 ps at SS).
set tolerance 11.0
set added 0
foreach branch $::clock_branches {
    set location [lmap value [[$block findInst $branch] getLocation] {ord::dbu_to_microns $value}]
    while {$aim - [behind $branch slow] > $tolerance} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $branch/A] \
            -location $location -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        read_extracted
        incr added
    }
}
puts "top_clock: aim [format %.1f $aim] ps at the slow corner on the routed wires, $added delay buffers added"

# TIMING AND SLEW
# The constraints are read again, since the register nearest the mean clock
# arrival may have changed with the offsets. The routing stage clears the
# flow's repair margins, so they come from a setting of their own.
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
# Slew goes last, since hold repair put weak buffers at the far ends of
# long wires.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing {*}$::env(ROUTED_REPAIR_ARGS)
source [file join [file dirname [info script]] top_test_enable.tcl]
detailed_placement

set rerouted [unroute_changed]
global_route -end_incremental
puts "top_routed_repair: $rerouted nets routed again"
detailed_route {*}$::all_args

# SLEW ON THE NEW WIRES
# The nets that the repair added or moved were sized on estimates, and one
# new 53 um net in the channel, from a BUFx2, came out at 313 ps of slew in
# this extraction and 342 ps in sign-off's, against the limit of 320 ps.
# Slew is therefore repaired once more on the extracted wires, with the
# flow's margin, which covers the difference between the two extractions.
# The buffers of that pass get new wires too, and in the channel two of them
# took detours of 45 and 110 um and left 0.60 ns of slew, so the pass is
# repeated, at most three times, until it changes nothing.
for {set pass 1} {$pass <= 3} {incr pass} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_extracted
    set over [sta::max_slew_violation_count]
    record_layout
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    set rerouted [unroute_changed]
    global_route -end_incremental
    puts "top_routed_repair: slew pass $pass, $over pins over the limit, $rerouted nets routed again"
    if {$rerouted == 0} {
        break
    }
    detailed_route {*}$::all_args
}
