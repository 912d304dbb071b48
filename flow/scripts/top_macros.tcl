# The engines stand in the west column, engine 0 at the south, behind the
# west port strip. The line buffer stands in the east column at the south,
# across the channel, and the top's own logic fills the space north of it.
proc partition {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "top_macros: no instance $name"
    }
    return $inst
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set strip 5.0
set halo 1.0
set channel 12.0

# ENGINES
set engine_x [expr {$core_left + $strip + $halo}]
set y [expr {$core_bottom + $halo}]
foreach index {0 1 2 3} {
    set engine [partition u_engine$index]
    place_macro -macro_name [$engine getName] -location [list $engine_x $y] -orientation R0
    set engine_height [ord::dbu_to_microns [[$engine getMaster] getHeight]]
    set y [expr {$y + $engine_height + $channel}]
}

# LINE BUFFER
set engine_width [ord::dbu_to_microns [[$engine getMaster] getWidth]]
set linebuf [partition u_linebuf]
place_macro -macro_name u_linebuf -location [list [expr {$engine_x + $engine_width + $channel}] [expr {$core_bottom + $halo}]] -orientation R0

foreach inst [list {*}[lmap index {0 1 2 3} {partition u_engine$index}] $linebuf] {
    $inst setPlacementStatus FIRM
}
