# Each pair of macros stands back to back with its pins facing a spine of
# logic between them: the left macro is mirrored (MY) so that its pins, on the
# left edge in R0, face east.
proc place_pair {left right x y spine} {
    set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $spine}] $y] -orientation R0
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# NEIGHBOUR STORE
# The four 128x64 banks line the north edge in two pairs, flush with the core
# so that no short rows are left above them, on the west side where the
# reference builder and the reconstruction port use them. The east side is
# left to the command and gather logic.
set banks [macros_of fakeram7_128x64]
# place_macro puts the macro pins on the M4 tracks (0.048 um), so the north
# row is moved down to the track below to stay inside the core.
set bank_y [expr {floor(($core_top - 21.6) / 0.048) * 0.048}]
place_pair [lindex $banks 0] [lindex $banks 1] [expr {$core_left + 16.0}] $bank_y 10.0
place_pair [lindex $banks 2] [lindex $banks 3] [expr {$core_left + 68.0}] $bank_y 10.0

# DOWN-SAMPLED LUMA
# The four register files line the south edge, also on the west side, under
# the down-sampler and the predictor.
set files [macros_of fakeregfile_64x64]
place_pair [lindex $files 0] [lindex $files 1] [expr {$core_left + 16.0}] $core_bottom 10.0
place_pair [lindex $files 2] [lindex $files 3] [expr {$core_left + 50.0}] $core_bottom 10.0

foreach inst [concat $banks $files] {
    $inst setPlacementStatus FIRM
}
