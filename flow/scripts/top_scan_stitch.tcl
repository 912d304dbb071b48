# The top's clk chain also takes the flops behind the dispatch queue and
# channel gates, which test_mode holds open in the test modes, and which the
# clock offsets clock together with the free registers, so it needs no lockup
# latch either.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN OUTPUTS
# The top's two chains end on flops that no reset clears, so each output
# passes an AND gate with test_mode, as the partitions' chains do in the RTL.
proc gate_output {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set chain_end [$port getNet]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
    set output [odb::dbNet_create $block "scan_out_gated_$index"]
    $port disconnect
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect [port_net test_mode]
    [$gate findITerm Y] connect $output
    $port connect $output
}

gate_output 10
gate_output 11
global_connect
