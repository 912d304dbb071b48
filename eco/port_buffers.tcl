# PORT BUFFERS
# The repair leaves the buffers behind the input ports as they are: in the
# top's rounds at 870 ps, u_engine3/ref_ready stayed the worst endpoint with
# its RVT BUFx4 whatever margin or area weight the repair was given. Flat
# timing across the levels reads the inputs into the engines 13.4 to 14.4 ps
# shorter than the top's own timing on the partitions' views (all eight ready
# inputs and rec0_valid), since its mean register arrival, from which the
# port budgets count, takes in the partitions' registers.
#
# size_port_buffers MARGIN: each buffer that an input port drives alone,
# whose port keeps less than MARGIN (ps) of setup slack, is given the buffer
# that leaves the port's worst path the most slack, among the buffers that
# the round may use. Within 0.1 ps of the best, the smaller cell is taken.
# Returns the number of buffers changed.

proc eco_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc eco_port_slack {port} {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

proc size_port_buffers {margin} {
    set candidates {}
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        if {[get_property $cell is_buffer] && ![eco_dont_use $name]} {
            lappend candidates [list $name [get_property $cell area]]
        }
    }
    set candidates [lsort -index 0 $candidates]
    if {![llength $candidates]} {
        error "size_port_buffers: no buffer that the round may use"
    }
    set changed 0
    foreach port [lsort [lmap p [get_ports -filter "direction==input"] {get_full_name $p}]] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $port]] -filter "direction==input"]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [get_cells -of_objects $loads]
        if {![get_property $inst is_buffer]} {
            continue
        }
        set slack [eco_port_slack [get_ports $port]]
        if {$slack eq "" || $slack >= $margin} {
            continue
        }
        set name [get_full_name $inst]
        set old [get_name [get_lib_cells -of_objects $inst]]
        set best_cell $old
        set best_slack $slack
        set best_area [get_property [get_lib_cells -of_objects $inst] area]
        foreach candidate $candidates {
            lassign $candidate cell area
            replace_cell $inst $cell
            set s [eco_port_slack [get_ports $port]]
            if {$s eq ""} {
                continue
            }
            if {$s > $best_slack + 0.1 || ($s > $best_slack - 0.1 && $area < $best_area)} {
                if {$s > $best_slack} {
                    set best_slack $s
                }
                set best_cell $cell
                set best_area $area
            }
        }
        replace_cell $inst $best_cell
        set final [eco_port_slack [get_ports $port]]
        puts [format "eco_round: port buffer %s on %s: %s to %s, setup %.1f to %.1f ps" \
            $name $port $old $best_cell $slack $final]
        if {$best_cell ne $old} {
            incr changed
        }
    }
    return $changed
}
