# WEST STRIP
# The strip holds what lies between a west die pin and its engine pin: the
# port buffer and the buffers that placement adds behind it, and for
# rec{n}_ready the AND gate. The
# global placer spreads these into the engines, whose edge shares its bins
# with the 5 um strip, so each is moved back level with its die pin.
# Detailed placement legalises them.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc sinks_of {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The buffers between a net and the partition pin that it reaches, on the
# branch toward the partition only, or "none" where no partition is in reach.
proc toward_partition {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return {}
        }
    }
    if {$depth == 0} {
        return none
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        set beyond [toward_partition [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$beyond ne "none"} {
            return [list $inst {*}$beyond]
        }
    }
    return none
}

proc strip_cells_from {port} {
    set found {}
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT"} {
        set found [toward_partition $net 8]
        return [expr {$found eq "none" ? {} : $found}]
    }

    # Back through buffers, one gate and the strip registers that feed it,
    # as far as each cell drives this port alone.
    while {$net ne "NULL"} {
        set inst [driver_of $net]
        if {$inst eq "" || [[$inst getMaster] isBlock] || ([llength $found] && [sinks_of $net] > 1)} {
            break
        }
        lappend found $inst
        if {![is_buffer $inst]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [driver_of [$iterm getNet]]
                if {[sinks_of [$iterm getNet]] > 1} {
                    continue
                }
                while {$source ne "" && [is_buffer $source] && [sinks_of [[$source findITerm A] getNet]] == 1} {
                    lappend found $source
                    set source [driver_of [[$source findITerm A] getNet]]
                }
                if {$source ne "" && [string match u_strip.* [$source getName]]} {
                    lappend found $source
                }
            }
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

set moved 0
foreach port [$block getBTerms] {
    set pins [$port getBPins]
    if {[llength $pins] == 0 || [$port getNet] eq "NULL"} {
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] != [$die xMin]} {
        continue
    }
    set cells [strip_cells_from $port]
    foreach inst $cells {
        if {![$inst isFixed]} {
            $inst setLocation $strip_x [expr {([$box yMin] + [$box yMax]) / 2}]
            incr moved
        }
    }
}
puts "top_strip: $moved cells moved into the west strip"

# The groups held through global placement (top_place_groups.tcl) may now
# move in legalisation.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

source [file join [file dirname [info script]] check_placed.tcl]
