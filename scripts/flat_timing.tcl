proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

# A step whose messages hold a warning fails the run: a port of another
# width, a net that a parasitics file does not find or an unconstrained
# endpoint leaves the figures without meaning.
set failures 0
proc without_warnings {step script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -line {^Warning} $text]
    if {$status} {
        puts "flat_timing: FAIL $step: $message"
        incr ::failures
    } elseif {$warnings} {
        puts "flat_timing: FAIL $step gave $warnings warnings"
        incr ::failures
    }
}

set mode [require_env MODE]
set corner [require_env CORNER]
set checks [dict get {slow {setup hold} fast {hold}} $corner]

# DESIGN
# The top's netlist comes first, and each partition's netlist is linked
# under its instances.
foreach library [require_env LIB_FILES] {
    read_liberty $library
}
foreach netlist [require_env NETLISTS] {
    if {![file exists $netlist]} {
        puts "flat_timing: FAIL $netlist does not exist"
        exit 1
    }
}
without_warnings link {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design pitaya_top
}

# PARASITICS
# Pairs of instance and file, "top" for the top's own nets. Placed levels
# come with wires estimated from the placement, routed ones with extracted
# parasitics.
set parasitics [require_env PARASITICS]
foreach {instance file} $parasitics {
    if {![file exists $file]} {
        puts "flat_timing: FAIL $file does not exist"
        exit 1
    }
    without_warnings "parasitics of $instance" {
        if {$instance eq "top"} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
}
set wires [require_env WIRES]
if {$wires eq "extracted"} {
    puts "flat_timing: extracted parasitics of [expr {[llength $parasitics] / 2}] instances"
} else {
    puts "flat_timing: no extracted parasitics, wires estimated from the placement"
}

# CONSTRAINTS
# The top's SDC takes its mode from SIGNOFF_MODE, and times the built
# tree once clock_tree_built is set.
set ::env(SIGNOFF_MODE) $mode
if {$wires eq "extracted"} {
    set ::clock_tree_built 1
}
without_warnings constraints {
    read_sdc [require_env SDC_FILE]
    check_setup -verbose
}

# SLACK
set unit [sta::unit_scale_abbrev_suffix time]
foreach check $checks {
    set limit [dict get {setup max hold min} $check]
    set worst [worst_slack -$limit]
    set total [total_negative_slack -$limit]
    if {$worst eq "" || ![string is double -strict $worst]} {
        puts "flat_timing: FAIL $mode $corner $check gives no slack"
        incr failures
        continue
    }
    set status [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
        incr failures
    }
    puts [format "flat_timing: %s %-7s %-5s %-5s WNS %9.2f %s  TNS %11.2f %s" \
        $status $mode $corner $check $worst $unit $total $unit]
    report_checks -path_delay $limit -group_path_count 3 -fields {slew cap fanout} -digits 1
}
exit [expr {$failures > 0}]
