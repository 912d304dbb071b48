# TIMING ECO ROUND
# One round on a signed-off routed database at the raised clock. Setup is
# repaired by cell sizing and threshold swaps, hold by buffers, so the
# netlist keeps its logic, its clock tree and its ports. Cells that keep
# their master are locked while the changed ones are legalised, and only nets
# whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir port_buffers.tcl]
load_design eco_start.odb eco_start.sdc

# The wires are extracted as sign-off extracts them, by the open extractor on
# a DEF of the database. The router's own extraction gave the top's clock
# trunk over the partitions up to a quarter less wire delay, and the round
# read chr2_ready 11 ps better than sign-off did.
proc read_extracted {name} {
    set ::env(ECO_DEF) $::env(RESULTS_DIR)/$name.def
    set ::env(ECO_SPEF) $::env(RESULTS_DIR)/$name.spef
    write_def $::env(ECO_DEF)
    exec $::env(ECO_EXTRACTOR) -no_splash -exit -threads $::env(NUM_CORES) [file join $::eco_dir extract.tcl] \
        > $::env(LOG_DIR)/${name}_extract.log 2>@1
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

# Sign-off times each corner in a session of its own, and the port delays
# count from the register nearest that corner's mean clock arrival. With both
# corners loaded, the SDC helper picks one register for both, 2.2 ps off each
# mean, so each step first moves the delays to the register of the corner that
# it times. They are read again without -add_delay, because the timer would
# keep the delay of the old reference pin beside the new one.
proc use_reference {corner} {
    set chosen {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sinks [::clock_arrival::sinks $name]
        if {![dict exists $sinks $corner]} {
            continue
        }
        set pins [dict get $sinks $corner]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
        dict set chosen $name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }

    set file $::env(OBJECTS_DIR)/eco_reference.sdc
    write_sdc -no_timestamp $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} \
                $line -> clock pin] && [dict exists $chosen $clock]} {
            set line [string map [list "\{$pin\}" "\{[dict get $chosen $clock]\}" " -add_delay" ""] $line]
            lappend delays $line
        }
    }
    set stream [open $file w]
    puts $stream [join $delays \n]
    close $stream
    read_sdc $file
}

proc report_round {title} {
    set setup_corner [lindex $::env(CORNERS) 0]
    set hold_corner [lindex $::env(CORNERS) end]
    use_reference $setup_corner
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set setup_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    use_reference $hold_corner
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
    puts [format "eco_round: %s, setup %.1f ps (tns %.1f) at the %s corner, hold %.1f ps at the %s corner" \
        $title $setup $tns $setup_corner $hold $hold_corner]
    foreach {check paths} [list setup $setup_paths hold $hold_paths] {
        foreach path $paths {
            puts [format "eco_round:   %s %.1f ps, %s to %s" $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# CONSTRAINTS AT THE RAISED CLOCK
set ::clock_tree_built 1
read_extracted eco_start
read_sdc $::env(ECO_SDC)
report_round "start at $::env(CLK_PERIOD) ps"

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Buffers behind input ports, which the repair leaves as they are
# (port_buffers.tcl), for a level that gives ECO_PORT_MARGIN.
if {[info exists ::env(ECO_PORT_MARGIN)] && $::env(ECO_PORT_MARGIN) ne ""} {
    use_reference [lindex $::env(CORNERS) 0]
    puts "eco_round: [size_port_buffers $::env(ECO_PORT_MARGIN)] port buffers changed, margin $::env(ECO_PORT_MARGIN) ps"
    report_round "after port buffers"
}
use_reference [lindex $::env(CORNERS) 0]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,vt_swap" -skip_pin_swap
report_round "after setup repair"

# Faster cells can break hold at the fast corner on paths that had little
# to spare: the first top round left ref0_ready into u_engine0 at -2.0 ps.
# Hold is repaired with buffers, the setup margin kept.
use_reference [lindex $::env(CORNERS) end]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
report_round "after hold repair"

# Resized cells are legalised around the others, which stay where they were.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ROUTING OF THE CHANGED NETS
set touched 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr touched
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set cells [llength [$block getInsts]]
puts [format "eco_round: %d of %d instances changed (%.2f%%), %d nets routed again" $touched $cells \
    [expr {100.0 * $touched / $cells}] $rerouted]
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
global_connect
read_extracted eco_round
report_round "after the round"

# The constraints go out with the reference registers that they pick
# themselves, for the flow's final report.
read_sdc $::env(ECO_SDC)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
