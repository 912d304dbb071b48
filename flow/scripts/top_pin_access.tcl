# PIN ACCESS
# The partitions' channel pins stand packed on M4, about ten to a micron, and
# every one of their wires turns north or south within the channel. Global
# routing ran out of tracks in the column next to each pin band. So cells are
# kept out of a strip of the channel along each band, which leaves that
# column's tracks to the pins' wires. The blockage is soft, because the rows'
# end caps and taps stand in it.
set block [ord::get_db_block]
set strip 2.5
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
            set side east
        } else {
            set side west
        }
        # Only the pins that face the channel
        if {($side eq "east") != ([[$inst getMaster] getName] ne "pitaya_linebuf")} {
            continue
        }
        lappend ys [ord::dbu_to_microns $y]
    }
    if {[llength $ys] == 0} {
        continue
    }
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    if {[[$inst getMaster] getName] eq "pitaya_linebuf"} {
        set x1 [ord::dbu_to_microns [$box xMin]]
        set x0 [expr {$x1 - $strip}]
    } else {
        set x0 [ord::dbu_to_microns [$box xMax]]
        set x1 [expr {$x0 + $strip}]
    }
    create_blockage -region [list $x0 $bottom $x1 $top] -soft
    incr blocked
}
puts "top_pin_access: cells kept out beside the pins of $blocked partitions"
