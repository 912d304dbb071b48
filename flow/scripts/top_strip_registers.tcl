# STRIP REGISTERS
# The strip registers of engine n (its rec{n}_valid register and its enable
# copy) must stay near rec{n}_ready, and the strip's reset synchroniser near
# the middle of the four rec ports. Left to itself the global placer pulls
# them toward the tracker, which feeds the enable copies, and leaves a die's
# height of wire in front of rec{n}_ready. Held inside the 5 um strip, which
# the port buffers fill, their gates were spread over the engine instead. So
# each group is held at the west end of the channel nearest its port, about
# 50 um from it, while the rest is placed, and freed for legalisation
# afterwards.
set block [ord::get_db_block]

proc pin_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "top_strip_registers: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Middles of the channels between the engines
set engines [lsort -integer -index 1 [lmap index {0 1 2 3} {
    set box [[$block findInst u_engine$index] getBBox]
    list [$box xMin] [$box yMin] [$box yMax]
}]]
set channels {}
foreach lower [lrange $engines 0 end-1] upper [lrange $engines 1 end] {
    lappend channels [expr {([lindex $lower 2] + [lindex $upper 1]) / 2}]
}
set channel_x [expr {[lindex $engines 0 0] + [ord::microns_to_dbu 2.0]}]

proc nearest_channel {y} {
    upvar 1 channels channels
    set best [lindex $channels 0]
    foreach channel $channels {
        if {abs($channel - $y) < abs($best - $y)} {
            set best $channel
        }
    }
    return $best
}

# A group stands one flop to a row, upward from the channel's middle row.
proc place_group {pattern x y} {
    set placed 0
    set row [row_at $x $y]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set box [$row getBBox]
        set pitch [$row getSpacing]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}] [$box yMin]
        $inst setPlacementStatus FIRM
        set row [row_at $x [$box yMax]]
        incr placed
    }
    if {$placed == 0} {
        error "top_strip_registers: nothing matches $pattern"
    }
    return $placed
}

# Groups that share a channel stand side by side.
set held 0
set step [ord::microns_to_dbu 3.0]
foreach index {0 1 2 3} {
    set x [expr {$channel_x + $index * $step}]
    set pattern [format {^u_strip\.\w+\[%d\]} $index]
    incr held [place_group $pattern $x [nearest_channel [pin_y rec${index}_ready]]]
}
set middle [nearest_channel [expr {([pin_y rec1_ready] + [pin_y rec2_ready]) / 2}]]
incr held [place_group {^u_strip\.u_sync_rst\.} [expr {$channel_x + 4 * $step}] $middle]
puts "top_strip_registers: $held strip registers held at the west ends of the channels"
