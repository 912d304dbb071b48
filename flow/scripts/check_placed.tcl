# CONSTRAINTS
# The placed design must have no unconstrained endpoint, unclocked register
# or loose generated clock.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -multiple_clock > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
    puts $findings
    error "check_placed: the constraints leave gaps, see $setup_report"
}

# MACROS
# Every macro lies fixed inside the core, in R0 or MY, and overlaps no other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        error "check_placed: $name is placed [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed]} {
        error "check_placed: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "check_placed: $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "check_placed: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check_placed: constraints complete, [llength $macros] macros legal"

# PLACED TIMING
report_worst_slack -max
report_tns
