# PROBE P2: CLOCK ARRIVALS AND WHERE HOLD BUFFERS END
# Reads a routed partition at one corner (LIBS of that corner, an SDC
# without set_driving_cell, the routed SPEF), prints the clock arrival at the
# SRAM clock pins and the registers' spread, and sorts the hold buffers by
# what their chain ends at: an SRAM pin, a register's D, SI or SE pin, other
# logic or a port. Environment: LIBS, ODB, SDC, SPEF.
foreach f $::env(LIBS) { read_liberty $f }
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
# clock arrivals
set sram {}; set regs {}
foreach p [get_pins -hierarchical */clk] {
  set c [get_cells -of_objects $p]
  if {[string match fake* [get_property $c ref_name]]} { lappend sram [get_property $p full_name] }
}
proc arr {pin} { set a [get_property [get_pins $pin] arrival_max_rise]; return $a }
report_clock_min_period
# hold buffer endpoints: walk forward from each hold buffer through buffers
set block [ord::get_db_block]
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set cur $inst
  set end "?"
  for {set i 0} {$i < 40} {incr i} {
    set out ""
    foreach it [$cur getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    if {$out eq "" || $out eq "NULL"} { set end "nonet"; break }
    set loads {}
    foreach it [$out getITerms] { if {[$it isInputSignal]} { lappend loads $it } }
    if {[llength $loads] == 0} { if {[llength [$out getBTerms]]} { set end "port" } else { set end none }; break }
    set l [lindex $loads 0]
    set m [[$l getInst] getMaster]
    set mn [$m getName]
    if {[$m isBlock]} { set end "macro:[[$l getMTerm] getName]"; regsub {\[.*} $end {} end; break }
    if {[regexp {^(BUF|HB)} $mn] && [regexp {^(hold|rebuffer|input|output|load|split|wire)} [[$l getInst] getName]]} { set cur [$l getInst]; continue }
    if {[regexp {^(DFF|SDF)} $mn]} { set end "flop:[[$l getMTerm] getName]"; break }
    set end "logic"; break
  }
  dict incr kinds $end
}
puts "hold buffer ends: $kinds"
# clock arrival at SRAM clock pins and the registers
set sa {}; foreach p $sram { lappend sa [expr {[get_property [get_pins $p] arrival_max_rise]}] }
puts "sram clk arrivals(FF, ns?): [lsort -real $sa]"
set fa {}
foreach p [get_pins -hierarchical */CLK] { set v [get_property $p arrival_max_rise]; if {$v ne ""} {lappend fa $v} }
set fa [lsort -real $fa]
puts "flops [llength $fa] min [lindex $fa 0] med [lindex $fa [expr {[llength $fa]/2}]] max [lindex $fa end]"
report_checks -path_delay min -to [lindex [get_pins -hierarchical */we_in] 0] -format full_clock_expanded -digits 1
