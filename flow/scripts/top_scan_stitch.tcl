# The top's chains are stitched after global placement, once the groups held
# through it (top_place_groups.tcl) have their places; stitched before, some
# links ran 50 um. The clk chain also takes the flops behind the dispatch
# queue and channel gates, which test_mode holds open in the test modes and
# the clock offsets clock together with the free registers, so it needs no
# lockup latch either.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN OUTPUTS
# The top's two chains end on flops that no reset clears, so each output
# passes an AND gate with test_mode, as the partitions' chains do in the RTL.
# test_mode holds every scan output constant in the flow's constraints, so
# the flow leaves them without port buffers, and each gets one here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_by_port {inst port} {
    upvar 1 core core row_height row_height
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The port keeps a net of its own name. Left on the inner net, that name made
# sign-off's equivalence check read the port as its own driver, a loop.
proc insert_after {port master name} {
    set block [ord::get_db_block]
    set driven [$port getNet]
    if {[$driven getName] eq [$port getName]} {
        $driven rename "${name}_input"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block [$port getName]]
    $port disconnect
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $output
    $port connect $output
    return $inst
}

foreach index {10 11} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set gate [insert_after $port AND2x2_ASAP7_75t_R scan_out_gate_$index]
    [$gate findITerm B] connect [port_net test_mode]
    place_by_port $gate $port
}
for {set index 0} {$index < 12} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    place_by_port [insert_after $port BUFx4_ASAP7_75t_R scan_out_buffer_$index] $port
}
global_connect
puts "top_scan_stitch: scan outputs gated and buffered"

source [file join [file dirname [info script]] top_strip.tcl]
