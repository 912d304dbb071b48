# Chains are stitched by location after the first global placement: each
# chain takes its flops in nearest-neighbour order, from the edge where its
# scan ports lie. A partition chain lies behind its partition's gate, and
# the engine's register gates are open in shift, so no chain needs a lockup
# latch. SDFH has QN alone, so every stage inverts.

set block [ord::get_db_block]

proc location {inst} {
    $inst getLocation
}

# Nearest-neighbour order over buckets of 5 um, from the point (x, y).
proc nearest_order {insts x y} {
    set step [ord::microns_to_dbu 5.0]
    set buckets {}
    foreach inst $insts {
        lassign [location $inst] ix iy
        dict lappend buckets [list [expr {$ix / $step}] [expr {$iy / $step}]] $inst
    }
    set order {}
    set left [llength $insts]
    while {$left > 0} {
        set bx [expr {$x / $step}]
        set by [expr {$y / $step}]
        set best ""
        for {set ring 0} {$best eq "" || $ring <= $found_ring + 1} {incr ring} {
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $buckets [list $i $j]]} {
                        continue
                    }
                    foreach inst [dict get $buckets [list $i $j]] {
                        lassign [location $inst] ix iy
                        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $inst
                            set best_distance $distance
                            set best_key [list $i $j]
                            set found_ring $ring
                        }
                    }
                }
            }
        }
        set rest [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
        if {[llength $rest]} {
            dict set buckets $best_key $rest
        } else {
            dict unset buckets $best_key
        }
        lappend order $best
        lassign [location $best] x y
        incr left -1
    }
    return $order
}

# The net of a port, made if the netlist left the port open.
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# Links a chain from its scan input to its scan output. The output port was
# tied low in the RTL, and the tie cell goes.
proc stitch {flops index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts "scan_stitch: chain $index has [llength $flops] flops"
}

# The clock source of a flop: the gate or port at the root of its clock net,
# through buffers and inverters.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# CHAINS
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

switch [$block getName] {
    pitaya_top {
        # One chain on clk and one on clk_reg, both from the north edge.
        set register_gate {}
        set core_flops {}
        foreach flop $flops {
            if {[string match u_cg_reg* [clock_source $flop]]} {
                lappend register_gate $flop
            } else {
                lappend core_flops $flop
            }
        }
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        stitch [nearest_order $core_flops $x [$die yMax]] 10
        stitch [nearest_order $register_gate $x [$die yMax]] 11
    }
    pitaya_linebuf {
        # Two halves of one path, from the west edge.
        set order [nearest_order $flops [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]
        set half [expr {[llength $order] / 2}]
        stitch [lrange $order 0 [expr {$half - 1}]] 0
        stitch [lrange $order $half end] 1
    }
    default {
        # Two halves of one path, from the east edge.
        set order [nearest_order $flops [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]]
        set half [expr {[llength $order] / 2}]
        stitch [lrange $order 0 [expr {$half - 1}]] 0
        stitch [lrange $order $half end] 1
    }
}
