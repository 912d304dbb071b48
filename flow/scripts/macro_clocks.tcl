# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock here, so that the register
# tree is built over the registers alone, and get a tree of their own once
# it stands (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port [get_ports -quiet [get_property [lindex [all_clocks] 0] sources]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
puts "macro_clocks: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
