# TIMING ECO ROUND
# One round on a signed-off routed database at the raised clock. Setup is
# repaired by cell sizing and threshold swaps, hold by buffers, so the
# netlist keeps its logic, its clock tree and its ports. Cells that keep
# their master are locked while the changed ones are legalised, and only nets
# whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
load_design eco_start.odb eco_start.sdc

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_round {title} {
    puts [format "eco_round: %s, setup %.1f ps (tns %.1f) at the slow corner, hold %.1f ps at the fast corner" \
        $title [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
    foreach {check type} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $type -sort_by_slack -group_path_count 1] 0]
        if {$path ne ""} {
            puts [format "eco_round:   worst %s path %s to %s" $check \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# CONSTRAINTS AT THE RAISED CLOCK
set ::clock_tree_built 1
set sdc_file $::env(ECO_SDC)
read_extracted $::env(RESULTS_DIR)/eco_start.spef
read_sdc $sdc_file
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
    puts "eco_round: [size_port_buffers $::env(ECO_PORT_MARGIN)] port buffers changed, margin $::env(ECO_PORT_MARGIN) ps"
    report_round "after port buffers"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,vt_swap" -skip_pin_swap
report_round "after setup repair"

# Faster cells can break hold at the fast corner on paths that had little
# to spare: the first top round left ref0_ready into u_engine0 at -2.0 ps.
# Hold is repaired with buffers, the setup margin kept.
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
read_extracted $::env(RESULTS_DIR)/eco_round.spef
report_round "after the round"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
