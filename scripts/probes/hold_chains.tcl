# PROBE P3: HOLD CHAINS AND THE SLACK WITHOUT THEM
# For each chain of hold buffers in a routed database: the kind of pin it
# ends at, the chain's delay and the end's hold slack, written as CSV to OUT;
# the slack less the chain's delay is what the end would have without it.
# Environment: LIBS, ODB, SDC, SPEF, OUT (one corner per session).
foreach f $::env(LIBS) { read_liberty $f }
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# per hold-chain: endpoint kind, chain delay, endpoint slack
proc pin_arr {name} { return [get_property [get_pins $name] arrival_max_rise] }
set rows {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set in ""; foreach it [$inst getITerms] { if {[$it isInputSignal]} { set in [$it getNet] } }
  set drv ""; foreach it [$in getITerms] { if {[$it isOutputSignal]} { set drv $it } }
  if {$drv ne "" && [string match hold* [[$drv getInst] getName]]} continue
  set first $inst; set cur $inst; set end ""; set last $inst
  for {set i 0} {$i < 60} {incr i} {
    set out ""; foreach it [$cur getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    set l ""; foreach it [$out getITerms] { if {[$it isInputSignal]} { set l $it; break } }
    if {$l eq ""} break
    set last $cur
    if {[string match hold* [[$l getInst] getName]]} { set cur [$l getInst]; continue }
    set end $l; break
  }
  if {$end eq ""} continue
  set a0 [get_property [get_pins [$first getName]/A] arrival_min_rise]
  set a1 [get_property [get_pins [$cur getName]/Y] arrival_min_rise]
  set d [expr {$a1 - $a0}]
  set ep "[[$end getInst] getName]/[[$end getMTerm] getName]"
  set kind [[$end getMTerm] getName]
  regsub {\[.*} $kind {} kind
  set ms [get_property [get_pins $ep] slack_min]
  lappend rows [list $kind [format %.1f $d] [format %.1f $ms]]
}
set f [open $::env(OUT) w]; foreach r $rows { puts $f [join $r ,] }; close $f
puts "rows [llength $rows]"
