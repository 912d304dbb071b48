# MODE AND PERIOD
# The mode comes from sign-off (SIGNOFF_MODE), and is func for synthesis and layout.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "pitaya_engine.sdc: unknown mode $mode"
}

set clk_period 909
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
if {$mode ne "func"} {
    set clk_period 10000
}

# Port delays are shares of the period, rounded up to the next ps because the
# specification states its budgets in whole ps.
proc share {percent {extra 0}} {
    upvar 1 clk_period period
    expr {ceil($percent * $period / 100.0) + $extra}
}

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# Setup uncertainty is 3% of the period rounded up to 0.1 ps, so that it never
# falls below the specification's figure.
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist for one corner only, so they take twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeregfile_64x64}]
if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# TEST MODE
# The flow sets FLOW_SCAN_FREE to time scan_en as a data input, so that the
# shift paths get hold repair in the functional run.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
if {$mode ne "shift" && !$scan_free} {
    # Flops take their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# In shift scan_en is timed as an input (Scan, below) rather than held at 1,
# because it is the test enable of the register gates, and the timer passes
# no clock through a gate whose test enable is held at 1. Shift then times
# the D paths beside the scan paths.

# ELECTRICAL
# Timing views are written without the port driver, which would otherwise
# count into every arc of the view.
if {!([info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Die-facing streams: the die budget plus the 40 ps that the top keeps for its
# west strip (port buffer and wire).
set top_strip 40
set rec_in [get_ports {rec_valid rec_data* rec_last}]
set_input_delay {*}$outside -max [share 40 $top_strip] $rec_in
set_input_delay {*}$outside -min 0 $rec_in
set_output_delay {*}$outside -max [share 40 $top_strip] [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

set stream_out [get_ports {ref_valid ref_data* ref_last chr_valid chr_data* chr_last}]
set stream_ready [get_ports {ref_ready chr_ready}]
set_output_delay {*}$outside -max [share 45 $top_strip] $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max [share 45 $top_strip] $stream_ready
set_input_delay {*}$outside -min 0 $stream_ready

# Ports to the top's registers: the engine keeps 30% of the period between a
# port and its own register, and the top has the rest.
set top_in [get_ports {cmd_valid cmd_data* slot lb_rsp_valid lb_rsp_data* pred_written* pred_gathered*}]
set top_out [get_ports {cmd_ready lb_req_* trk_* busy blk_done pic_done}]
set_input_delay {*}$outside -max [share 70] $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max [share 70] $top_out
set_output_delay {*}$outside -min 0 $top_out

# The synchronised reset reaches every register, so half the period is its own.
set_input_delay {*}$outside -max [share 50] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [share 50] $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max [share 50] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
