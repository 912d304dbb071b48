foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only, since the grid and the rails hide them. Cells are
# drawn only where a row is a pixel high or more, hence 4 pixels a micron.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(ceil(4.0 * [ord::dbu_to_microns [$die dx]]))}]
save_image -width $width \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
