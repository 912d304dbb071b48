# RESPONSE REGISTERS
# Each engine's response register drives the engine's 160 response pins,
# which stand packed on its east edge between the command and tracker pins.
# Left free, the placer drew the registers 10 to 25 um north of their pins in
# some runs, and their wires then crossed the tracker and request pins, where
# the router ran out of tracks. So each register bit is held level with its
# pin, just east of the pin access strip, and its clock gate in the middle of
# the group, during global placement. They are freed for legalisation after.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip [ord::microns_to_dbu 2.7]

proc row_containing {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "top_response_registers: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc hold_at {inst x y} {
    upvar 1 site_width site_width
    set row [row_containing $x $y]
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    return [$box yMin]
}

# Registers and gates by engine and bit
set registers [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_channel\.responses\[(\d)\]\.data\[(\d+)\]} $name -> index bit]} {
        dict set registers $index $bit $inst
    } elseif {[regexp {^u_channel\.responses\[(\d)\]\.u_cg_response\.} $name -> index]} {
        dict set gates $index $inst
    }
}

set held 0
foreach index {0 1 2 3} {
    set engine [$block findInst u_engine$index]
    set west [expr {[[$engine getBBox] xMax] + $strip}]
    set pins [dict create]
    foreach iterm [$engine getITerms] {
        if {[regexp {^lb_rsp_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            dict set pins $bit [lindex [$iterm getAvgXY] 2]
        }
    }
    if {[dict size $pins] != 160 || ![dict exists $registers $index] || [dict size [dict get $registers $index]] != 160} {
        error "top_response_registers: engine $index has [dict size $pins] response pins and [expr {[dict exists $registers $index] ? [dict size [dict get $registers $index]] : 0}] response registers"
    }

    # Registers in the same row stand side by side, from the strip eastwards.
    set next [dict create]
    foreach bit [lsort -integer [dict keys $pins]] {
        set inst [dict get $registers $index $bit]
        set row_y [[[row_containing $west [dict get $pins $bit]] getBBox] yMin]
        set x [expr {[dict exists $next $row_y] ? [dict get $next $row_y] : $west}]
        hold_at $inst $x [dict get $pins $bit]
        dict set next $row_y [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
        incr held
    }

    if {![dict exists $gates $index]} {
        error "top_response_registers: no response clock gate for engine $index"
    }
    set ys [dict values $pins]
    hold_at [dict get $gates $index] [expr {$west + [ord::microns_to_dbu 4.5]}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
puts "top_response_registers: $held response registers held level with their engines' pins"
