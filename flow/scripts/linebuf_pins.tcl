# WEST EDGE
# Every port faces the top's channel, in the band between the two rows of
# banks, where the decode and the rotate sit.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top 0
set north_bottom 1e9
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
        set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set band "left:[expr {$south_top + 3.0}]-[expr {$north_bottom - 3.0}]"

foreach group {req_* rsp_*} {
    set_io_pin_constraint -region $band -group -order -pin_names [port_names $group]
}
set_io_pin_constraint -region $band -pin_names [port_names {clk rst_n scan_en scan_in* scan_out*}]
