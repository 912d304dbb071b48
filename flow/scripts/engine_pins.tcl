# WEST EDGE
# The streams to and from the die ports face the top's west strip.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

foreach stream {rec ref chr} {
    set_io_pin_constraint -region left:* -group -order -pin_names [port_names "${stream}_*"]
}

# EAST EDGE
# Command, line buffer, tracker, status, clock, reset and scan face the channel.
foreach group {cmd_* lb_req_* lb_rsp_* {trk_* pred_*} {busy blk_done pic_done slot}} {
    set_io_pin_constraint -region right:* -group -order -pin_names [port_names $group]
}
set_io_pin_constraint -region right:* -pin_names [port_names {clk rst_n scan_en scan_in* scan_out*}]
