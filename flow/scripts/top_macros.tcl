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
# place_macro puts the engines' M4 pins on the 0.048 um tracks, so each
# engine moves to the track nearest its place. The engines are therefore
# spaced by a whole number of tracks, rounded down, which keeps every channel
# at 12 um or less: 85.86 um engines spaced by 97.86 um came out with
# channels of 11.964 and 12.012 um.
set track 0.048
set engine_x [expr {$core_left + $strip + $halo}]
set y [expr {$core_bottom + $halo}]
foreach index {0 1 2 3} {
    set engine [partition u_engine$index]
    place_macro -macro_name [$engine getName] -location [list $engine_x $y] -orientation R0
    if {$index == 0} {
        set engine_height [ord::dbu_to_microns [[$engine getMaster] getHeight]]
        set y [ord::dbu_to_microns [lindex [$engine getLocation] 1]]
        set pitch [expr {floor(($engine_height + $channel) / $track) * $track}]
    }
    set y [expr {$y + $pitch}]
}

# LINE BUFFER
set engine_width [ord::dbu_to_microns [[$engine getMaster] getWidth]]
set linebuf [partition u_linebuf]
place_macro -macro_name u_linebuf -location [list [expr {$engine_x + $engine_width + $channel}] [expr {$core_bottom + $halo}]] -orientation R0

foreach inst [list {*}[lmap index {0 1 2 3} {partition u_engine$index}] $linebuf] {
    $inst setPlacementStatus FIRM
}
