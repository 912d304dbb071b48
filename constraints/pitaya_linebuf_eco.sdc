# The ECO's constraints are the signed-off ones at the raised clock, except
# that the setup uncertainty stays at its signed-off figure: the clock's
# jitter does not shrink with its period, and the specification's figure is
# an absolute one.
source [file join [file dirname [info script]] pitaya_linebuf.sdc]

if {$mode eq "func"} {
    set_clock_uncertainty -setup [expr {ceil(0.3 * max($clk_period, 909)) / 10.0}] [get_clocks clk]
}
