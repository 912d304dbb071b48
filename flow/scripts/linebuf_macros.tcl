# Each pair of banks stands back to back with its pins facing a spine of
# logic between them: the left bank is mirrored (MY) so that its pins, on the
# left edge in R0, face east.
proc place_pair {left right x y spine} {
    set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $spine}] $y] -orientation R0
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# BANKS
# Two rows of four, flush with the south and north edges of the core. The
# band between the rows holds the decode, bank select and rotate, next to the
# west pins, and the four spines carry the bank pins into it.
set spine 10.0
set pair_width [expr {2 * 16.72 + $spine}]
set east_pair [expr {$core_right - $pair_width}]
# place_macro puts the bank pins on the M4 tracks (0.048 um), so the north
# row is moved down to the track below to stay inside the core.
set north_row [expr {floor(($core_top - 84.0) / 0.048) * 0.048}]
place_pair [lindex $banks 0] [lindex $banks 1] $core_left $core_bottom $spine
place_pair [lindex $banks 2] [lindex $banks 3] $east_pair $core_bottom $spine
place_pair [lindex $banks 4] [lindex $banks 5] $core_left $north_row $spine
place_pair [lindex $banks 6] [lindex $banks 7] $east_pair $north_row $spine

foreach inst $banks {
    $inst setPlacementStatus FIRM
}
