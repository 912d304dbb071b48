foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and signal wires, without the supply grid and the fill, which hide
# them. Four pixels a micron, as for the placed pictures.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(ceil(4.0 * [ord::dbu_to_microns [$die dx]]))}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
