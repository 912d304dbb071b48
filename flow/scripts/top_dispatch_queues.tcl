# DISPATCH QUEUES
# Left to itself, the global placer strings each engine's command queue and
# its read multiplexers along the channel between the engine column and the
# line buffer. That channel carries every north-south wire of the top, since
# the partitions block M1 to M6, and its vertical tracks ran out beside the
# engines' pins. So each queue's registers are held in the gap just above
# their engine's pins, in the rows between engines (for the north engine, at
# the edge of the top's own area beside its pins), spread out so that the
# multiplexers can stand between them. They are freed for legalisation after
# global placement, as the strip registers are.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [ord::microns_to_dbu 1.5]

set engines [lsort -integer -index 1 [lmap index {0 1 2 3} {
    set box [[$block findInst u_engine$index] getBBox]
    list $index [$box yMin] [$box yMax] [$box xMax]
}]]
set linebuf_west [[[$block findInst u_linebuf] getBBox] xMin]

# Rows of the gap above an engine, from the channel westward, or for the
# northern engine rows east of the channel beside its pins, from the channel
# eastward: {x of the channel side, direction, bottom, top}.
proc gap_of {engine above} {
    upvar 1 margin margin linebuf_west linebuf_west block block
    lassign $engine index bottom top east
    if {$above ne ""} {
        return [list [expr {$east - $margin}] -1 [expr {$top + $margin}] [expr {[lindex $above 1] - $margin}]]
    }
    set pins [lmap iterm [[$block findInst u_engine$index] getITerms] {
        if {![string match cmd_data* [[$iterm getMTerm] getName]]} continue
        lindex [$iterm getAvgXY] 2
    }]
    return [list [expr {$linebuf_west + $margin}] 1 [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "top_dispatch_queues: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# The registers in a grid over a band of the gap, from depth "near" to
# depth "far" (um from the channel side), held FIRM.
proc hold_group {flops gap near far} {
    upvar 1 row_height row_height site_width site_width
    lassign $gap side direction bottom top
    set rows [expr {($top - $bottom) / $row_height}]
    set per_row [expr {int(ceil(double([llength $flops]) / $rows))}]
    set pitch [expr {([ord::microns_to_dbu [expr {$far - $near}]] / $per_row) / $site_width * $site_width}]
    set start [expr {$side + $direction * [ord::microns_to_dbu $near]}]
    set count 0
    foreach inst $flops {
        set y [expr {$bottom + ($count / $per_row) * $row_height}]
        set x [expr {$start + $direction * (($count % $per_row) * $pitch + ($direction < 0 ? [[$inst getMaster] getWidth] : 0))}]
        set row [row_at $x $y]
        set box [$row getBBox]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin]
        $inst setPlacementStatus FIRM
        incr count
    }
    return $count
}

set held 0
foreach engine $engines above [concat [lrange $engines 1 end] {{}}] {
    set index [lindex $engine 0]
    set gap [gap_of $engine $above]
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_dispatch\.queue\[(\d+)\]\[} [string map {\\ {}} [$inst getName]] -> entry] && $entry / 8 == $index} {
            lappend queue $inst
        }
    }
    if {[llength $queue] == 0} {
        error "top_dispatch_queues: no queue registers for engine $index"
    }
    incr held [hold_group $queue $gap 0.0 48.0]
}
puts "top_dispatch_queues: $held queue registers held above their engines"
