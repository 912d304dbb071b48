# INPUT PORT BUFFERS
# Timing-driven global placement rebuilt the logic behind a few inputs and
# dropped their port buffers, which sign-off requires on every port that
# switches. Each input that meets anything but a lone buffer gets one again,
# beside its pin.
set block [ord::get_db_block]
set clock_ports [lmap pin [get_property [all_clocks] sources] { get_full_name $pin }]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$port getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }

    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name input_port_buffer -net_name input_port
    incr buffered
}
puts "port_buffers: $buffered input ports buffered again"
