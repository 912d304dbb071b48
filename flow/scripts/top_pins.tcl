# WEST EDGE
# Each engine's streams leave the die beside that engine, across the strip.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

foreach index {0 1 2 3} {
    set box [[[ord::get_db_block] findInst u_engine$index] getBBox]
    set region "left:[ord::dbu_to_microns [$box yMin]]-[ord::dbu_to_microns [$box yMax]]"
    foreach stream {rec ref chr} {
        set_io_pin_constraint -region $region -group -order -pin_names [port_names "${stream}${index}_*"]
    }
}

# NORTH EDGE
# Command, registers, clock, resets and test ports face the parser.
foreach group {cmd_* s_axil_*} {
    set_io_pin_constraint -region top:* -group -order -pin_names [port_names $group]
}
set_io_pin_constraint -region top:* -pin_names [port_names {clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}]
