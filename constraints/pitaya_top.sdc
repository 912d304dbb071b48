# MODE AND PERIOD
# The mode comes from sign-off (SIGNOFF_MODE), and is func for synthesis and layout.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "pitaya_top.sdc: unknown mode $mode"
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

# The register clock exists in func only: test_mode opens its gate in the test
# modes, where it equals clk.
if {$mode eq "func"} {
    # clk_reg: the divider's gate passes every second clk pulse (25% duty)
    create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins u_cg_reg.u_icg/GCLK]
    set_clock_uncertainty -setup [expr {ceil(0.6 * $clk_period) / 10.0}] [get_clocks clk_reg]
    set_clock_uncertainty -hold 8 [get_clocks clk_reg]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist for one corner only, so they take twice the derate.
# They are seen here only in a flat run, since the partitions hold them.
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeregfile_64x64 */fakeram_256x128}]
if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# TEST MODE
# The flow sets FLOW_SCAN_FREE to time scan_en as a data input, so that the
# shift paths get hold repair in the functional run.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
if {$mode eq "func"} {
    # Clock gates and the divider in functional operation
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode ne "shift" && !$scan_free} {
    # Flops take their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# In the test modes test_mode opens every clock gate and makes clk_reg equal
# to clk, and in shift scan_en opens the engines' register gates. Both are
# timed as inputs there (below) rather than held at 1, because the timer
# passes no clock through a gate whose test enable is held at 1, which would
# leave the flops behind every gate untimed.

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command
set_input_delay {*}$outside -max [share 50] [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max [share 50] [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Reconstruction
set rec_in [get_ports {rec*_valid rec*_data* rec*_last}]
set_input_delay {*}$outside -max [share 40] $rec_in
set_input_delay {*}$outside -min 0 $rec_in
set_output_delay {*}$outside -max [share 40] [get_ports rec*_ready]
set_output_delay {*}$outside -min 0 [get_ports rec*_ready]

# Reference and chroma
set stream_out [get_ports {ref*_valid ref*_data* ref*_last chr*_valid chr*_data* chr*_last}]
set stream_ready [get_ports {ref*_ready chr*_ready}]
set_output_delay {*}$outside -max [share 45] $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max [share 45] $stream_ready
set_input_delay {*}$outside -min 0 $stream_ready

# Registers
# The AXI4-Lite slave runs on clk_reg, and on clk in the test modes.
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
if {$mode eq "func"} {
    set register_side [at_mean_arrival clk_reg]
    set register_period [expr {2 * $clk_period}]
} else {
    set register_side $outside
    set register_period $clk_period
}
set axil_delay [expr {ceil(0.5 * $register_period)}]
set_input_delay {*}$register_side -max $axil_delay $axil_in
set_input_delay {*}$register_side -min 0 $axil_in
set_output_delay {*}$register_side -max $axil_delay $axil_out
set_output_delay {*}$register_side -min 0 $axil_out

set_output_delay {*}$outside -max [share 50] [get_ports s_axil_phase]
set_output_delay {*}$outside -min 0 [get_ports s_axil_phase]

# Scan
# The chains carry data in the test modes only, where the tester takes half
# the period. In func the scan ports keep a nominal 10%, so that the chains'
# ends stay timed while the route across the die from each partition gets
# most of the period.
set scan_share [expr {$mode eq "func" ? 10 : 50}]
set scan_ports_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [share $scan_share] $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max [share $scan_share] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test mode
# test_mode is set before a test and stays steady through it, so it takes a
# nominal 10%, which leaves its paths to the scan outputs most of the period.
if {$mode ne "func"} {
    set_input_delay {*}$outside -max [share 10] [get_ports test_mode]
    set_input_delay {*}$outside -min 0 [get_ports test_mode]
}

# RESETS
# rst_n and reg_rst_n are asynchronous at the die and enter two-stage
# synchronisers, so they are bounded to one period and have no hold check.
# The input delay only gives the bound a start.
set resets [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 $resets
# Asynchronous reset inputs: bound to the first synchroniser stage
set_max_delay -ignore_clock_latency $clk_period -from $resets
# Asynchronous reset inputs: no hold relation to clk
set_false_path -hold -from $resets
