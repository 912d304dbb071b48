# REQUEST REGISTERS
# The channel register of the line buffer's requests stands beside the line
# buffer's request pins, where the requests of the four engines meet. The
# placer drew it with its multiplexers up to the top of engine 1's pins,
# where the channel was already full, so it is held beside the pins during
# global placement and freed afterwards.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [ord::microns_to_dbu 1.5]

set linebuf [$block findInst u_linebuf]
set pins [lmap iterm [$linebuf getITerms] {
    if {![string match req_* [[$iterm getMTerm] getName]]} continue
    lindex [$iterm getAvgXY] 2
}]
set east [expr {[[$linebuf getBBox] xMin] - $margin}]
set west [expr {[[[$block findInst u_engine1] getBBox] xMax] + $margin}]
set bottom [tcl::mathfunc::min {*}$pins]
set top [tcl::mathfunc::max {*}$pins]

set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_channel.req_*} [string map {\\ {}} [$inst getName]]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "top_request_registers: no request registers"
}

set rows [expr {max(1, ($top - $bottom) / $row_height)}]
set per_row [expr {int(ceil(double([llength $flops]) / $rows))}]
set pitch [expr {(($east - $west) / $per_row) / $site_width * $site_width}]
set count 0
foreach inst $flops {
    set y [expr {$bottom + ($count / $per_row) * $row_height}]
    set x [expr {$west + ($count % $per_row) * $pitch}]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        error "top_request_registers: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    incr count
}
puts "top_request_registers: $count request registers held beside the line buffer's request pins"
