# AIMS OF THE PARTITION'S OWN REPAIR
# Sourced after the constraints are read in the repair steps. Sign-off and
# the timing views keep the constraints as they are; only the repair aims
# further where the top needs more of a path than the partition's budget
# gives it.
#
# Ready inputs of the engine. The engine's budget takes 45% of the period
# and 40 ps of the top's west strip outside, but the top's strip spends
# about 80 ps on these paths (the port buffer and a hold buffer at the fast
# corner), and the engines' registers are clocked up to 16 ps before the
# top's reference register at the slow corner. Left to its own budget the
# engine met these paths with 73 ps to spare and the top read +15.6 ps on
# chr0_ready into engine 0 (run record Area recovery). The repair aims at
# 120 ps of strip instead of 40.
if {$::env(DESIGN_NAME) eq "pitaya_engine"} {
    set aim_ports [get_ports {ref_ready chr_ready}]
    set period [get_property [get_clocks clk] period]
    set_input_delay {*}[at_mean_arrival clk] -max [expr {ceil(45 * $period / 100.0) + 120}] $aim_ports
    puts "partition_aims: ready inputs aimed at 45% of the period and 120 ps"
}
