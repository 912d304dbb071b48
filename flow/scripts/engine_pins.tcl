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
# Each group has a band of its own, in the order from south to north that the
# top's channel was floorplanned for. Left to the pin placer, the groups took
# another order after a change inside the engine, and the top's channel then
# failed detailed routing with 30,018 violations.
foreach {group band} {
    lb_rsp_* 43.4-58.9
    {busy blk_done pic_done slot} 58.9-59.3
    {trk_* pred_*} 59.3-63.72
    lb_req_* 63.72-76.9
    cmd_* 76.9-83.3
} {
    set_io_pin_constraint -region right:$band -group -order -pin_names [port_names $group]
}
set_io_pin_constraint -region right:* -pin_names [port_names {clk rst_n scan_en scan_in* scan_out*}]
