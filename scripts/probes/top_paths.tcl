# PROBE P4: SETUP ENDS AND CLOCK PIN ARRIVALS OF THE ROUTED TOP
# Reads the routed top with the partitions' timing views of one corner and
# prints the worst setup ends of each group and the worst path in full, then
# the clock arrival at each partition's clock pin and the mean of the top's
# own registers. Environment: LIBS (cells, then the partitions' views of
# the same corner), ODB, SDC, SPEF.
foreach f $::env(LIBS) { read_liberty $f }
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
foreach p {u_engine0/clk u_engine1/clk u_engine2/clk u_engine3/clk u_linebuf/clk} {
  puts "$p [get_property [get_pins $p] arrival_max_rise]"
}
set t 0; set n 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set v [get_property $pin arrival_max_rise]; if {$v eq ""} continue
  set t [expr {$t+$v}]; incr n
}
puts "top registers $n mean [expr {$t/$n}]"
